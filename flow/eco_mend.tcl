# MENDS ON THE EXTRACTION
# Repair judges a change by its own estimate of the nets, which misses routed detours, so these
# mends read sign-off's extraction and change only drivers. A stronger variant keeps the net's
# pins and so its extraction; a cell without one gets a buffer after it.

proc dont_use_master {name} {
    foreach pattern [concat $::env(DONT_USE_CELLS) sg13g2_mux2_1] {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Next larger drive of the same function
proc stronger_master {name} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> stem drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> other size] && $other eq $stem
                && $size > $drive && ($best eq "" || $size < $best_drive) && ![dont_use_master [$master getName]]} {
                set best [$master getName]
                set best_drive $size
            }
        }
    }
    return $best
}

# Buffer after a driver pin, taking over its net
proc buffer_after {driver master} {
    set block [ord::get_db_block]
    set net [$driver getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [free_name eco_drive_buffer]]
    set feed [odb::dbNet_create $block [free_name eco_drive]]
    $feed setSigType [$net getSigType]
    $driver disconnect
    $driver connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    lassign [$driver getAvgXY] found x y
    if {!$found} {
        lassign [[$driver getInst] getLocation] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc buffer_for {net} {
    set scene [lindex [get_scenes slow] 0]
    return [expr {[[get_nets [$net getName]] wire_capacitance $scene max] > 300e-15 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
}

# The timer's pin for a database pin; the database escapes brackets in names
proc timer_pin {iterm} {
    return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Macro read data must reach the capture register at the pin with nothing between, so only the
# loads farther than 50 um from the macro pin get a buffer of their own.
proc buffer_far_loads {driver master} {
    set block [ord::get_db_block]
    set net [$driver getNet]
    lassign [$driver getAvgXY] found x y
    set limit [ord::microns_to_dbu 50]
    set far {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found_load xl yl
        if {[$iterm isInputSignal] && $found_load && abs($x - $xl) + abs($y - $yl) > $limit} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        return 0
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [free_name eco_drive_buffer]]
    set split [odb::dbNet_create $block [free_name eco_drive]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $split
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return 1
}

# Returns sized, buffered, clock, port or macro. Nets of the clock network are left, whatever
# their type in the database (the macro clock leaves are SIGNAL nets).
proc mend_driver {db_net {prefer_buffer 0}} {
    if {[$db_net getSigType] ne "SIGNAL"} {
        return clock
    }
    lassign [driver_of $db_net] kind driver
    if {$kind ne "pin"} {
        return port
    }
    if {[sta::is_clock [timer_pin $driver]]} {
        return clock
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
        return [expr {[buffer_far_loads $driver sg13g2_buf_4] ? "buffered" : "macro"}]
    }
    if {$prefer_buffer && [string match eco_drive_buffer* [$inst getName]]} {
        return buffered
    }
    set stronger [stronger_master [[$inst getMaster] getName]]
    if {$stronger ne "" && !$prefer_buffer} {
        replace_cell [$inst getName] $stronger
        return sized
    }
    buffer_after $driver [buffer_for $db_net]
    return buffered
}

# Slew and capacitance violators at any corner
proc electrical_miss_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max slew|max capacitance)$} $line] || [regexp {^Pin\s} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "electrical misses: unread report line '$line'"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# SLEW AND CAPACITANCE
proc mend_electrical_misses {passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set pins [electrical_miss_pins]
        if {![llength $pins]} {
            break
        }
        set done [dict create]
        set counts [dict create sized 0 buffered 0 clock 0 port 0 macro 0]
        foreach name $pins {
            if {[string first / $name] < 0} {
                dict incr counts port
                puts "electrical miss at port $name left"
                continue
            }
            set db_net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
            if {$db_net eq "NULL" || [dict exists $done [$db_net getName]]} {
                continue
            }
            dict set done [$db_net getName] 1
            set result [mend_driver $db_net]
            dict incr counts $result
            if {$result in {clock port macro}} {
                puts "electrical miss on $name ([$db_net getName], $result net) left"
            }
        }
        puts "electrical mend, pass $pass: [llength $pins] pins on [dict size $done] nets; $counts"
        legalize_edits
        estimate_parasitics -placement
        read_signoff_parasitics
    }
    return [llength [electrical_miss_pins]]
}

# WEAK DRIVERS
# Nets on failing paths with more routed wire than wire_ff behind a cell of drive 1 or 2. On the
# eighth pass these were nand4_1 and xor2_1 cells at 0.4 to 0.5 ns into 30 to 40 fF.
proc weak_driver_nets {wire_ff} {
    set scene [lindex [get_scenes slow] 0]
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            if {[catch {get_nets -of_objects $pin} net] || $net eq ""} {
                continue
            }
            set db_net [sta::sta_to_db_net $net]
            if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $found [$db_net getName]]
                || [$net wire_capacitance $scene max] * 1e15 <= $wire_ff} {
                continue
            }
            lassign [driver_of $db_net] kind driver
            if {$kind ne "pin" || [[[$driver getInst] getMaster] isBlock]} {
                continue
            }
            set master [[[$driver getInst] getMaster] getName]
            if {[regexp {_([0-9]+)$} $master -> drive] && $drive <= 2 && ![string match sg13g2_dlygate* $master]} {
                dict set found [$db_net getName] 1
            }
        }
    }
    return [dict keys $found]
}

proc mend_nets {names buffer label} {
    set counts [dict create sized 0 buffered 0 clock 0 port 0 macro 0]
    foreach name $names {
        set db_net [[ord::get_db_block] findNet $name]
        if {$db_net ne "NULL"} {
            dict incr counts [mend_driver $db_net $buffer]
        }
    }
    puts "$label mended: $counts"
}

# PORT REGISTERS
proc port_register_clock_pins {} {
    set left_out [concat [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}] core_rst_n reg_rst_n scan_en test_mode]
    set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $left_out ? [continue] : $port}}]
    set found [dict create]
    # Sign-off counts the first register of each chain in func (u_circle_solver.kappa[2] behind
    # scan_in[24]) but not the reset and scan enable loads.
    foreach pin [get_pins -quiet [get_fanout -from $data_inputs -endpoints_only -flat]] {
        if {[get_property $pin lib_pin_name] in {D SCD}} {
            dict set found [get_full_name [get_cells -of_objects $pin]]/CLK 1
        }
    }
    # get_fanin -startpoints_only returns the output ports themselves, so the logic is walked.
    set seen [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            foreach iterm [registers_behind [$bterm getNet] seen 16] {
                # The database escapes the brackets of a name; the timer's names have none.
                dict set found [string map {\\ ""} [[$iterm getInst] getName]]/CLK 1
            }
        }
    }
    return [dict keys $found]
}

proc registers_behind {net seen depth} {
    upvar 1 $seen walked
    set found {}
    if {$net eq "NULL" || $depth == 0 || [dict exists $walked [$net getName]]} {
        return $found
    }
    dict set walked [$net getName] 1
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
        return $found
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
        return $found
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        return [list $clock]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found {*}[registers_behind [$iterm getNet] walked [expr {$depth - 1}]]
        }
    }
    return $found
}

# A late port register is fed through its own buf_8 from the nearest net up its subtree that is
# early enough, allowing 0.2 ns for the buffer and its wire. An early one is padded.
proc mend_port_registers {clock bar margin prefix} {
    set block [ord::get_db_block]
    lassign [::clock_arrival::measure $clock] name latencies means
    set moved 0
    set padded 0
    set left 0
    foreach pin_name [port_register_clock_pins] {
        set pin [get_pins $pin_name]
        if {![dict exists $latencies $pin]} {
            continue
        }
        set worst 0.0
        dict for {corner time} [dict get $latencies $pin] {
            set off [expr {($time - [dict get $means $corner]) * 1e9}]
            if {abs($off) > abs($worst)} {
                set worst $off
            }
        }
        if {abs($worst) <= $bar - $margin} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set mean_slow [expr {[dict get $means slow] * 1e9}]
        if {$worst > 0} {
            # A gated register keeps its gate, so the search stops at the gate's own net.
            set chosen ""
            foreach net [lrange [nets_up_to_trunk $iterm] 1 end] {
                lassign [driver_of $net] kind driver
                set gate [string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]
                set arrival [expr {[driver_arrival $net] + 0.2}]
                if {[net_loads $net] < 8 && $arrival <= $mean_slow + $margin && $arrival >= $mean_slow - $bar + $margin} {
                    set chosen $net
                    break
                }
                if {$gate} {
                    break
                }
            }
            if {$chosen eq ""} {
                puts [format "port register %s: %.3f ns late, no net up its subtree early enough" $pin_name $worst]
                incr left
                continue
            }
            set old [$iterm getNet]
            lassign [driver_of $chosen] kind driver
            set lead [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] [free_name ${prefix}port_clock_lead]]
            set feed [odb::dbNet_create $block [free_name ${prefix}port_clock_lead_net]]
            $feed setSigType CLOCK
            [$lead findITerm A] connect $chosen
            [$lead findITerm X] connect $feed
            $iterm disconnect
            $iterm connect $feed
            $lead setLocation {*}[[$driver getInst] getLocation]
            $lead setPlacementStatus PLACED
            remove_unloaded_buffers $old
            set ::odb_edits 1
            puts [format "port register %s: %.3f ns late, fed from %s" $pin_name $worst [$chosen getName]]
            incr moved
        } else {
            lassign [[$iterm getInst] getLocation] x y
            settle_odb_edits
            for {set i 0} {$i < [padding_count [expr {-$worst - $margin}]]} {incr i} {
                insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name [free_name ${prefix}port_clock_pad] -net_name [free_name ${prefix}port_clock_pad_net]
                [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
            }
            puts [format "port register %s: %.3f ns early, padded" $pin_name $worst]
            incr padded
        }
    }
    return [list $moved $padded $left]
}

# A clock buffer left with no load goes, and so on up the tree.
proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && [net_loads $net] == 0} {
        lassign [driver_of $net] kind driver
        if {$kind ne "pin" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# TRUNKS
# The clock stage pads each trunk (clock_trunk_delay_*) on its estimate. Once routed, group 3's
# lower trunk lost 0.7 ns on C1's detour ahead of seven padding cells, and its port register
# u_circle_solver.kappa[2] stood 0.577 ns late. Trunks are levelled again against their group's
# mean at slow, taking out padding (about 0.125 ns a cell) or adding it.
proc trunk_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_trunk_group([0-3])_([a-z]+)$} [$inst getName] -> group region]} {
            lappend found [list $group $region $inst]
        }
    }
    return $found
}

# Padding in front of a trunk buffer, nearest first
proc trunk_padding {trunk} {
    set cells {}
    set iterm [$trunk findITerm A]
    while {1} {
        set net [$iterm getNet]
        lassign [driver_of $net] kind driver
        if {$kind ne "pin" || [net_loads $net] != 1} {
            break
        }
        set inst [$driver getInst]
        if {!([string match clock_trunk_delay_* [$inst getName]] || [string match *trunk_pad* [$inst getName]])
            || [[$inst getMaster] getName] ne "sg13g2_buf_4"} {
            break
        }
        lappend cells $inst
        set iterm [$inst findITerm A]
    }
    return $cells
}

proc unchain_buffer {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    set ::odb_edits 1
}

# Once sign-off's SPEF is read, the estimator keeps watching the database, and an edit made with
# odb (unchain_buffer, a port register's lead buffer) leaves its nets marked for a new estimate.
# The resizer's next command then stops with EST-0104 (inconsistent parasitics state): in the
# fifteenth pass, level_trunks took a padding cell out of one trunk and stopped at the
# insert_buffer of the next. A fresh placement estimate clears the marks; the SPEF is read again
# once the edits are done (refresh_clock_parasitics), and the edits' choices are all made from
# arrivals measured before the first of them.
set ::odb_edits 0
proc settle_odb_edits {} {
    if {$::odb_edits} {
        estimate_parasitics -placement
        set ::odb_edits 0
    }
}

proc level_trunks {tolerance prefix} {
    set trunks [trunk_buffers]
    set means [dict create]
    set counts [dict create]
    foreach entry $trunks {
        lassign $entry group region trunk
        set registers [registers_under [[$trunk findITerm X] getNet]]
        set mean [mean_arrival $registers]
        if {$mean eq ""} {
            continue
        }
        dict set means [$trunk getName] $mean
        dict set counts [$trunk getName] [llength $registers]
    }
    set removed 0
    set added 0
    foreach group {0 1 2 3} {
        set total 0.0
        set weight 0
        foreach entry $trunks {
            lassign $entry g region trunk
            if {$g == $group && [dict exists $means [$trunk getName]]} {
                set total [expr {$total + [dict get $means [$trunk getName]] * [dict get $counts [$trunk getName]]}]
                incr weight [dict get $counts [$trunk getName]]
            }
        }
        if {!$weight} {
            continue
        }
        set group_mean [expr {$total / $weight}]
        foreach entry $trunks {
            lassign $entry g region trunk
            if {$g != $group || ![dict exists $means [$trunk getName]]} {
                continue
            }
            set name [$trunk getName]
            set lag [expr {[dict get $means $name] - $group_mean}]
            if {$lag > $tolerance} {
                set padding [trunk_padding $trunk]
                set take [expr {min([llength $padding], int(round($lag / 0.125)))}]
                foreach inst [lrange $padding 0 [expr {$take - 1}]] {
                    unchain_buffer $inst
                }
                incr removed $take
                puts [format "trunk %s: %d registers %.3f ns behind group %d's mean, %d of %d padding cells taken out" \
                    $name [dict get $counts $name] $lag $group $take [llength $padding]]
            } elseif {$lag < -$tolerance} {
                lassign [$trunk getLocation] x y
                set count [padding_count [expr {-$lag}]]
                settle_odb_edits
                for {set i 0} {$i < $count} {incr i} {
                    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$trunk getName]/A] \
                        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                        -buffer_name [free_name ${prefix}trunk_pad] -net_name [free_name ${prefix}trunk_pad_net]
                }
                foreach inst [trunk_padding $trunk] {
                    [[$inst findITerm X] getNet] setSigType CLOCK
                }
                incr added $count
                puts [format "trunk %s: %d registers %.3f ns ahead of group %d's mean, %d padding cells" \
                    $name [dict get $counts $name] [expr {-$lag}] $group $count]
            }
        }
    }
    return [list $removed $added]
}
