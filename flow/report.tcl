# Slack at both corners and the worst setup path, as each stage reports them.
proc report_stage_timing {} {
    foreach corner {slow fast} {
        puts [format "corner %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
}

# Routed length of each clock trunk net of 100 um or more against the half-perimeter of its pins, in um. The
# routed sixth pass had the lower gap crossings at 5.4 to 7.1 times their box where global
# route had them short; this report at each routing step shows where they grow.
proc report_trunk_lengths {when} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    foreach net [$block getNets] {
        if {![string match clock_trunk* [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / $unit}]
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
