# TIE NETS BY REGION
# Placement shares its tie cells in parts of at most eight loads grouped by place, and such a
# part can hold loads on both sides of rows M1 and M2. On the seventh pass one tiehi held BIST
# mask pins of u_drift0 and u_drift3 and a register's reset across the rows, and its net ran
# round through a gap: 1.70 ns of slew at u_drift3's A_BIST_BM[20] after the ECO, whose limit
# is 0.595 ns. A tie net with loads in both the upper and the lower region (clock_regions.tcl)
# keeps its cell for the side that holds more of them, with any loads in the east corridor,
# which opens onto both, and the other side's loads get a new tie cell of the same kind at their
# centre. Returns the number of new tie cells.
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
        set moved [expr {[llength [dict get $by_region upper]] < [llength [dict get $by_region lower]] ? "upper" : "lower"}]
        dict for {region loads} $by_region {
            if {$region ne $moved} {
                continue
            }
            set tie [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
            set tie_net [odb::dbNet_create $block "[$net getName]_$region"]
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
    }
    return $added
}
