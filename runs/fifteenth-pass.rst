Fifteenth full pass: output register at reset
=============================================

The RTL change
--------------

With every table loaded and the enable set, a core reset whose synchronized level acted at the
edge at which a track was due kept ``trk_valid`` low but let ``trk_data`` load the discarded
track. The interface document, section "Track word", says that ``trk_data`` holds its last value
while ``trk_valid`` is low. The output register's clock gate (``u_output.u_output_gate``) was
enabled by ``stage_valid[53]`` alone. ``trk_valid`` is cleared by the synchronous reset at that
edge, but the valid pipeline is cleared at the same edge, so ``stage_valid[53]`` was still high
in the cycle before it and the gate opened. The enable is now ``stage_valid[53] && !rst``
(commit 21d646e). The other registers that drive ports with a hold rule (``reg_ack``,
``reg_err`` and ``reg_rdata``) are cleared by their domain's reset and were not affected.

The testbench had switched its ``trk_data`` hold check off from each core reset's fall to four
cycles after the release, which hid the fault. The check now stays on through every reset, and
the new run ``track_reset`` sweeps 36 core resets: the fall at six times within the ``core_clk``
period, each with a track due at one of the first six edges after it (commit 44298de).

.. list-table::
   :header-rows: 1

   * - ``track_reset``
     - RTL before the change
     - RTL 21d646e
   * - Core resets
     - 36
     - 36
   * - Edge at which the reset acted (every fall time)
     - third
     - third
   * - Resets that met a due track at that edge
     - 6
     - 6
   * - Resets that changed ``trk_data`` without ``trk_valid``
     - 6
     - 0
   * - Verdict
     - BENCH FAIL, 6 errors
     - BENCH PASS

The first failure on the old RTL::

    ERROR 286459.300 ns, track_reset: trk_data changed at edge 39241 while trk_valid was low: 00e140f13000cef714fe84ff84 to 010040fc2c0101e5c40178ff85

RTL simulation has no setup time, so the fall 0.1 ns before an edge behaves like the others, and
the case in which the reset acts one edge later is not exercised. On the changed RTL the CI dry
run of commit 4d53797 (``.ci/run`` on a clean clone with an empty HOME, 1,527 s) passed design
(14 of 14), bench (15 of 15, eleven runs), coverage (99.71 % lines, 98.80 % branches) and
mutants (30 of 30 overall, 18 of 20 in control logic, the two survivors those listed in the
testbench notes). The CI dry run of commit 91d4c6c passed as well, in 1,873 s, beside the
first ECO round.

The layout run
--------------

``make views`` runs in a clean worktree of commit 10c6833 (RTL, constraints and flow as at
4d53797; the later commits change only the testbench and documents) with an empty build folder.
Thread counts are the Makefile's. The stages ran several times slower than in the fourteenth
pass on this session's machine, with the same flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Fourteenth pass (s)
   * - synth, floorplan, scan, pdn
     - 143, 24, 56, 72
     - 64, 9, 18, 29
   * - place, stitch
     - 834, 86
     - 313, 22
   * - cts, macro_clock
     - 580, 698
     - 97, 214
   * - repair, hold_shift, hold_capture
     - 247, 3,645, 3,320
     - 71, 1,475, 1,617
   * - global_route, detail_route
     - 2,693, 4,940
     - 1,380, 1,880

After repair the worst setup slack at slow is -0.431 ns (TNS -3.33 ns; +0.024 ns in the
fourteenth pass), on a path from the circle solver's result multiplier to ``kappa[2]`` in which
one ``sg13g2_o21ai_1`` drives 0.09 pF with 1.41 ns of slew. Hold at fast is +0.046 ns after the
stage's repair to 0.05 ns. The later stages and the ECO rounds repair setup again; the flow was
not changed for this pass.

The test-mode hold stages gave 130 delay cells in shift (1 to 0.05 ns and 129 between trees,
through lockup latches and at ports to 0.15 ns) and 194 in capture (31 and 163), against 97
and 212 in the fourteenth pass. Both end at +0.050 ns of hold at fast.

Early sign-off checks on this build, from a checkout of the changed testbench where the bench
is concerned:

* ``equiv`` 6 of 6 and ``rtl`` 7 of 7 on the synthesized netlist (``rtl`` is not a full proof:
  38 of 31,136 compare points of the lane squares rest on 20,000 random cycles, as before).
* ``structure`` 7 of 7 and ``crossings`` 10 of 10 on ``repair.odb``.
* ``gatesim`` 22 of 22 on the synthesized netlist and ``repair.odb``'s netlist, with the
  testbench of commit 44298de (all eleven runs from three random starts and from all ones).

Global route (``global_route.odb``, flow figures at slow on the global routes' estimate):

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass
     - Fourteenth pass
   * - Setup WNS before and after the stage's repair
     - -4.851 ns, -1.025 ns (TNS -14.39 ns)
     - -4.037 ns, -0.924 ns
   * - Hold WNS at fast after repair
     - +0.050 ns
     - +0.050 ns
   * - Overflow at the end
     - 21 in 20 gcells
     - 41 in 41 gcells
   * - Group means, register domain after group 3, macro branch offset
     - within 56 ps, 0.015 ns, 1.118 ns
     - within 70 ps, 0.022 ns, 1.195 ns

Detailed route (``detail_route.odb``): 0 router violations after each of three antenna rounds
(38, 6 and 3 nets over the ratio before them); the flow's antenna check still found 1 net and
1 pin over the ratio after the third round, which the ECO rounds' antenna repair and sign-off's
``antenna`` item judge next. The trunks after antenna repair are routed at 1.00 to 1.08 times
their box (``clock_trunk_group3_lower_net``, 670 um for 618 um, the worst). Timing on the flow's
extraction at slow: setup WNS -1.366 ns (TNS -13.44 ns; -1.549 ns and -7.22 ns in the
fourteenth pass), and hold at fast +0.011 ns, both of which the ECO rounds repair on sign-off's
extraction.

ECO rounds
----------

The first attempt at the first round (``make signoff`` in the worktree of commit 10c6833) stopped
on the routed database::

    trunk clock_trunk_group0_upper: 1238 registers 0.120 ns behind group 0's mean, 1 of 4 padding cells taken out
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 156 EST-0104

Sign-off's extraction read -1.366 ns of setup at slow and +0.011 ns of hold at fast before it.
The stop came inside ``level_trunks`` (``flow/eco_mend.tcl``), after it had taken one padding
cell out of a trunk with odb and when it called ``insert_buffer`` for the next trunk. Once
sign-off's SPEF is read, the estimator keeps watching the database, so the odb edit left nets
marked for a new estimate, and the resizer's next command refuses to start with such marks.
The far clock-sink buffer made just before (``clock_far_buffer_0`` for
``u_circle_solver.term_delay[2][2]``) was not the cause, as the record of the last session
guessed: a placement estimate follows it and clears the marks. Commit 8ad2527 runs a placement
estimate before the resizer's next command whenever an odb edit came first (``settle_odb_edits``
in ``level_trunks`` and ``mend_port_registers``); the SPEF is read again after the edits as
before, and the edits' choices are made from arrivals measured before the first of them. With
it the first round ran through (``make signoff`` in the same worktree moved to 8ad2527).

The first two rounds then showed that the rounds could not converge on this layout. In each,
``repair_timing`` met the worst path, ``u_circle_solver.u_result_mult.p[11]`` through a carry
chain to ``u_circle_solver.error_q[8]`` (+0.009 and +0.040 ns on its estimate), with one pair
of rebuffer cells. The rule that takes out chains of rebuffer cells (``remove_rebuffer_chains``,
written for runs of 25 and 50 cells in the fifth and eighth passes) took the pair out again, and
sizing alone left -0.087 and -0.096 ns. Commit 3d683b5 gives the ECO rounds
``remove_rebuffer_runs 3``, which takes out only runs of three or more linked rebuffer cells;
the stages before the ECO keep the old rule, because ``flow/netlist.tcl`` is in their stamps.
The third round's attempt with the old rule was stopped five minutes in, during its extraction.
The first two rounds were kept: the third to seventh rounds ran with
``make -o build/aquifer_tf/eco2.odb views`` in the worktree moved to 3d683b5, so that make
treats the second round's database as up to date although its stamp holds the older scripts.
A build from an empty folder at 3d683b5 would run all seven rounds with the new rule and need
not give the same cells.

Figures before a round are on sign-off's extraction of its input (slow for setup, fast for
hold); figures after it are on the flow's extraction of its output.

.. list-table::
   :header-rows: 1

   * - Round
     - Before: setup, hold, slew and capacitance misses
     - Cells added, nets routed again, antenna rounds (nets over the ratio)
     - After: setup, hold, misses
     - Time (s)
   * - 1 (8ad2527)
     - -1.366 ns (TNS -13.44), +0.011 ns, 36 and 40
     - 294, 800, three (39, 4, 0)
     - -0.618 ns (TNS -3.37), +0.004 ns, 15 and 7
     - 3,294
   * - 2 (8ad2527)
     - -0.618 ns, -0.039 ns, 15 and 7
     - 25, 77, two (1, 0)
     - -0.133 ns (TNS -0.94), +0.023 ns, 0 and 0
     - 1,857
   * - 3 (3d683b5)
     - -0.133 ns (TNS -0.94), +0.023 ns, 0 and 0
     - 9, 19, two (1, 0)
     - +0.116 ns, +0.023 ns, 0 and 0
     - 1,848
   * - 4
     - +0.116 ns, +0.023 ns, 0 and 0
     - none: no setup, hold or electrical miss
     - unchanged
     - 117
   * - 5 (slow capacitance +2 %)
     - +0.040 ns, +0.023 ns, 0 and 3
     - 6, 12, one (0)
     - +0.116 ns, +0.023 ns, 0 and 0
     - 1,239
   * - 6 and 7 (slow capacitance +2 %)
     - +0.040 ns, +0.023 ns, 0 and 0
     - none: no setup, hold or electrical miss
     - unchanged
     - 89, 113

In the first round the trunk levelling took three padding cells out of two trunks and added
two to two others, and the worst path after it ran through two ``sg13g2_buf_1`` cells that
``repair_design`` had added for fanout on ``u_reg_core.table_data[24]`` (0.51 pF and 3.18 ns of
slew at slow on the routed wire). The second round's mends sized five drivers and buffered
three nets on slew and capacitance misses; after it no slew or capacitance miss is left on the
flow's extraction and the path is not among the worst (which cells it changed was not read).

The finish, the views and the own checks then ran on the seventh round's database
(``make -o build/aquifer_tf/eco2.odb views`` and ``make -o build/aquifer_tf/eco2.odb -k
checks``). The finish took 14 s; the routed wire is 5,048,478 um. The views were written and each
read back once; the fast timing model has 498 pins and 801 arcs.

Sign-off
--------

``make signoff`` was not used as a whole at this pass: its first call stopped in the first ECO
round (above), and the rounds, views and checks were run by their own targets after the mends.
The whole ``signoff`` run with ``--record`` was replaced, for time, by two runs on the seventh
round's final layout:

* ``signoff run signoff/aquifer_tf.toml --only placement,size,routing,power,slack,exceptions,
  constrained,clocks,corners,parasitics,sdc --record --out build/signoff/record -j 5`` in the
  worktree of commit 3d683b5 (1,555 s): 11 of 11 checks passed. Its figures are
  ``runs/signoff.csv`` (commit 4945e98). Against the fourteenth pass's record, the excepted
  endpoints rose from 2,032 to 2,228 (+9.6 %), more than the record's 2 % allows, so the
  release needed the new file.
* ``signoff run signoff/aquifer_tf.toml --release --out build/signoff/release -j 8`` from a
  clean clone of commit 4945e98 with the pass's build folder (2,323 s to its last check)::

      PASS  lock         2 of 2 items passed, 0 s
      N/A   frozen       the configuration freezes nothing
      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  design       14 of 14 items passed, 5 s
      PASS  placement    3 of 3 items passed, 94 s
      PASS  bench        15 of 15 items passed, 99 s
      PASS  size         2 of 2 items passed, 99 s
      PASS  structure    7 of 7 items passed, 109 s
      PASS  antenna      1 of 1 items passed, 220 s
      PASS  equiv        6 of 6 items passed, 284 s
      PASS  coverage     3 of 3 items passed, 326 s
      PASS  grid         7 of 7 items passed, 409 s
      PASS  crossings    10 of 10 items passed, 540 s
      PASS  parasitics   3 of 3 items passed, 578 s
      PASS  electrical   37 of 37 items passed, 580 s
      PASS  slack        60 of 60 items passed, 592 s
      PASS  corners      18 of 18 items passed, 597 s
      PASS  macros       15 of 15 items passed, 1054 s
      PASS  exceptions   3 of 3 items passed, 1396 s
      PASS  clocks       44 of 44 items passed, 1397 s
      PASS  constrained  33 of 33 items passed, 1397 s
      PASS  sdc          43 of 43 items passed, 1400 s
      PASS  routing      6 of 6 items passed, 1406 s
      PASS  power        4 of 4 items passed, 1841 s
      PASS  rtl          7 of 7 items passed, 1868 s
      PASS  gatesim      22 of 22 items passed, 2059 s
      PASS  mutants      2 of 2 items passed, 2153 s
      PASS  lvs          12 of 12 items passed, 2174 s
      PASS  ir           2 of 2 items passed, 2320 s
      PASS  drc          3 of 3 items passed, 2323 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        4 of 4 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS aquifer_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults
      SIGNOFF PASS aquifer_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The record check compared 17 figures with ``runs/signoff.csv`` and passed. drc ran the
  kit's 590 rules with the SRAMs as the kit's black boxes and without density; rtl is not a
  full proof: 40 of 31,136 compare points (the line fit's lane squares) rest on 20,000 random
  cycles (38 in the fourteenth pass). Static drop on the functional load: VDD 0.271 %, VSS
  0.322 % (3.86 mV). Coverage 99.71 % of lines and 98.80 % of branches; mutants 30 of 30 and
  18 of 20 in control logic, the survivors those listed in the testbench notes.

A first release call from a clone of commit 63174c4, whose ``runs/signoff.csv`` still held the
fourteenth pass's figures, was stopped after its ``corners`` check (14 checks had passed by
then), because its record check would have failed on the excepted endpoints. The session that
made it then ended before the second call, which ran in the next session.

.. list-table:: Sign-off figures (record run; the static drop from the release run)
   :header-rows: 1

   * - Figure
     - Fifteenth pass
     - Fourteenth pass
   * - Setup, slow, func and mbist
     - +0.116 ns
     - +0.140 ns
   * - Setup, slow, shift and capture
     - +1.826 ns
     - +1.392 ns
   * - Hold, fast, every mode
     - +0.023 ns
     - +0.049 ns
   * - Hold, typical, every mode
     - +0.063 ns
     - +0.077 ns
   * - Port skew, clock-pin slew
     - 0.313 ns (``scan_clk1`` at slow; ``core_clk`` 0.300 ns), 79.4 ps
     - 0.295 ns, 97.3 ps
   * - Mean ``core_clk`` arrival, slow, typical, fast
     - 2.840, 1.814, 1.250 ns
     - 2.830, 1.807, 1.245 ns
   * - Power, static drop
     - 83.51 mW, 0.322 % (VSS; VDD 0.271 %)
     - 82.59 mW, 0.316 %
   * - Cell area, utilisation (sign-off's figure)
     - 1,391,217 um2, 53.64 %
     - 1,396,634 um2, 53.77 %
   * - Wire length, vias
     - 5,048,530 um, 641,705
     - not kept in this record

Worst paths, from the slack items of the record run's report
(``build/signoff/record/report.json``)::

    setup/func/slow_1p08V_125C: 0.11597 ns (at least 0), u_circle_solver.u_result_mult.p[11]$_DFF_P_/Q to u_circle_solver.error_q[8]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: 0.023378 ns (at least 0), u_input.in_data[186]$_DFF_P_/Q to u_input.g_slot[7].stereo_slot_q[7]$_DFF_P_/SCD
    setup/shift/slow_1p08V_125C: 1.8264 ns (at least 0), core_rst_n to u_lr1.bist_en_q$_DFF_P_/D
    hold/shift/fast_1p32V_m40C: 0.023357 ns (at least 0), u_input.in_data[186]$_DFF_P_/Q to u_input.g_slot[7].stereo_slot_q[7]$_DFF_P_/SCD

mbist gives the same paths as func, and capture the same as shift. The worst hold path in every
mode ends on a scan-data pin of the input stage, a path that func times too. An ECO round
repairs hold to 0.03 ns, but runs only on a setup, hold or electrical miss. The third round
left +0.023 ns at fast, which is no miss, so the later rounds did not repair it; the fourteenth
pass's rounds had left +0.049 ns. Hold at fast is therefore 26 ps less than in release 1.2, and
still met.

Own checks
----------

``make -o build/aquifer_tf/eco2.odb -k checks`` on the seventh round's final database and
netlist; every check passes and the target ends with status 0:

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
     - pass: 53.64 % (52 to 54), aspect 1.603
   * - Clock trees
     - pass: group means 40 ps apart, register tree 0.048 ns after group 3, macro branch
       1.118 ns early (pins 1.064 to 1.161), worst detour 1.87 times its box
       (``clknet_leaf_53_clock_tap_group3_upper_regs``), worst trunk 1.08
       (``clock_trunk_group3_lower_net``), mean register arrival 2.840 ns
   * - Hold-buffer share
     - pass: 1.26 % (1,071 cells, 17,489 um2)
   * - Scan targets
     - pass: spread 2.15 %, groups 24.7 / 25.1 / 25.2 / 25.0 %
   * - IR of the shift and MBIST loads
     - pass: shift 0.135 % VDD, 0.149 % VSS (46.96 mW); MBIST 0.419 % VDD, 0.492 % VSS
       (151.99 mW; VSS 0.615 % at 1.25 times the load)

Not run or open
---------------

* ``make signoff`` did not run as one call on this layout, and no whole ``signoff`` run with
  ``--record`` was made; the record run above (11 checks) and the release run stand in for it.
* Rounds one and two ran with the old rebuffer rule and rounds three to seven with the new one,
  in a build whose ECO stamps hold the older scripts. A build from an empty folder at commit
  3d683b5 or later runs every round with the new rule and need not give the same cells. Such a
  build at commit 569a022 (``runs/rebuild-569a022.rst``) gave this pass's figures up to global
  route and did not reach the ECO rounds.
* Global route ends with 21 overflows in 20 gcells (``signoff/pending``); the detailed router
  clears them.
* The flow's antenna check left 1 net over the ratio after detailed routing; the ECO rounds'
  antenna repair cleared it, and sign-off's ``antenna`` passes. The abstract carries no antenna
  figures (integration notes).
* Setup after repair (-0.431 ns) and at detailed route (-1.366 ns) was worse than in the
  fourteenth pass, and the ECO rounds closed it; the cause of the loss was not traced.
* The stages ran two to three times slower than in the fourteenth pass on this machine, with the
  same flow and thread counts (cause not found).
* CI dry runs (``.ci/run`` on a clean clone with an empty HOME) passed on commit 8ad2527 in
  1,684 s and on commit 4223485 in 1,723 s; commit 3d683b5 changes only ECO stages, which CI
  does not run, and the commits after 4223485 change only documents.
