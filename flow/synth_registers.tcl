# REGISTER ARRAYS
# Unpacked register arrays are mapped to flops here, one word at a time. Left to the memory
# passes of synthesis, their write ports are widened and the flops take the names of the wide
# words (row[1] for rows 4 to 7 of u_stereo_unit.u_mult_z), which no longer match the RTL.
memory_collect
memory_map

# SRAM PIN REGISTERS
# The pin registers of the fourteen SRAM wrappers are kept, so that equal ones are never merged
# across wrappers into one flop that drives the pins of every macro across the die.
select -assert-min 14 {tf_sram$*/t:$*dff*}
setattr -set keep 1 {tf_sram$*/t:$*dff*}

# POWER-UP VALUE
# Every flop is given a power-up value of zero, the value from which sign-off starts a flop
# without reset. With an unknown value, opt_dff -sat ties a flop to the constant that it holds
# after its first load, and the netlist differs from the RTL before that load. Zero is one of
# the values that the RTL leaves open, so the netlist remains a valid implementation.
setundef -zero -init {t:$*dff*}
