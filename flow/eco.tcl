source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] electrical.tcl]
source [file join [file dirname [info script]] antennas.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] scan_hops.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] tree_arrivals.tcl]
source [file join [file dirname [info script]] eco_mend.tcl]

# The last setup and hold misses are mended on the routed database, with extracted parasitics.
# Only the cells that repair adds or resizes move, and only their nets are routed again. The
# Makefile runs it in rounds, each on the database of the one before with a new extraction; its
# reports take the name of the database it writes (eco, eco2, eco3).
read_db $::env(INPUT)
set round [lindex [split [file tail $::env(OUTPUT)] .] 0]
set block [ord::get_db_block]
set_corner_rc
# Clock nets keep the layers of the global route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_mux2_1]

set ::clock_tree_built 1
read_sdc [file join $root constraints func.sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# PARASITICS
# The ECO reads sign-off's own extraction of the routed database (its parasitics check, run by
# the Makefile ahead of this stage into $PARASITICS): maximum RC at the slow corner and minimum
# RC at the fast one. The flow's extraction with nominal RC read the sixth pass at -1.120 ns
# where sign-off read -1.838 ns, so repair against it left misses that only sign-off saw.
# Extraction rewrites every wire of the database as connected paths, and the detailed router
# misreads such paths (DRT-1010, which stopped the fourth pass's ECO on 38 nets into macro
# pins), so no extraction runs in this session.
# Sign-off names its corners in full (slow_1p08V_125C, fast_1p32V_m40C), the flow by role.
proc read_signoff_parasitics {} {
    set parasitics $::env(PARASITICS)
    foreach corner [get_scenes] {
        set spef [glob -nocomplain [file join $parasitics ${corner}_*.spef]]
        if {[llength $spef] != 1} {
            error "ECO: [llength $spef] sign-off SPEF files for corner $corner in $parasitics"
        }
        puts "corner $corner reads [file tail [lindex $spef 0]]"
        read_spef -corner $corner [lindex $spef 0]
    }
}
read_signoff_parasitics
puts "before the ECO"
report_stage_timing

# A clean database passes through unchanged.
# Slew and capacitance only: sta::max_fanout_violation_count stops this OpenROAD with a
# segmentation fault (CheckFanouts::check) on the routed database.
proc electrical_misses {} {
    return [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
}
set worst [tcl::mathfunc::min [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
set misses [electrical_misses]
puts "electrical misses before the ECO: $misses"
if {$worst >= 0.0 && [tcl::mathop::+ {*}[dict values $misses]] == 0} {
    puts "no setup, hold or electrical miss, so no ECO"
    write_db $::env(OUTPUT)
    exit
}

# DETOURED NETS
# A net on a failing path whose routed capacitance is over three times what its box would give
# (0.6 fF per um, against a median of 0.21 on the failing paths of the eighth pass, plus 20 fF)
# is routed again, and its driver is mended (mend_nets). The eighth pass's second round's
# worst path ran 1.71 ns through _123349_, 146 fF for a box of 94 um, laid round the east end of
# row M2, and two more rounds routed it the same way; repair cannot mend a two-pin net by sizing.
proc detoured_nets {} {
    set scene [lindex [get_scenes slow] 0]
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            if {[catch {get_nets -of_objects $pin} net] || $net eq ""} {
                continue
            }
            set db_net [sta::sta_to_db_net $net]
            if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $found [$db_net getName]]} {
                continue
            }
            set box [$db_net getTermBBox]
            set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
            if {[$net wire_capacitance $scene max] * 1e15 > 0.6 * $span + 20.0} {
                dict set found [$db_net getName] 1
            }
        }
    }
    return [dict keys $found]
}
set detoured [detoured_nets]
puts "nets on failing paths routed again for their detours: [llength $detoured]"
set weak [lmap name [weak_driver_nets 20] {expr {$name in $detoured ? [continue] : $name}}]
puts "weak drivers of routed wire on failing paths: [llength $weak]"

# REPAIR
# Cells that repair leaves alone are locked while the new and resized ones are legalized, and
# every net on a moved, resized or new cell loses its wires so that the router takes it again.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
proc legalize_edits {} {
    global block before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The incremental route opens only once every edit is made and placed: inside it, removing a
# rebuffer chain joins the routes of the buffer's two nets, which need not end at its pins
# (GRT-0703, fifth pass), and rebuffering crashed (getPinGridPositions, eighth pass). The nets
# around removed chains change pins, so the rule below routes them again.
remove_rebuffer_runs 3

# CLOCK EDITS
set regions [clock_regions]
puts "clock buffers added for far registers: [buffer_far_clock_sinks $regions 600]"
check_clock_regions $regions
check_clock_pins
# The trees were balanced at global route on its estimate; routed, the eighth pass's group means
# stood 0.159 ns apart and its macro branch 1.237 ns early (bars 0.100 and 1.0 to 1.2). They are
# balanced again here on sign-off's extraction by the same root padding.
estimate_parasitics -placement
read_signoff_parasitics
set ::clock_parasitics signoff
source [file join [file dirname [info script]] clock_balance.tcl]
# The trunks of each group are levelled first (eco_mend.tcl), then the group roots.
lassign [level_trunks 0.1 ${round}_] removed added
puts "trunk padding cells taken out: $removed, added: $added"
if {$removed + $added} {
    refresh_clock_parasitics
}
puts "tree arrivals, slow corner, before the ECO's balance"
set arrivals [tree_arrivals]
lassign [balance_clock_trees ${round}_] spread register_lag offset
if {$spread > 0.1 || abs($register_lag) > 0.1 || $offset < 1.0 || $offset > 1.2} {
    puts "clock trees outside their bars after the ECO's balance"
}
# Port registers within 0.4 ns of their clock's mean (sign-off's bar is 0.5 ns)
lassign [mend_port_registers core_clk 0.5 0.1 ${round}_] moved padded left
puts "port registers fed earlier: $moved, padded: $padded, left: $left"
if {$moved + $padded} {
    refresh_clock_parasitics
}
check_clock_regions $regions
check_clock_pins

# TIES AND SCAN HOPS
puts "tie cells added for tie nets across rows M1 and M2: [split_tie_nets $regions]"
puts "scan hops over 300 um given a buffer: [isolate_scan_hops 300]"
# New nets are not in sign-off's SPEF, so every net gets a placement estimate first and the
# SPEF is read over it again.
estimate_parasitics -placement
read_signoff_parasitics
# The drivers of slew and capacitance misses on the extraction, and of the detoured nets, are
# mended first (eco_mend.tcl); repair_design then takes what its estimate shows.
puts "electrical misses left on the extraction after the mends: [mend_electrical_misses 2]"
mend_nets $detoured 1 "detoured nets"
mend_nets $weak 0 "weak drivers"
estimate_parasitics -placement
read_signoff_parasitics
# Slew and capacitance next: in the third pass 1,362 pins broke the slew limit once the
# nets were routed, on drivers that had been sized against placement estimates.
# test_mode's net is buffered too (electrical.tcl). The limits get a margin of 10 %, because
# the ECO's own route lengthens some of the nets it repairs.
repair_design_all -slew_margin 10 -cap_margin 10
# Setup repair may buffer: with a placement estimate under the SPEF and the incremental route
# not yet open it does (on the eighth pass's ECO database: 346 buffers, -1.111 to -0.634 ns
# estimated). With the SPEF alone rebuffering fails on every driver (RSZ-0075), and with a
# global-route estimate it stops on routes rebuilt from the detailed wires (RSZ-0074).
repair_timing -setup -setup_margin 0.02 -skip_buffer_removal
# Buffering can string one-load rebuffer cells along a path: 25 on u_line_fit.ss_ssz[1] to
# nb_raw[12] in the eighth pass's third round, which then read -3.255 ns. As after placement,
# the chains come out and their paths are mended by sizing. A pair stays: in the fifteenth
# pass's first two rounds repair met the worst path (u_circle_solver.error_q[8]) with one pair,
# and with the pair taken out sizing alone left -0.087 and -0.096 ns, so each round ended where
# it began.
remove_rebuffer_runs 3
repair_timing -setup -setup_margin 0.02 -skip_buffer_removal -skip_buffering
repair_hold 0.03

legalize_edits

set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
global_route -start_incremental
# A net that gained or lost pins without a new or moved cell on it, as when a rebuffer chain or
# repair takes a buffer out and joins its two nets, would keep its old wires, so it is routed
# again too.
dict for {name pins} $pins_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name] && [net_pins $net] ne $pins} {
        dict set touched $name $net
    }
}
foreach name $detoured {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
# Reconnecting one pin marks the net for the incremental route, which a net changed before it
# opened, as around a removed chain, would otherwise miss, keeping guides that miss its new pins.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
# The incremental route knows only the nets that stood when it opened, and left the 310 nets of
# the eighth pass's second round unrouted. Each net made before it opened is made again inside
# it, under the same name and on the same pins.
set renewed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pins_before $name] || [$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set type [$net getSigType]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    $net rename ${name}_stale
    set fresh [odb::dbNet_create $block $name]
    $fresh setSigType $type
    foreach term [concat $iterms $bterms] {
        $term disconnect
        $term connect $fresh
    }
    odb::dbNet_destroy $net
    incr renewed
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again, $renewed nets made again inside the route"
global_route -end_incremental -allow_congestion

# ROUTE AND FILL
detailed_route \
    -output_drc [file join $build ${round}_drc.rpt] \
    -verbose 1
repair_routed_antennas [file join $build ${round}_antenna.rpt] [file join $build ${round}_drc.rpt]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
write_db $::env(OUTPUT)

# The database is written ahead of this extraction, which rewrites its wires.
read_routed_parasitics [file join $build ${round}_after]
puts "after the ECO"
report_stage_timing
puts "electrical misses after the ECO: [electrical_misses]"
