source [file join [file dirname [info script]] setup.tcl]

read_db [file join $build scan.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 follows the rows and vertical TopMetal1 straps cross the core, centred so that none
# reaches past its edge. The edge buses are a ring in the die margin, on Metal5 along the north
# and south edges, where every strap meets the bus of its net, so each strap is fed at both
# ends. A TopMetal1 bar across the straps, against that layer's direction, was reported
# unconnected by check_power_grid, which is why the buses are on Metal5. They are 20 um wide
# because a tap feeds about 400 um of bus on either side.
set strap_width 10.0
set strap_pitch 50.0
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [expr {[$core xMax] - [$core xMin]}]]
set pattern_width [expr {$strap_pitch / 2 + $strap_width}]
set pairs [expr {int(($core_width - $pattern_width) / $strap_pitch) + 1}]
set strap_offset [expr {($core_width - ($pairs - 1) * $strap_pitch - $pattern_width + $strap_width) / 2}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {20.0 20.0} -spacings {3.0 3.0} -core_offsets {3.0 3.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The macros bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 stripes. Horizontal Metal5
# straps cross them and reach the TopMetal1 straps above. The pitch puts straps of both nets
# over the periphery supply (the lower 38 um of the view) as well as over the array supply.
define_pdn_grid -name macro -macro -voltage_domains CORE -cells {
    RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
} -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width 3.0 -pitch 16.0 -spacing 5.0 -offset 2.0
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

# TAPS
# Each rail enters at five taps from the chip's TopMetal2, interleaved along the north and south
# edges: VDD at 1/6, 1/2 and 5/6 of the width on the north edge and at 1/3 and 2/3 on the south,
# VSS the other way round. A tap is the end of the nearest strap of its net, where it crosses
# the ring. One block pin per rail holds its five taps.
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]
                && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} {
                lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc nearest_strap {name x} {
    global straps
    set best {}
    foreach strap $straps {
        lassign $strap net left bottom right top
        if {$net eq $name && ($best eq {} || abs(($left + $right) / 2 - $x) < abs(([lindex $best 1] + [lindex $best 3]) / 2 - $x))} {
            set best $strap
        }
    }
    return $best
}

set layer [$tech findLayer TopMetal1]
set taps [dict create \
    VDD {north {1 3 5} south {2 4}} \
    VSS {north {2 4} south {1 3 5}}]

dict for {name sides} $taps {
    set bterm [odb::dbBTerm_create [$block findNet $name] $name]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setSpecial
    set bpin [odb::dbBPin_create $bterm]
    dict for {edge sixths} $sides {
        foreach sixth $sixths {
            set x [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * $sixth / 6.0}]
            lassign [nearest_strap $name $x] net left bottom right top
            if {$edge eq "north"} {
                odb::dbBox_create $bpin $layer $left [$core yMax] $right $top
            } else {
                odb::dbBox_create $bpin $layer $left $bottom $right [$core yMin]
            }
        }
    }
    $bpin setPlacementStatus FIRM
}

# CHECKS
check_power_grid -net VDD -error_file [file join $build pdn_vdd.rpt]
check_power_grid -net VSS -error_file [file join $build pdn_vss.rpt]

write_db $::env(OUTPUT)
