# CHECK REPORT
# Shared by the layout and IR checks. Every line goes to the terminal and to the check's own
# report in $reports (build/checks, or REPORT_DIR); the last line is the verdict, and the exit
# status is 0 for PASS and 1 for FAIL. The caller sets check to the check's name.
set reports [file normalize [file join [file dirname [info script]] .. build checks]]
if {[info exists ::env(REPORT_DIR)]} {
    set reports $::env(REPORT_DIR)
}
file mkdir $reports
set lines {}

proc say {text} {
    global lines
    puts $text
    lappend lines $text
}

proc finish {passed figures} {
    global check lines reports
    say "[expr {$passed ? "PASS" : "FAIL"}] $check $figures"
    set out [open [file join $reports $check.txt] w]
    puts $out [join $lines \n]
    close $out
    exit [expr {$passed ? 0 : 1}]
}
