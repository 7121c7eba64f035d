# TEST CONTROL
# The clock multiplexers pass the scan clocks, the clock gates are held open, the resets bypass
# their synchronizers and the macros are held idle.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
# Chains 8g to 8g+7 form group g and shift on scan_clkg.
foreach group {0 1 2 3} {
    set inputs {}
    set outputs {}
    for {set chain [expr {8 * $group}]} {$chain < 8 * $group + 8} {incr chain} {
        lappend inputs [format {scan_in[%d]} $chain]
        lappend outputs [format {scan_out[%d]} $chain]
    }
    set edge [at_mean_arrival scan_clk$group]
    set_input_delay {*}$edge -max 20.0 [get_ports $inputs]
    set_input_delay {*}$edge -min 0.0 [get_ports $inputs]
    set_output_delay {*}$edge -max 20.0 [get_ports $outputs]
    set_output_delay {*}$edge -min 0.0 [get_ports $outputs]
}

# FUNCTIONAL PORTS
# Each interface is timed against the scan clock of the group that holds its boundary registers.
# Membership follows the pipeline stage in the RTL, so the clock is taken from the paths: for an
# output the clock that launches it, for an input the clock of the register that captures it.
proc boundary_clock {ports way} {
    if {$way eq "output"} {
        set path [lindex [find_timing_paths -to $ports -unconstrained] 0]
        return [get_name [get_property $path startpoint_clock]]
    }
    set path [lindex [find_timing_paths -from $ports -unconstrained] 0]
    set register [get_cells -of_objects [get_property $path endpoint]]
    return [get_name [get_property [lindex [find_timing_paths -from $register] 0] startpoint_clock]]
}

set candidate_ports [get_ports {cand_valid cand_data[*]}]
set track_ports [get_ports {trk_valid trk_data[*]}]
set request_ports [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reply_ports [get_ports {reg_ack reg_err reg_rdata[*]}]
set candidate_clock [at_mean_arrival [boundary_clock $candidate_ports input]]
set track_clock [at_mean_arrival [boundary_clock $track_ports output]]
set request_clock [at_mean_arrival [boundary_clock $request_ports input]]
set reply_clock [at_mean_arrival [boundary_clock $reply_ports output]]

set_input_delay {*}$candidate_clock -max 20.0 $candidate_ports
set_input_delay {*}$candidate_clock -min 0.0 $candidate_ports
set_output_delay {*}$track_clock -max 20.0 $track_ports
set_output_delay {*}$track_clock -min 0.0 $track_ports
set_input_delay {*}$request_clock -max 20.0 $request_ports
set_input_delay {*}$request_clock -min 0.0 $request_ports
set_output_delay {*}$reply_clock -max 20.0 $reply_ports
set_output_delay {*}$reply_clock -min 0.0 $reply_ports
