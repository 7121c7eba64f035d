Fourteenth full pass: hold margin by tree in the test modes
===========================================================

Build folder ``build/aquifer_tf``, started empty. ``make repair`` ran every stage from synthesis
to the capture hold stage on a clean checkout of commit 986bf6a (RTL 531b371), the flow of the
thirteenth pass. The hold stage of the test modes (``flow/hold_mode.tcl``) was then changed in
the same checkout, first for shift alone (commit 946f713) and then for shift and capture; ``make
repair`` ran the two hold stages again each time, the earlier stages being skipped on equal
content stamps. The second change was committed as a50bd74 with the content that had run, and
``make signoff`` ran on that clean checkout from global route on: the flow, seven ECO rounds,
the finish, the views, the whole ``signoff`` run with ``--record`` and the own checks. Thread
counts are the Makefile's (4, 14 for detailed route and the ECO rounds, 8 sign-off jobs). Short
scratch sessions of one to four threads ran beside the flow, and a CI dry run and the release
run (below) beside the sign-off run and the own checks.

The change
----------

The thirteenth pass failed only the project's own utilization check (54.21 % against 52 to
54 %), and its hold buffers took 0.92 % of it. Of its 2,359 delay cells, the shift and capture
hold stages gave 1,383 (1,157 and 226 in the eleventh pass's identical stages), with a margin of
0.15 ns on every path, against 0.05 ns in the functional repair.

A scratch session on this pass's ``repair.odb`` (whose cell area, 2,217,317 um2 with the
macros, is the thirteenth pass's) read the hold endpoints at fast under 0.2 ns in shift,
capture and func (func with ``scan_en`` left free, as the repair stage and the ECO read it), and
named the tree of each path's launch and capture register (a group's or the register domain's,
found from the clock multiplexers):

.. list-table::
   :header-rows: 1

   * - Figure
     - Shift
     - Capture
   * - Endpoints on one tree under 0.2 ns
     - 5,721
     - 5,720
   * - Of these, slack different from func's
     - none (within 0.1 ps)
     - none (within 0.1 ps)
   * - On one tree under 0.15 ns
     - 1,099
     - 1,099
   * - Between trees, through lockup latches or at ports, under 0.15 ns
     - 100
     - 291

The functional constraints hold no exception between registers of one tree, and with
``scan_en`` free they time the scan hops as well; the repair stage repairs these paths to
0.05 ns, global route again on its estimate, and each ECO round to 0.03 ns on sign-off's
extraction of the routed database. The margin of 0.15 ns was set after the sixth pass, whose ECO
read the flow's extraction and not yet sign-off's (``flow/eco.tcl``, Parasitics). So the test-mode stages now repair every path
to 0.05 ns, set a hold false path between the registers of each tree, repair the rest to
0.15 ns, and take the false paths off again before the report (commit a50bd74).

.. list-table::
   :header-rows: 1

   * - Stage
     - Thirteenth pass's flow (this pass, before the change)
     - This pass
   * - Shift: delay cells
     - 1,157
     - 97 (1 to 0.05 ns, 96 to 0.15 ns between trees and at ports)
   * - Capture: delay cells
     - 226
     - 212 (16 and 196)
   * - Shift, capture: hold WNS at fast after the stage
     - not kept
     - +0.050 ns, +0.050 ns
   * - Stage time (s)
     - 56, 51
     - 1,475, 1,617

The first try of the change, in shift alone (commit 946f713), left capture to give 1,277 cells
in its place, since capture times the scan data pins as well; hence the second change. The
stages now take about 25 minutes each instead of one: the false paths name about 2,200
registers on each side, which is the likely cause (the timer carries such exceptions through its
path searches); the time was not profiled.
The other stages did not change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Thirteenth pass (s)
   * - synth, floorplan, scan, pdn
     - 64, 9, 18, 29
     - 79, 12, 29, 42
   * - place, stitch
     - 313, 22
     - 411, 25
   * - cts, macro_clock
     - 97, 214
     - 143, 288
   * - repair, hold_shift, hold_capture
     - 71, 1,475, 1,617
     - 87, 58, 56
   * - global_route
     - 1,380
     - 639
   * - detail_route
     - 1,880
     - 1,918
   * - ECO rounds one to seven
     - 1,248, 800, 41, 45, 630, 41, 40
   * - final
     - 6
     - 6
     - 1,643, 929, 887, 45, 895, 825, 581

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass
     - Thirteenth pass
   * - Cell and macro area after repair
     - 2,217,317 um2
     - 2,217,317 um2
   * - Global route: group means, register tree after group 3, macro branch
     - within 70 ps, 0.022 ns, 1.195 ns early
     - within 78 ps, 0.076 ns, 1.171 ns early
   * - Global route, setup before and after repair
     - -4.037 ns (TNS -373.07); -0.924 ns (TNS -10.50)
     - -2.556 ns; -0.382 ns (TNS -8.85)
   * - Global route, hold after repair, fast
     - +0.048 ns
     - +0.063 ns
   * - Global route overflow at the end
     - 41 in 41 gcells, all vertical, 1 each
     - 1 in 1 gcell
   * - Routed (flow extraction): setup, hold at fast
     - -1.549 ns (TNS -7.22), +0.036 ns
     - -1.104 ns (TNS -14.18), +0.039 ns
   * - Utilization of the routed database (own check)
     - 53.69 % (1,393,192 um2 of cells)
     - not read
   * - ECO round one: cells added, setup and hold after (flow extraction, func)
     - 242; +0.141 ns, +0.050 ns
     - 247; -0.230 ns
   * - ECO round two: cells added, setup and hold after
     - 10; +0.140 ns, +0.050 ns, no slew or capacitance miss
     - 14; +0.046 ns
   * - ECO rounds three and four (sign-off's extraction)
     - nothing to mend: no setup, hold or electrical miss
     - 4 cells, then nothing
   * - ECO round five (slow capacitance +2 %)
     - 4 capacitance misses; 7 cells added, 13 nets routed again; setup +0.140 ns, hold
       +0.049 ns at fast, no miss (flow extraction)
     - 5 cells; -0.065 ns
   * - ECO rounds six and seven (slow capacitance +2 %)
     - nothing to mend: setup +0.093 ns on the margin extraction, no miss
     - 2 and 2 cells; +0.129 ns
   * - Utilization of the final database (own check)
     - 53.77 % (1,396,634 um2 of cells)
     - 54.21 % (1,414,833 um2)
   * - Hold buffers (own check)
     - 1,315 cells, 21,455 um2 (1.54 %)
     - 2,359 cells, 38,512 um2 (2.72 %)

The global route's first pass ended with no overflow (its final congestion report); the 41
overflows, one each in gcells of vertical capacity 3 to 5 (and two of 19), came from the
incremental routes after it (the lower gap crossings, the clock balance and the repair); which
of them added them was not read. The detailed router ended with 0 violations. Setup after repair at
global route is 0.54 ns worse than the thirteenth pass's, on ``u_circle_solver.kappa[0]``
(-0.92 ns) and the CORDIC and line-fit lanes behind it; routed, the flow's extraction read
-1.549 ns with half the thirteenth pass's TNS, and the first ECO round took setup to +0.141 ns.

Sign-off
--------

``make signoff`` went on from the seventh round to the finish, the views, the whole run with
``--record`` (``build/signoff/aquifer_tf``, 8 jobs) and the own checks::

    SIGNOFF PASS aquifer_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Drc passed 3 of 3 in 3,065 s, lvs 12 of 12. From the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass
     - Thirteenth pass
   * - Setup, slow: func and mbist; shift and capture
     - +0.140 ns; +1.392 ns
     - +0.129 ns; +1.317 ns
   * - Hold, fast: func and mbist; shift and capture
     - +0.049 ns; +0.049 ns
     - +0.067 ns; +0.073 ns
   * - Hold, typical, every mode
     - +0.077 ns
     - not kept
   * - Port skew, clock-pin slew
     - 0.295 ns, 97.3 ps
     - 0.312 ns, 101.4 ps
   * - Mean core_clk arrival, slow
     - 2.830 ns
     - 2.841 ns
   * - Power, static drop
     - 82.59 mW, 0.316 %
     - 82.67 mW, 0.316 %
   * - Cell area, utilisation (sign-off's figure)
     - 1,396,634 um2, 53.77 %
     - 1,414,833 um2, 54.21 %
   * - Lines, branches; mutants (all, control)
     - 99.71 %, 98.80 %; 100 %, 90 %
     - the same

The hold margin left at fast in the test modes fell from +0.073 to +0.049 ns: the paths on one
tree now end at the functional margin, as in func. ``runs/signoff.csv`` holds the run's record.
Worst paths, from the slack items of the run's report (``build/signoff/aquifer_tf/report.json``)::

    setup/func/slow_1p08V_125C: 0.1399 ns (at least 0), u_line_fit.u_line_solve.u_reciprocal.u_mult.p[32]$_DFF_P_/Q to u_line_fit.g_lane[0].u_lane_mult.carry[13]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: 0.04947 ns (at least 0), u_input.in_data[42]$_DFF_P_/Q to u_input.stereo_fields_q[18]$_DFF_P_/D
    setup/mbist/slow_1p08V_125C: 0.1399 ns (at least 0), u_line_fit.u_line_solve.u_reciprocal.u_mult.p[32]$_DFF_P_/Q to u_line_fit.g_lane[0].u_lane_mult.carry[13]$_DFF_P_/D
    hold/mbist/fast_1p32V_m40C: 0.04947 ns (at least 0), u_input.in_data[42]$_DFF_P_/Q to u_input.stereo_fields_q[18]$_DFF_P_/D
    setup/shift/slow_1p08V_125C: 1.392 ns (at least 0), core_rst_n to u_lr1.men_q$_SDFF_PP0_/D
    hold/shift/fast_1p32V_m40C: 0.049456 ns (at least 0), u_input.in_data[42]$_DFF_P_/Q to u_input.stereo_fields_q[18]$_DFF_P_/D
    setup/capture/slow_1p08V_125C: 1.392 ns (at least 0), core_rst_n to u_lr1.men_q$_SDFF_PP0_/D
    hold/capture/fast_1p32V_m40C: 0.04947 ns (at least 0), u_input.in_data[42]$_DFF_P_/Q to u_input.stereo_fields_q[18]$_DFF_P_/D

The worst hold path in every mode is a functional path on one tree, at the functional margin.

Sign-off's rtl check notes that it is not a full proof: 38 of 31,136 compare points (the line
fit's lane squares) rest on 20,000 random cycles (39 in the thirteenth pass).

Release 1.2
-----------

``signoff run signoff/aquifer_tf.toml --release`` from a clean checkout of commit 8f4e0a7, with
this pass's build folder (``build/signoff/release``, 8 jobs, 1,140 s), after the whole run had
ended and while its own checks ran::

    SIGNOFF PASS aquifer_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Record passed 17 of 17 against the ``runs/signoff.csv`` that the whole run wrote; drc passed 3
of 3 in 971 s. Commit 8f4e0a7's flow, RTL and constraints are a50bd74's; the commits after it
change only documents.

Own checks
----------

``make -k checks``, the last step of ``make signoff``, on the seventh round's final database and
netlist; every check passes and ``make signoff`` ends with status 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final netlist
     - pass: 32 chains, 9,041 flops, 279 to 285 long, 14 of 14 macros idle
   * - March C- BIST, final netlist
     - pass: 14 macros pass the plain run and fail the inverted run
   * - Four-state reset
     - pass: trk_valid, reg_ack, reg_err and reg_rdata known from the end of reset
   * - Utilization
     - pass: 53.77 % (52 to 54), 1,396,634 um2 of cells, aspect 1.603
   * - Clock trees
     - pass: group means 35 ps apart, register tree 0.003 ns after group 3, macro branch
       1.182 ns early (pins 1.135 to 1.210), worst detour 1.92 times its box
       (``clknet_leaf_128_clock_tap_group0_upper_regs``), worst trunk 1.08
       (``clock_trunk_group3_lower_net``), mean register arrival 2.836 ns
   * - Hold-buffer share
     - pass: 1.54 % (1,315 cells, 21,455 um2)
   * - Scan targets
     - pass: spread 2.15 %, groups 24.7 / 25.1 / 25.2 / 25.0 %
   * - IR of the shift and MBIST loads
     - pass: shift 0.138 % VDD, 0.150 % VSS (47.03 mW); MBIST 0.423 % VDD, 0.482 % VSS
       (151.08 mW)

Not run or open
---------------

* Global route ends with 41 overflows (``signoff/pending``); the detailed router clears them.
* The test-mode hold stages take about 25 minutes each (see The change).
* The slack equality of paths on one tree between func and the test modes was read once, on
  ``repair.odb`` with placement parasitics, and not again on the routed database; sign-off's
  hold in shift and capture (+0.049 ns at fast, +0.077 ns at typical) is the check that
  judged the routed result.
* CI dry runs (``.ci/run`` on a clean clone with an empty HOME) passed on commit a50bd74 in
  668 s and on commit abae589 in 718 s; the commits after abae589 change only the README and
  this record.
