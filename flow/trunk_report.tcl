# TRUNK LENGTHS
# Routed lengths of the clock trunk nets, for the detailed route stage and the layout check.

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
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    foreach net [$block getNets] {
        if {![string match clock_trunk* [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [wire_length $wire] / $unit}]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
        if {$box >= 100} {
            puts [format "trunk %s: %s, routed %.0f um for a box of %.0f um" $when [$net getName] $length $box]
        }
    }
}
