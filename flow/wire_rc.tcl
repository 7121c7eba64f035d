# WIRE RC BY CORNER
# Sign-off extracts the routed block with the platform's rules at the kit's cut resistances
# (Cont 22 ohm, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2, where the platform's RC file has 2,
# 0.4 and 0.22 for the vias) and scales the extracted capacitance by 1.12 at the slow corner
# and 0.88 at the fast one, as its SPEF files state (*C_UNIT). The flow estimates and extracts
# with the same settings, so that its repairs see what sign-off sees: on the seventh pass the
# flow's nominal extraction read -1.197 ns of setup slack where sign-off read -1.831 ns.
# Resistances are in kilohm as set_layer_rc takes them; a corner not listed (typical) keeps the
# nominal capacitance.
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
