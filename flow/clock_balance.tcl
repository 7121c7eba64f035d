# CLOCK BALANCE
# Padding of the tree roots and of late clock gates, shared by the clock stage (placement
# parasitics), global route (global-route parasitics) and the ECO (sign-off's extraction, with a
# placement estimate for new nets, and only new and resized cells legalized). The caller sets ::clock_parasitics to placement,
# global_routing or signoff. At global route the caller has opened an incremental route and
# keeps it open: the resizer's insert_buffer keeps the routed estimate, and the padding's own
# nets, short ones beside the multiplexers, are routed when the route closes. Closing and
# opening the route to read the estimate again stopped the sixth pass twice (GRT-0116 on the
# congestion that global route hands on, then EST-0104 after gates were rewired in the
# database directly), so only root padding runs there.
if {![info exists ::clock_parasitics]} {
    set ::clock_parasitics placement
}
proc refresh_clock_parasitics {} {
    if {$::clock_parasitics eq "signoff"} {
        legalize_edits
        estimate_parasitics -placement
        read_signoff_parasitics
        return
    }
    detailed_placement
    if {$::clock_parasitics eq "placement"} {
        estimate_parasitics -placement
    }
}

# PADDING CELLS
# Padding is a chain of buf_4, about 0.12 ns each at the slow corner, the same kind of cell as
# the tree buffers, so that it scales like them between corners. The fifth pass padded with
# dlygate4sd1 and dlygate4sd3 cells, whose delay does not scale like the tree's: trees balanced
# at the slow corner stood apart at the fast one, and hold repair there put delay cells into
# paths that then missed setup at global route (u_line_fit.hit_late to u_output.trk_data,
# three dlygate4sd3 cells on a path at -2.25 ns).
proc padding_count {need} {
    return [expr {max(1, int(round($need / 0.12)))}]
}

# PADDING AT A TREE ROOT
# Delay goes in right after a multiplexer, as a chain of buf_4 followed by a buf_16 that drives
# the multiplexer's old loads. The buf_16 alone adds about 0.15 ns at the slow corner.
proc pad_root {mux_pin need name} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $mux_pin]]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    # insert_buffer appends a number to the names it is given. Each new cell goes between the
    # multiplexer and its one load, so the chain is built from its far end.
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $mux_pin] -location $location \
        -buffer_name ${name}_drive -net_name ${name}_drive_net
    if {$need > 0.2} {
        for {set i 0} {$i < [padding_count [expr {$need - 0.15}]]} {incr i} {
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $mux_pin] -location $location \
                -buffer_name ${name}_$i -net_name ${name}_${i}_net
        }
    }
    refresh_clock_parasitics
}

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

# GROUPS, REGISTER DOMAIN AND MACRO BRANCH
# The group means must lie within 100 ps of each other at the slow corner, and at least 1.1 ns
# behind the macro branch, which cannot be made earlier. A group more than 80 ps ahead of that
# target gets delay at its root, aimed 40 ps short. A step can pass the target, so the target is
# taken again from the latest group each round. The register domain has no timing to the core
# in functional mode, but it shares chains with group 3 in shift and meets the core at one
# clock in capture, so its tree is padded to within 100 ps of group 3. The macro branch must
# arrive 1.0 to 1.2 ns before the mean register arrival (clock plan, R10). The prefix keeps the
# names of each stage's cells apart. Returns the spread of the group means, the register
# domain's lag behind group 3 and the macro branch's offset.
#
# The register tree is mostly its padding chain beside the multiplexer, whose delay hardly
# changes from the placement estimate to global route, while the group trees lose about 0.2 ns.
# A register tree that stands behind the groups therefore sets their target as well, because
# padding can delay a tree but never advance it.
proc balance_clock_trees {prefix} {
    global arrivals
    set padding 0
    for {set round 0} {$round < 12} {incr round} {
        set target [tcl::mathfunc::max {*}[lmap group {0 1 2 3} {dict get $arrivals $group}] \
            [dict get $arrivals reg] [expr {[dict get $arrivals macro] + 1.1}]]
        set early [lmap group {0 1 2 3} {expr {$target - [dict get $arrivals $group] > 0.08 ? $group : [continue]}}]
        if {![llength $early]} {
            break
        }
        foreach group $early {
            pad_root [get_pins u_clock_group$group.u_mux/X] [expr {$target - [dict get $arrivals $group] - 0.04}] \
                ${prefix}group_clock_delay_$padding
            incr padding
        }
        set arrivals [tree_arrivals]
    }
    puts "group padding steps: $padding"

    set padding [pad_to reg [get_pins u_clock_register.u_mux/X] [dict get $arrivals 3] 0.1 0.05 ${prefix}register_clock_delay]
    puts [format "register domain %.3f ns behind group 3 after %d padding steps" [expr {[dict get $arrivals 3] - [dict get $arrivals reg]}] $padding]

    set padding [pad_to macro [get_pins u_clock_memory.u_mux/X] [expr {[register_mean $arrivals] - 1.1}] 0.1 0.0 ${prefix}macro_clock_delay]
    puts "macro branch padding steps: $padding"

    # Each padding step moves the other trees slightly through legalization, so the bars are
    # taken once all of them are done.
    set means [lmap group {0 1 2 3} {dict get $arrivals $group}]
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set register_lag [expr {[dict get $arrivals 3] - [dict get $arrivals reg]}]
    set offset [expr {[register_mean $arrivals] - [dict get $arrivals macro]}]
    puts [format "group means within %.0f ps, register domain %.3f ns behind group 3, macro branch offset %.3f ns" \
        [expr {$spread * 1000}] $register_lag $offset]
    return [list $spread $register_lag $offset]
}

# CLOCK GATES
# The tree builder builds each gate's subtree as a root of its own below a leaf of its region,
# so a gate with many registers stands its levels behind the free registers: the output
# register's gate, with four levels, put u_output.trk_data 0.9 ns behind its group in the fifth
# pass, past sign-off's port skew. A gate whose registers stand more than 100 ps behind the free
# registers of their trunk is fed from an earlier net of the same subtree, through a buf_8 of
# its own placed at that net's driver; one that then stands more than 100 ps early gets buf_4
# padding in front of its clock pin. The enable's clock gating check loses what the gate gains.

# The registers under a net of the tree, through buffers and clock gates.
proc registers_under {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            lappend found {*}[registers_under [[$inst findITerm GCLK] getNet]]
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend found {*}[registers_under [[$inst findITerm X] getNet]]
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getType] eq "CORE"} {
            lappend found $iterm
        }
    }
    return $found
}

proc slow_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $rising {
        if {[dict exists $corners slow]} {
            return [dict get $corners slow]
        }
    }
    return ""
}

proc mean_arrival {iterms} {
    # Arrivals are read from the timing graph, which a changed netlist leaves stale until the
    # next timing update.
    sta::worst_slack_cmd max
    set values {}
    foreach iterm $iterms {
        set value [slow_arrival $iterm]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
}

# The nets from a clock pin up to its trunk buffer's output, nearest first.
proc nets_up_to_trunk {iterm} {
    set nets {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        lappend nets $net
        lassign [driver_of $net] kind driver
        if {$kind ne "pin"} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match clock_trunk_* [$inst getName]]} {
            return $nets
        }
        set iterm [$inst findITerm [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            return {}
        }
    }
    return {}
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc driver_arrival {net} {
    lassign [driver_of $net] kind driver
    return [expr {[slow_arrival $driver] * 1e9}]
}

# A trunk buffer named clock_trunk_TREE_REGION_gatesN, beside the region's trunk buffer
# clock_trunk_TREE_REGION, stands for the region too. The clock stage builds none yet; such gate
# trunks were tried on the fifth pass's placement (runs/sixth-pass.rst, Clock trees).
proc region_trunk {name} {
    regsub {_gates[0-9]+$} $name {} name
    return $name
}

# A gate's clock pin, the nets from it up to its trunk buffer, its region's trunk and the
# registers under it; empty when the pin reaches no trunk, the region has no free registers or
# the gate drives no register.
proc gate_branch {gate free_means} {
    set clock [$gate findITerm CLK]
    set nets [nets_up_to_trunk $clock]
    if {![llength $nets]} {
        return {}
    }
    lassign [driver_of [lindex $nets end]] kind driver
    set trunk [region_trunk [[$driver getInst] getName]]
    set registers [registers_under [[$gate findITerm GCLK] getNet]]
    if {![dict exists $free_means $trunk] || ![llength $registers]} {
        return {}
    }
    return [list $clock $nets $trunk $registers]
}

proc balance_gates {prefix} {
    set block [ord::get_db_block]
    set gates [lmap inst [$block getInsts] {
        expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    # Free registers by trunk: those with no gate between them and the trunk buffer.
    set free [dict create]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
            continue
        }
        set nets [nets_up_to_trunk [$inst findITerm CLK]]
        if {![llength $nets]} {
            continue
        }
        set gated 0
        foreach net [lrange $nets 0 end-1] {
            lassign [driver_of $net] kind driver
            if {[string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        if {!$gated} {
            lassign [driver_of [lindex $nets end]] kind driver
            dict lappend free [region_trunk [[$driver getInst] getName]] [$inst findITerm CLK]
        }
    }
    set free_means [dict map {trunk iterms} $free {mean_arrival $iterms}]

    set moved 0
    set padded 0
    foreach gate $gates {
        lassign [gate_branch $gate $free_means] clock nets trunk registers
        if {$clock eq ""} {
            continue
        }
        set gated [mean_arrival $registers]
        if {$gated eq "" || [dict get $free_means $trunk] eq ""} {
            error "clock gate [$gate getName]: no arrival at its registers"
        }
        set lag [expr {$gated - [dict get $free_means $trunk]}]
        if {$lag > 0.1} {
            # The latest net up the subtree that is early enough, with room for one more load;
            # the trunk buffer's net if none is.
            set here [expr {[slow_arrival $clock] * 1e9}]
            set chosen ""
            foreach net [lrange $nets 1 end] {
                if {[net_loads $net] >= 8} {
                    continue
                }
                set chosen $net
                if {$here - ([driver_arrival $net] + 0.15) >= $lag} {
                    break
                }
            }
            if {$chosen eq ""} {
                puts [format "clock gate %s: %.3f ns behind, no net up its subtree has room" [$gate getName] $lag]
                continue
            }
            lassign [driver_of $chosen] kind driver
            set lead [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${prefix}clock_gate_lead_$moved]
            set feed [odb::dbNet_create $block ${prefix}clock_gate_lead_${moved}_net]
            $feed setSigType CLOCK
            [$lead findITerm A] connect $chosen
            [$lead findITerm X] connect $feed
            $clock disconnect
            $clock connect $feed
            $lead setLocation {*}[[$driver getInst] getLocation]
            $lead setPlacementStatus PLACED
            puts [format "clock gate %s: %d registers %.3f ns behind, fed from %s" [$gate getName] \
                [llength $registers] $lag [$chosen getName]]
            incr moved
        }
    }
    if {$moved} {
        refresh_clock_parasitics
    }

    # Gates now early by more than 100 ps get padding in front of their clock pin.
    foreach gate $gates {
        lassign [gate_branch $gate $free_means] clock nets trunk registers
        if {$clock eq ""} {
            continue
        }
        set gated [mean_arrival $registers]
        if {$gated eq ""} {
            error "clock gate [$gate getName]: no arrival at its registers"
        }
        set lead [expr {[dict get $free_means $trunk] - $gated}]
        if {$lead > 0.1} {
            lassign [$gate getLocation] x y
            for {set i 0} {$i < [padding_count [expr {$lead - 0.03}]]} {incr i} {
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$gate getName]/CLK] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name ${prefix}clock_gate_pad_$padded -net_name ${prefix}clock_gate_pad_${padded}_net
                incr padded
            }
        }
    }
    if {$padded} {
        refresh_clock_parasitics
    }
    puts "clock gates fed earlier: $moved, padding cells: $padded"
}
