source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] netlist.tcl]

read_db [file join $build stitch.odb]
set block [ord::get_db_block]
read_sdc [file join $root constraints func.sdc]
set_corner_rc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_mux2_1]

# CHAIN WIRES
estimate_parasitics -placement
repair_design

# MACRO CLOCK PINS
# The macro branch is built apart from the group trees, so that it is not balanced with them
# and can stand early by the offset of the clock plan. Its pins leave the net during the main
# build and return for a tree of their own.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {A_CLK A_BIST_CLK} {
            set iterm [$inst findITerm $pin]
            lappend macro_pins $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}
set macro_nets [lsort -unique [lmap {iterm net} $macro_pins {$net getName}]]
if {[llength $macro_nets] != 1} {
    error "macro clock pins on [llength $macro_nets] nets: $macro_nets"
}

# CLOCK GATE PARTS
# A gate whose registers spread wide gets a subtree as wide and deep, which stands its levels
# behind the free registers (port skew at sign-off). Such a gate's registers are cut at the
# median of the longer side until each part is at most 600 um wide, and each further part gets
# a copy of the gate on the same clock and enables, placed at the part's centre.
set gate_part_extent [ord::microns_to_dbu 600]
proc split_extent {points extent} {
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $extent || [llength $points] < 2} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set cut [expr {[llength $sorted] / 2}]
    return [concat [split_extent [lrange $sorted 0 [expr {$cut - 1}]] $extent] \
                   [split_extent [lrange $sorted $cut end] $extent]]
}
proc place_at_centre {inst part} {
    set x [expr {[tcl::mathop::+ {*}[lmap p $part {lindex $p 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $part {lindex $p 2}]] / [llength $part]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set gate_parts 0
foreach gate [lmap inst [$block getInsts] {expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}}] {
    set out [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    if {[llength $points] < 2} {
        continue
    }
    set parts [split_extent $points $gate_part_extent]
    place_at_centre $gate [lindex $parts 0]
    set index 1
    foreach part [lrange $parts 1 end] {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create $block "[$out getName]_part$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach point $part {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_at_centre $copy $part
        incr index
        incr gate_parts
    }
    if {[llength $parts] > 1} {
        puts "clock gate [$gate getName]: [llength $points] registers in [llength $parts] parts"
    }
}
puts "clock gate copies for wide gates: $gate_parts"

# TRUNKS
# Each multiplexer output gets a trunk with one buffer per region, and the tree builder builds
# a subtree under each trunk buffer and under each clock gate. Without the list of nets it
# would buffer the trunk again, across the macro rows. The list goes in as one string of raw
# net names, because the builder does not read Tcl's braces round escaped names.
source [file join [file dirname [info script]] clock_regions.tcl]
set regions [clock_regions]
set clock_nets {}
foreach tree {group0 group1 group2 group3 register} {
    lappend clock_nets {*}[build_trunk $regions [$block findInst u_clock_$tree.u_mux] $tree]
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
detailed_placement
fix_trunks

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
# At the slow corner a buffer costs 0.12 ns and 200 um of clock wire about 10 ps. Buffers
# 300 um apart gave roots of 32 sinks, against the fanout limit, so they stand 200 um apart.
set tree_options {
    -root_buf sg13g2_buf_16
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -sink_clustering_enable
    -sink_clustering_size 8
    -sink_clustering_max_diameter 60
    -distance_between_buffers 200
}
clock_tree_synthesis {*}$tree_options -clk_nets [join $clock_nets] -repair_clock_nets
name_trunks

# GATE CLONES
# The tree builder clones a clock gate whose registers it splits, and leaves the clone's clock
# input on no net when the gate's input net is built in the same run. Each clone takes the
# clock net of its original.
foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original] || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} {
        set source [$block findInst $original]
        if {$source eq "NULL"} {
            error "clock gate clone [$inst getName] has no original"
        }
        $clock connect [[$source findITerm CLK] getNet]
        puts "clock gate clone [$inst getName] takes the clock of $original"
    }
}

# FANOUT OF TREE NETS
# On a small tree the builder makes no H-tree level, so its root drives every leaf cluster:
# 16 or 32 in the third pass, against the kit's limit of 8. Such a net's loads are split by
# halving their bounding box along its longer side until no part has more than 8, and each
# part gets a buffer of the driver's kind at its centre. In the third pass every such net was
# a tree's root or one of a level of equal siblings, so each tree got one level throughout.
# split_loads is in netlist.tcl.
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lassign [driver_of $net] kind driver
    if {$kind ne "pin" || ![regexp {^(clkbuf|clone)_} [[$driver getInst] getName]]} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend points [list $iterm $x $y]
        }
    }
    if {[llength $points] <= 8} {
        continue
    }
    set parts [split_loads $points 8]
    if {[llength $parts] > 8} {
        error "clock net [$net getName]: [llength $points] loads need more than one new level"
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    set index 0
    foreach part $parts {
        set name "[$net getName]_split$index"
        set buffer [odb::dbInst_create $block $master "clkbuf_split_[string map {clknet_ {}} $name]"]
        set leaf [odb::dbNet_create $block $name]
        $leaf setSigType CLOCK
        if {[$net getNonDefaultRule] ne "NULL"} {
            $leaf setNonDefaultRule [$net getNonDefaultRule]
        }
        set sx 0
        set sy 0
        foreach point $part {
            lassign $point iterm x y
            $iterm disconnect
            $iterm connect $leaf
            incr sx $x
            incr sy $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        $buffer setLocation [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]
        $buffer setPlacementStatus PLACED
        incr index
        incr split_buffers
    }
    puts "clock net [$net getName]: [llength $points] loads in [llength $parts] parts"
    incr split_nets
}
puts "clock nets split for fanout: $split_nets, new buffers: $split_buffers"

# MACRO LEAF BUFFERS
# Each macro gets a buffer in the channel in front of its clock pins, driving its functional
# and BIST clock. The tree to these buffers is built in the next stage, in a session of its
# own, because a second tree build in one session stops on its characterization (CTS-0065).
set macro_buffers 0
foreach {iterm net} $macro_pins {
    set inst [$iterm getInst]
    set name [lindex [split [$inst getName] .] 0]
    set buffer [$block findInst "macro_clock_buffer_$name"]
    if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "macro_clock_buffer_$name"]
        set leaf [odb::dbNet_create $block "macro_clock_$name"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
        set pin [$iterm getBBox]
        set box [$inst getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            set y [expr {[$box yMin] - 20000 - [[$buffer getMaster] getHeight]}]
        } else {
            set y [expr {[$box yMax] + 20000}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr macro_buffers
    }
    $iterm connect [[$buffer findITerm X] getNet]
}
puts "macro leaf buffers: $macro_buffers"

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# SUBTREES AT THE TRUNK
balance_trunks {group0 group1 group2 group3 register}
check_clock_pins

source [file join [file dirname [info script]] tree_arrivals.tcl]
puts "tree arrivals, slow corner, as built"
set arrivals [tree_arrivals]

# SUPPLY PINS OF NEW CELLS
global_connect

write_db $::env(OUTPUT)
