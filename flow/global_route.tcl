source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db [file join $build hold_capture.odb]
set block [ord::get_db_block]
source [file join $kit setRC.tcl]
# Clock nets route on Metal4 and above. With all layers open, clock nets in the middle rows of
# the third pass were laid up to 7.6 times their bounding box, and the routed group trees
# spread by up to 2.9 ns inside a group (85 ps between group means before routing).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_mux2_1]

set ::clock_tree_built 1
read_sdc [file join $root constraints func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# MACRO PIN DIODES
# The macros' LEF views carry no antenna figures, so a long net into or out of a macro passes
# check_antennas and can still break the rule in the GDS. Every net into a macro gets a diode
# beside the first of its pins on that macro, and every gate that a macro output drives gets
# its own. One diode a pin, as the third pass had, put up to 64 diodes on the BIST data net of
# one macro, and the fanout repair that followed strung about 5 ns of buffers along it. A net
# that already has 8 loads gets none: repair drove it from a buffer placed among its loads.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set full 0
proc add_diode {iterm} {
    global block diode diodes full
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        }
    }
    if {$loads >= 8} {
        incr full
        return
    }
    set inst [odb::dbInst_create $block $diode "macro_diode_$diodes"]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    incr diodes
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set protected [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {![dict exists $protected [$net getName]]} {
                add_diode $iterm
                dict set protected [$net getName] 1
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_diode $load
                }
            }
        }
    }
}
puts "macro pin diodes: $diodes; left out on nets already at the fanout limit: $full"
global_connect

# A diode is a load, so a net with its diodes can pass the kit's fanout limit of 8: 133 of the
# 139 drivers over it in the third pass were within it without their diodes. Nets still over
# it are buffered again before routing.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# GLOBAL ROUTE
# Metal2 is kept lighter than the upper layers, which makes detailed routing much quicker.
# The overflow left after 30 rounds is handed to the detailed router and reported here. In
# the third pass it sat in the gcells over rows M1 and M2, where only the gaps between macros
# and TopMetal1 cross vertically, and 100 rounds had not removed it after 40 minutes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file [file join $build congestion.rpt] -verbose

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

write_db $::env(OUTPUT)

# TIMING AT GLOBAL ROUTE
# Antenna repair with jumpers leaves no global routing to estimate from (EST-0005), so this
# report uses placement parasitics.
estimate_parasitics -placement
report_stage_timing
