source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] netlist.tcl]

read_db [file join $build cts.odb]
set block [ord::get_db_block]
read_sdc [file join $root constraints func.sdc]
source [file join $kit setRC.tcl]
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

# PADDING AT A TREE ROOT
# Delay goes in right after a multiplexer, as a delay cell followed by a buf_16 that drives
# the multiplexer's old loads. A delay cell that drove those loads itself, spread over the tree
# roots and clock gates, gave about 1 ns for its light-load 0.18 ns (0.22 pF at 1.34 ns slew in
# the third pass). At the slow corner a step adds about 0.7 ns with dlygate4sd3, 0.33 ns with
# dlygate4sd1, and 0.15 ns for the buf_16 alone.
proc pad_root {mux_pin need name} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $mux_pin]]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set net [get_nets -of_objects $mux_pin]
    if {$need > 0.65} {
        set cell sg13g2_dlygate4sd3_1
    } elseif {$need > 0.3} {
        set cell sg13g2_dlygate4sd1_1
    } else {
        set cell ""
    }
    # insert_buffer appends a number to the names it is given, so the new cell is found as the
    # one load left on the multiplexer's net.
    if {$cell ne ""} {
        insert_buffer -buffer_cell $cell -net $net -location $location -buffer_name $name -net_name ${name}_net
        set delay [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $mux_pin] -filter "direction == input"]]
        set net [get_nets -of_objects [get_pins -of_objects $delay -filter "direction == output"]]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -location $location -buffer_name ${name}_drive -net_name ${name}_drive_net
    detailed_placement
    estimate_parasitics -placement
}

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

# PADDING LOOP
# Pads the tree behind a multiplexer until its mean arrival is within the tolerance of the
# target, aiming the given margin short of it.
proc pad_to {key mux_pin target tolerance aim prefix} {
    global arrivals
    set padding 0
    for {set step 0} {$step < 12} {incr step} {
        set lag [expr {$target - [dict get $arrivals $key]}]
        if {$lag <= $tolerance} {
            break
        }
        pad_root $mux_pin [expr {$lag - $aim}] ${prefix}_$padding
        incr padding
        set arrivals [tree_arrivals]
    }
    return $padding
}

proc register_mean {arrivals} {
    return [expr {([dict get $arrivals 0] + [dict get $arrivals 1] + [dict get $arrivals 2] + [dict get $arrivals 3]) / 4}]
}

# GROUP BALANCE
# The group means must lie within 100 ps of each other at the slow corner, and at least 1.1 ns
# behind the macro branch, which cannot be made earlier. A group more than 80 ps ahead of that
# target gets delay at its root, aimed 40 ps short. The multiplexers keep the RTL's names.
# A step can pass the target, so the target is taken again from the latest group each round.
set padding 0
for {set round 0} {$round < 12} {incr round} {
    set target [tcl::mathfunc::max {*}[lmap group {0 1 2 3} {dict get $arrivals $group}] \
        [expr {[dict get $arrivals macro] + 1.1}]]
    set early [lmap group {0 1 2 3} {expr {$target - [dict get $arrivals $group] > 0.08 ? $group : [continue]}}]
    if {![llength $early]} {
        break
    }
    foreach group $early {
        pad_root [get_pins u_clock_group$group.u_mux/X] [expr {$target - [dict get $arrivals $group] - 0.04}] group_clock_delay_$padding
        incr padding
    }
    set arrivals [tree_arrivals]
}
puts "group delay cells: $padding"

# REGISTER DOMAIN
# The register domain has no timing to the core in functional mode, but it shares chains with
# group 3 in shift and meets the core at one clock in capture. Its tree is padded to within
# 100 ps of group 3, which spares the hold cells those paths would need.
set padding [pad_to reg [get_pins u_clock_register.u_mux/X] [dict get $arrivals 3] 0.1 0.05 register_clock_delay]
puts [format "register domain %.3f ns behind group 3 after %d delay cells" [expr {[dict get $arrivals 3] - [dict get $arrivals reg]}] $padding]

# MACRO BRANCH OFFSET
# The branch must arrive 1.0 to 1.2 ns before the mean register arrival (clock plan, R10).
set padding [pad_to macro [get_pins u_clock_memory.u_mux/X] [expr {[register_mean $arrivals] - 1.1}] 0.1 0.0 macro_clock_delay]
puts "macro branch delay cells: $padding"

# TREE BARS
# Each padding step moves the other trees slightly through legalization, so the bars are
# checked once all of them are done.
set means [lmap group {0 1 2 3} {dict get $arrivals $group}]
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
set register_lag [expr {[dict get $arrivals 3] - [dict get $arrivals reg]}]
set offset [expr {[register_mean $arrivals] - [dict get $arrivals macro]}]
puts [format "group means within %.0f ps, register domain %.3f ns behind group 3, macro branch offset %.3f ns" \
    [expr {$spread * 1000}] $register_lag $offset]
if {$spread > 0.1 || abs($register_lag) > 0.1 || $offset < 1.0 || $offset > 1.2} {
    error "clock trees outside their bars: group means within 100 ps, register domain within 100 ps of group 3, macro branch 1.0 to 1.2 ns early"
}

check_clock_regions $regions
check_clock_pins

# SUPPLY PINS OF NEW CELLS
global_connect

write_db $::env(OUTPUT)
