Fifth full pass
===============

Build folder ``build/run5``, started from synthesis with ``make route`` on the flow of commit
e479648 (detailed route of commit 288ab66). The RTL is that of commit 531b371: the table
read-back registered per macro row and again in the register core, the candidate register
split into two gated halves, and the scan groups rebalanced. This is the first pass with the
frozen outline, the synthesis that keeps the SRAM wrappers' pin registers, the clock trees by
region, and repair at global route with global-route parasitics.

Synthesis and placement
-----------------------

Synthesis took 155 s. The size item counts 72,037 cells (the check run on the same settings in
``build/h_synth``), and ``signoff`` rtl proved every register, output and macro input equal to
the RTL there, where the fourth pass had 1,260 registers without a partner. The floorplan
reported the frozen outline and the utilization that the netlist will give::

    die 2714.88 x 1693.44 um, core 2616.00 x 1595.16 um, utilization 49.33 % before placement

The first attempt stopped in the clock stage, because the new netlist moved the clock pins
west of the gap of rows M1 and M2::

    Error: cts.tcl, 40 rows M1 and M2 have no common gap under the clock multiplexers at x 1247.76 um

The clock pins are now held over the gap between ``u_drift0`` and ``u_drift1`` (commit
e479648), and the pass was started again from the floorplan. Placement took 688 s and ended
at 51 % utilization, with slack -0.25 ns at the slow corner and ideal clocks.

Clock trees by region
---------------------

Every tree got one trunk buffer per region with sinks. The lower trunk buffers stand under the
gap at (1340.6, 678.2) um, and the multiplexers stand above it::

    tree group0, lower region: 836 sinks, trunk buffer at 1340.6 678.2 um
    tree group0, east region: 6 sinks, trunk buffer at 2124.0 812.1 um
    tree group0, upper region: 881 sinks, trunk buffer at 1047.3 1204.7 um
    tree group3, upper region: 1895 sinks, trunk buffer at 1770.3 1212.8 um
    tree register, upper region: 88 sinks, trunk buffer at 941.2 1481.7 um
    trunk delay cells: 24

The regions of each tree ended within 50 ps of each other except group 0's east region
(2.457 ns against 2.497 ns), and no gate had registers in both channels. The macro branch and
the padding then gave, with placement parasitics at the slow corner::

    group delay cells: 8
    register domain 0.085 ns behind group 3 after 4 delay cells
    group means within 56 ps, register domain 0.085 ns behind group 3, macro branch offset 1.134 ns
    no clock net but the trunks crosses rows M1 and M2

The gated branches are not balanced against the free registers of their region. The output
register's gate drives a tree of four levels, so ``u_output.trk_data`` stands 3.57 to
3.96 ns at the slow corner after the hold stages, where group 1's registers average about
2.4 ns. These are port registers, so sign-off's port skew is expected to fail on them.

Repair and global route
-----------------------

Repair after the trees ended at -0.846 ns (slow, placement parasitics) with 1,079 hold
buffers, and the shift and capture stages added 1 and 12 hold buffers. The design stood at
53.78 % utilization (2,244,412 um2 of cells and macros) after the hold stages.

Global route now reads its own parasitics and repairs in an incremental route:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS slow
     - TNS slow
     - Hold WNS slow / fast
   * - after the hold stages (placement parasitics)
     - -0.846
     - -11.20
     - 0.131 / 0.025
   * - global route, before repair (global-route parasitics)
     - -2.247
     - -269.00
     - 0.077 / -0.166
   * - global route, after repair
     - -2.488
     - -30.50
     - 0.210 / 0.049

Repair inserted 1,070 buffers, resized 857 cells and 34 hold buffers. The worst endpoint
left is ``u_line_fit.nb_raw[6]`` (-2.49 ns), then ``u_line_fit.nb_raw[22]`` (-1.18 ns); the
other 98 of the worst 100 endpoints lie between -0.74 and -0.30 ns, in the line fit, the
circle solver and the output register. The 100 endpoints are in
``build/run5/global_route_endpoints.rpt``.

Global route ended with 5 overflows after 30 rounds, against 21 in the fourth pass. The BIST
data net that fed all fourteen macros is gone, and total demand fell from 779,618 to
705,448. After repair and antenna repair the congestion report holds four gcells with one
overflow each, in the lower channel (x 1,742 and 1,994 um), no longer at the gaps of rows M1
and M2::

    global route overflow at the end: 4 in 4 gcells

Detailed routing
----------------

Detailed routing took 6,352 s on 14 threads: 0 violations after 18 rounds (32,516 after the
first), then three antenna rounds (47, 10 and 2 nets over the ratio, none at the end) and
158,503 filler cells. The stage saved its database and then extracted it::

    timing after detailed routing, extracted
    corner slow: setup WNS -2.426 ns, TNS -45.80 ns, hold WNS 0.064 ns
    corner fast: setup WNS 2.237 ns, TNS 0.00 ns, hold WNS -0.155 ns

The worst path, ``u_line_fit.ss_ssz[1]`` to ``u_line_fit.nb_raw[6]``, runs through a chain of
over 40 one-load ``rebuffer`` cells that setup repair strung at global route, where the flow
does not take such chains out as the repair stage and the ECO do. The ECO took out 607 chain
cells before it stopped (below).

ECO
---

The ECO started from the routed database with the SPEF of a session of its own, found
925 slew and 43 capacitance misses, took out the rebuffer chains, and stopped when it opened
the incremental global route::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 78 GRT-0703

The message names no net, and the cause was not found in this session. The same stage had
passed this point on a copy of the fourth pass (``build/h_para``). The pass was therefore
finished without the ECO (``make final gds ECO=0``) in a copy of the build folder,
``build/run5n``, and signed off there.

Sign-off
--------

The first ``signoff run --only`` on ``build/run5n`` (every check but drc, coverage and mutants,
``-j 6``, 1,725 s) could not read the final netlist: 13 trunk nets had the names of their trunk
buffers, so Yosys and Icarus stopped and sign-off found those nets without parasitics::

    ERROR: Cannot add cell `\clock_trunk_group0_east' because a signal with the same name was already created
    SIGNOFF FAIL aquifer_tf (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; open: slack, clocks, electrical

The finish stage now renames a net named like an instance (13 renamed), and the same routed
database was finished and signed off again (``build/signoff/run5n_names``, ``-j 8``,
1,842 s, ``--record``)::

    SIGNOFF PARTIAL aquifer_tf (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record; not run: coverage, mutants, drc

rtl now passes on the final netlist (6 of 6), with gatesim (20 of 20), equiv, structure,
crossings, lvs (12 of 12), routing, antenna, ir (0.328 % on 80.9 mW), power, parasitics and
the rest. The open items, each in ``signoff/pending``::

    fail setup/func/slow_1p08V_125C: -2.7938 ns, u_line_fit.ss_ssz[1]$_DFFE_PP_/Q to u_line_fit.nb_raw[6]$_DFFE_PP_/D; 370 of 20042 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.12381 ns, scan_in[19] to u_line_fit.g_lane[3].u_lane_mult.carry[23]$_DFF_P_/SCD; 48 of 20032 endpoints miss
    fail setup/shift/slow_1p08V_125C: -0.06605 ns, core_rst_n to u_arc.bist_en_q$_DFF_P_/D; 4 of 18069 endpoints miss
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.93896 ns (at most 0.5), u_output.trk_data[6]$_DFF_P_/CLK at 3.916, mean 2.977; 96 of 392 port registers over
    fail slew/func/typ_1p20V_25C: 250.64 ps (at most 150), u_output.trk_data[4]$_DFF_P_/CLK; 8 of 9016 pins over
    fail slew/func/slow_1p08V_125C: 970 pins over; worst _227050_/A 8.879 ns (at most 2.507)

The worst 100 endpoints at global route (``global_route_endpoints.rpt``) and after routing
(``detail_route_endpoints.rpt``, the flow's extraction) share only 4 endpoints; on those the
routed slack is 0.16 ns better at the median. The worst slack agrees within 0.06 ns
(-2.49 ns at global route, -2.43 ns extracted), and sign-off reads -2.79 ns on the same path;
the flow's extraction still carried the 13 unannotated trunk nets.

Own checks
----------

``make -k checks ECO=0 BUILD=build/run5n`` on the finished database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 32 chains of 279 to 284 flops
   * - MBIST
     - pass: 14 macros pass March C- and fail the inverted run
   * - four-state reset
     - pass: ``trk_valid``, ``reg_ack``, ``reg_err`` and ``reg_rdata`` known after reset
   * - utilization
     - fail: 54.55 % (52 to 54 %), 98,536 cells of 1,429,328 um2
   * - clock trees
     - fail: group means 0.469 ns apart, register tree 0.142 ns behind group 3; worst
       tree net 1.96 times its box (0 of 1,894 over 2.0), macro branch 1.019 ns ahead
   * - hold-buffer share
     - pass: 1.28 % (1,126 cells)
   * - scan targets
     - pass: chains within 1.79 %, groups 24.8 / 25.1 / 25.2 / 24.9 %
   * - IR, shift and MBIST loads
     - pass: shift 0.188 % / 0.205 % (46.3 mW), MBIST 0.652 % / 0.680 % (149.4 mW)

Not run on this pass: drc (2 h 15 min on the third pass), the views, and the ECO's route.
