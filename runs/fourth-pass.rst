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
