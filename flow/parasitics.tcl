# ROUTED PARASITICS
# The flow's rules file has one extraction model, and sign-off extracts every corner with it, so
# the SPEF files of the loaded corners are the same. The timer sees the extraction only through
# the SPEF that is read back. Extraction also rewrites the database's wires as paths that the
# detailed router misreads, so it must not come ahead of detailed_route in one session.
proc read_routed_parasitics {folder} {
    set rules [file join $::env(FLOW_HOME) platforms $::env(PLATFORM) rcx_patterns.rules]
    file mkdir $folder
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    foreach corner [get_scenes] {
        set spef [file join $folder $corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
    }
}
