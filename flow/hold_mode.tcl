source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] netlist.tcl]

# HOLD IN THE TEST MODES
# Shift brings the staggered group edges and the register domain's tree into group 3, capture
# the paths between groups and between the two domains at one clock. Each mode is read in a
# session of its own, and only hold is repaired here. Functional setup is repaired again after.
set mode $::env(MODE)
read_db $::env(INPUT)
set_corner_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_mux2_1]
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc [file join $root constraints $mode.sdc]
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    puts [format "%s, corner %s, before: hold WNS %.3f ns" $mode $corner [worst_slack -min -corner $corner]]
}
# The margin covers what routing and sign-off's fast parasitics (minimum RC) take away: the sixth
# pass repaired these modes with 0.05 ns here and sign-off read shift hold -0.119 ns and capture
# hold -0.126 ns after routing (14 and 27 endpoints).
repair_hold 0.15
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "%s, corner %s, after: setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay min -corner fast -format full_clock_expanded

# SUPPLY PINS OF NEW CELLS
global_connect

write_db $::env(OUTPUT)
