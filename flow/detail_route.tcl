source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] antennas.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] trunk_report.tcl]

read_db [file join $build global_route.odb]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CONGESTED GUIDES
# The global route hands its last overflow to this router on purpose, but antenna repair
# saves the guides it reroutes as congested, and the router then refuses them all
# (DRT-0352). Those guides are written again without the mark.
set block [ord::get_db_block]
set remarked 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[$guide isCongested]} {
            odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0
            odb::dbGuide_destroy $guide
            incr remarked
        }
    }
}
puts "guides written again without the congestion mark: $remarked"

# DETAILED ROUTE
# Signal routing ends at TopMetal1, and the threads are pinned so that a run repeats. The
# router stops after 30 rounds, and what it leaves is mended or listed after it.
detailed_route \
    -droute_end_iter 30 \
    -output_drc [file join $build route_drc.rpt] \
    -verbose 1
report_trunk_lengths "after detailed route"

# ANTENNAS AFTER ROUTING
repair_routed_antennas [file join $build antenna.rpt] [file join $build route_drc.rpt]

report_trunk_lengths "after antenna repair"

# FILL
# Plain filler cells only. Decap cells placed after routing can break Metal1 spacing to wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::env(OUTPUT)

# TIMING AFTER ROUTING
# Extraction rewrites the wires it reads, so it runs after the database is saved. The ECO starts
# from these figures.
set_corner_rc
set ::clock_tree_built 1
read_sdc [file join $root constraints func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_routed_parasitics [file join $build route_parasitics]
puts "timing after detailed routing, extracted"
report_stage_timing
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -format end \
    > [file join $build detail_route_endpoints.rpt]
