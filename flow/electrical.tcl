# ELECTRICAL REPAIR
# test_mode reaches every clock gate's test enable and the scan muxes straight from its port.
# repair_design passes a net under case analysis by, so in the fifth pass the port drove 817
# pins unbuffered, 727 of them diodes that global route's antenna repair put on the long net,
# with 9.1 ns of slew at the slow corner and setup misses behind it. The functional value is
# freed for repair_design alone: so freed, repair_design took the routed fifth pass from 925 to
# 20 slew misses (239 buffers). Timing repair sees the functional value again. Global route
# and the ECO use it; placement and the repair after the trees do not yet. Arguments go to
# repair_design.
proc repair_design_all {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}
