source [file join [file dirname [info script]] setup.tcl]

read_db $::env(INPUT)

# NAMES
# Verilog gives nets and instances one namespace, so a net named like an instance is renamed
# before the netlists are written. The trunk nets of the fifth pass were named like their trunk
# buffers, and Icarus stopped on them while sign-off found them without parasitics.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# FINAL VIEWS
# The DEF feeds the GDS merge, and the netlist has no supply pins, as the benches expect.
write_def [file join $build final.def]
write_verilog [file join $build final.v]
write_verilog -include_pwr_gnd [file join $build final_pg.v]
write_db $::env(OUTPUT)
