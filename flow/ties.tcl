# TIE NETS ACROSS THE ROWS
# Placement shares a tie cell among up to eight nearby loads, and such a group can take loads on
# both sides of rows M1 and M2, whose net then runs round through a gap with a slew far over a
# macro pin's limit. Such a net keeps its cell for the side with more loads (with any loads in
# the east corridor) and the other side's loads get a tie cell of their own at their centre.
proc split_tie_nets {regions} {
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
            continue
        }
        set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$out getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set by_region [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            dict lappend by_region [region_at $regions $x $y] [list $iterm $x $y]
        }
        if {![dict exists $by_region upper] || ![dict exists $by_region lower]} {
            continue
        }
        set region [expr {[llength [dict get $by_region upper]] < [llength [dict get $by_region lower]] ? "upper" : "lower"}]
        set loads [dict get $by_region $region]
        set tie [odb::dbInst_create $block [$inst getMaster] [free_name [$inst getName]_$region]]
        set tie_net [odb::dbNet_create $block [free_name [$net getName]_$region]]
        [$tie findITerm [[$out getMTerm] getName]] connect $tie_net
        set sx 0
        set sy 0
        foreach load $loads {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $tie_net
            incr sx $x
            incr sy $y
        }
        $tie setLocation [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
        $tie setPlacementStatus PLACED
        incr added
        puts "tie net [$net getName]: [llength $loads] loads in the $region region get [$tie getName]"
    }
    return $added
}
