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
set margin 0.15

# MARGIN BY TREE
# A path between two registers on one tree (a group's or the register domain's) is timed in func
# too, where scan_en is left free as the repair stage and every ECO round read it, so scan hops
# are timed there as well: it is repaired there to the functional margin, and again on sign-off's
# extraction of the routed database. On the fourteenth pass's repair.odb,
# each of the 5,721 shift and 5,720 capture endpoints on one tree under 0.2 ns at fast had its
# func slack to 0.1 ps, and 1,099 of them were under 0.15 ns; with the full margin on every path
# the two stages gave them most of their 1,383 delay cells (0.54 % of utilization). So the paths
# on one tree are repaired to the functional margin here, and those between trees, through the
# lockup latches and at the ports, which only the test modes time, to the full one (100 shift
# and 291 capture endpoints under it on that database).
proc tree_cells {} {
    set trees [dict create]
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst findITerm CLK] eq "NULL" || [string match sg13g2_slgcp* [$master getName]]} {
            continue
        }
        if {![regexp {^scan_clk([0-3])$} [clock_root [$inst findITerm CLK] A1] -> tree]} {
            continue
        }
        if {[clock_root [$inst findITerm CLK] A0] eq "reg_clk"} {
            set tree reg
        }
        dict lappend trees $tree $cell
    }
    return $trees
}
set functional_margin 0.05
repair_hold $functional_margin
set trees [tree_cells]
if {[lsort [dict keys $trees]] ne {0 1 2 3 reg}} {
    error "$mode: registers found on trees [lsort [dict keys $trees]], expected 0 1 2 3 reg"
}
dict for {tree cells} $trees {
    puts "$mode: tree $tree, [llength $cells] registers, paths on it repaired to $functional_margin ns"
    set_false_path -hold -from $cells -to $cells
}
foreach corner {slow fast} {
    puts [format "%s, corner %s, between trees, latches and ports: hold WNS %.3f ns" $mode $corner \
        [worst_slack -min -corner $corner]]
}
repair_hold $margin
dict for {tree cells} $trees {
    unset_path_exceptions -hold -from $cells -to $cells
}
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
