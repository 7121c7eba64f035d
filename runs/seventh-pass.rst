Seventh full pass
=================

Build folder ``build/run7``, started from synthesis on a new machine whose build folders were
empty, with ``make build/run7/cts.odb`` and ``make build/run7/detail_route.odb`` (``BUILD=build/run7``)
on the RTL of commit 531b371, as the sixth pass. What changed against the sixth pass:

* the clock stage's two gate loops take each gate's branch from one procedure (commit
  d859240 in ``flow/clock_balance.tcl``), with no change of result;
* shift and capture hold are repaired with 0.15 ns of margin at placement, against 0.05 ns
  (commit 7911be3);
* detailed route reports the routed length of each trunk net after routing and after antenna
  repair, and the clock nets that antenna repair gives a diode (commits df06d9f and 0b6f6ce);
* the ECO repairs against sign-off's own extraction of the routed database (commit 11c61f1).

Synthesis to the clock trees
----------------------------

Every stage up to the clock trees gave the sixth pass's figures again, which shows that the
flow repeats from a clean build folder at pinned thread counts: synthesis 183 s, placement
987 s (``sg13g2_tiehi: 9604 tie cells shared as 1201``, ``Design area 2053992 um^2 49%
utilization``, ``worst slack max -0.25``), clock stage 562 s with the same arrivals as built,
and the macro branch stage 745 s::

    clock gates fed earlier: 12, padding cells: 65
    group means within 56 ps, register domain -0.055 ns behind group 3, macro branch offset 1.067 ns

Repair and hold
---------------

Repair (278 s) ended at -0.788 ns at slow (TNS -4.89) with 404 buffers and 833 hold buffers, as
in the sixth pass. With the margin of 0.15 ns the shift stage inserted 1,506 hold buffers
(one in the sixth pass) and the capture stage 189 (eight)::

    shift, corner fast, after: setup WNS 4.647 ns, hold WNS 0.146 ns
    capture, corner fast, after: setup WNS 4.647 ns, hold WNS 0.150 ns

Global route
------------

Global route took 1,743 s (1,332 s in the sixth pass). Before its rebalance the group means
stood 243 ps apart with its parasitics (2.598 to 2.841 ns); four padding steps brought them
within 56 ps, with the register domain -0.011 ns behind group 3 and the macro branch 1.104 ns
early. Timing::

    timing at global route, before repair
    corner slow: setup WNS -3.886 ns, TNS -291.71 ns, hold WNS 0.068 ns
    corner fast: setup WNS 1.668 ns, TNS 0.00 ns, hold WNS -0.123 ns
    timing at global route, after repair
    corner slow: setup WNS -0.972 ns, TNS -55.78 ns, hold WNS 0.212 ns
    corner fast: setup WNS 2.186 ns, TNS 0.00 ns, hold WNS 0.042 ns

The worst path before repair ran through a nand2_1 and a nor2_1 loaded with 0.26 and 0.36 pF
(4.7 ns of slew), which repair_design mended. Antenna repair inserted 301 diodes in two rounds
(317 nets, then 19, then none), and 1 overflow was left in 1 gcell (3 in the sixth pass). The
utilization check on the global-route database reads 53.34 % (held to 52 up to 54).

The first detailed route of this pass routed in 64 minutes and then stopped on the new trunk
report (``can't use non-numeric string as operand of "/"``: ``dbWire getLength`` gives Tcl no
number), before the database was written. The report now measures wires as the layout check
does, cannot stop its stage, and lives in ``flow/trunk_report.tcl`` (commits adefa1e and
e489c74); ``flow/report.tcl`` was put back to the content that repair and global route had
read, so that their databases stand, and detailed route ran again from global route. Once the
pass was through, report.tcl's own unused copy of the report was taken out (commit
656632f).

Output registers beside their pins (tried in a scratch folder)
--------------------------------------------------------------

The port skew of the sixth pass is the output register's: its 96 registers under one clock gate
(``u_output.u_output_gate``) stood in a box of 1,997 by 435 um of the lower channel, drawn
toward their sources, and the gate's subtree ran seven levels deep. On a copy of this pass's
flow, placement moved each of the 97 output registers beside its pin, 40 um inside the east
edge, after the timed global placement, and the stages ran on to the macro branch stage
(``flow/place.tcl`` of the copy; not committed). Placement parasitics, slow corner, read by a
script of the scratch folder after the macro branch stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass
     - Registers beside their pins
   * - output gate's subtree
     - 7 levels, box 1,997 x 435 um
     - 3 levels, box 35 x 461 um
   * - ``u_output.trk_data`` registers (mean, min, max)
     - 3.493, 3.428, 3.860 ns
     - 3.724, 3.719, 3.733 ns
   * - group 1 mean
     - 2.774 ns
     - 2.849 ns
   * - placement worst setup slack
     - -0.25 ns
     - -0.48 ns (``u_line_fit.hit_late[113]`` to ``u_output.trk_data[103]``, the chi-square
       range compare)

The gate's own subtree became short and even (14 ps between its registers), but the registers
as a whole came 0.23 ns later: the gate now stands at the east edge, and its clock comes from a
leaf of the lower channel's subtree far from the trunk, so what the subtree lost, the feed to
the gate gained. Moving the registers is therefore not enough by itself: the gate needs a feed
of its own from the region's trunk buffer, balanced to the group mean, which is left for the
next pass. The data path into ``trk_data[103]`` lost 0.23 ns at placement.

Detailed route
--------------

The second detailed route took 7,484 s with 14 threads (route, three antenna rounds of 55, 11
and 2 nets, fill, extraction): 0 violations at the end. Antenna repair put a diode on one clock
net only, a leaf net of group 0 (``clknet_5_23_0_clock_tap_group0_upper_regs``). The trunk
report, with its figures the same after routing and after antenna repair::

    clock_trunk_group3_lower_gap    2,439 um routed for a box of 350 um   (6.97 times)
    clock_trunk_group0_lower_gap    2,300 um for 336 um                   (6.85)
    clock_trunk_memory_lower_gap    2,275 um for 367 um                   (6.20)
    clock_trunk_group2_lower_gap    2,203 um for 312 um                   (7.06)
    clock_trunk_group1_lower_gap    2,149 um for 344 um                   (6.25)
    every other trunk net           0.99 to 1.08 times its box

So the detours of review case C1 are not made by antenna repair, and not by the detailed router
either: read from the global-route database, the guides of these crossings already run from the
gap at x 1,339 um east to x 2,268 to 2,304 um (65 to 89 guides each, most on Metal4 and
Metal5, the clock layers), and the only overflow that global route left lies in the gap itself
(``capacity:0 usage:1`` at 1,317.6 to 1,324.8 um by 720.0 to 727.2 um). The global router finds
no vertical room for the clock layers in the gap under the clock pins and takes the crossings
round through the next gap east, about 950 um away. The rebalance at global route read its
parasitics from these same guides. The crossings need room kept for them in the gap before the
signal nets take it, which is for the next pass.

Timing with the flow's extraction after routing (``timing after detailed routing, extracted``)::

    corner slow: setup WNS -1.197 ns, TNS -9.46 ns, hold WNS -0.191 ns
    corner fast: setup WNS 1.815 ns, TNS 0.00 ns, hold WNS -0.407 ns

Sign-off without the ECO
------------------------

``make build/run7/final.gds ECO=0 BUILD=build/run7`` finished the routed database without the
ECO (16 s), and ``signoff run --only`` judged it with every check but drc, coverage and mutants
(``build/signoff/run7``, ``-j 6``, 2,144 s, ``--record``)::

    SIGNOFF PARTIAL aquifer_tf (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults

rtl, gatesim, equiv, structure, crossings, lvs, routing, antenna, ir (0.334 % on 82.1 mW), power,
parasitics, corners, size and the rest pass. The open items::

    fail setup/func/slow_1p08V_125C: -1.8309 ns, u_reg_core.command_address[8]$_DFFE_PP_/Q to u_table_access.table_row_data[77]$_DFF_P_/D; 129 of 20042 endpoints miss, by 36.23 ns in all
    fail hold/func/fast_1p32V_m40C: -0.15181 ns, u_line_fit.g_lane[0].u_lane_mult.carry[24]$_DFF_P_/Q to u_line_fit.g_lane[0].u_lane_mult.p[26]$_DFF_P_/D; 88 of 20032 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.090281 ns, same path; 4 of 20032 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.15179 ns, same path; 15 of 18036 endpoints miss
    fail hold/capture/fast_1p32V_m40C: -0.15181 ns, same path; 83 of 18036 endpoints miss
    fail slew/func/slow_1p08V_125C: 80 pins over; worst u_table_access.table_row_data[77]$_DFF_P_/D 3.59 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 62 pins over; worst place28673/X 556.9 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 9 pins over; worst u_drift3.g_256x32.u_macro/A_BIST_BM[20] 1.48 ns (at most 0.476)
    fail port_skew/func/slow_1p08V_125C/core_clk: 1.0169 ns (at most 0.5), u_output.trk_data[6]$_DFF_P_/CLK at 4.075, mean 3.058; 96 of 392 port registers over
    fail slew/func/typ_1p20V_25C (clock pins): 248.62 ps (at most 150), u_output.trk_data[4]$_DFF_P_/CLK; 8 of 9016 pins over

Against the sixth pass: setup -1.838 to -1.831 ns (184 to 129 endpoints), slew misses 120 to 80;
the shift and capture misses of the sixth pass (chain hops and ``u_arc.dout_q``) are gone with the
larger margin, and so are the hold misses into the macros' pins; what is left in every mode is one
family of functional paths in the lane multipliers, which the flow's nominal extraction read as
met. Sign-off notes that it takes the flow's rules as nominal and scales their capacitance by
1.12 at slow and 0.88 at fast (``*C_UNIT 1.12 PF`` in its slow SPEF), which the flow's own
extraction and estimates do not.

Own checks
----------

``make -k checks ECO=0 BUILD=build/run7``: scan shift, MBIST and the four-state reset pass in
simulation of ``build/run7/final.v``; utilization 53.36 % (pass); hold buffers 3.01 % of cell
area (2,552 cells, pass); IR of the shift load 0.191 % / 0.196 % and of the MBIST load 0.661 % /
0.691 % (pass); clock trees fail (group means 0.277 ns apart, lower gap crossings 6.2 to 7.1
times their box, ``clknet_1_1__leaf_clock_tap_group0_east`` 4.85 times its box); scan targets
fail: three of the four synchronizers' first stages drive a ``dlygate4sd3_1`` that the shift hold
stage inserted (none in ``repair.odb``, three in ``hold_shift.odb``). Hold repair now leaves those
nets alone (commit cef8f36), from the next pass on.

The ECO
-------

``make build/run7/eco.odb BUILD=build/run7 NUM_CORES=6`` (6 threads, beside sign-off, where the
Makefile pins 14) first had sign-off's parasitics check write its SPEF files for the routed
database (3 of 3 items passed), then read them::

    corner slow reads slow_1p08V_125C.spef
    corner fast reads fast_1p32V_m40C.spef
    before the ECO
    corner slow: setup WNS -1.831 ns, TNS -36.23 ns, hold WNS -0.221 ns
    corner fast: setup WNS 1.952 ns, TNS 0.00 ns, hold WNS -0.370 ns
    electrical misses before the ECO: slew 80 capacitance 62

Setup, TNS and the electrical counts are sign-off's to the digit (its hold figures include the
scan paths, which the ECO times with ``scan_en`` free). Repair added 234 cells, 156 of them hold
buffers, and gave 713 nets to the router; the ECO's detailed route was still running when the
session closed, and the run ended with it. No figure after the ECO exists for this pass. The
ECO's script was also edited while it ran (the synchronizer nets of commit cef8f36 went in ahead
of its hold repair), so this run is no test of the committed script in any case.

Next
----

* Run the ECO to its end on this database, sign it off, and take a second round if needed.
* Scale the flow's estimates (set_layer_rc per corner, the kit's via resistance of 20 ohm) and
  its extraction as sign-off does, so that repair before the ECO aims at sign-off's figures.
* Keep room for the lower gap crossings in the gap under the clock pins, or route them ahead of
  the signal nets; read the global route's capacity in the gap layer by layer first.
* Give the output register's gate a feed of its own from the region's trunk buffer, balanced
  to the group mean, with its registers beside their pins.
