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

# MARGIN BY TREE IN SHIFT
# A shift path between two registers on one tree (a group's or the register domain's) is a scan
# hop, which the functional constraints time too with scan_en left free, as the repair stage and
# every ECO round read them: there it is repaired to the functional margin, and again on
# sign-off's extraction of the routed database. Only the hops between trees (register domain and
# group 3) and the scan ports are timed in shift alone. On the thirteenth pass's flow, 1,183 of
# the 1,199 endpoints under 0.15 ns at fast on repair.odb were hops on one tree, and this stage
# gave them 1,157 delay cells (0.92 % of utilization, the most of any hold stage). So in shift
# the hops on one tree are repaired to the functional margin, and the rest to the full one.
# In capture a path on one tree can miss where the functional constraints do not (16 endpoints
# under 0.05 ns on the same database), so capture keeps the full margin everywhere.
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
if {$mode eq "shift"} {
    set functional_margin 0.05
    repair_hold $functional_margin
    set trees [tree_cells]
    if {[lsort [dict keys $trees]] ne {0 1 2 3 reg}} {
        error "shift: registers found on trees [lsort [dict keys $trees]], expected 0 1 2 3 reg"
    }
    dict for {tree cells} $trees {
        puts "shift: tree $tree, [llength $cells] registers, hops on it repaired to $functional_margin ns"
        set_false_path -hold -from $cells -to $cells
    }
    foreach corner {slow fast} {
        puts [format "%s, corner %s, between trees and ports before: hold WNS %.3f ns" $mode $corner \
            [worst_slack -min -corner $corner]]
    }
}
repair_hold $margin
if {$mode eq "shift"} {
    dict for {tree cells} $trees {
        unset_path_exceptions -hold -from $cells -to $cells
    }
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
