source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] netlist.tcl]

read_db [file join $build pdn.odb]
read_sdc [file join $root constraints func.sdc]
set_corner_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The clock multiplexers are sg13g2_mux2_2, and barring sg13g2_mux2_1 keeps repair from shrinking them.
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_mux2_1]

# GLOBAL PLACEMENT
# A first pass without pins places the logic, then the pins are ordered within their regions
# against it and the logic is placed again.
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density
source [file join [file dirname [info script]] pins.tcl]

# CLOCK MULTIPLEXERS
# The six multiplexers stand in one row under the clock pins, so that every tree starts from
# the same place. They are fixed before the timed placement and keep their places from here on.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_pins {}
foreach port {core_clk reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend clock_pins [expr {([$box xMin] + [$box xMax]) / 2}]
}
set clock_x [expr {[tcl::mathfunc::min {*}$clock_pins] + ([tcl::mathfunc::max {*}$clock_pins] - [tcl::mathfunc::min {*}$clock_pins]) / 2}]
set clock_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == [$core yMax] && [$box xMin] < $clock_x && [$box xMax] > $clock_x} {
        set clock_row $row
    }
}
if {$clock_row eq ""} {
    error "no row at the top of the core under the clock pins"
}

set clock_muxes [lmap pin [get_pins -of_objects [get_nets scan_clk*] -filter "lib_pin_name == A1"] {
    [ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]
}]
set site [[$clock_row getSite] getWidth]
set mux_width [[[lindex $clock_muxes 0] getMaster] getWidth]
set x [expr {$clock_x - [llength $clock_muxes] * ($mux_width + 2 * $site) / 2}]
set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
foreach mux $clock_muxes {
    $mux setOrient [$clock_row getOrient]
    $mux setLocation $x [[$clock_row getBBox] yMin]
    $mux setPlacementStatus FIRM
    set x [expr {$x + $mux_width + 2 * $site}]
}

# Synthesis leaves one tie cell of each kind for the whole design. Each load gets its own
# beside it before the timed placement sees an 8,000-pin net.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
global_placement -density $density -timing_driven -routability_driven

# SHARED TIE CELLS
# Every register has a reset pin, so each one without a reset holds it with a tiehi: 9,604 tie
# cells of 7.3 um2 in the fifth pass, 4.9 % of the cell area, which took the routed layout to
# 54.55 % against 52 to 54. Once placed, the tie cells of each kind are grouped by place in
# parts of at most 8, the kit's fanout limit, and one cell of each part drives the part's
# loads.
proc share_ties {master} {
    set block [ord::get_db_block]
    set points {}
    foreach inst [$block getInsts] {
        # A tie that holds a port, as the scan outputs are until stitching, stays alone.
        set ports 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr ports [llength [[$iterm getNet] getBTerms]]
            }
        }
        if {[[$inst getMaster] getName] eq $master && !$ports} {
            lassign [$inst getLocation] x y
            lappend points [list $inst $x $y]
        }
    }
    set before [llength $points]
    set after 0
    if {!$before} {
        puts "$master: no tie cells to share"
        return
    }
    foreach part [split_loads $points 8 1] {
        set keeper [lindex $part 0 0]
        set net [[lindex [lmap iterm [$keeper getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
        foreach point [lrange $part 1 end] {
            set inst [lindex $point 0]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set old [$iterm getNet]
                    foreach load [$old getITerms] {
                        if {[$load isInputSignal]} {
                            $load disconnect
                            $load connect $net
                        }
                    }
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $old
                    break
                }
            }
        }
        incr after
    }
    puts "$master: $before tie cells shared as $after"
}
share_ties sg13g2_tiehi
share_ties sg13g2_tielo
# A shared tie must not hold loads on both sides of rows M1 and M2 (ties.tcl).
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] ties.tcl]
puts "tie cells added for tie nets across rows M1 and M2: [split_tie_nets [clock_regions]]"

# PORT BUFFERS
# buffer_ports leaves out the clock ports. Those that feed more than one clock multiplexer get
# a buffer of their own, so that every switching port meets a single buffer.
buffer_ports -inputs -outputs
foreach port {core_clk reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    if {[llength [get_pins -of_objects [get_nets $port] -filter "direction == input"]] > 1} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_buffer -net_name ${port}_fanout
    }
}

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}

# SUPPLY PINS OF NEW CELLS
global_connect

write_db $::env(OUTPUT)
