source [file join [file dirname [info script]] wire_rc.tcl]

# ROUTED PARASITICS
# The platform's rules file has one extraction model, the one sign-off extracts with. Like
# sign-off, extraction takes the kit's cut resistances, and each corner's SPEF is the extraction
# with its capacitance unit scaled for the corner (wire_rc.tcl). The timer sees the extraction
# only through the SPEF that is read back. Extraction also rewrites the database's wires as
# paths that the detailed router misreads, so it must not come ahead of detailed_route in one
# session.
proc read_routed_parasitics {folder} {
    set rules [file join $::env(FLOW_HOME) platforms $::env(PLATFORM) rcx_patterns.rules]
    file mkdir $folder
    dict for {layer ohms} $::cut_resistance {
        set found [[ord::get_db_tech] findLayer $layer]
        if {$found eq "NULL"} {
            error "extraction: no cut layer $layer"
        }
        $found setResistance [expr {$ohms * 1000}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set raw [file join $folder extracted.spef]
    write_spef $raw
    foreach corner [get_scenes] {
        set spef [file join $folder $corner.spef]
        scale_spef_capacitance $raw $spef [capacitance_scale $corner]
        read_spef -corner $corner $spef
    }
    file delete $raw
}

# A copy of a SPEF file whose capacitance unit is scaled: the header's *C_UNIT line, which
# must read 1 PF, becomes SCALE PF.
proc scale_spef_capacitance {from to scale} {
    set in [open $from r]
    set out [open $to w]
    set header [read $in 65536]
    if {![regsub -line {^\*C_UNIT 1 PF$} $header "*C_UNIT $scale PF" header]} {
        close $in
        close $out
        error "SPEF $from: no line *C_UNIT 1 PF in its header"
    }
    puts -nonewline $out $header
    fcopy $in $out
    close $in
    close $out
}
