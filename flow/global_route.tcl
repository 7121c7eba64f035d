source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] electrical.tcl]
source [file join [file dirname [info script]] tree_arrivals.tcl]

read_db [file join $build hold_capture.odb]
set block [ord::get_db_block]
set_corner_rc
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
repair_design_all
detailed_placement
check_placement

# GLOBAL ROUTE
# Metal2 is kept lighter than the upper layers, which makes detailed routing much quicker.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file [file join $build congestion.rpt] -verbose

# LOWER GAP CROSSINGS
# The signal nets take every vertical track of the gap under the clock multiplexers, and the
# router sent the lower gap crossings round the open core east of row M1 instead (about six
# times their box in the eleventh pass). The crossings are therefore routed again into a gap
# cleared of signal nets: each signal net through the gap keeps one pin while the crossings are
# routed, and is routed round them once its pins are back.
source [file join [file dirname [info script]] clock_regions.tcl]
set regions [clock_regions]
lassign [dict get $regions gap] gap_left gap_right
set gap_bottom [dict get $regions bottom]
set gap_top [dict get $regions top]
set crossings {}
set held {}
foreach net [$block getNets] {
    if {[string match clock_trunk_*_lower_gap [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend crossings $iterm $net
            }
        }
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] > $gap_left && [$box xMin] < $gap_right && [$box yMax] > $gap_bottom && [$box yMin] < $gap_top} {
            set iterms [$net getITerms]
            if {![llength [$net getBTerms]]} {
                set iterms [lrange $iterms 1 end]
            }
            foreach iterm $iterms {
                lappend held $iterm $net
            }
            break
        }
    }
}
puts "lower gap crossings: [expr {[llength $crossings] / 2}], signal pins held out of the gap: [expr {[llength $held] / 2}]"

proc route_pins {pins connect} {
    global build
    global_route -start_incremental
    foreach {iterm net} $pins {
        if {$connect} {
            $iterm connect $net
        } else {
            $iterm disconnect
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file [file join $build congestion.rpt]
}

route_pins [concat $held $crossings] 0
route_pins $crossings 1
route_pins $held 1

# Disconnecting and connecting the pins marks their nets for a new estimate, and the padding's
# insert_buffer below stops on those marks (EST-0104). A placement estimate clears them, which
# the routed estimate does not.
estimate_parasitics -placement

# CLOCK TREES WITH GLOBAL-ROUTE PARASITICS
# The clock stage balanced the trees with placement parasitics: group means within 56 ps and the
# register tree 85 ps behind group 3 in the fifth pass, which stood 0.469 and 0.142 ns apart
# once routed. The groups, register domain and macro branch are balanced again here on the
# routed estimate, before timing repair sees the clocks; the clock gates are balanced in the
# clock stage only (see clock_balance.tcl).
estimate_parasitics -global_routing
global_route -start_incremental
set ::clock_parasitics global_routing
source [file join [file dirname [info script]] clock_balance.tcl]
puts "tree arrivals, slow corner, at global route"
set arrivals [tree_arrivals]
lassign [balance_clock_trees grt_] spread register_lag offset
if {$spread > 0.1 || abs($register_lag) > 0.1 || $offset < 1.0 || $offset > 1.2} {
    puts "clock trees outside their bars at global route"
}

# REPAIR WITH GLOBAL-ROUTE PARASITICS
# Placement parasitics read -0.417 ns here in the fourth pass, and its routed extraction -10.65 ns
# with 920 slew misses on the same design, so repair runs again on the routed estimate.
puts "timing at global route, before repair"
report_stage_timing
repair_design_all
# Setup repair here strung 50 one-load rebuffer cells on one path of the fifth pass (about
# 7 ns, u_line_fit.ss_ssz[1] to u_line_fit.nb_raw[6]). Taking chains out inside the incremental
# route joins the routes of each removed buffer's nets, and the ECO of that pass stopped there
# (GRT-0703). Repair here therefore sizes, swaps and clones, and buffers no path. Note that the
# ECO cannot buffer either (eco.tcl), so a path that needs buffers must get them before this
# stage.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_hold 0.05
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [file join $build congestion.rpt]
check_placement

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
puts "timing at global route, after repair"
report_stage_timing
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -format end \
    > [file join $build global_route_endpoints.rpt]

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# OVERFLOW
# Every incremental route rewrites the congestion report, so it holds what is left at the end.
set report [open [file join $build congestion.rpt]]
set overflow 0
set gcells 0
foreach line [split [read $report] \n] {
    if {[regexp {overflow:(\d+)} $line -> count]} {
        incr overflow $count
        incr gcells
    }
}
close $report
puts "global route overflow at the end: $overflow in $gcells gcells"

write_db $::env(OUTPUT)
