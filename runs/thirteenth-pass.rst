Thirteenth full pass: the gap-crossing change in the flow
=========================================================

Build folder ``build/aquifer_tf``, started empty, with one ``make signoff`` on a clean checkout
of commit dff9d04 (RTL 531b371), and then ``make signoff`` again in the same checkout at
commits 229981b, fabd78e and 35bd5ba, each of which adds an ECO round after the fourth (below),
so that only the new rounds and what follows them ran again, at the Makefile's thread counts (4 threads, 14 for detailed
route and the ECO rounds, 8 sign-off jobs). Commit dff9d04 puts the two changes of the
gap-crossing study (``runs/gap-crossings.rst``) into the flow: the lower gap crossings of rows
M1 and M2 are routed again at global route into a gap cleared of signal nets, and
``balance_clock_trees`` pads the groups to a late register tree as well. Commits 229981b,
fabd78e and 35bd5ba change only the Makefile (three ECO rounds with a margin); the commits after
35bd5ba change no file of the flow, RTL or constraints, and of the sign-off configuration only
``signoff/pending`` (``git diff 35bd5ba`` over ``flow/``, ``constraints/``, ``rtl/`` and the
Makefile is empty).

A second pass with buf_8 clock leaves on top of the same change (commit def0f7a) was started
beside it at the same time; see Leaf buffers below. This pass ran at the lowest priority until
that one was stopped after its global route, and then at full priority, with the trials below
beside its ECO rounds at lower priority.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Twelfth pass (s)
   * - synth, floorplan, scan, pdn
     - 79, 12, 29, 42
     - 68, 11, 20, 34
   * - place, stitch
     - 411, 25
     - 386, 25
   * - cts, macro_clock
     - 143, 288
     - 128, 282
   * - repair, hold_shift, hold_capture
     - 87, 58, 56
     - 93, 63, 53
   * - global_route
     - 639
     - 675
   * - detail_route
     - 1,918 (the first part at the lowest priority)
     - 2,457
   * - ECO rounds one to four
     - 1,643, 929, 887, 45
     - 2,627, 1,449, 1,293, 542
   * - ECO rounds five to seven (with the margin, below)
     - 895, 825, 581
     - not run
   * - final
     - 6
     - 6

Every stage to the second ECO round gave the figures of the gap-crossing study on the eleventh
pass's databases, so the change behaves in the flow as it did by hand:

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass
     - Twelfth pass
   * - Cell and macro area after repair
     - 2,217,317 um2
     - 2,217,317 um2
   * - Global route: lower gap crossings rerouted, signal pins held out of the gap
     - 5, 820
     - not done
   * - Global route: group means, register tree after group 3, macro branch
     - within 78 ps, 0.076 ns, 1.171 ns early
     - outside the bars (detoured crossings)
   * - Global route, setup before and after repair
     - -2.556 ns; -0.382 ns (TNS -8.85)
     - -2.745 ns; -0.561 ns (TNS -22.61)
   * - Global route, hold after repair, fast
     - +0.063 ns
     - +0.048 ns
   * - Global route overflow
     - 1 in 1 gcell
     - 3 in 3 gcells
   * - Routed (flow extraction): setup, hold at fast
     - -1.104 ns (TNS -14.18), +0.039 ns
     - -0.965 ns (TNS -23.46), -0.022 ns
   * - Lower gap crossings routed, ratio to box
     - 1.00 to 1.01
     - up to 6.48
   * - ECO round one: cells added, setup after
     - 247, -0.230 ns (TNS -0.99)
     - 285, -0.243 ns (TNS -0.24)
   * - ECO round two: cells added, setup after
     - 14, +0.046 ns
     - 13, +0.203 ns
   * - ECO round three: cells added
     - 4 (the last capacitance miss)
     - 6
   * - ECO round four
     - nothing to mend on sign-off's extraction: setup +0.046 ns, hold +0.039 ns fast, no
       slew or capacitance miss
     - 3 cells

By the ECO's own balance on sign-off's extraction, the group means stood within 64 ps after
round one and 43 to 44 ps after rounds two and three, the register tree 0.030 ns after group 3
and then 0.025 ns before it, and the macro branch 1.163 to 1.188 ns early.

First sign-off, after four rounds
---------------------------------

``make signoff`` at commit dff9d04 went on to the views and the whole ``signoff`` run. Every
check that had finished passed except one (``build/signoff/aquifer_tf``, kept as
``thirteenth_first``)::

    FAIL  electrical   33 of 37 items passed, 353 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table_access.table_row_data[127]$_DFF_P_/Q 300.6 fF (at most 300)

and the same pin in mbist, shift and capture. The net runs about 810 um from its register below
row M1 to its loads above row M2 (294.5 fF of wire). The fourth round had read the same
extraction and found nothing to mend: the flow's timer reads 300.5 to 300.6 fF on that net, and
still counted no capacitance miss; why was not found. Lock, design, placement, size,
structure, antenna, bench, equiv, grid, coverage, crossings, parasitics, corners, slack, macros,
power, exceptions, constrained, clocks, sdc, routing, ir, rtl, gatesim, mutants and lvs had
passed, and the run was stopped in its drc.

ECO rounds with a margin
------------------------

Since a round that sees no miss mends nothing, the fifth round (commit 229981b) reads sign-off's
extraction with the slow corner's capacitance unit 2 % higher (1.1424 in place of 1.12 pF), and
the fast corner's as it is. On that extraction it read setup -0.014 ns (TNS -0.03) and 2
capacitance misses, added 5 cells and routed 21 nets again (895 s); the flow's extraction after
it read the capacitance clean and setup -0.065 ns, on ``u_reg_core.table_data[24]`` to
``u_drift2.din_q[24]`` through the register core's distribution buffers (0.54 pF behind a
buf_2). ``make signoff`` was stopped in its views, and a sixth round with the same margin was
added (commit fabd78e), which also gives setup about 0.06 ns in hand against sign-off's plain
extraction (round five read -0.014 ns with the margin where round four had read +0.046 ns
without it, on the same wires).

On its margin extraction the sixth round read setup -0.157 ns (TNS -0.25) and no electrical
miss, added 2 cells and routed 10 nets again (825 s); the flow's extraction after it read setup
+0.129 ns, hold +0.040 ns at fast, and 2 slew misses: ``_152079_/Y`` into
``u_table_access.table_row_data[75]`` at 2.58 ns against 2.51, which its route had brought.
``make signoff`` was stopped again in its views, and a seventh round with the same margin was
added (commit 35bd5ba). It read setup +0.079 ns and the 2 slew misses, added 2 cells, routed 4
nets again (581 s), and left setup at +0.129 ns, hold at +0.040 ns at fast and no slew or
capacitance miss on the flow's extraction. The last ``make signoff`` ran from there.

.. list-table::
   :header-rows: 1

   * - Round
     - Extraction read
     - Before (slow setup, misses)
     - Cells added, nets routed again
     - After, flow extraction (slow setup, fast hold, misses)
   * - 5
     - sign-off's of round four, slow capacitance +2 %
     - -0.014 ns, 2 capacitance
     - 5, 21
     - -0.065 ns, +0.040 ns, none
   * - 6
     - sign-off's of round five, slow capacitance +2 %
     - -0.157 ns, none
     - 2, 10
     - +0.129 ns, +0.040 ns, 2 slew
   * - 7
     - sign-off's of round six, slow capacitance +2 %
     - +0.079 ns, 2 slew
     - 2, 4
     - +0.129 ns, +0.040 ns, none

Sign-off
--------

The last ``make signoff`` (at commit 35bd5ba) ran the seventh round, the finish, the views, the
whole run with ``--record`` (``build/signoff/aquifer_tf``, 8 jobs) and the own checks::

    SIGNOFF PASS aquifer_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Drc passed 3 of 3 in 2,562 s. Setup +0.129 ns at slow in func and mbist and +1.317 ns in shift
and capture; hold +0.067 ns at fast in func and mbist and +0.073 ns in shift and capture (the
twelfth pass: +0.027 ns in capture); port skew 0.312 ns; clock-pin slew 101.4 ps; power
82.67 mW; static drop 0.316 %; utilisation 54.21 %; lines 99.71 % and branches 98.80 %;
mutants 100 % and 90 % (control); rtl rests on random cycles for 39 of 31,136 compare points.
Sign-off's mean ``core_clk`` arrival is 2.841 ns at slow (3.257 ns in the twelfth pass).
``runs/signoff.csv`` holds the run's record.

Release 1.1
-----------

``signoff run signoff/aquifer_tf.toml --release`` from a clean checkout of commit 3c93855, with
this pass's build folder (``build/signoff/release``, 8 jobs, 914 s), after the whole run and its
own checks had ended::

    SIGNOFF PASS aquifer_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Record passed 17 of 17 against the ``runs/signoff.csv`` that the whole run wrote. Drc passed in
807 s without the kit's extra rules, as the tool does for a release of over 10,000 cells; the
whole run above had passed them. Commit 3c93855's flow, RTL and constraints are 35bd5ba's. The
commits after it change only documents and ``signoff/pending`` (the utilization row's
wording and a row for the global-route overflow).

Own checks
----------

``make -k checks``, the last step of ``make signoff``, on the seventh round's final database and
netlist; ``make signoff`` exits with status 2 because utilization fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final netlist
     - pass: 32 chains, 9,041 flops, 279 to 285 long
   * - March C- BIST, final netlist
     - pass: 14 macros pass the plain run and fail the inverted run
   * - Four-state reset
     - pass: trk_valid, reg_ack, reg_err and reg_rdata known from the end of reset
   * - Utilization
     - fail: 54.21 % (52 to 54), 1,414,833 um2 of cells
   * - Clock trees
     - pass: group means 45 ps apart, register tree 0.021 ns before group 3, macro branch
       1.182 ns early (pins 1.083 to 1.220), worst detour 1.93 times its box
       (``clknet_leaf_126_clock_tap_group0_upper_regs``), worst trunk 1.09
       (``clock_trunk_group3_lower_net``), mean register arrival 2.846 ns
   * - Hold-buffer share
     - pass: 2.72 % (2,359 cells, 38,512 um2)
   * - Scan targets
     - pass: spread 2.15 %, groups 24.7 / 25.1 / 25.2 / 25.0 %
   * - IR of the shift and MBIST loads
     - pass: shift 0.138 % VDD, 0.151 % VSS (47.41 mW); MBIST 0.423 % VDD, 0.482 % VSS
       (151.29 mW)

The own clock-tree check had also passed on the fourth round's final database, before the
rounds with a margin (group means 44 ps apart, the same detours).

Leaf buffers
------------

Commit def0f7a added the twelfth pass's buf_8 clock leaves (``runs/twelfth-pass.rst``, Leaf
buffers) on top of the gap-crossing change, and ran as a second ``make signoff`` from an
empty build folder beside this pass. Its clock stage gave 830 of the 835 leaves buf_8 again, and
its global route (1,956 s) ended as the twelfth pass's trial had:

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass
     - buf_8 leaves
   * - Cell and macro area after repair
     - 2,217,317 um2
     - 2,197,989 um2
   * - Global route: group means, register tree after group 3, macro branch
     - within 78 ps, 0.076 ns, 1.171 ns early
     - within 63 ps, -0.016 ns (before group 3), 1.194 ns early
   * - Setup before repair
     - -2.556 ns (TNS -285.78)
     - -5.031 ns (TNS -394.84)
   * - Setup after repair
     - -0.382 ns (TNS -8.85)
     - -1.421 ns (TNS -25.72)
   * - Overflow at the end
     - 1 in 1 gcell
     - 40 in 38 gcells, all vertical

The 40 overflows are the count of the twelfth pass's trial, without the gap-crossing change,
so they follow from the leaf change and not from router noise. The worst path after repair runs
from ``u_reg_core.command_address[8]`` to ``u_table_access.table_row_data[73]`` through an
``o21ai_1`` into 0.24 pF (3.53 ns of slew), a long route that the pass without the change does
not have. The pass was stopped when its detailed route began, and commit aade512 took the
change out again.

Area recovery on the routed database
------------------------------------

A third way to utilization was tried on this pass's second-round database with sign-off's
extraction of it, in a scratch session that routed nothing: ``repair_timing -recover_power 100
-setup_margin 0.1`` (inside an opened incremental route, since without one ``swapMaster`` stops
with a segmentation fault in ``GlobalRouter::addDirtyNet``) resized 1,888 cells, mostly buffers
(445 buf_2 and 356 buf_4 to buf_1, 62 buf_8 to a delay cell) and 90 sdfrbpq_2 to sdfrbpq_1. 288
pins then missed a slew or capacitance limit. Setting each missing net's driver one drive
step back, or to its first cell, cleared them in two passes and left 1,765 cells resized:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second-round database
     - After the recovery
   * - Cell area
     - 1,414,572 um2
     - 1,406,933 um2 (-7,639)
   * - Utilization
     - 54.20 %
     - 54.02 %
   * - Setup slow, hold fast (func)
     - +0.046 ns, +0.040 ns
     - +0.023 ns, +0.040 ns

That is still about 750 um2 over 54 % before the resized cells' nets are routed again and an ECO
round mends what that brings, so the stage was not put into the flow. The first try set every
missing driver back to its first cell and reached 1,407,261 um2 (54.03 %).

Overflow
--------

The one overflow at the end of global route is a gcell of no horizontal capacity that the
report names for ``u_table_access.table_row_data[90]``, at (900.0, 943.2) to (907.2, 950.4) um,
over ``u_drift0``, where the macro grid's Metal5 straps and their TopMetal1 via stacks take the
only horizontal layer left above the macro. The net's guides in the database do not reach that
gcell (they run at x 842 to 871 um). A trial of the global-route stage on this pass's
``hold_capture.odb`` routed the nets that the report names again at the end, each holding one pin
while an incremental route took it out and then routed anew: the same overflow came back, on the
same net and gcell. The detailed router leaves no violation there.

Not run or open
---------------

* Utilization (54.21 %) fails the own check's 52 to 54 %; three attempts are recorded: buf_8
  leaves in the twelfth pass, buf_8 leaves with the gap-crossing change (above), and area
  recovery on the routed database (above).
* Global route ends with 1 overflow, which the detailed router clears.
* The area-recovery and overflow trials were scratch sessions on copies; neither is in the
  flow, and neither was routed or signed off.
* A CI dry run (``.ci/run`` on a clean clone with an empty HOME) passed on commit aade512 in
  825 s and on commit 3c93855 in 620 s.
