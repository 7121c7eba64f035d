# ANTENNAS AFTER DETAILED ROUTING
# A net that the detailed router lays otherwise than its guide can break the antenna rule
# again: 36 nets in the third pass, whose stage after detailed routing had no repair. Diodes
# go in beside the gates of each such net and the router takes it again, for up to three
# rounds. What is left is written to the report and judged at sign-off.
proc diode_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

# Clock nets that get a diode here are routed again, round what is routed already.
proc report_clock_diodes {before} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $before [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [regexp {^(clock_|clknet_)} [$net getName]])} {
                puts "antenna diode on clock net [$net getName]"
            }
        }
    }
}

proc repair_routed_antennas {report drc_report} {
    for {set round 1} {$round <= 3} {incr round} {
        set violations [check_antennas]
        puts "antenna round $round: $violations nets over the ratio"
        set diodes [diode_names]
        if {$violations == 0 || ![repair_antennas -diode_only -ratio_margin 10]} {
            break
        }
        report_clock_diodes $diodes
        detailed_route -output_drc $drc_report -verbose 1
    }
    check_antennas -report_file $report
}
