set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts layout_parasitics.tcl]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set check [string trimright ir_$mode _]
set supply 1.2
set limit 1.6

source [file join $root scripts check_report.tcl]

# The module scope of the design in a VCD: the deepest scope that holds the design's clock and
# scan ports.
proc vcd_scope {path} {
    set in [open $path r]
    set scopes {}
    set found ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
            lappend scopes $name
            set ports {}
        } elseif {[regexp {^\s*\$upscope} $line]} {
            set scopes [lrange $scopes 0 end-1]
        } elseif {[regexp {^\s*\$var\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> name]} {
            lappend ports $name
            if {"core_clk" in $ports && "scan_en" in $ports && [llength $scopes] > [llength [split $found /]]} {
                set found [join $scopes /]
            }
        } elseif {[regexp {^\s*\$enddefinitions} $line]} {
            break
        }
    }
    close $in
    if {$found eq ""} {
        error "$path has no scope with the ports core_clk and scan_en"
    }
    return $found
}

# A figure of the report that analyze_power_grid prints, in volts or watts.
proc grid_figure {text label} {
    if {![regexp -line "^$label\\s*:\\s*(\\S+)" $text -> value] || ![string is double -strict $value]} {
        error "the grid report has no '$label'"
    }
    return $value
}

proc run {} {
    global root mode database reports supply limit

    if {$mode ni {shift mbist}} {
        error "MODE must be shift or mbist"
    }
    set kit [file join $::env(FLOW_HOME) platforms $::env(PLATFORM)]

    # ACTIVITY SOURCE
    # ACTIVITY is a switching activity for trials before a simulation exists. Its figures are
    # never a verdict, because the load of the mode comes only from the simulation.
    set activity ""
    if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
        set activity $::env(ACTIVITY)
    } else {
        set vcd [file join $root build gate_sim $mode.vcd]
        if {[info exists ::env(VCD)] && $::env(VCD) ne ""} {
            set vcd $::env(VCD)
        }
        if {![file readable $vcd]} {
            error "no simulation of the $mode load: cannot read $vcd"
        }
        set scope [expr {[info exists ::env(SCOPE)] && $::env(SCOPE) ne "" ? $::env(SCOPE) : [vcd_scope $vcd]}]
    }

    # DESIGN AT THE TYPICAL CORNER
    define_corners typ
    foreach lib $::env(TYP_LIB_FILES) {
        read_liberty -corner typ $lib
    }
    if {![file readable $database]} {
        error "cannot read $database"
    }
    read_db $database
    set block [ord::get_db_block]
    read_sdc [file join $root constraints $mode.sdc]
    set_propagated_clock [all_clocks]

    # PARASITICS
    # Only the wire RC of the platform is set for the estimate, because set_layer_rc would also
    # replace the kit's sheet resistances in the grid analysis, which sign-off takes from the kit.
    set found [read_layout_parasitics [file join $reports ir_$mode]]
    if {$found ne ""} {
        say "parasitics $found"
    } else {
        set in [open [file join $kit setRC.tcl] r]
        foreach line [split [read $in] \n] {
            if {[string match "set_wire_rc *" $line]} {
                eval $line
            }
        }
        close $in
        estimate_parasitics -placement
        say "parasitics estimated from placement"
    }

    # LOAD
    if {$activity ne ""} {
        set_power_activity -global -activity $activity
        set_power_activity -input -activity $activity
        say "activity $activity on every net (trial figure, not the $mode load)"
    } else {
        read_vcd -scope $scope $vcd
        set annotation [file join $reports ir_${mode}_annotation.txt]
        report_activity_annotation > $annotation
        set in [open $annotation r]
        set text [read $in]
        close $in
        if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
            error "cannot read the annotation counts in $annotation"
        }
        set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
        say [format "activity from %s, scope %s, %d pins annotated, %.1f %%" $vcd $scope $annotated $coverage]

        # Below this the load would rest mostly on activity that STA propagates on its own.
        if {$coverage < 90.0} {
            error [format "the simulation annotates only %.1f %% of the pins (at least 90)" $coverage]
        }
    }
    set power [sta::design_power [sta::cmd_scene]]
    set total [expr {[lindex $power 3] * 1e3}]
    set macro 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set values [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
            set macro [expr {$macro + [lindex $values 3] * 1e3}]
        }
    }
    say [format "power %.2f mW at %.1f V, of which macros %.2f mW" $total $supply $macro]
    if {$total <= 0.0} {
        error "the $mode load draws no power"
    }

    # STATIC DROP
    # The block pins of VDD and VSS on TopMetal1 are the taps, five on each rail, as in sign-off.
    set figures {}
    set passed [expr {$activity eq ""}]
    foreach net {VDD VSS} {
        set taps 0
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                        incr taps
                    }
                }
            }
        }
        if {$taps != 5} {
            error "$net has $taps taps on TopMetal1, expected 5"
        }
        set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
        utl::teeStringBegin
        analyze_power_grid -net $net -corner typ -voltage_file [file join $reports ir_${mode}_$net.csv]
        set text [utl::teeStringEnd]
        set drop [grid_figure $text "Worstcase IR drop"]
        set seen [expr {[grid_figure $text "Total power"] * 1e3}]

        # Cells whose supply pins are on no net draw nothing from the grid.
        if {$seen < 0.99 * $total} {
            error [format "the grid carries %.2f mW of the %.2f mW load on %s" $seen $total $net]
        }
        set percent [expr {100.0 * $drop / $supply}]
        say [format "%s: worst drop %.2f mV, %.3f %% at the load, %.3f %% at 1.25 times the load (at most %.1f and 2.0)" \
            $net [expr {$drop * 1e3}] $percent [expr {1.25 * $percent}] $limit]
        if {$percent > $limit} {
            set passed 0
        }
        lappend figures [format "%s=%.2fmV(%.3f%%)" $net [expr {$drop * 1e3}] $percent]
    }
    finish $passed [format "power=%.2fmW %s%s" $total [join $figures " "] [expr {$activity eq "" ? "" : " trial activity $activity, no verdict"}]]
}

if {[catch run message]} {
    say "error: $message"
    finish 0 "cannot run"
}
