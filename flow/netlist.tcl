# NETLIST TRACING
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return ""
}

# A name that no instance or net of the block has yet: base_N with the lowest free N, so that a
# second ECO round names its new cells apart from the first round's.
proc free_name {base} {
    set block [ord::get_db_block]
    for {set n 0} {[$block findInst ${base}_$n] ne "NULL" || [$block findNet ${base}_$n] ne "NULL"} {incr n} {}
    return ${base}_$n
}

# The port at the root of a clock pin, through buffers, clock gates and multiplexers. Input A0
# of a clock multiplexer is its functional clock and A1 its scan clock.
proc clock_root {iterm side} {
    for {set depth 0} {$depth < 32} {incr depth} {
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "pin"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_* { set iterm [$inst findITerm CLK] }
            sg13g2_mux2_* { set iterm [$inst findITerm $side] }
            sg13g2_buf_* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
            default { return "" }
        }
    }
    return ""
}

# REBUFFER RUNS
# Setup repair strings one-load buffers (rebuffer*) along some side paths, about 0.1 ns each,
# up to 27 in a row in the second pass. A run is a set of rebuffer cells linked through their
# nets; every cell of a run of at least the given length comes out. The repair stage takes out
# runs of two or more; the ECO rounds only runs of three or more (flow/eco.tcl).
proc remove_rebuffer_runs {least} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]]} {
            dict set cells [$inst getName] $inst
        }
    }
    set links [dict create]
    dict for {name inst} $cells {
        set near {}
        foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set other [[$iterm getInst] getName]
                if {$other ne $name && [dict exists $cells $other]} {
                    lappend near $other
                }
            }
        }
        dict set links $name $near
    }
    set seen [dict create]
    set chosen [dict create]
    set runs 0
    set kept 0
    dict for {name near} $links {
        if {[dict exists $seen $name] || ![llength $near]} {
            continue
        }
        set run {}
        set stack [list $name]
        dict set seen $name 1
        while {[llength $stack]} {
            set cell [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            lappend run $cell
            foreach other [dict get $links $cell] {
                if {![dict exists $seen $other]} {
                    dict set seen $other 1
                    lappend stack $other
                }
            }
        }
        if {[llength $run] >= $least} {
            foreach cell $run {
                dict set chosen $cell 1
            }
            incr runs
        } else {
            incr kept [llength $run]
        }
    }
    # Taken out in the database's order of instances.
    set names {}
    foreach name [dict keys $cells] {
        if {[dict exists $chosen $name]} {
            lappend names $name
        }
    }
    puts "rebuffer chain cells removed: [llength $names] in $runs runs of $least or more; kept in shorter runs: $kept"
    # remove_buffers with no name would take out every buffer, the clock tree's too.
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}

# SPLITTING BY PLACE
# Points {object x y} are split along the longer side of their bounding box until no part has
# more than the limit. The cut falls at the middle, or with full set, at the multiple of the
# limit nearest the middle, so that the parts come out full. Clock nets over the fanout limit
# take balanced halves; the shared tie cells take full parts.
proc split_loads {points limit {full 0}} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set cut [expr {[llength $sorted] / 2}]
    if {$full} {
        set cut [expr {max($limit, (($cut + $limit / 2) / $limit) * $limit)}]
    }
    return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit $full] \
                   [split_loads [lrange $sorted $cut end] $limit $full]]
}

# SYNCHRONIZERS
# A synchronizer's first stage is the only plain flop (scan leaves it out of the chains), and
# its output must reach the second stage's D pin alone, with the whole cycle to settle. The shift
# hold stage of the seventh pass put a delay cell there on three of the four synchronizers, so
# these nets are kept from repair (dont_touch) in every hold repair, which repair_hold does.
proc synchronizer_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
            if {$net ne "NULL"} {
                lappend nets [get_nets -of_objects [get_pins [$inst getName]/Q]]
            }
        }
    }
    return $nets
}

# Hold repair of every stage: the synchronizer nets are kept out, and setup is not given away.
proc repair_hold {margin} {
    set_dont_touch [synchronizer_nets]
    repair_timing -hold -hold_margin $margin -setup_margin 0.0
}
