Sixth full pass
===============

Build folder ``build/run6``, started from synthesis with ``make stitch`` and ``make route`` on
the RTL of commit 531b371 (as the fifth pass). The flow is that of commit c63a339 to the end of
the hold stages and of commit 5fb96ea from the clock stage's padding on (the clock stage was run
again there and gave the same database, so the stages after it were kept by their stamps). What
changed against the fifth pass, each with its cause in ``runs/fifth-pass.rst``:

* placement shares tie cells, at most 8 loads each (commit c63a339);
* clock padding is made of buf_4 chains instead of delay cells, late clock gates are fed from
  an earlier net of their subtree, and early ones are padded (commit 12f42f8);
* global route balances the groups, the register domain and the macro branch again with its own
  parasitics, and its setup repair no longer buffers (commits 96e2b1b and 5fb96ea);
* global route's repair_design sees ``test_mode`` free (commit 2bbb4d0).

Synthesis, floorplan and placement
----------------------------------

Synthesis took 191 s and gave the netlist of the fifth pass. The floorplan now counts one tie
cell per 8 loads::

    cells 1010759 um2, scan growth 130869 um2, tie growth 8702 um2, macros 847215 um2
    die 2714.88 x 1693.44 um, core 2616.00 x 1595.16 um, utilization 47.87 % before placement

Placement took 973 s. After the timed global placement the 9,604 tiehi cells, one per register
reset pin, were grouped by place::

    sg13g2_tiehi: 9604 tie cells shared as 1201
    Design area 2053992 um^2 49% utilization.
    worst slack max -0.25

against 51 % at the same point of the fifth pass.

Clock trees
-----------

The clock stage (494 s) built the region trees as in the fifth pass, with 35 buf_4 cells of
trunk padding. The macro branch stage (466 s) then balanced the clock gates and the trees:

.. list-table::
   :header-rows: 1

   * - Tree
     - As built (slow, ns: mean, min, max)
     - After padding
   * - group 0
     - 2.480, 1.903, 2.768
     - 2.793, 2.600, 2.970
   * - group 1
     - 2.424, 2.088, 3.453
     - 2.774, 2.521, 3.860
   * - group 2
     - 2.549, 2.229, 2.988
     - 2.830, 2.709, 3.236
   * - group 3
     - 2.139, 1.948, 2.196
     - 2.803, 2.679, 2.855
   * - register domain
     - 0.969
     - 2.858
   * - macro branch
     - 4.195 (before its own tree)
     - 1.733

::

    clock gates fed earlier: 12, padding cells: 65
    group means within 56 ps, register domain -0.055 ns behind group 3, macro branch offset 1.067 ns

Padding the early gates and the groups raised the lowest registers of groups 0 and 2 from 1.903
and 2.229 ns to 2.600 and 2.709 ns. The gates that lag could not be brought in: the output register's gate, fed from the second
level of its region's subtree, still leaves ``u_output.trk_data`` 0.625 ns behind the free
registers of its region and 1.09 ns behind the group mean (3.860 against 2.774 ns), which is
the fifth pass's port skew again. The input slots' gates lag by 0.13 to 0.26 ns, with no net
with room for another load up their subtrees.

Three other arrangements were tried on the fifth pass's placement in scratch folders, each
through the clock stage and the macro branch stage (placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Group 1 mean and max (ns)
     - Late gated registers
   * - gates split by place into parts of at most 16 registers, each part with a copy of the gate
       (202 copies), as the tree builder's sinks
     - 2.526, 3.647 as built
     - copies behind long-wire buffers at 0.36 to 1.26 ns; 254 padding cells for the early ones
   * - the same with ``-balance_levels``
     - 2.526, 3.647 as built
     - the same figures: the option changed nothing here
   * - each region's gates on a trunk buffer of their own beside the region's, balanced at the
       trunk like the regions
     - 2.689, 3.641 after padding
     - the output register's registers 0.95 ns behind the group mean (the gate balance did not
       yet know the gate trunks)
   * - copies of at most 16 registers on a gate trunk per region
     - 2.817, 3.460 after padding
     - the output register's copies 0.47 to 0.64 ns behind the free registers of their region
       before their balance, their registers 0.64 ns behind the group mean after it

The last comes closest, and is left for the next pass: the output register's 96 port registers
stand along the east edge, so each copy's subtree still runs long. The sign-off port skew bar is
0.5 ns at slow.

Repair and hold
---------------

Repair after the trees ended at -0.788 ns (slow, placement parasitics, TNS -4.89) with 833 hold
buffers, against -0.846 ns and 1,079 in the fifth pass; the shift and capture stages added 1 and
8 hold buffers, and the design stood at 52 % utilization.

Global route
------------

The first two attempts stopped in the new clock rebalance, each after about 15 minutes of
global routing:

* ``[ERROR GRT-0116] Global routing finished with congestion`` when the rebalance closed the
  incremental route to read the estimate again. The first global route allows congestion and
  hands its last overflow to the detailed router; an incremental route has to be told so as
  well (``-allow_congestion``, commit 2bbb4d0).
* ``[ERROR EST-0104] inconsistent parasitics state`` at the estimate after that close, once the
  gate balance had rewired three clock gates in the database directly, outside the resizer.
  Global route now pads the tree roots with the resizer's ``insert_buffer`` inside its open
  incremental route and balances no gates (commit 5fb96ea).

With global-route parasitics the trees stood, before the rebalance::

    group 0 mean 2.661, group 1 2.637, group 2 2.844, group 3 2.598 ns; register domain 2.795 ns; macro branch 1.683 ns

that is 246 ps between group means, where the clock stage had left 56 ps with placement
parasitics: review case C3 seen again before routing.

The third attempt ran through (1,332 s). The rebalance padded the groups in four steps::

    group means within 59 ps, register domain -0.011 ns behind group 3, macro branch offset 1.128 ns

and repair, which now sizes, swaps and clones without buffering, ended at:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS slow
     - TNS slow
     - Hold WNS slow / fast
   * - global route, before repair (global-route parasitics)
     - -1.466
     - -221.07
     - -0.046 / -0.144
   * - global route, after repair
     - -0.939
     - -52.68
     - -0.047 / -0.114

against -2.488 ns after repair in the fifth pass. Repair resized 1,016 cells, inserted 89
buffers (repair_design, with ``test_mode`` free) and 44 hold buffers. Antenna repair inserted
269 diodes, where the fifth pass had put 727 on ``test_mode`` alone. Three overflows were left
in three gcells::

    global route overflow at the end: 3 in 3 gcells

Detailed routing
----------------

Detailed routing took 6,920 s on 14 threads: 0 violations after 21 rounds (32,777 after the
first), then three antenna rounds (40, 6 and 1 nets over the ratio, 97 diodes) and 159,385
filler cells. Extracted after routing::

    corner slow: setup WNS -1.120 ns, TNS -15.70 ns, hold WNS -0.194 ns
    corner fast: setup WNS 1.730 ns, TNS 0.00 ns, hold WNS -0.210 ns

The worst path, ``u_reg_core.table_request[6]`` to ``u_table_access.table_row_data[85]``, runs
through one-load-sized buffers from placement's repair that the routed wires overload
(``fanout33277``, a buf_1 driving 0.49 pF at 3.09 ns of slew): what the ECO is for.

Clock trees, routed
-------------------

``make -k checks ECO=0 BUILD=build/run6`` measured the routed trees with extracted parasitics
at the slow corner::

    branch      sinks    min_ns   mean_ns    max_ns   skew_ns
    group0       2237     2.486     2.721     3.020     0.534
    group1       2267     2.708     3.055     3.924     1.217
    group2       2269     2.471     3.087     3.326     0.854
    group3       2155     2.698     2.827     3.173     0.475
    register       88     2.782     2.785     2.789     0.007
    macros         14     1.545     1.773     1.955     0.409
    group means spread 0.366 ns (at most 0.100)
    register tree mean -0.042 ns from group 3 (within 0.100)
    mean register arrival 2.924 ns, macro branch 1.152 ns ahead of it (1.0 to 1.2)

The rebalance at global route held the register domain and the macro branch, but the groups
spread again by 0.366 ns (0.469 in the fifth pass). The routed lengths of the trunk nets show
why: the crossings of rows M1 and M2 below the gap entry buffers, two-point nets of about
330 um, were routed round the rows for groups 1, 2 and 3 and the macro branch::

    clock_trunk_group2_lower_gap     2190 um for a box of 310 um (7.06)
    clock_trunk_group1_lower_gap     2163 um for 343 um (6.31)
    clock_trunk_group3_lower_gap     2020 um for 348 um (5.80)
    clock_trunk_memory_lower_gap     1934 um for 361 um (5.36)
    clock_trunk_group0_lower_gap      340 um for 329 um (1.03)

This is review case C1, which the fifth pass did not show because the clock-tree check left
every trunk net out. The check now holds trunk nets of 100 um or more to 1.5 times their box
(commit 6dec07c) and fails on this database::

    worst trunk 7.02 times its box on clock_trunk_group2_lower_gap (at most 1.5), 20 trunk nets of 100 um or more

With global-route parasitics the groups stood within 59 ps after the rebalance, so that
estimate did not carry these detours; the crossings' global-route guides were not read in this
session. The crossings need their tracks kept for them in the gap, or a route of their own before the
signal nets, in the next pass.

Sign-off
--------

``make final gds ECO=0 BUILD=build/run6`` finished the routed database without the ECO, and
``signoff run --only`` judged it with every check but drc, coverage and mutants
(``build/signoff/run6``, ``-j 4``, 2,512 s, ``--record``)::

    SIGNOFF PARTIAL aquifer_tf (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults

rtl, gatesim, equiv, structure, crossings, lvs, routing, antenna, ir (0.327 % on 81.9 mW),
power, parasitics, size and the rest pass. The open items::

    fail setup/func/slow_1p08V_125C: -1.8384 ns, u_reg_core.table_request[6]$_SDFFE_PP0P_/Q to u_table_access.table_row_data[85]$_DFF_P_/D; 184 of 20042 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.21495 ns, u_geom4.bm_q[4]$_DFF_P_/Q to u_geom4.g_256x64.u_macro/A_BM[4]; 76 of 20032 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.16067 ns, same path; 285 of 20032 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.11907 ns, u_line_fit.g_lane[0].u_lane_mult.carry[23] to ...p[25]; 14 of 18036 endpoints miss
    fail hold/capture/typ_1p20V_25C: -0.12631 ns, u_arc.dout_q[27] to u_stereo_unit.arc_queue[25]; 27 of 18036 endpoints miss
    fail slew/func/slow_1p08V_125C: 120 pins over; worst _149818_/B 3.527 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 77 pins over; worst fanout33277/X 545.8 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 5 pins over; worst u_drift3.g_256x32.u_macro/A_BIST_BM[25] 1.141 ns (at most 0.476)
    fail port_skew/func/slow_1p08V_125C/core_clk: 1.077 ns (at most 0.5), u_output.trk_data[6]$_DFF_P_/CLK at 4.063, mean 2.986; 96 of 392 port registers over
    fail slew/func/typ_1p20V_25C (clock pins): 236.81 ps (at most 150), u_output.trk_data[4]$_DFF_P_/CLK; 14 of 9016 pins over

Against the fifth pass without the ECO, setup went from -2.794 to -1.838 ns (370 to 184
endpoints) and the slew misses from 970 to 120; hold into the macros' pins is worse (-0.124 to
-0.161 ns at fast, 285 endpoints), and the port skew is the gated output register's again.

Own checks
----------

``make -k checks ECO=0 BUILD=build/run6``:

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
     - pass: 52.69 % (52 to 54 %), 87,595 cells of 1,351,683 um2 (54.55 % in the fifth pass)
   * - clock trees
     - fail: group means 0.366 ns apart; register tree -0.042 ns from group 3, macro branch
       1.152 ns ahead and worst tree net 1.96 times its box, within their bars; with commit
       6dec07c also the worst trunk, 7.02 times its box
   * - hold-buffer share
     - pass: 1.07 % (886 cells)
   * - scan targets
     - pass: chains within 1.79 %, groups 24.8 / 25.1 / 25.2 / 24.9 %
   * - IR, shift and MBIST loads
     - pass: shift 0.188 % / 0.202 % (46.3 mW), MBIST 0.657 % / 0.672 % (150.4 mW)

Not run on this pass: drc, the views, and a sign-off of the ECO's result (below).
