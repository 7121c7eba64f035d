source [file join [file dirname [info script]] parasitics.tcl]

set build $::env(BUILD_DIR)
set kit [file join $::env(FLOW_HOME) platforms $::env(PLATFORM)]
set design $::env(DESIGN_NAME)
set views [file join $build views]
set abstract [file join $views $design.lef]
file mkdir $views

# A name that matches nothing is only a warning to the timer, so any warning fails the view.
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING.*$} $messages warning]} {
        error "[file tail $file]: $warning"
    }
}

switch $::env(VIEW) {
    abstract {
        # ABSTRACT
        # Every layer that the block uses is obstructed over the whole outline, so the chip
        # crosses it only on TopMetal2.
        read_db [file join $build final.odb]
        write_abstract_lef -bloat_occupied_layers $abstract
    }

    read_abstract {
        read_lef [file join $kit lef sg13g2_tech.lef]
        read_lef $abstract
        set tech [ord::get_db_tech]
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL" || ![$master isBlock]} {
            error "$abstract holds no block $design"
        }
        set width [$master getWidth]
        set height [$master getHeight]
        set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
        set low_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]

        # SIGNAL PINS
        # A pin lies on the outline edge that its shape touches, on a signal routing layer.
        set edges {}
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            incr signals
            set found {}
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    set layer [$box getTechLayer]
                    set level [$layer getRoutingLevel]
                    if {$level < $low_level || $level > $top_level} {
                        error "pin [$term getName] is on [$layer getName], outside the signal layers"
                    }
                    foreach {edge touches} [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                                                 south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] {
                        if {$touches} {
                            lappend found "$edge [$layer getName]"
                        }
                    }
                }
            }
            if {![llength $found]} {
                error "pin [$term getName] touches no edge of the outline"
            }
            dict incr edges [lindex $found 0]
        }

        # SUPPLY TAPS
        foreach net {VDD VSS} {
            set term [$master findMTerm $net]
            if {$term eq "NULL"} {
                error "$net has no pin"
            }
            set taps 0
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    if {[[$box getTechLayer] getName] ne $::env(MAX_ROUTING_LAYER)} {
                        error "$net has a shape on [[$box getTechLayer] getName]"
                    }
                    incr taps
                }
            }
            if {$taps != 5} {
                error "$net has $taps taps on $::env(MAX_ROUTING_LAYER), expected 5"
            }
        }

        # OBSTRUCTIONS
        # Each signal layer and the layers below it are obstructed, and nothing above.
        set blocked {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                error "obstruction on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
            }
            dict set blocked [$layer getName] 1
        }
        foreach layer [$tech getLayers] {
            set level [$layer getRoutingLevel]
            if {$level >= 1 && $level <= $top_level && ![dict exists $blocked [$layer getName]]} {
                error "no obstruction on [$layer getName]"
            }
        }

        puts [format "abstract %s: %.2f x %.2f um, %d signal pins, 5 taps each of VDD and VSS on %s, obstructions on %s" \
            $design [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $signals $::env(MAX_ROUTING_LAYER) \
            [join [dict keys $blocked] ", "]]
        dict for {place count} $edges {
            puts "  $place: $count pins"
        }
    }

    model {
        # TIMING MODEL AND PARASITICS OF ONE CORNER
        # One corner a session, because with several loaded a model can take the slow corner's
        # clock-to-output into the fast view. The constraints are the functional ones, copied
        # without set_driving_cell.
        set corner $::env(CORNER)
        define_corners $corner
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
        read_db [file join $build final.odb]
        read_routed_parasitics [file join $views spef]

        set ::clock_tree_built 1
        read_constraints [file join $build views_sdc func.sdc]
        set_propagated_clock [all_clocks]
        write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
    }

    read_model {
        set corner $::env(CORNER)
        read_lef [file join $kit lef sg13g2_tech.lef]
        read_lef $abstract
        read_liberty [file join $views ${design}_$corner.lib]
        set cell [[sta::find_liberty ${design}_$corner] find_liberty_cell $design]
        if {$cell eq "NULL"} {
            error "${design}_$corner.lib holds no cell $design"
        }

        # PORTS AGAINST THE ABSTRACT
        set model_pins [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] {
            if {[$pin is_bus]} continue
            get_name $pin
        }]]
        set abstract_pins [lsort [lmap term [[[ord::get_db] findMaster $design] getMTerms] {$term getName}]]
        if {$model_pins ne $abstract_pins} {
            error "${design}_$corner.lib has [llength $model_pins] pins and the abstract [llength $abstract_pins], or their names differ"
        }

        set arcs [llength [$cell timing_arc_sets]]
        if {$arcs == 0} {
            error "${design}_$corner.lib has no timing arcs"
        }
        puts "model ${design}_$corner: [llength $model_pins] pins as in the abstract, $arcs timing arc sets"
    }

    read_mode {
        # NETLIST AND CONSTRAINTS OF ONE MODE
        # The mode's constraints are read on the hand-off netlist at the slow corner, as
        # sign-off reads them on the layout.
        set mode $::env(MODE)
        foreach lib $::env(SLOW_LIB_FILES) {
            read_liberty $lib
        }
        read_lef [file join $kit lef sg13g2_tech.lef]
        read_lef [file join $kit lef sg13g2_stdcell.lef]
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
        read_verilog [file join $views $design.v]
        link_design $design

        # Supply pins stand in the abstract and not in the netlist.
        set in_file [open $abstract r]
        set abstract_pins [lsort [regexp -all -inline -line {^\s*PIN\s+\S+} [read $in_file]]]
        close $in_file
        set abstract_pins [lmap line $abstract_pins {lindex $line 1}]
        set netlist_ports [lsort [concat [lmap port [get_ports *] {get_name $port}] VDD VSS]]
        if {[lsort $abstract_pins] ne $netlist_ports} {
            error "the netlist's ports differ from the abstract's pins"
        }

        set ::clock_tree_built 1
        read_constraints [file join $views sdc $mode.sdc]
        set clocks [lmap clock [all_clocks] {get_name $clock}]
        if {![llength $clocks]} {
            error "$mode.sdc defines no clock"
        }
        puts "mode $mode: [llength [get_cells *]] instances, [llength $netlist_ports] ports as in the abstract, clocks [join $clocks {, }]"
    }

    default {
        error "unknown view $::env(VIEW)"
    }
}
