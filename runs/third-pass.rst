Third full pass
===============

RTL 32de1ea, flow of commits 84f297e and c1c96b3, build folder ``build/run3``: 60 um between the
macros of a row, a ten-row halo in front of the pin edges, clock padding next to the tree
roots, the register tree padded to group 3, tree buffers 200 um apart, and rebuffer chains
removed after setup repair.

The outline is the second pass's, 2714.88 x 1693.44 um. Placement::

    Design area 2044514 um^2 49% utilization.
    worst slack max -0.70
    tns max -23.10

Clock trees
-----------

::

    group means within 73 ps after 8 delay cells
    register domain 0.067 ns behind group 3 after 7 delay cells
    macro branch offset 2.815 ns
    macro branch offset 2.168 ns
    macro branch offset 1.612 ns
    macro branch offset 1.043 ns

With the padding next to the tree roots, each cell gave close to its light-load delay, and the
groups settled without overshoot. The builder's own group means came out 286 ps apart (3.91 to
4.19 ns) with buffers 200 um apart, so the trees are still deep; most of that is the builder's
balancing of the gated branches.

Repair
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Hold buffers
   * - functional repair
     - -0.375 (TNS -2.54)
     - 0.079 / 0.046
     - 85
   * - shift (before, after)
     - 1.421
     - -1.181 / -0.455, then 0.109 / 0.050
     - 205
   * - capture (before, after)
     - 1.423
     - -1.333 / -0.690, then 0.022 / 0.033
     - 508

Setup repair left 130 rebuffer cells in chains, which were removed before a second pass of
sizing alone. The register tree's padding took capture's hold miss from -2.469 to -1.333 ns
and the hold cells of all three stages from 1,004 to 798.

Global route
------------

Overflow fell from 5,234 to 1,783 after two rounds (Metal4 1,359, Metal2 238, TopMetal1 170),
still in the gcells over rows M1 and M2 (y from 700 to 1,000 um), spread along their width.
The nets that overflow cross both rows vertically, between the upper and the lower channel,
where only the macro gaps and TopMetal1 between the supply straps offer vertical tracks.
After 32 of 100 rounds (16 minutes) the router was still iterating, and we stopped it. The
global route now stops after 30 rounds and hands the rest to the detailed router.

The second global route of this pass (30 rounds, commit c1c96b3 and the fix after it) ended
with 27 overflows, and antenna repair needed five rounds and 214 jumpers::

    Total          2443619        810296           33.16%             3 /  6 / 27
    [INFO GRT-0012] Found 0 antenna violations.

Its first attempt was lost to the timing report: after jumpers there is no global routing to
estimate from (EST-0005), so the stage now saves its database first and reports with
placement parasitics.

Capture hold cells in functional paths
--------------------------------------

That report read a functional setup slack of -5.135 ns (TNS -85.43 ns), against -0.375 ns
after the functional repair. The worst path, from the line fit's lane squares to the 3D
residual field of the track word, carries eight dlygate4sd3 cells (``hold37117`` and on),
about 5 ns, which hold repair put in during the capture stage.

The cause is in the trees. The builder balances the trees of ``core_clk`` with delay buffers
on the ``core_clk`` side of each group multiplexer: twelve buf_16 cells (1.2 ns) ahead of
group 2's multiplexer here. The scan clocks enter on the other input and bypass them, so in
capture the groups stood up to 1.3 ns apart, and the capture hold repair mended that skew with
delay in the data paths. Functional timing never saw those paths' hold misses.

The fix, in commit 7eb4dba: the clock stage removes every delay buffer between
``core_clk`` and the multiplexers and balances the groups after them, where every mode sees the
same delay. Each padding step is now a delay cell followed by a buf_16 at the multiplexer,
since a delay cell that drove the multiplexer's loads itself gave about 1 ns for its nominal
0.18 ns. This pass was routed as it stood, so that the routing, the GDS and the layout checks
could run once; its timing is not representative.

Detailed route
--------------

The first detailed route stopped at once on two tool messages: ``-bottom_routing_layer`` is no
longer accepted (DRT-0509), and the router refused every guide that antenna repair had saved
with the congestion mark (DRT-0352), although the global route allows its last overflow. The
stage now writes those 30,037 guides again without the mark. The run went on with 14 threads
and at most 30 rounds, and ended clean after 20 rounds in 67 minutes. Violations after each
round::

    35461 15281 14959 1570 391 275 222 205 185 179 18 13 12 12 6 5 5 1 1 0

The first three rounds took about ten minutes each, the later ones one to three. After routing,
``check_antennas`` found 36 nets (37 pins) over the antenna ratio, which the stage does not yet
repair. Filler placement put in 162,055 cells, and the design has 663,465 vias. Signal routing
ends on TopMetal1 (14,492 um there), and nothing is routed on TopMetal2.

The GDS was merged from the routed DEF (``make ECO=0 gds``) once the merge wrote a name ending
in ``.gds`` and allowed the SRAM LEFs' bit-cell views that their GDS holds under other cells:
``build/run3/final.gds``, 108 MB. The ECO was skipped, so the routed database carries the
capture hold cells and the functional setup miss of the global route.

The clock stage of commit 012680f was tried on this pass's tree database in a scratch session
(``macro_clock.tcl`` with its output outside the build folder). Removing the 18 balancing
buffers ahead of the multiplexers left the group means at 3.89, 3.35, 2.90 and 2.45 ns; ten
padding steps brought them within 29 ps, and four brought the register domain within 29 ps of
group 3. Repair, routing and the capture hold were not run on that database.

Partial sign-off of the routed database
---------------------------------------

Three ``signoff run --only`` runs on ``build/run3`` (``-D build=build/run3``), started once the GDS
existed and stopped at the end of the session. What had finished::

    PASS  placement    3 of 3 items passed, 56 s
    FAIL  antenna      0 of 1 items passed, 164 s
    PASS  grid         7 of 7 items passed, 530 s
    PASS  parasitics   3 of 3 items passed, 616 s
    FAIL  electrical   1 of 37 items passed, 618 s
    FAIL  slack        22 of 60 items passed, 622 s
    PASS  corners      18 of 18 items passed, 623 s
    fail setup/func/slow_1p08V_125C: -14.581 ns, u_reg_core.table_request[7] to u_reg_core.read_data[1]; 1206 of 17729 endpoints miss
    fail hold/func/slow_1p08V_125C: -1.9319 ns, u_axial_unit.u_s3[2] to u_geom1.addr_q[1]/SCD; 200 of 17719 endpoints miss
    fail slew/func/slow_1p08V_125C: 1362 pins over; worst _227390_/A 13.65 ns (at most 2.507)
    fail fanout/func/slow_1p08V_125C: 5 pins over; worst clkbuf_0_u_stereo_unit.u_mult_z.clk/X 32 (at most 8)

Macros, routing, clocks, sdc, constrained, exceptions, drc and lvs were still running and were
stopped, so they have no verdict. The misses stand in ``signoff/pending``. The slews of up to
13 ns are on long routed nets that no repair has seen since the placement estimates, since the
ECO was skipped. The clock roots of fanout 16 and 32 were built with buffers 200 um apart, so
that spacing alone does not hold the fanout limit; we have not traced them further.

Own checks on the routed database and ``final.v``: scan shift, MBIST and the reset check pass;
utilization 52.83 %, hold cells 2.11 %, scan targets pass; IR at the load 0.334 % / 0.207 %
(shift) and 1.542 % / 0.705 % (MBIST) on VDD / VSS; the clock-tree check fails with routed
parasitics (group means 564 ps apart, macro branch 0.982 ns ahead, worst setup slack read
-11.41 ns).

Whole sign-off run
------------------

In the next session, ``signoff run signoff/aquifer_tf.toml -D build=build/run3 -j 6 --out
build/signoff/run3_whole`` ran every check once on this pass (16:13 to 18:35; the drc check
alone took 8,091 s, one flat deck on one thread). It ended::

    SIGNOFF FAIL aquifer_tf (not signed off): 24 passed; failed: rtl, clocks, record; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, placement, structure, bench, grid, equiv, crossings, coverage,
parasitics, corners, power, lvs (12 of 12), macros, ir, routing, exceptions, constrained, sdc,
gatesim, mutants, drc (3 of 3; the SRAMs are black boxes and density was not checked) and
goals. The misses:

* antenna, slack and electrical as in the partial runs above, and in every mode: setup
  -14.581 ns (func, slow), hold -2.585 ns (capture, slow), 1,362 slew pins, 281 capacitance
  pins, five clock roots over the fanout limit.
* clocks: port registers up to 1.978 ns from their clock's mean arrival (at most 0.5 ns in
  func, 1.2 ns in shift and capture), and 29 clock pins over the 150 ps slew limit at typ
  (worst 1,693.7 ps). Both follow from the clock nets' detours after routing.
* rtl: 2 outputs (trk_data[61], trk_data[62]), 805 register next states and 1,546 macro
  inputs not shown equal to the RTL. The check found no partner in the netlist for 1,260 RTL
  registers: synthesis merged equal registers across the fourteen SRAM wrappers (one
  ``u_lr1.bist_din_q`` drives the BIST data pins of all fourteen macros) and dropped others,
  and the netlist's names for the unpacked ``row`` array of ``u_stereo_unit.u_mult_z`` do not
  pair with the RTL's (``row[0][18]`` to ``row[0][35]`` exist only in the netlist,
  ``row[4][0]`` to ``row[4][17]`` only in the RTL); 19 bits of ``row[1]`` then read as
  different. equiv (final against synthesised netlist) and gatesim (the bench on both
  netlists) pass. Not traced further.
* record: ``runs/signoff.csv`` had no row, since the run was made without ``--record``.
