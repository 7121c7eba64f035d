source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] netlist.tcl]

read_db [file join $build cts.odb]
set block [ord::get_db_block]
read_sdc [file join $root constraints func.sdc]
set_corner_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_mux2_1]
source [file join [file dirname [info script]] tree_arrivals.tcl]

# MACRO BRANCH TREE
# The macro leaf buffers hang on the output of the macro multiplexer. The branch gets a trunk
# like the register trees, and its subtrees are built here on the region nets alone.
source [file join [file dirname [info script]] clock_regions.tcl]
set regions [clock_regions]
set macro_nets [build_trunk $regions [$block findInst u_clock_memory.u_mux] memory]
detailed_placement
fix_trunks
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -distance_between_buffers 200 \
    -clk_nets [join $macro_nets]
name_trunks
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
balance_trunks memory

puts "tree arrivals, slow corner, with the macro branch"
set arrivals [tree_arrivals]

# BALANCING AHEAD OF THE MULTIPLEXERS
# The tree builder balances the trees of core_clk with delay buffers on the core_clk side of
# each group multiplexer (about 1.2 ns ahead of group 2 in the third pass). The scan clocks
# bypass them, so in capture the groups stood up to 1.3 ns apart and hold repair put 5 ns of
# delay cells into functional paths. Those buffers come out here, and the groups are balanced
# after their multiplexers, where every mode sees the same delay.
proc buffers_ahead {pin} {
    set found {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match delaybuf_* [get_full_name $cell]]} {
            break
        }
        lappend found [get_full_name $cell]
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $found
}

set ahead {}
foreach mux {u_clock_group0 u_clock_group1 u_clock_group2 u_clock_group3 u_clock_memory} {
    lappend ahead {*}[buffers_ahead [get_pins $mux.u_mux/A0]]
}
set ahead [lsort -unique $ahead]
puts "delay buffers ahead of the multiplexers: [llength $ahead]"
if {[llength $ahead]} {
    remove_buffers {*}$ahead
    detailed_placement
    estimate_parasitics -placement
    set arrivals [tree_arrivals]
}

# GATES, GROUPS, REGISTER DOMAIN AND MACRO BRANCH
source [file join [file dirname [info script]] clock_balance.tcl]
balance_gates ""
set arrivals [tree_arrivals]
lassign [balance_clock_trees ""] spread register_lag offset
if {$spread > 0.1 || abs($register_lag) > 0.1 || $offset < 1.0 || $offset > 1.2} {
    error "clock trees outside their bars: group means within 100 ps, register domain within 100 ps of group 3, macro branch 1.0 to 1.2 ns early"
}

check_clock_regions $regions
check_clock_pins

# SUPPLY PINS OF NEW CELLS
global_connect

write_db $::env(OUTPUT)
