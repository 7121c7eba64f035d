Fourth full pass
================

RTL 32de1ea, build folder ``build/run4``. Synthesis, floorplan, scan, grid, placement and
stitching are the third pass's (copied from ``build/run3`` with their content stamps); the pass
starts at the clock trees, with the flow as it stands after commit e2ff667 and the changes
below.

Clock trees
-----------

The tree builder's own result is the third pass's. Five tree nets had more loads than the
kit's fanout limit of 8, the roots of small gated trees that the builder gives no H-tree
level. The clock stage now halves their loads by location until each part has at most 8 and
drives each part from a buffer of the root's kind::

    clock net clknet_0_u_stereo_unit.u_mult_z.clk: 32 loads in 4 parts
    clock net clknet_0_u_stereo_unit.moment_clk: 16 loads in 2 parts
    clock net clknet_1_0_0_u_stereo_unit.arc_product_clk: 16 loads in 2 parts
    clock net clknet_1_1_0_u_stereo_unit.arc_product_clk: 16 loads in 2 parts
    clock net clknet_0_clk_register: 16 loads in 2 parts
    clock nets split for fanout: 5, new buffers: 12

Each split net was a tree's root or one of a pair of equal siblings, so every register of that
tree got the same extra level.

The macro branch stage of commit 7eb4dba and 012680f ran for the first time through repair::

    delay buffers ahead of the multiplexers: 18
    group means within 25 ps after 10 delay cells
    register domain -0.001 ns behind group 3 after 4 delay cells
    macro branch offset 1.086 ns

Repair
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Hold buffers
   * - functional repair
     - -0.375 (TNS -4.72)
     - 0.117 / 0.048
     - 982
   * - shift (before, after)
     - 1.421
     - 0.117 / 0.050, unchanged
     - 0
   * - capture (before, after)
     - 1.421
     - -0.281 / -0.062, then 0.067 / 0.050
     - 19

With the balancing buffers gone from the ``core_clk`` side of the multiplexers, capture's hold
miss before repair fell from -1.333 ns (third pass) to -0.281 ns, and the capture stage added 19
hold cells, against 508. The functional stage now adds most of the hold cells (982, against 85):
with ``scan_en`` left free it also mends the shift links, which the shift stage then finds
clean.

Global route
------------

The first global route of this pass read a functional setup slack of -4.847 ns (TNS -302.31 ns,
placement parasitics). The worst path ran from ``u_lr1.bist_din_q``, which synthesis has merged
for all fourteen wrappers and which drives 560 BIST data pins, through about fifty buffers to
``u_geom1``'s ``A_BIST_DIN[63]``. The stage had put a diode beside every macro input (3,164),
so each placement buffer of that net carried up to 16 loads, and ``repair_design`` then
inserted a one-load-group buffer at every hop of the chain (121 fanout misses, 255 buffers):
about 5 ns in all.

The stage now puts one diode on each net and macro, none on a net that already has 8 loads
(125 such nets, driven by a placement buffer among their loads), and runs ``repair_design``
after them: 2,270 diodes, and 10 buffers for 6 slew and 3 capacitance misses. Clock nets are
held to Metal4 and above. The second global route::

    Total          2443619        779618           31.90%             1 /  1 / 21
    corner slow: setup WNS -0.417 ns, TNS -9.55 ns, hold WNS 0.117 ns
    corner fast: setup WNS 1.654 ns, TNS 0.00 ns, hold WNS -0.047 ns
    global_route: 2110 s

Antenna repair found 258 violations in its first round (196 jumpers on 164 nets) and one was
left after five rounds, mended by a diode each round.

Detailed route
--------------

Violations after each round, 14 threads::

    34561 14937 14574 1614 430 297 220 192 181 174 21 17 16 16 9 7 6 1 1 0

After routing, 36 nets (37 pins) were over the antenna ratio, as in the third pass. The new
repair step inserted 150 diodes and routed again (5 nets left), then 6 more (0 left). The
stage took 5,535 s, of which the two antenna rounds took about 25 minutes. Filler placement
put in 163,385 cells.

Clock nets on Metal4 and above did not remove the detours: the clock nets' routed length is
379,691 um against 282,862 um of pin bounding boxes, and the worst nets are still 5 to 7
times their box (``clknet_3_0_1_clk_group0_regs``: 2,950 um for 417). These are tree nets
whose buffer stands on one side of a macro row and whose loads stand on the other: over the
macros only TopMetal1 runs vertically, so they go round through the 60 um gaps. The tree
builder places its buffers without regard to the macros; its ``-obstruction_aware`` option
was not tried. Own clock check on the routed database, before the ECO::

    group0       2001     3.230     3.987     5.408     2.178
    group1       2001     3.522     3.857     4.803     1.281
    group2       1981     3.924     4.084     5.338     1.414
    group3       1903     3.522     3.640     4.017     0.496
    register       88     3.834     3.839     3.844     0.009
    macros         14     2.876     2.987     3.088     0.211
    group means spread 0.444 ns (at most 0.100)
    FAIL clocks group_spread=0.444ns macro_offset=0.908ns (pins 0.807..1.019) register_mean=3.895ns

ECO
---

The first ECO stopped with a segmentation fault in ``sta::max_fanout_violation_count``
(``CheckFanouts::check``), which the stage had just begun to call; it now counts slew and
capacitance misses only. Before the ECO, with extracted parasitics::

    corner slow: setup WNS -0.404 ns, TNS -4.12 ns, hold WNS -0.994 ns
    corner fast: setup WNS 2.852 ns, TNS 0.00 ns, hold WNS -0.485 ns
    electrical misses before the ECO: slew 0 capacitance 0
    ECO: 840 cells added, 1555 nets to route again

That ECO was the first to run on a routed database, and its timing was wrong: the stage called
``extract_parasitics`` but never read the extraction back, so the timer had no wire loads.
Read back through ``write_spef`` and ``read_spef`` on ``build/run4/final.odb``, the same
database reads setup -10.652 ns, hold -1.057 ns, 920 slew and 189 capacitance misses, close to
sign-off's figures below. The ECO and the views now read their SPEF back (commit bcdd474).
The ECO database of this attempt was discarded, and the pass was finished without ECO
(``make ECO=0 gds``): ``build/run4/final.gds``, 107 MB.

Sign-off of the routed fourth pass
----------------------------------

``signoff run signoff/aquifer_tf.toml -D build=build/run4 -j 6 --record --only`` with every
check but drc, coverage and mutants (RTL unchanged since their pass in the whole run of the
third pass; drc took 2 h 15 min there), ``--out build/signoff/run4``, 1,944 s::

    SIGNOFF FAIL aquifer_tf (not signed off): 21 passed; failed: rtl, antenna, clocks; open: slack, electrical; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults

antenna failed only because its pending row had nothing left under it; the row is removed.
lvs (12 of 12), routing, macros, grid, ir, power, gatesim, equiv, crossings, structure, sdc,
constrained, exceptions, parasitics and corners pass, and the fanout items of electrical pass
in every mode and corner (the five split tree nets). The misses::

    fail setup/func/slow_1p08V_125C: -12.529 ns, u_reg_core.table_request[7] to u_reg_core.read_data[3]; 959 of 17729 endpoints miss
    fail hold/func/slow_1p08V_125C: -1.0526 ns, u_axial_unit.u_s3[2] to u_geom1.addr_q[1]/SCD; 467 of 17719 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.9824 ns, u_output.trk_data[103] to u_lr2.dout_q[2]/SCD; 679 of 17719 endpoints miss
    fail setup/capture/slow_1p08V_125C: -4.2722 ns, core_rst_n to u_reg_core.busy_q/D
    fail slew/func/slow_1p08V_125C: 1008 pins over; worst _227673_/A 9.976 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 229 pins over; worst u_drift4.dout_q[19]/Q 944.3 fF (at most 300)
    fail port_skew/func/slow_1p08V_125C/core_clk: 1.5659 ns (at most 0.5), u_table_unit.axial_hits[2]/CLK at 5.546, mean 3.98; 77 of 392 port registers over
    fail slew/func/typ_1p20V_25C (clocks): 1227 ps (at most 150), u_input.valid_pipe[32]/CLK; 29 of 7974 pins over
    fail rtl: as in the whole run of the third pass

The run wrote ``runs/signoff.csv`` (15 figures: setup -12.5285 ns, hold -1.05263 ns, power
77.27 mW, cell area 1.3416e6 um2, wire 5.32e6 um). Own checks on ``build/run4``
(``make -k checks BUILD=build/run4 ECO=0``): scan shift, MBIST and reset pass; utilization
52.45 %; hold cells 1.22 % (1,001); scan targets pass; IR at the load 0.347 % / 0.204 % (shift,
44.8 mW) and 1.533 % / 0.729 % (MBIST, 144.9 mW) on VDD / VSS; the clock-tree check fails as
shown above.

The ECO with the SPEF read back
-------------------------------

Run in a copy of the build folder (``build/run4e``) from the same routed database::

    corner slow: setup WNS -10.652 ns, TNS -1069.32 ns, hold WNS -1.057 ns
    corner fast: setup WNS 0.057 ns, TNS 0.00 ns, hold WNS -1.030 ns
    electrical misses before the ECO: slew 920 capacitance 193

``repair_design`` found 308 slew, 118 capacitance and 10 fanout misses and cleared them with
126 resized cells and 144 buffers. Setup repair took the worst slack from -8.003 to -6.296 ns
(103 endpoints left, all on ``u_reg_core.read_data``, the register port's read-back of the
tables, whose loads lie across the die); hold repair inserted 1,610 cells and left -0.415 ns.
1,754 cells were added and 4,671 nets routed again.

Its detailed route then logged DRT-1010 (an unsupported non-orthogonal wire) on 38 nets, all
into macro pins (``u_geom0``'s ``A_DIN[0]`` and others, with their diodes), which the ECO had
not touched. In ``build/run4/detail_route.odb`` these wires decode as orthogonal segments; the
diagonal joins the end points of two of them. The first ECO attempt had stopped on the same
message (``net33440``, ``u_geom1``'s ``A_DIN[63]``), which we had put down to nets joined by
repair; the rule that routes again every net whose pins changed stays, but it was not the
cause. The ECO was stopped at 21:00 without a database, so the fourth pass stands without
ECO. Not tried yet: destroying the wires of every net into a macro pin before the ECO's route.

Hand-off views of the fourth pass were written with the SPEF read back (``make views
BUILD=build/run4 ECO=0``, ``build/run4/views``). One extraction model serves every corner, so
the three SPEF files are the same.
