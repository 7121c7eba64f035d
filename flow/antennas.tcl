# ANTENNAS AFTER DETAILED ROUTING
# A net that the detailed router lays otherwise than its guide can break the antenna rule
# again: 36 nets in the third pass, whose stage after detailed routing had no repair. Diodes
# go in beside the gates of each such net and the router takes it again, for up to three
# rounds. What is left is written to the report and judged at sign-off.
proc repair_routed_antennas {report drc_report} {
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas]
        puts "antenna round $round: $violations nets over the ratio"
        if {$violations == 0 || ![repair_antennas -diode_only -ratio_margin 10]} {
            break
        }
        detailed_route -output_drc $drc_report -verbose 1
    }
    check_antennas -report_file $report
}
