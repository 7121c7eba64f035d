# Hand-off views of one corner, in a session of their own. With several corners loaded, a
# timing model can take the slow corner's clock-to-output into the fast view.
set build $::env(BUILD_DIR)
set kit [file join $::env(FLOW_HOME) platforms $::env(PLATFORM)]
set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CORNER)
set views [file join $build views]
file mkdir $views

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db [file join $build final.odb]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $kit rcx_patterns.rules]
write_spef [file join $views $::env(DESIGN_NAME)_$corner.spef]
# The extraction reaches the timer only through the SPEF that is read back.
read_spef [file join $views $::env(DESIGN_NAME)_$corner.spef]

# TIMING MODEL
set ::clock_tree_built 1
read_sdc [file join $root constraints func.sdc]
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner [file join $views $::env(DESIGN_NAME)_$corner.lib]

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN_NAME).lef]
    write_verilog [file join $views $::env(DESIGN_NAME).v]
}
