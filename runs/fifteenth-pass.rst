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

Where the pass stands
---------------------

The first ECO round stopped on the routed database::

    electrical misses before the ECO: slew 36 capacitance 40
    clock net clknet_5_10__leaf_clock_tap_group3_lower: 1 registers get clock_far_buffer_0
    clock buffers added for far registers: 1
    [WARNING STA-1651] .../slow_1p08V_125C.spef line 1751232, u_circle_solver.term_delay\[2\]\[2\]$_DFF_P_ not connected to net clknet_5_10__leaf_clock_tap_group3_lower.
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 156 EST-0104

Sign-off's extraction read -1.366 ns of setup at slow and +0.011 ns of hold at fast before the
round. The round gave one register far from its leaf buffer a clock buffer of its own
(``buffer_far_clock_sinks``, ``flow/clock_sinks.tcl``), which creates and connects the cell in
the database directly, outside the resizer. The error came in the trunk levelling that follows
(``level_trunks``, ``flow/eco_mend.tcl``), after a placement estimate and a new read of
sign-off's SPEF, in which that register still hangs on the old net. No earlier pass's ECO round
added such a buffer. The gap-crossing trial and the sixth pass met the same error after edits
outside the resizer. The likely cause is the edit's nets, marked for a new estimate while the
parasitics come from the SPEF, when ``insert_buffer`` or the timer next updates them. This was
read from the log and not yet tried.

``detail_route.odb`` and every earlier stage's database are kept in the build folder, so the
pass can go on from the first ECO round once the round is mended. The stamps hold the
worktree's absolute paths, so it goes on from a worktree of the same commit at the same path.
The ECO rounds, the finish, the views, the whole ``signoff`` run and the own checks have not
run on this RTL, so nothing of its layout is signed off yet.
