# CORNERS
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# PATHS
set build $::env(BUILD_DIR)
set kit [file join $::env(FLOW_HOME) platforms $::env(PLATFORM)]
set root [file normalize [file join [file dirname [info script]] ..]]

# SCAN TWINS
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# MACROS
# A macro is known by its wrapper's instance name (u_lr0 and so on) anywhere in its path.
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && $name in [split [$inst getName] {./\\}]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $name: [llength $found] instances match"
    }
    return [lindex $found 0]
}

# WIRE RC
# Stages set the wire RC of each corner with set_corner_rc.
source [file join [file dirname [info script]] wire_rc.tcl]
