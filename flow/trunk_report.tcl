# TRUNK LENGTHS
# Routed length and box of nets, for the detailed route stage's trunk report and the layout check.

# Length of a routed wire in database units, summed over its paths. A via keeps the path's
# last point, and a junction starts at the point that follows it.
proc wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} {
                lassign $last x0 y0
                incr length [expr {abs($x - $x0) + abs($y - $y0)}]
            }
            set last [list $x $y]
        } elseif {$op <= $odb::dbWireDecoder_VWIRE} {
            set last {}
        }
    }
    return $length
}

# Routed length, half-perimeter of the pins' box and load count of a net, in um.
proc net_extent {net} {
    set loads 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [wire_length $wire]}]
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    list [expr {$length / $unit}] [expr {$box / $unit}] $loads
}

# Routed length of each clock trunk net of 100 um or more against the half-perimeter of its
# pins, in um. The routed sixth pass had the lower gap crossings at 5.4 to 7.1 times their box
# where global route had them short; this report at each routing step shows where they grow.
# It must never cost a stage its database: an error in it is printed and passed over.
proc report_trunk_lengths {when} {
    if {[catch {trunk_lengths $when} error]} {
        puts "trunk length report $when failed: $error"
    }
}

proc trunk_lengths {when} {
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clock_trunk* [$net getName]]} {
            continue
        }
        lassign [net_extent $net] length box
        if {$box >= 100} {
            puts [format "trunk %s: %s, routed %.0f um for a box of %.0f um" $when [$net getName] $length $box]
        }
    }
}
