source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_lef [file join $kit lef sg13g2_tech.lef]
read_lef [file join $kit lef sg13g2_stdcell.lef]
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog [file join $build 1_synth.v]
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# CLOCK CELLS
# The clock multiplexers are the mux cells with a scan clock on A1, and they must reach layout as
# the RTL built them. They are not marked dont_touch, because the resizer then cannot buffer any
# net into them (RSZ-3006 on test_mode). The placement stage bars their smaller twin instead, and
# the gating cell has no other size.
set clock_muxes [get_cells -of_objects [get_pins -of_objects [get_nets scan_clk*] -filter "lib_pin_name == A1"]]
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set masters [lsort -unique [lmap cell $clock_muxes {get_property $cell ref_name}]]
if {[llength $clock_muxes] < 5 || $masters ne "sg13g2_mux2_2"} {
    error "expected the clock multiplexers of the four groups, the register domain and the macro branch on sg13g2_mux2_2, found [llength $clock_muxes] on $masters"
}
puts "clock cells: [llength $clock_muxes] multiplexers, [llength $clock_gates] gates"

# ABC BUFFERS
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# AREA
# Placement will give every flop its scan twin and every 8 loads of a tie net a tie cell.
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
set tie_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] - $area}]
    }
    if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                set tie_growth [expr {$tie_growth + (($loads + 7) / 8 - 1) * $area}]
            }
        }
    }
}

# OUTLINE
# The outline is the one frozen at RTL freeze, so that a later netlist never moves the macros or
# pins: die 2714.88 x 1693.44 um and a margin of 103 sites and 13 rows for the supply rings.
# Scan twins and tie cells come later, so the stage reports the utilization they will give.
set site_width 0.48
set row_height 3.78
set margin_x [expr {103 * $site_width}]
set margin_y [expr {13 * $row_height}]
set die_width 2714.88
set die_height 1693.44
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set placed_area [expr {$cell_area + $scan_growth + $tie_growth}]
puts [format "cells %.0f um2, scan growth %.0f um2, tie growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $tie_growth $macro_area]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f %% before placement" $die_width $die_height $core_width $core_height \
    [expr {100 * ($macro_area + $placed_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

# TRACKS
# The platform's own tracks miss the cells' pin grid, which slows detailed routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# MACRO ROWS
# Every macro has its pins on the bottom edge of its LEF view. R0 turns them south and MX north,
# so that each row faces its channel: N and M2 look south, M1 and S look north.
proc place_row {names orient y {east_names {}}} {
    global core_left core_right macro_gap
    set x $core_left
    foreach name $names {
        set inst [find_macro $name]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $macro_gap}]
    }
    set x $core_right
    foreach name [lreverse $east_names] {
        set inst [find_macro $name]
        set x [expr {$x - [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x - $macro_gap}]
    }
}

proc row_width {names} {
    global macro_gap
    set width [expr {([llength $names] - 1) * $macro_gap}]
    foreach name $names {
        set width [expr {$width + [ord::dbu_to_microns [[[find_macro $name] getMaster] getWidth]]}]
    }
    return $width
}

set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set rows_bottom $margin_y
set rows_top [expr {$margin_y + $core_height}]
set macro_height [ord::dbu_to_microns [[[find_macro u_geom0] getMaster] getHeight]]
# Gaps of 60 um between the macros of a row leave vertical channels on Metal2 to Metal4 through
# it, and the halo in front of the pin edges is ten rows deep. In the second pass, with 9.6 um
# gaps and five rows, global routing overflowed on Metal4 along the pin edges of rows M1 and M2
# (5,099 of 5,234 overflows). Rows M1 and M2 stay back to back, 9.6 um apart.
set macro_gap 60.0
set row_gap 9.6
set halo_x 9.6
set halo_y 37.8

# M1 and M2 have the longest cut. Their east corridor must stay wide enough for the circle
# results to pass from the upper channel to the lower one.
set corridor [expr {$core_width - [row_width {u_geom2 u_drift0 u_drift1 u_lr0}] - $macro_gap}]
if {$corridor < 60.0} {
    error [format "core width %.1f um leaves a corridor of %.1f um beside rows M1 and M2, so the rows need a new cut" $core_width $corridor]
}

set middle [expr {$margin_y + round($core_height / 2 / $row_height) * $row_height}]
set row_m2 [expr {$middle - $row_gap / 2 - $macro_height}]
set row_m2 [expr {$margin_y + floor(($row_m2 - $margin_y) / $row_height) * $row_height}]
set row_m1 [expr {$row_m2 + $macro_height + $row_gap}]
set row_n [expr {$rows_top - $macro_height}]
set row_s $rows_bottom

place_row {u_geom0} R0 $row_n {u_geom1}
place_row {u_geom2 u_drift0 u_drift1 u_lr0} MX $row_m1
place_row {u_geom3 u_drift3 u_drift4 u_lr2} R0 $row_m2
place_row {u_geom4 u_drift2 u_lr1} MX $row_s {u_arc}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}

# KEEP-OUTS
# Rows are cut under every macro and for a halo around it, which leaves the pin edges and the
# gaps between neighbours free of cells.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

source [file join [file dirname [info script]] pins.tcl]

write_db $::env(OUTPUT)
