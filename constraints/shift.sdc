# CLOCKS
# Group g shifts on scan_clkg, whose rising edge sits at 10 g ns of the 40 ns period.
foreach group {0 1 2 3} {
    set rise [expr {10.0 * $group}]
    create_clock -name scan_clk$group -period 40.0 -waveform [list $rise [expr {$rise + 20.0}]] [get_ports scan_clk$group]
}

# SCAN ENABLE
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] scan.sdc]
