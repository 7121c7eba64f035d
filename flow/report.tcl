# Slack at both corners and the worst setup path, as each stage reports them.
proc report_stage_timing {} {
    foreach corner {slow fast} {
        puts [format "corner %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
}
