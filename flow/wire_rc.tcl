# WIRE RC BY CORNER
# Sign-off extracts at the kit's cut resistances, 10 times the platform file's for Via1 to Via4,
# and scales the extracted capacitance by 1.12 at slow and 0.88 at fast (the *C_UNIT of its
# SPEF files). The flow estimates and extracts the same way, so that its repairs aim at
# sign-off's figures. Resistances are in kilohm; typical keeps the nominal capacitance.
set ::cut_resistance {Cont 22e-3 Via1 20e-3 Via2 20e-3 Via3 20e-3 Via4 20e-3 TopVia1 4e-3 TopVia2 2.2e-3}
set ::corner_capacitance {slow 1.12 fast 0.88}

proc capacitance_scale {corner} {
    if {[dict exists $::corner_capacitance $corner]} {
        return [dict get $::corner_capacitance $corner]
    }
    return 1.0
}

# The platform's layer and wire RC, with its capacitance scaled for each loaded corner and the
# kit's cut resistances. Every line of the platform file must be one that is understood here.
proc set_corner_rc {} {
    set file [file join $::env(FLOW_HOME) platforms $::env(PLATFORM) setRC.tcl]
    set layers {}
    set wires {}
    set in [open $file r]
    foreach line [split [read $in] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer r c]} {
            lappend layers $layer $r $c
        } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind r c]} {
            lappend wires $kind $r $c
        } elseif {[regexp {^set_layer_rc -via (\S+) -resistance \S+$} $line -> via]} {
            if {![dict exists $::cut_resistance $via]} {
                error "wire RC: no cut resistance for $via of $file"
            }
        } else {
            close $in
            error "wire RC: line not understood in $file: $line"
        }
    }
    close $in
    if {![llength $layers] || [llength $wires] != 6} {
        error "wire RC: $file gave [expr {[llength $layers] / 3}] layers and [expr {[llength $wires] / 3}] wire settings"
    }
    foreach corner [get_scenes] {
        set scale [capacitance_scale $corner]
        foreach {layer r c} $layers {
            set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}] -corner $corner
        }
        foreach {kind r c} $wires {
            set_wire_rc $kind -resistance $r -capacitance [expr {$c * $scale}] -corner $corner
        }
        dict for {via r} $::cut_resistance {
            if {$via ne "Cont"} {
                set_layer_rc -via $via -resistance $r -corner $corner
            }
        }
    }
}
