# PIN REGIONS
# Candidate fields enter on the west edge beside the channel that uses them: axial superlayers,
# tag, mask and valid beside the upper channel, stereo superlayers beside the lower one. Tracks
# leave on the east edge at the lower channel. Clocks, resets, the register port and the scan
# pins sit in the corridor of row N. Each region keeps clear of the macro halos.
proc macro_box {name} {
    set box [[find_macro $name] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

set pin_clearance 20.0
set upper_low [expr {[lindex [macro_box u_geom2] 3] + $pin_clearance}]
set upper_high [expr {[lindex [macro_box u_geom0] 1] - $pin_clearance}]
set lower_low [expr {[lindex [macro_box u_geom4] 3] + $pin_clearance}]
set lower_high [expr {[lindex [macro_box u_geom3] 1] - $pin_clearance}]
set north_low [expr {[lindex [macro_box u_geom0] 2] + $pin_clearance}]
set north_high [expr {[lindex [macro_box u_geom1] 0] - $pin_clearance}]

set axial_pins {cand_valid}
set stereo_pins {}
for {set bit 0} {$bit < 216} {incr bit} {
    if {($bit / 24) % 2 == 0} {
        lappend axial_pins [format {cand_data[%d]} $bit]
    } else {
        lappend stereo_pins [format {cand_data[%d]} $bit]
    }
}
for {set bit 216} {$bit < 232} {incr bit} {
    lappend axial_pins [format {cand_data[%d]} $bit]
}

set_io_pin_constraint -pin_names [get_ports $axial_pins] -region left:$upper_low-$upper_high
set_io_pin_constraint -pin_names [get_ports $stereo_pins] -region left:$lower_low-$lower_high
set_io_pin_constraint -pin_names [get_ports {trk_valid trk_data[*]}] -region right:$lower_low-$lower_high
# The clock pins stand over the gap between u_drift0 and u_drift1, which rows M1 and M2 share,
# so that the clock multiplexers below them start every tree's trunk straight down that gap.
set clock_ports {core_clk reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set gap_low [expr {[lindex [macro_box u_drift0] 2] + 10.0}]
set gap_high [expr {[lindex [macro_box u_drift1] 0] - 10.0}]
set north_ports [lmap port [get_ports {core_rst_n reg_* scan_* test_mode}] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
}]
set_io_pin_constraint -pin_names [get_ports $clock_ports] -region top:$gap_low-$gap_high
set_io_pin_constraint -pin_names $north_ports -region top:$north_low-$north_high
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
