set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts layout_parasitics.tcl]
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "layout"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
source [file join $root scripts check_report.tcl]
source [file join $root flow netlist.tcl]
source [file join $root flow trunk_report.tcl]

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Fill, decap and tap cells take room in the rows but are not part of the design.
proc counted {master} {
    expr {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# CLOCK TRACING
# driver_of, which gives the driver of a net as {port NAME} or {pin ITERM}, is in netlist.tcl.

# The walk from a clock pin back through buffers, inverters and clock gates: the nets it passes
# and what stands at its end, a port name, a multiplexer instance or nothing.
proc trace_clock {iterm} {
    set nets {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return [list $nets port $driver]
        }
        if {$kind ne "pin"} {
            break
        }
        lappend nets $net
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_mux2_* { return [list $nets mux $inst] }
            sg13g2_slgcp_* { set iterm [$inst findITerm CLK] }
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
            default { break }
        }
    }
    return [list $nets none {}]
}

# The port behind a pin, or nothing.
proc port_behind {iterm} {
    lassign [trace_clock $iterm] nets kind end
    return [expr {$kind eq "port" ? $end : ""}]
}

# The clock multiplexer that feeds a clock pin, or nothing.
proc multiplexer_of {iterm} {
    lassign [trace_clock $iterm] nets kind end
    return [expr {$kind eq "mux" ? $end : ""}]
}

# The clock nets from a clock pin up to the output of its multiplexer.
proc tree_nets {iterm} {
    return [lindex [trace_clock $iterm] 0]
}

# wire_length and net_extent, the routed length and box of a net, are in trunk_report.tcl.

# A DEF is read over the kit views, for small cases that have no database.
proc open_design {path} {
    if {[file extension $path] ne ".def"} {
        read_db $path
        return
    }
    set kit [file join $::env(FLOW_HOME) platforms $::env(PLATFORM)]
    read_lef [file join $kit lef sg13g2_tech.lef]
    read_lef [file join $kit lef sg13g2_stdcell.lef]
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $path
}

proc statistics {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# UTILIZATION
# The outline is sized for 53 % of the finished layout, within one point, as the placed design
# is held in CI. The aspect of 1.6:1 is held to its stated digits, 1.55 up to 1.65.
proc check_utilization {} {
    global database
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]
    set core_width [ord::dbu_to_microns [$core dx]]
    set core_height [ord::dbu_to_microns [$core dy]]

    set cells 0
    set cell_area 0.0
    set macros 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + [area $master]}]
        } elseif {[counted $master]} {
            incr cells
            set cell_area [expr {$cell_area + [area $master]}]
        }
    }
    if {$cells == 0 || $macros == 0} {
        error "$database holds $cells cells and $macros macros"
    }

    set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
    set aspect [expr {$die_width / $die_height}]
    say [format "die %.1f x %.1f um, core %.1f x %.1f um" $die_width $die_height $core_width $core_height]
    say [format "cells %d, %.0f um2 (fill, decap and taps left out)" $cells $cell_area]
    say [format "macros %d, %.0f um2" $macros $macro_area]
    say [format "utilization %.2f %% (53 %%, held to 52 up to 54)" $utilization]
    say [format "aspect %.3f, long side west to east (1.6, held to 1.55 up to 1.65)" $aspect]

    set passed [expr {$utilization >= 52.0 && $utilization <= 54.0 && $aspect >= 1.55 && $aspect < 1.65}]
    finish $passed [format "utilization=%.2f%% aspect=%.3f die=%.1fx%.1fum core=%.1fx%.1fum" \
        $utilization $aspect $die_width $die_height $core_width $core_height]
}

# CLOCK TREES
# Arrivals of the rising core_clk edge at the slow corner with propagated clocks. The 5 % derate
# of the constraints is removed, so that the figures are those of the tree itself.
proc check_clocks {} {
    global root reports database
    define_corners slow
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    open_design $database
    set block [ord::get_db_block]
    # The port budgets count from the built tree's mean arrival, as in the flow's stages.
    set ::clock_tree_built 1
    read_sdc [file join $root constraints func.sdc]
    unset_timing_derate
    set_propagated_clock [all_clocks]

    # PARASITICS
    set kit [file join $::env(FLOW_HOME) platforms $::env(PLATFORM)]
    set routed [has_routed_wires]
    set found [read_layout_parasitics [file join $reports clocks]]
    if {$found ne ""} {
        say "parasitics $found"
    } else {
        set_corner_rc
        estimate_parasitics -placement
        say "parasitics estimated from placement"
    }
    report_worst_slack -max

    # SINKS
    set arrivals [dict create]
    set macro_multiplexers {}
    set nets [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set iterm [$inst findITerm A_CLK]
        } elseif {[string match sg13g2_*dfrbp* [$master getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            continue
        }
        set multiplexer [multiplexer_of $iterm]
        if {$multiplexer eq ""} {
            error "[$inst getName]: no clock multiplexer behind its clock pin"
        }
        set functional [port_behind [$multiplexer findITerm A0]]
        set scan [port_behind [$multiplexer findITerm A1]]
        if {[$master isBlock]} {
            set branch macros
            lappend macro_multiplexers [$multiplexer getName]
        } elseif {$functional eq "reg_clk"} {
            set branch register
        } elseif {$functional eq "core_clk" && [regexp {^scan_clk([0-3])$} $scan -> group]} {
            set branch group$group
        } else {
            error "[$inst getName]: multiplexer [$multiplexer getName] takes '$functional' and '$scan'"
        }
        set pin [sta::find_pin [$iterm getName]]
        dict lappend arrivals $branch [expr {[get_property $pin arrival_max_rise] * 1.0}]
        foreach net [tree_nets $iterm] {
            dict set nets [$net getName] $net
        }
    }

    set macro_multiplexers [lsort -unique $macro_multiplexers]
    if {[llength $macro_multiplexers] != 1} {
        error "the macros hang on [llength $macro_multiplexers] multiplexers ($macro_multiplexers)"
    }
    if {![dict exists $arrivals macros] || [llength [dict get $arrivals macros]] != 14} {
        error "found [expr {[dict exists $arrivals macros] ? [llength [dict get $arrivals macros]] : 0}] macro clock pins, expected 14"
    }

    say [format "%-10s %6s %9s %9s %9s %9s" branch sinks min_ns mean_ns max_ns skew_ns]
    set means {}
    set registers {}
    foreach branch {group0 group1 group2 group3 register macros} {
        if {![dict exists $arrivals $branch]} {
            error "no sink found for $branch"
        }
        set values [dict get $arrivals $branch]
        lassign [statistics $values] count low mean high
        say [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f" $branch $count $low $mean $high [expr {$high - $low}]]
        dict set summary $branch [list $low $mean $high]
        if {[string match group* $branch]} {
            lappend means $mean
            lappend registers {*}$values
        }
    }

    # DETOURS
    # A tree net that runs round a macro row is several times longer than its pins' box, and the
    # tree builder never saw that delay. Trunk nets (clock_trunk_*) cross the rows on purpose, on
    # two-point nets down the gap, and are held to 1.5 times their box when it spans 100 um or
    # more (review case C1); the short ones between padding cells are left out, as are other
    # nets with one load or a box of zero. Without routed wires the item is not measured and
    # the check fails.
    set detours {}
    set trunk_detours {}
    set trunks 0
    if {$routed} {
        dict for {name net} $nets {
            if {[string match clock_trunk_* $name]} {
                incr trunks
                lassign [net_extent $net] length box loads
                if {$box >= 100.0} {
                    if {$length == 0.0} {
                        error "trunk net $name has no routed wire"
                    }
                    lappend trunk_detours [list [expr {$length / $box}] $name $length $box $loads]
                }
                continue
            }
            lassign [net_extent $net] length box loads
            if {$loads < 2 || $box == 0.0} {
                continue
            }
            if {$length == 0.0} {
                error "clock net $name has no routed wire"
            }
            lappend detours [list [expr {$length / $box}] $name $length $box $loads]
        }
        if {[llength $detours] == 0} {
            error "no clock tree net with two loads or more"
        }
        set detours [lsort -real -decreasing -index 0 $detours]
        set over 0
        foreach entry $detours {
            if {[lindex $entry 0] > 2.0} {
                incr over
            }
        }
        say [format "tree nets %d measured, %d trunk nets left out, %d over twice their box" \
            [llength $detours] $trunks $over]
        say [format "%-40s %7s %10s %10s %6s" net ratio length_um box_um loads]
        foreach entry [lrange $detours 0 4] {
            lassign $entry ratio name length box loads
            say [format "%-40s %7.2f %10.1f %10.1f %6d" $name $ratio $length $box $loads]
        }
        lassign [lindex $detours 0] worst_ratio worst_net
        set detour [format "%.2f(%s)" $worst_ratio $worst_net]
        say [format "worst detour %.2f times the box on %s (at most 2.0)" $worst_ratio $worst_net]
        if {[llength $trunk_detours] == 0} {
            error "no trunk net spans 100 um or more"
        }
        set trunk_detours [lsort -real -decreasing -index 0 $trunk_detours]
        foreach entry [lrange $trunk_detours 0 5] {
            lassign $entry ratio name length box loads
            say [format "%-40s %7.2f %10.1f %10.1f %6d" $name $ratio $length $box $loads]
        }
        lassign [lindex $trunk_detours 0] worst_trunk_ratio worst_trunk
        set trunk_detour [format "%.2f(%s)" $worst_trunk_ratio $worst_trunk]
        say [format "worst trunk %.2f times its box on %s (at most 1.5), %d trunk nets of 100 um or more" \
            $worst_trunk_ratio $worst_trunk [llength $trunk_detours]]
    } else {
        set worst_ratio Inf
        set worst_trunk_ratio Inf
        set detour unmeasured
        set trunk_detour unmeasured
        say "detours not measured: the clock nets have no routed wires"
    }

    # TARGETS
    # Group trees within 100 ps of each other in mean arrival, the register tree within 100 ps of
    # group 3, whose scan clock it shares in shift and capture, and the macro branch 1.0 to 1.2 ns
    # ahead of the mean arrival at the core_clk registers. The branch is judged by its mean. The
    # range of its pins is printed beside it, since each pin's hold and setup are sign-off's.
    set balance [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    lassign [statistics $registers] count low register_mean high
    lassign [dict get $summary macros] macro_low macro_mean macro_high
    set offset [expr {$register_mean - $macro_mean}]
    set register_offset [expr {[lindex [dict get $summary register] 1] - [lindex [dict get $summary group3] 1]}]
    say [format "group means spread %.3f ns (at most 0.100)" $balance]
    say [format "register tree mean %+.3f ns from group 3 (within 0.100)" $register_offset]
    say [format "mean register arrival %.3f ns, macro branch %.3f ns ahead of it (1.0 to 1.2), its pins %.3f to %.3f" \
        $register_mean $offset [expr {$register_mean - $macro_high}] [expr {$register_mean - $macro_low}]]
    set passed [expr {$balance <= 0.100 && abs($register_offset) <= 0.100 && $offset >= 1.0 && $offset <= 1.2
        && $worst_ratio <= 2.0 && $worst_trunk_ratio <= 1.5}]
    finish $passed [format "group_spread=%.3fns register_group3=%+.3fns macro_offset=%.3fns (pins %.3f..%.3f) register_mean=%.3fns detour=%s trunk=%s" \
        $balance $register_offset $offset [expr {$register_mean - $macro_high}] [expr {$register_mean - $macro_low}] \
        $register_mean $detour $trunk_detour]
}

# HOLD BUFFERS
# repair_timing names the buffers of its hold repair hold<N>, and each must be a buffer or a
# delay cell.
proc check_hold {} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set others {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![counted $master]} {
            continue
        }
        set cell_area [expr {$cell_area + [area $master]}]
        if {[string match hold* [$inst getName]]} {
            if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                lappend others "[$inst getName] ([$master getName])"
            }
            incr hold_count
            set hold_area [expr {$hold_area + [area $master]}]
        }
    }

    # Before the clock tree a multiplexer drives a whole group, so a net with more than 64
    # register clock pins means there is no tree yet.
    set fanout [dict create]
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
            dict incr fanout [[[$inst findITerm CLK] getNet] getName]
        }
    }
    set widest [tcl::mathfunc::max 0 {*}[dict values $fanout]]
    if {$widest > 64} {
        error "a clock net drives $widest registers, so the database has no clock tree yet"
    }
    if {[llength $others]} {
        error "[llength $others] instances named hold* are not buffers: [lrange $others 0 4]"
    }

    set share [expr {100.0 * $hold_area / $cell_area}]
    say [format "hold buffers %d, %.0f um2 of %.0f um2 of standard cells (fill and decap left out)" \
        $hold_count $hold_area $cell_area]
    say [format "share %.2f %% (under 10)" $share]
    finish [expr {$share < 10.0}] [format "share=%.2f%% count=%d area=%.0fum2" $share $hold_count $hold_area]
}

# MAIN
if {[catch {
    if {$check ni {utilization clocks hold}} {
        error "CHECK must be utilization, clocks or hold"
    }
    if {$database eq ""} {
        error "DATABASE names no database"
    }
    if {![file readable $database]} {
        error "cannot read $database"
    }
    if {$check ne "clocks"} {
        open_design $database
    }
    check_$check
} message]} {
    say "error: $message"
    finish 0 "cannot run"
}
