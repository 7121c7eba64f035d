source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] netlist.tcl]

read_db [file join $build macro_clock.odb]
set_corner_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_mux2_1]
estimate_parasitics -placement

# CONSTRAINTS WITH THE BUILT TREE
# Port delays now count from the mean register arrival. The flow leaves scan_en free, so that
# hold repair also sees the shift links inside each group, which run on the same trees.
set ::clock_tree_built 1
read_sdc [file join $root constraints func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# REPAIR
# Buffer removal is left out of setup repair. Its slew estimate held the first pass on one
# endpoint for over 20 minutes on this netlist.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose

# Chains of rebuffer cells come out, and the paths they sat on are mended by sizing alone.
remove_rebuffer_runs 2
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_hold 0.05
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_design_area
report_stage_timing
report_checks -path_delay min -corner fast -format full_clock_expanded

# SUPPLY PINS OF NEW CELLS
global_connect

write_db $::env(OUTPUT)
