# PORT BUDGETS AGAINST THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CLOCK UNCERTAINTY
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
# The SRAM macros have slow and fast views, so the design-wide 5 % covers them as well.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# RESETS
# Both resets come from outside with no timing to any clock. In func and mbist each one enters
# the two-flop synchronizer of its domain, and while test_mode is high it goes straight to the
# domain's registers. Either way it is bounded to one core period rather than cut.
set_max_delay 7.3 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
