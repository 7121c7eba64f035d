# FAR CLOCK SINKS
# The tree builder can leave a few registers on a leaf far from its buffer: in the eighth pass
# five u_table_unit.axial_hits registers hung 1,150 um from theirs, at 212.6 ps of clock slew at
# typical and 0.515 ns ahead of their clock's mean at slow. Registers farther than the given
# distance from the buffer that drives their clock pin are gathered by region into clusters of
# that diameter and at most the fanout limit of 8, and each cluster gets a clock buffer of its
# own at its centre, fed from the leaf.
proc buffer_far_clock_sinks {regions distance_um} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set limit [ord::microns_to_dbu $distance_um]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set out [$inst findITerm X]
        set net [$out getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [$out getAvgXY] found x y
        if {!$found} {
            continue
        }
        set clusters {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found_in xi yi
            if {!$found_in || abs($x - $xi) + abs($y - $yi) <= $limit} {
                continue
            }
            set region [region_at $regions $xi $yi]
            set joined 0
            for {set i 0} {$i < [llength $clusters]} {incr i} {
                lassign [lindex $clusters $i 0] first xf yf
                if {[region_at $regions $xf $yf] eq $region && abs($xf - $xi) + abs($yf - $yi) <= $limit / 2} {
                    lset clusters $i end+1 [list $iterm $xi $yi]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend clusters [list [list $iterm $xi $yi]]
            }
        }
        foreach cluster [concat {*}[lmap cluster $clusters {split_loads $cluster 8}]] {
            set buffer [odb::dbInst_create $block $master [free_name clock_far_buffer]]
            set far [odb::dbNet_create $block [free_name clock_far]]
            $far setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $far
            set sx 0
            set sy 0
            foreach sink $cluster {
                lassign $sink iterm xi yi
                $iterm disconnect
                $iterm connect $far
                incr sx $xi
                incr sy $yi
            }
            $buffer setLocation [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]
            $buffer setPlacementStatus PLACED
            puts "clock net [$net getName]: [llength $cluster] registers get [$buffer getName]"
            incr added
        }
    }
    return $added
}
