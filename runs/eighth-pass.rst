Eighth full pass
================

Build folder ``build/run8``, started from synthesis with an empty folder, with
``make BUILD=build/run8 NUM_CORES=8`` up to ``stitch.odb``, ``hold_capture.odb`` and
``detail_route.odb`` on the RTL of commit 531b371, as the seventh pass. The stages up to
detailed routing ran on the flow of commit 94be0c1. Later commits add the tie split to
placement and change the ECO; in the other stages that this pass ran they change comments and
an optional argument of ``repair_design_all`` only. The ECO, the finish and the GDS ran by
hand with the Makefile's own commands on the flow of commit 0f0e0de, because ``make`` would
have placed the pass again after the placement stage changed. What changed against the seventh
pass:

* every stage estimates and extracts with sign-off's corner RC: capacitance times 1.12 at slow
  and 0.88 at fast, and the kit's cut resistances (``flow/wire_rc.tcl``);
* the clock stage splits every clock gate whose registers spread over 600 um into parts, each
  with its own copy of the gate (``flow/cts.tcl``, Clock gate parts);
* the ECO splits tie nets across rows M1 and M2, gives long scan hops a buffer, repairs slew
  and capacitance with a 10 % margin and estimates the nets that the SPEF lacks
  (``flow/ties.tcl``, ``flow/scan_hops.tcl``, ``flow/eco.tcl``).

Synthesis to repair
-------------------

Synthesis (158 s) and the floorplan gave the seventh pass's netlist and outline. Placement took
774 s at 8 threads and read ``worst slack max -0.44`` (-0.25 in the seventh pass, which
estimated without the corner scaling), with 9,604 tie cells shared as 1,201 and 49 %
utilization.

The clock stage (597 s) made 12 gate copies::

    clock gate u_output.u_output_gate.u_icg: 96 registers in 7 parts
    clock gate u_stereo_unit.u_arc_gate.u_icg: 92 registers in 2 parts
    clock gate u_stereo_unit.u_arc_product_gate.u_icg: 119 registers in 2 parts
    clock gate u_stereo_unit.u_arc_sum_gate.u_icg: 97 registers in 3 parts
    clock gate u_stereo_unit.u_circle_gate.u_icg: 28 registers in 2 parts
    clock gate u_stereo_unit.u_phase_gate.u_icg: 64 registers in 2 parts

The median cuts leave parts of 12, 3, 1, 2, 6, 24 and 48 registers for the output gate, since
a few of its registers stand far west of the rest. The macro branch stage (713 s) fed 18 gates
from earlier nets, among them all seven output parts (0.20 to 0.52 ns behind their free
registers before), and added 57 padding cells::

    group means within 80 ps, register domain -0.018 ns behind group 3, macro branch offset 1.066 ns

With placement parasitics the 96 output registers then stood at a mean of 2.854 ns (2.634 to
2.972) at slow, against 3.493 ns in the seventh pass, read by a scratch script after this
stage. Repair (338 s) ended at -0.392 ns (TNS -2.43) with 1,005 hold buffers, against
-0.788 ns in the seventh pass with nominal RC. The shift and capture stages added 1,216 and
163 hold buffers (1,506 and 189).

Global route and detailed route
-------------------------------

Global route took 1,852 s. Before its rebalance the group means stood 2.754 to 3.140 ns apart;
after it, within 71 ps, the register domain 0.085 ns behind group 3 and the macro branch
1.182 ns early::

    timing at global route, before repair
    corner slow: setup WNS -3.158 ns, TNS -527.63 ns, hold WNS -0.137 ns
    timing at global route, after repair
    corner slow: setup WNS -1.125 ns, TNS -107.44 ns, hold WNS 0.213 ns
    corner fast: setup WNS 2.115 ns, TNS 0.00 ns, hold WNS 0.052 ns

It left 3 overflows in 3 gcells (1 in the seventh pass), at the gap and the east end of row
M2. Detailed route took 6,714 s at 14 threads (7,484 s) with 0 violations, and antenna repair
ran three rounds (50, 11 and 1 nets). The five lower gap crossings still run round the open
core, 2,103 to 2,281 um for boxes of 316 to 375 um (C1). The flow's extraction, now scaled as
sign-off's::

    timing after detailed routing, extracted
    corner slow: setup WNS -1.758 ns, TNS -33.83 ns, hold WNS -0.042 ns
    corner fast: setup WNS 2.042 ns, TNS 0.00 ns, hold WNS -0.174 ns

The worst path runs from ``u_reg_core.command_address[4]`` to ``u_lr1.addr_q[4]`` through two
buffers that placement sized (``place33216``, a buf_1 with 0.45 pF, and ``place30353``, a buf_2
with 0.54 pF); the next 98 endpoints are mostly the sum and carry registers of
``u_line_fit``'s reciprocal multiplier (-0.65 to -1.06 ns).

The seventh pass's ECO, run to its end
--------------------------------------

Before this pass was routed, the ECO of commit 300c4a4 ran to its end on the seventh pass
(6 threads, about 55 minutes) and sign-off judged its database with slack, clocks, electrical,
corners and parasitics only (``build/signoff/run7_eco``):

.. list-table::
   :header-rows: 1

   * - Sign-off, slow corner
     - Seventh pass, routed
     - After one ECO round
   * - setup WNS (func, mbist)
     - -1.831 ns, 129 endpoints
     - -1.155 ns, 61 endpoints
   * - hold WNS
     - -0.152 ns (fast)
     - met in every mode
   * - slew and capacitance misses
     - 80 and 62
     - 40 and 59

Its setup repair inserted no buffer: every rebuffer failed (``RSZ-0075 makeBufferedNet failed
for driver``), because with a SPEF read the resizer has no estimate from which to build a
net's tree. A global-route estimate inside the incremental route stopped on a net whose routes,
rebuilt from the detailed wires, missed a pin (``RSZ-0074``), and a placement estimate with the
SPEF read over it crashed in the global router's pin lookup; so the ECO now sizes and swaps
pins only. Its worst path after the round started on ``u_line_fit``'s reciprocal multiplier
(``carry[7]``), whose output also ran 1,500 um to the next register of its scan chain (380 fF,
1.13 ns). Such hops are now cut off by a buffer beside the driver, and the worst slew miss, a
tiehi shared across rows M1 and M2 that held BIST mask pins of ``u_drift0`` and ``u_drift3``
(1.70 ns at a pin whose limit is 0.595 ns), led to the tie split. A second round with the new
ECO was started on the seventh pass and stopped in its antenna repair to free the cores for
this pass; it added 310 cells (209 hop buffers, 8 tie cells) and had routed them with 0
violations.

ECO
---

The ECO (about 40 minutes at 14 threads, with its three antenna rounds of 68, 5 and 0 nets)
read sign-off's parasitics of the routed pass::

    before the ECO
    corner slow: setup WNS -1.758 ns, TNS -33.83 ns, hold WNS -0.042 ns
    corner fast: setup WNS 2.042 ns, TNS 0.00 ns, hold WNS -0.174 ns
    electrical misses before the ECO: slew 60 capacitance 42
    tie cells added for tie nets across rows M1 and M2: 13
    scan hops over 300 um given a buffer: 206
    ECO: 401 cells added, 994 nets to route again
    after the ECO
    corner slow: setup WNS -1.111 ns, TNS -27.23 ns, hold WNS 0.131 ns
    corner fast: setup WNS 2.025 ns, TNS 0.00 ns, hold WNS 0.023 ns
    electrical misses after the ECO: slew 24 capacitance 22

The figures before the ECO are the flow's own extraction of the detailed route stage to the
picosecond, and those after it are sign-off's, so the flow now reads what sign-off reads. Setup
repair took its own view from -1.758 to -1.029 ns by sizing 28 cells and swapping 70 pins;
hold repair added 70 buffers.

Sign-off
--------

``signoff run --only`` with every check but drc, coverage, mutants and frozen, 8 jobs, about
30 minutes, ``--record`` (``build/signoff/run8``)::

    SIGNOFF PARTIAL aquifer_tf (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Seventh pass, no ECO
     - Eighth pass, one ECO round
   * - setup, func and mbist, slow
     - -1.831 ns, 129 endpoints
     - -1.111 ns, 69 endpoints, TNS -27.23
   * - hold, worst
     - -0.152 ns (fast)
     - +0.012 ns (fast, func); +0.023 ns (shift, capture)
   * - port skew, core_clk, slow
     - 1.017 ns, 96 registers (``u_output.trk_data``)
     - 0.515 ns, 2 registers (``u_table_unit.axial_hits``)
   * - clock-pin slew, typical
     - 249 ps, 8 pins
     - 212.6 ps, 5 pins
   * - slew and capacitance misses, slow
     - 80 and 62
     - 18 and 22
   * - utilization, cell area
     - 53.36 %, 1,379,490 um2
     - 53.67 %, 1,392,508 um2
   * - IR drop, power (functional load)
     - 0.334 %, 82.1 mW
     - 0.320 %, 82.2 mW

The worst setup path now runs from ``u_reg_core.table_data[10]`` to ``u_lr2.din_q[10]``, one
of the distribution nets from the register core to the SRAM wrappers, and the reciprocal
multiplier's carry-propagate stage follows it. The port skew that is left is on two registers
of ``u_table_unit.axial_hits`` that stand 0.515 ns early, with 212.6 ps of clock slew on five
of them, under a leaf net of group 0's east subtree that routes 362.5 um for a box of
110.4 um.

Own checks
----------

``make -k checks`` on the final database and netlist (``CHECK_DB`` named by its full path, so
that ``make`` did not rebuild the stages), 2 threads:

* scan shift pass (32 chains of 279 to 284), MBIST pass, reset pass;
* utilization 53.67 %, hold share 2.92 % (2,494 cells), scan targets pass (chains within
  1.79 %, the four synchronizers without a cell between their stages);
* IR shift 0.141 % VDD and 0.144 % VSS (47.0 mW), MBIST 0.417 % and 0.477 % (150.6 mW), both
  pass;
* clock trees fail: group means 0.159 ns apart, macro branch 1.237 ns early, the lower gap
  crossings 5.84 to 7.21 times their box and ``clknet_1_1__leaf_clock_tap_group0_east`` 3.29
  times.

Not run on this pass: drc, coverage and mutants (the CI dry run of commit 8f021af ran the last
two and passed), the hand-off views, and a second ECO round.

ECO rounds two to four
----------------------

The second and later rounds ran on the eighth pass by hand, each with ``flow/eco.tcl`` of the
commit named below from a copy of the flow, on sign-off's extraction of the round before
(``signoff run --only parasitics -D stage=...``), then the finish and the GDS with the
Makefile's commands. The record of run8 above was wrong on one point: the five
``u_table_unit.axial_hits`` registers behind the port skew and clock slew hang on
``clknet_2_1__leaf_clock_tap_group2_upper``, 1,150 um from its buffer, and not on group 0's east
leaf.

Round two (flow of commit 955c4cd) gave the five registers a buffer of their own, balanced the
trees again on the extraction and buffered for setup outside the incremental route::

    clock net clknet_2_1__leaf_clock_tap_group2_upper: 5 registers get clock_far_buffer_0
    group means within 73 ps, register domain 0.048 ns behind group 3, macro branch offset 1.142 ns
    ECO: 310 cells added, 625 nets to route again
    corner slow: setup WNS -0.639 ns, TNS -15.53 ns, hold WNS 0.217 ns
    corner fast: setup WNS 2.065 ns, TNS 0.00 ns, hold WNS -0.057 ns

Sign-off's extraction of that database then failed: 310 nets had no parasitics. Every net made
before the incremental route opened (the setup buffers' nets) was unknown to the route and got
neither guide nor wire. From commit 76d30db the ECO makes each such net again inside the route,
under the same name and pins; a trial on this database gave all 310 nets guides. A scratch run
that routed them on their own stopped in its antenna repair (``DPL-0036``, fillers left in
place) and was dropped.

Round three (commit e7a0b7e) ran on the database of round two, with the SPEF that lacked those
nets (the ECO estimates what the SPEF lacks). It made 612 nets again inside the route, routed
one detoured net again (``_123349_``), added 302 cells and routed with 0 violations, but read
-3.255 ns after the round: setup repair had strung 25 one-load ``rebuffer`` cells on
``u_line_fit.ss_ssz[1]`` to ``nb_raw[12]``, since commit 955c4cd took chain removal out of the
later rounds. Commit 751e25d removes the chains in every round, before and after the buffering
repair, with a sizing repair after them, as the repair stage does.

Round four (commit 751e25d, 11 threads, about 35 minutes after its 12-minute extraction) took
the 521 chain cells of rounds two and three out, buffered for setup again and took 183 new
chain cells out of that::

    before the ECO
    corner slow: setup WNS -3.255 ns, TNS -42.63 ns, hold WNS 0.216 ns
    corner fast: setup WNS 2.057 ns, TNS 0.00 ns, hold WNS 0.016 ns
    group means within 66 ps, register domain 0.034 ns behind group 3, macro branch offset 1.130 ns
    ECO: -494 cells added, 168 nets to route again, 29 nets made again inside the route
    antenna round 1: 0 nets over the ratio
    after the ECO
    corner slow: setup WNS -0.766 ns, TNS -15.88 ns, hold WNS 0.215 ns
    corner fast: setup WNS 2.057 ns, TNS 0.00 ns, hold WNS 0.016 ns

Its worst path still runs through ``_123349_``, which rounds three and four routed again to the
same detour (0.15 pF, 1.72 ns on an o21ai_1 that has no larger size). The route takes it round
a crowded corner below the east end of row M2, where the pins of ``u_lr2`` meet the lower
channel, so it needs room there before routing, or its two cells placed on one side of that
band.

Sign-off after round four
-------------------------

``signoff run --only`` with every check but drc, coverage, mutants and frozen, 8 jobs, about
36 minutes, ``--record`` (``build/signoff/run8_eco4``)::

    SIGNOFF PARTIAL aquifer_tf (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - One ECO round (run8)
     - Four rounds (run8_eco4)
   * - setup, func and mbist, slow
     - -1.111 ns, 69 endpoints, TNS -27.23
     - -0.766 ns, 46 endpoints, TNS -15.88
   * - hold, worst
     - +0.012 ns (fast, func)
     - +0.031 ns (fast, capture); +0.033 ns (fast, func and shift)
   * - port skew, core_clk, slow
     - 0.515 ns, 2 registers (``u_table_unit.axial_hits``, early)
     - 0.577 ns, 1 register (``u_circle_solver.kappa[2]``, late)
   * - clock-pin slew, typical
     - 212.6 ps, 5 pins
     - met
   * - slew and capacitance misses, slow
     - 18 and 22
     - 9 and 20
   * - utilization, cell area
     - 53.67 %, 1,392,508 um2
     - 53.71 %, 1,394,029 um2
   * - IR drop, power (functional load)
     - 0.320 %, 82.2 mW
     - 0.320 %, 82.3 mW

The electrical misses left are macro data and BIST mask pins of ``u_lr2`` and ``u_drift1``
(``A_DIN[13]`` 0.866 ns against 0.595 at slow; ``A_BIST_BM[11]`` 0.411 ns against 0.38 at fast)
and placement buffers and gates on long routed nets (``place33263/X`` 702 fF against 600). The
one port register over its bar is ``u_circle_solver.kappa[2]``, 0.577 ns behind the mean of
core_clk at slow. It hangs under group 3's lower trunk, whose gap crossing runs round the open
core (C1, 0.74 ns on one trunk wire at slow), and group 3's root took 0.15 ns of padding in
round two, read from a scratch timing report of the final database with sign-off's SPEF.

The own checks on the final database and netlist (``make -k checks``, ``CHECK_DB`` by its full
path) pass but for the clock trees. There the group means now stand 67 ps apart, the register
domain 0.034 ns ahead of group 3 and the macro branch 1.134 ns early, all within their bars;
what fails is the detour of ``clknet_1_1__leaf_clock_tap_group0_east`` (3.29 times its box) and
the lower gap crossings (up to 7.21, C1). Scan shift, MBIST, reset, utilization 53.71 %, hold
share 2.93 %, scan targets and IR of shift (0.141 / 0.144 %) and MBIST (0.417 / 0.477 %) pass.
drc passed on the final GDS after round four (3 of 3, 6,326 s at 3 jobs,
``build/signoff/run8_eco4_drc``) and on the GDS after round one (5,234 s at 4 jobs,
``build/signoff/run8_drc``).

Next
----

* The whole ``make signoff`` with two ECO rounds needs about eight hours from an empty folder
  at this pass's stage times, drc included, which is more than a session. The stages to
  detailed routing can be reused from ``build/aquifer_tf`` when their inputs are unchanged.
* Give ``_123349_`` and its like room before routing (the corner below the east end of row M2),
  or keep such two-pin nets on one side of that band in placement.
* Buffer the long distribution nets from the register core to the SRAM wrappers before
  routing, since the ECO's buffering adds chains that must come out again.
* A second reroute of detoured clock leaves, and the lower gap crossings (C1).
* Isolate long scan hops at stitching, where they are made, rather than in the ECO.
