# CLOCK REGIONS
# Rows M1 and M2 split the core into three regions: the upper channel (with the north corridor),
# the lower channel and the corridor east of the two rows. A clock net whose driver and loads
# stand on opposite sides of the rows is routed round through a gap, up to seven times its
# box in the fourth pass, so every tree gets one trunk buffer per region and a subtree under it.
# Only the trunk crosses the rows, straight down the gap under the clock multiplexers.
proc clock_regions {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict lappend rows [[$inst getBBox] yMin] $inst
        }
    }
    set bottoms [lsort -integer [dict keys $rows]]
    if {[llength $bottoms] != 4} {
        error "expected four macro rows, found [llength $bottoms]"
    }
    set middle [concat [dict get $rows [lindex $bottoms 1]] [dict get $rows [lindex $bottoms 2]]]
    set top [tcl::mathfunc::max {*}[lmap inst $middle {[$inst getBBox] yMax}]]
    set bottom [tcl::mathfunc::min {*}[lmap inst $middle {[$inst getBBox] yMin}]]
    set east [tcl::mathfunc::max {*}[lmap inst $middle {[$inst getBBox] xMax}]]
    set north [tcl::mathfunc::min {*}[lmap inst [dict get $rows [lindex $bottoms 3]] {[$inst getBBox] yMin}]]

    # Gap of M1 and M2 under the multiplexers
    set muxes {}
    foreach inst [$block getInsts] {
        if {[string match u_clock_*.u_mux [$inst getName]]} {
            lappend muxes $inst
        }
    }
    if {![llength $muxes]} {
        error "no clock multiplexers found"
    }
    set mux_x [expr {[tcl::mathop::+ {*}[lmap inst $muxes {lindex [$inst getLocation] 0}]] / [llength $muxes]}]
    set gap {}
    foreach row_bottom [lrange $bottoms 1 2] {
        set boxes [lsort -integer -index 0 [lmap inst [dict get $rows $row_bottom] {
            list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
        }]]
        set found {}
        foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
            if {[lindex $left 1] <= $mux_x && $mux_x <= [lindex $right 0]} {
                set found [list [lindex $left 1] [lindex $right 0]]
            }
        }
        if {$found eq "" || ($gap ne "" && $gap ne $found)} {
            error "rows M1 and M2 have no common gap under the clock multiplexers at x [ord::dbu_to_microns $mux_x] um"
        }
        set gap $found
    }
    puts [format "clock regions: rows M1 and M2 from y %.2f to %.2f um, east end %.2f um, gap %.2f to %.2f um" \
        [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top] [ord::dbu_to_microns $east] \
        [ord::dbu_to_microns [lindex $gap 0]] [ord::dbu_to_microns [lindex $gap 1]]]
    return [dict create top $top bottom $bottom east $east north $north gap $gap]
}

proc region_at {regions x y} {
    if {$y >= [dict get $regions top]} {
        return upper
    }
    if {$y <= [dict get $regions bottom]} {
        return lower
    }
    if {$x >= [dict get $regions east]} {
        return east
    }
    if {2 * $y >= [dict get $regions top] + [dict get $regions bottom]} {
        return upper
    }
    return lower
}

proc inst_region {regions inst} {
    set box [$inst getBBox]
    return [region_at $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock gate belongs to the region of its registers. The east corridor opens onto both
# channels, so a gate may serve it together with one channel, but never both channels.
proc sink_region {regions iterm} {
    set inst [$iterm getInst]
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        return [inst_region $regions $inst]
    }
    set found {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend found [inst_region $regions [$load getInst]]
        }
    }
    set found [lsort -unique $found]
    if {"upper" in $found && "lower" in $found} {
        error "clock gate [$inst getName] drives registers on both sides of rows M1 and M2"
    }
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    return [lsearch -inline -not $found east]
}

# TRUNK
# For each region the multiplexer drives a buf_16 beside it, and that drives the region's
# trunk buffer over the net clock_trunk_TREE_REGION_net, two points that no Steiner tree can
# lead round a row. The lower trunk buffer stands under the gap, just clear of the halo of row
# M2, and its trunk passes a buffer at the top of the gap on its way down. The others stand at
# the centre of their sinks, kept clear of the rows. Returns the region nets,
# clock_tap_TREE_REGION.
proc build_trunk {regions mux tree} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster sg13g2_buf_16]
    set clearance [ord::microns_to_dbu 40]
    set root [[$mux findITerm X] getNet]
    set sinks [dict create]
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend sinks [sink_region $regions $iterm] $iterm
        }
    }

    set taps {}
    dict for {region iterms} $sinks {
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $iterms]}]
        set y [expr {$sum_y / [llength $iterms]}]
        switch $region {
            lower {
                set x [expr {([lindex [dict get $regions gap] 0] + [lindex [dict get $regions gap] 1]) / 2}]
                set y [expr {[dict get $regions bottom] - $clearance - [$buffer getHeight]}]
            }
            upper {
                set y [expr {max($y, [dict get $regions top] + $clearance)}]
                set y [expr {min($y, [dict get $regions north] - $clearance - [$buffer getHeight])}]
            }
            east {
                set x [expr {max($x, [dict get $regions east] + $clearance)}]
            }
        }

        set driver [odb::dbInst_create $block $buffer clock_trunk_driver_${tree}_$region]
        set trunk [odb::dbNet_create $block clock_trunk_${tree}_${region}_net]
        $trunk setSigType CLOCK
        [$driver findITerm A] connect $root
        [$driver findITerm X] connect $trunk
        $driver setLocation {*}[$mux getLocation]
        $driver setPlacementStatus PLACED

        # A second buffer at the top of the gap keeps the crossing a short two-point net. A trunk
        # of 960 um from the multiplexers was routed round the east end of the rows in a trial.
        set feed $trunk
        if {$region eq "lower"} {
            set entry [odb::dbInst_create $block $buffer clock_trunk_${tree}_lower_entry]
            set feed [odb::dbNet_create $block clock_trunk_${tree}_lower_gap]
            $feed setSigType CLOCK
            [$entry findITerm A] connect $trunk
            [$entry findITerm X] connect $feed
            $entry setLocation $x [expr {[dict get $regions top] + $clearance}]
            $entry setPlacementStatus PLACED
        }

        set inst [odb::dbInst_create $block $buffer clock_trunk_${tree}_$region]
        set tap [odb::dbNet_create $block clock_tap_${tree}_$region]
        $tap setSigType CLOCK
        [$inst findITerm A] connect $feed
        [$inst findITerm X] connect $tap
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tap
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend taps [$tap getName]
        puts [format "tree %s, %s region: %d sinks, trunk buffer at %.1f %.1f um" $tree $region [llength $iterms] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return $taps
}

# Once legalized, trunk buffers are made FIRM, because the tree builder moves the driver of a
# net it builds to the centre of its sinks.
proc fix_trunks {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_trunk_(?!driver_|delay_)} [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# Clock net repair buffers the long trunks. The nets between a trunk driver and its trunk
# buffer take the trunk's name with a count, so that they are known as trunk nets later.
proc name_trunks {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        if {![regexp {^clock_trunk_(?!driver_|delay_)(.*)$} [$inst getName] -> name]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        for {set depth 0} {$depth < 16} {incr depth} {
            lassign [driver_of $net] kind driver
            if {$kind ne "pin"} {
                break
            }
            set up [$driver getInst]
            if {![string match clock_trunk_* [$net getName]]} {
                $net rename clock_trunk_${name}_$depth
                incr renamed
            }
            if {[string match clock_trunk_driver_* [$up getName]] || ![string match sg13g2_buf_* [[$up getMaster] getName]]} {
                break
            }
            set net [[$up findITerm A] getNet]
        }
    }
    puts "trunk nets renamed: $renamed"
}

# REGION BALANCE
# Mean slow-corner arrival of the registers (and macro clock pins) under each trunk buffer of a
# tree, traced back through the tree to the buffer.
proc trunk_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind ne "pin"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match clock_trunk_* [$inst getName]]} {
            return [$inst getName]
        }
        set iterm [$inst findITerm [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc trunk_arrivals {} {
    sta::worst_slack_cmd max
    set times [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set iterm [$inst findITerm A_CLK]
        } elseif {[$master getType] eq "CORE" && ![string match sg13g2_slgcp* [$master getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            continue
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set trunk [trunk_of $iterm]
        if {$trunk eq "" || [string match clock_trunk_driver_* $trunk]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict for {clock corners} $rising {
            if {[dict exists $corners slow]} {
                dict lappend times $trunk [dict get $corners slow]
            }
        }
    }
    set means [dict create]
    dict for {trunk values} $times {
        dict set means $trunk [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
    }
    return $means
}

# Within a tree, a region that leads the latest by more than 50 ps gets padding in front of its
# trunk buffer, chosen to come 30 ps short of the latest rather than pass it. The padding is a
# chain of buf_4, about 0.12 ns each at the slow corner: buffers like the tree's scale like it
# between corners, where the delay cells of the fifth pass did not (see clock_balance.tcl).
proc delay_cells {need} {
    return [lrepeat [expr {max(1, int(round($need / 0.12)))}] sg13g2_buf_4]
}

proc balance_trunks {trees} {
    set block [ord::get_db_block]
    set padding 0
    for {set step 0} {$step < 6} {incr step} {
        set means [trunk_arrivals]
        set changed 0
        foreach tree $trees {
            set regions [dict filter $means script {trunk mean} {string match clock_trunk_${tree}_* $trunk}]
            if {[dict size $regions] < 2} {
                continue
            }
            set latest [tcl::mathfunc::max {*}[dict values $regions]]
            dict for {trunk mean} $regions {
                set need [expr {$latest - $mean}]
                if {$need <= 0.05} {
                    continue
                }
                set inst [$block findInst $trunk]
                lassign [$inst getLocation] x y
                foreach cell [delay_cells [expr {$need - 0.03}]] {
                    insert_buffer -buffer_cell $cell -load_pins [get_pins $trunk/A] \
                        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                        -buffer_name clock_trunk_delay_$padding -net_name clock_trunk_delay_${padding}_net
                    incr padding
                }
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
    dict for {trunk mean} [trunk_arrivals] {
        puts [format "  %-28s mean %.3f ns" $trunk $mean]
    }
    puts "trunk delay cells: $padding"
}

# No tree net but a trunk may join the two sides of rows M1 and M2.
proc check_clock_regions {regions} {
    set crossing {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clock_trunk_* [$net getName]]} {
            continue
        }
        set found {}
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend found [inst_region $regions [$iterm getInst]]
            }
        }
        if {"upper" in $found && "lower" in $found} {
            lappend crossing [$net getName]
        }
    }
    if {[llength $crossing]} {
        error "clock nets across rows M1 and M2: [join $crossing {, }]"
    }
    puts "no clock net but the trunks crosses rows M1 and M2"
}

# Every register, clock gate and macro must have its clock pin on a net.
proc check_clock_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach name {CLK A_CLK A_BIST_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/$name
            }
        }
    }
    if {[llength $open]} {
        error "clock pins on no net: [join $open {, }]"
    }
}
