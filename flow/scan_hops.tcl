# LONG SCAN HOPS
# Where a chain passes from one part of its group to the next, a register's output can run far
# across the block to the next scan input and load a functional net with it. A scan input farther
# than the given distance from its driver, on a net that also has functional loads, gets a buffer
# of its own beside the driver. Antenna diodes are no loads here: the first ECO round puts them on
# the hop nets it made.
proc isolate_scan_hops {distance_um} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set limit [ord::microns_to_dbu $distance_um]
    set added 0
    foreach inst [$block getInsts] {
        set scan_in [$inst findITerm SCD]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            continue
        }
        set net [$scan_in getNet]
        lassign [driver_of $net] kind driver
        set loads [llength [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]}
        }]]
        if {$kind ne "pin" || $loads < 2 || [llength [$net getBTerms]]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        lassign [$scan_in getAvgXY] found_in xi yi
        if {!$found || !$found_in || abs($x - $xi) + abs($y - $yi) <= $limit} {
            continue
        }
        set buffer [odb::dbInst_create $block $master [free_name scan_hop_buffer]]
        set hop [odb::dbNet_create $block [free_name scan_hop]]
        $scan_in disconnect
        $scan_in connect $hop
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $hop
        $buffer setLocation {*}[[$driver getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr added
    }
    return $added
}
