source [file join [file dirname [info script]] .. flow parasitics.tcl]

# PARASITICS OF THE CHECKED DATABASE
# A SPEF named in the environment wins, a routed database is extracted, and an unrouted one is
# left to the caller's estimate. Returns how the parasitics were found, or "" for none.
proc has_routed_wires {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc read_layout_parasitics {folder} {
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
        return "from $::env(SPEF)"
    }
    if {[has_routed_wires]} {
        read_routed_parasitics $folder
        return "extracted from the routed wires"
    }
    return ""
}
