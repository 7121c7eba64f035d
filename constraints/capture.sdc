# CLOCKS
# All four scan clocks share one waveform in capture, so paths between groups are timed as
# single-cycle paths at 25 MHz.
foreach group {0 1 2 3} {
    create_clock -name scan_clk$group -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk$group]
}

# SCAN ENABLE
# Every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] scan.sdc]
