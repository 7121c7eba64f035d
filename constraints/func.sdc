# CLOCKS
create_clock -name core_clk -period 7.30 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# TEST CONTROL
# Functional operation: the clock multiplexers pass core_clk and reg_clk, the clock gates follow
# their enables and every scan flop takes its D input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# CANDIDATE AND TRACK PORTS
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.3 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$core -max 2.9 [get_ports {trk_valid trk_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {trk_valid trk_data[*]}]

# SCAN PORTS
# The chains hang on the group clocks, which carry core_clk in this mode.
set_input_delay {*}$core -max 3.65 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.65 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# REGISTER PORT
set register [at_mean_arrival reg_clk]
set_input_delay {*}$register -max 25.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 25.0 [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_ack reg_err reg_rdata[*]}]

# REGISTER PORT CROSSING
# The request and acknowledge levels cross through two-flop synchronizers, and the address,
# write data and read data they qualify are held for at least two cycles of the receiving
# clock. Each path between the two clocks is bounded to one core period, so that held data
# settle before the synchronized level is seen, and has no hold check.
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 7.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
