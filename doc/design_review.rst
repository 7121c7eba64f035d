Design review
=============

The plan of the fitter was reviewed before any RTL was written, and again by a
second reading of the plan against the requirements. Each finding below was
shown with a concrete failing case. The specification carries the fix, and the
last column names the testbench run, assertion or check that covers it.
Testbench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the line fit's determinant and reciprocal started after the fourth
       ``z``, the output register lands at cycle 59, over the limit of 56.
     - high
     - The line fit forms its arc-length sums, determinant and reciprocal while
       ``z`` is computed; one arc-table read per candidate; residuals from the
       sums. Output register at cycle 54.
     - ``workload``: constant-latency assertion and ``FIGURE latency_cycles``
   * - R2
     - Five sums cannot give the residuals; replaying the hits costs about ten
       cycles.
     - medium
     - A sixth sum (``Syy``, ``Szz``) on the same accumulator loop in each view.
     - ``random``: both residual fields against the model
   * - R3
     - Masks 0x155 and 0x157 give a zero determinant with zero numerators, and
       the reciprocal has no seed.
     - medium
     - Hit counts from the mask; fewer than two axial or two stereo hits give
       zero parameters and an all-ones residual.
     - ``degenerate``
   * - R4
     - Throughput measured from first input to last output over 1,000
       candidates reads 22.66 million per second and fails a correct design.
     - medium
     - The figure counts tracks between the first and last ``trk_valid`` over
       the time between them.
     - ``workload``: ``FIGURE throughput_mtracks_s``
   * - R5
     - BIST started under traffic lets late reads land next to an ``A_BIST_EN``
       change; after BIST, candidates read March residue.
     - high
     - BIST start clears the enable and waits for the pipeline to empty; macros
       idle one cycle either side of each ``A_BIST_EN`` change.
     - ``bist_traffic``; idle-cycle assertion in the SRAM wrapper
   * - R6
     - A scanned reset synchronizer asserts the domain reset on half the shift
       cycles of a 0011 flush pattern.
     - high
     - While ``test_mode`` is high each reset comes from its pin.
     - scan shift simulation of the final netlist
   * - R7
     - A capture register gated on slot valid keeps stale data for register
       reads and BIST.
     - high
     - A capture register loads whenever its macro was read in the cycle
       before, from any source.
     - ``regs``: read-back with no traffic; ``bist``
   * - R8
     - Macros on ``core_clk`` in scan modes leave 28 unclocked macro pins or
       unsynchronized crossings in the test constraints.
     - medium
     - The macro clock branch has its own multiplexer with the scan clock of
       group 0; macro enables held low in test mode.
     - sign-off timing in ``shift`` and ``capture``; scan shift simulation
   * - R9
     - The core reset one reg cycle after the core's acknowledge clears the read
       data, and ``reg_ack`` returns zero without ``reg_err``.
     - medium
     - An access acknowledged before the reset completes with its data; the
       core's read-data register is not cleared then.
     - ``core_reset``
   * - R10
     - A 0.6 ns early macro clock leaves about 0.2 ns of hold miss on every
       address pin at real slews and 5 % derate.
     - medium
     - Offset sized from the Liberty hold and derates at both corners (1.0 to
       1.2 ns), hold cells for the rest.
     - sign-off hold slack, all modes and corners; hold-buffer share script
   * - R11
     - Whole units cannot meet 32 chains within 5 % in groups of 8.
     - medium
     - Group membership by pipeline stage, chosen by count, 25 % per group.
     - scan-target script in CI
   * - R12
     - VDD and VSS edge buses on TopMetal1 must cross each other.
     - medium
     - The edge buses are on Metal5, under the TopMetal1 straps, as one ring
       per net in the die margin, so no bar crosses the other net and every
       strap is fed at both ends. Taps at the strap ends.
     - sign-off ``ir`` over the ten taps; IR script for the MBIST and shift loads

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronously asserted core reset clears the macro pin registers
       0.3 ns after the macro clock edge, inside the macro's hold window, and
       can corrupt a table that must survive the reset.
     - high
     - Assertion and release of both resets are synchronized; the reset acts as
       a synchronous reset, so the macro pins only change at clock edges.
     - sign-off ``crossings`` (reset reaches only the synchronizers) and
       timing of the reset as a data path; ``core_reset``: tables survive
   * - S2
     - A register-domain reset while the core waits for a free slot changes the
       address and data under the core, which writes a wrong entry.
     - high
     - Address, write data and write enable sit in register-domain registers
       without reset, reloaded only while the core's half is idle.
     - ``reg_reset``: neighbours of the written entry read back unchanged
   * - S3
     - A core reset after the core acknowledged a BIST start, with the request
       still held, serves the request again after the reset.
     - high
     - The served flag, acknowledge, error and read data are cleared by the core
       reset only while the synchronized request is low.
     - ``core_reset``: BIST start and ``CTRL`` write acknowledged once
   * - S4
     - A straight track makes ``Suu*Svv - Suv**2`` zero in the form
       ``A*u + B*v = 1`` even with five hits.
     - high
     - The circle is fitted as ``v = m*u + c`` in the quadrant frame, whose
       determinant depends only on the spread of ``u``; a determinant below
       ``D_MIN`` is degenerate.
     - ``degenerate``: straight tracks and a two-hit case with equal ``u``
   * - S5
     - A candidate with one axial and four stereo hits returns a 3D fit from a
       meaningless circle, marked as good.
     - medium
     - The line fit is degenerate whenever the circle is.
     - ``degenerate``: one axial hit with four stereo hits

Changes found by the reference model
------------------------------------

The reference model was written from the specification before the RTL, and
its trial on generated tracks changed the plan twice. Both changes went
through the same kind of review, with the failing case worked in the model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The residual formed from the sums as ``Syy - a*Sxy - b*Sy``, with ``a``
       and ``b`` rounded to ``W`` bits and the second-order sums shifted by
       five bits, is wrong by about ``Sxy/2**14`` counts: on the workload the
       2D residual was clamped to zero for 258 of 400 tracks and averaged 320,
       where a floating-point fit of the same hits gives 2.9.
     - high
     - The hits are kept and the residual is summed over them after the solve
       (a replay of five hits for the circle, four parallel lanes for the line
       fit to hold the latency); the sixth sum is no longer needed. The 2D
       residual now averages 98 and the 3D residual 34 on the workload (both
       in the track word's units), and neither is clamped.
     - ``workload`` and ``random``: both residual fields against the model
   * - M2
     - Truncating every scaled product biased the curvature by about two LSB
       low, which moved ``z0`` by 0.34 cm at ``W = 16`` through the stereo
       factor.
     - medium
     - Scaled products that feed a result are rounded to the nearest LSB. The
       model's curvature now differs from a floating-point fit of the same
       hits by 3.2e-6 1/cm rms with no visible bias.
     - ``workload`` against the model

Review at RTL freeze
--------------------

The faults below were found in the clock plan and the floorplan once the first
routed passes had been measured. Each is covered by a check or run named in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A clock gate whose registers lie on both sides of rows M1 and M2 reaches
       them round through a gap. The candidate register's one gate fed an
       axial half in the upper channel and a stereo half in the lower one,
       about 1,820 um of net for 330 um of distance, some 0.26 ns of slew and
       0.4 ns of delay at the slow corner on port registers.
     - high
     - The candidate register has one gate per half on the same enable. Every
       tree is built by region under trunk buffers, and the clock stage stops
       when a gate's registers lie in both channels or when any clock net but
       a trunk joins the two sides of the rows.
     - The clock stage's own stop, and the clock-tree check of
       ``scripts/check_layout.tcl`` with routed parasitics (worst ratio of
       routed length to bounding box on tree nets other than trunks)
   * - F2
     - The frozen outline leaves about 23,000 um2 (1.7 % of the cell area)
       before the layout passes 53 %.
     - medium
     - The utilization of every pass is recorded, and ``FIT_WIDTH`` stays at
       14. The synthesis that keeps the SRAM wrappers' pin registers and the
       read-back rows add about 1.5 points before placement.
     - The utilization check of ``scripts/check_layout.tcl`` (52 to 54 %) and
       the die-area goal of sign-off
   * - F3
     - An asynchronous clear reaching a macro's address 0.5 ns after its clock
       edge in a write cycle would write another entry.
     - medium
     - Both resets are synchronized on assertion and release and act
       synchronously (second review, case 1). The read-back change keeps the
       rule, and the register core says so where it adds its read register.
     - ``core_reset``: table writes and the neighbour entries across core
       resets
   * - F4
     - In shift and capture the register domain shares group 3's scan clock.
       If its short tree stands 0.45 ns ahead at the fast corner, chain hops
       and capture paths between them miss hold by about 0.4 ns.
     - medium
     - The register tree is padded to within 100 ps of group 3 in the clock
       stage, and hold is repaired in the shift and capture constraints at
       both corners before routing and again in the ECO.
     - The clock-tree check (register mean against group 3, routed
       parasitics) and sign-off hold in shift and capture

Clock distribution by region
----------------------------

The change of commit eecc660, which builds every clock tree by region with a
trunk through the gap of rows M1 and M2, was read against the requirements and
the architecture notes (Revision at RTL freeze, clock distribution) before its
first full pass. The failing cases were worked on the trial of the change on
the fourth pass's placement in ``build/cts_test`` (the earlier netlist, with the
gate-span stop and the crossing check turned into messages), read back with
placement parasitics and with the parasitics of the trial's global route.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The lower trunks do not stay in the gap. In the trial's global route
       ``clock_trunk_group1_lower`` has 4,838 um of route guides for a box of
       997 um and runs round the east end of M1 and M2 (x about 2,400 um), and
       so do the lower trunks of group 2 (4.5 times its box) and of the macro
       branch (3.2 times). Group 3's is 2.3 times its box, and only group 0's
       goes down the gap, whose vertical Metal4 the trunks share with signal
       nets. With global-route parasitics the group means spread by 472 ps
       (2.630 to 3.102 ns), against 84 ps with placement parasitics on the same
       database, and the port register ``u_output.g_slot[0].residual_q[12]``
       (on ``scan_out``) stands 0.563 ns from the ``core_clk`` mean. The
       crossing check leaves every ``clock_trunk_*`` net out by name.
     - high
     - Route the trunk nets before the signal nets and keep them in the gap,
       with Metal4 tracks reserved there for them or their vertical run on
       TopMetal1. Hold every trunk net to about 1.2 times its two-point box
       instead of leaving trunks out of the clock checks.
     - clock-tree check of ``scripts/check_layout.tcl`` with routed parasitics
       (group spread, trunk length); sign-off ``timing`` (port registers)
   * - C2
     - The gate outputs go to the tree builder as roots beside the tap nets.
       The builder cloned the output register's gate
       (``clone_1_u_output.u_output_gate.u_icg``) and left the clone's ``CLK``
       unconnected, so 16 port registers (``u_output.trk_data[0]`` to
       ``[15]``) have no clock in the trial's ``cts.odb`` and still none after
       its global route. Their net had 16 loads, and their clock pins show
       504 ps of slew at the typical corner. Both arrival procedures skip a pin
       without an arrival, so neither stage noticed.
     - high
     - Give the builder the tap nets alone, which it follows through the clock
       gates. Stop the clock stages on a clock gate with an unconnected input
       and on a register or macro clock pin without a clock arrival.
     - the stage's own stop; sign-off ``timing`` (constrained, clocks,
       electrical)
   * - C3
     - Every balance (trunks, groups, register domain, macro branch) is made
       once, with placement parasitics at the slow corner and mostly with delay
       cells, and nothing measures it again before routing. With the trial's
       global-route parasitics group 3 fell by 0.21 ns (2.840 to 2.630 ns) and
       the register domain, two thirds of whose delay is in four delay cells,
       by 0.09 ns, so it ends 0.146 ns behind group 3 against a limit of
       0.1 ns. At the fast corner with placement parasitics it stood 0.10 ns
       ahead of group 3 while it was 0.012 ns behind at the slow corner.
     - medium
     - Measure the trunk, group, register and macro balances again with
       global-route parasitics, at both corners, and pad before detailed
       routing. Pad the register domain with buffers, which scale like the
       group trees, rather than with delay cells.
     - clock-tree check with routed parasitics (register tree against group 3);
       sign-off hold in ``shift`` and ``capture`` at both corners
   * - C4
     - Group padding aims at a target fixed before the first step, with a
       tolerance of 80 ps, while a step of a buf_16 alone moved a group by
       -0.020 to +0.158 ns in the trial. A group 81 ps short can end up to
       80 ps past the target while one 79 ps short is left, about 160 ps apart,
       and the stage stops. Padding one group also moved the others (group 0
       from 2.875 to 2.903 ns while groups 1 to 3 were padded). The spread was
       98 ps when it was checked, and the register padding after the check
       moved group 2 by 47 ps with no second check. Group 3 stood 1.04 to
       1.07 ns behind the macro branch, where the plan says at least 1.1 ns.
     - medium
     - Take the target from all four groups again in every round, end with a
       step smaller than the tolerance (a buf_4 or a smaller driver), and check
       the spread, the register offset and the macro window after the last
       padding.
     - the stage's own stop, after all padding; clock-tree check
   * - C5
     - Trunk balancing pads a region that trails by more than 50 ps, aims
       30 ps short of the latest, and has a buf_4 as its smallest step, so
       regions overtake one another. In the trial the upper trunks of groups
       0, 1 and 2 took five or six cells each (31 in all), and after the sixth
       round group 0's east region stood 65 ps ahead of its other two (2.643
       against 2.708 ns). The procedure ends after six rounds without a check,
       while the plan gives 50 ps.
     - low
     - Use steps smaller than the window for the last cells and stop with an
       error when a tree's regions are still more than 50 ps apart.
     - the stage's own stop
   * - C6
     - The gap is taken below the mean position of the clock multiplexers,
       which the placement stage puts under the midpoint of the six clock pins,
       and ``place_pins`` may put those pins anywhere from 854 to 1,861 um in
       the north corridor. Rows M1 and M2 share gaps only at 834 to 894, 1,311
       to 1,371 and 1,787 to 1,847 um. The trial's clock pins fell at 1,351 to
       1,363 um, and a netlist that moves them about 17 um further east stops
       the clock stage (no common gap), although the plan places the
       multiplexers above the gap between ``u_drift0`` and ``u_drift1``.
     - medium
     - Constrain the six clock pins to the width of that gap, found from the
       boxes of ``u_drift0`` and ``u_drift1``, and centre the multiplexer row
       on it.
     - floorplan check in CI (``scripts/check_floorplan.py``) holding the
       clock pins over the gap; the stage's own stop
   * - C7
     - No clock stage measures clock-pin slew. In the trial, with placement
       parasitics at the typical corner, ``u_geom1.wen_q`` sees 176 ps against
       the limit of 150 ps, because it hangs on the branch net
       ``clknet_4_11_0_clock_tap_group0_upper_regs`` 690 um from its driver.
     - low
     - After the fanout split, give any register on a branch net far from its
       driver a leaf buffer, and stop on clock-pin slew over 150 ps read with
       the typical views.
     - sign-off ``timing`` (clocks, slew at typical)
   * - C8
     - The architecture notes have a clock gate drive sinks of one region only
       and the clock stage stop when a gate's sinks span regions. The code and
       the plan let a gate serve the east corridor together with one channel.
       In the trial ``u_output.u_output_gate`` drives 68 registers in the lower
       channel and 12 in the east corridor under the lower trunk.
     - low
     - State the east-corridor exception and its reason (the corridor opens
       onto both channels without crossing a row) in the architecture's clock
       distribution, or split such gates by region.
     - the stage's own stop on a gate's regions

Commit e479648 mended part of this before the fifth pass:

* C1: each lower trunk passes a buffer at the top of the gap, so the crossing
  is a two-point net of about 330 um. Whether the router keeps it in the gap is
  read on the fifth pass.
* C2: a clone that the tree builder leaves without a clock takes its
  original's clock net and is split for fanout, and both clock stages stop on
  a clock pin on no net. A pin with no arrival is not yet a stop.
* C4: the group target is taken again in every round, and the spread, the
  register domain and the macro window are checked after the last padding.
* C6: the six clock pins are held over the gap between ``u_drift0`` and
  ``u_drift1``. The new netlist had put them at x 1,248 um, and the clock
  stage stopped on the missing gap as this row foresaw.
* C8: the exception for the east corridor is stated in the plan (Clock
  trees).

C3, C5 and C7 are open.

In the sixth pass (``runs/sixth-pass.rst``):

* C1 (still open): routed, the lower gap crossings of groups 1, 2 and 3 and of the macro
  branch, two-point nets below the gap entry buffers, run 1,934 to 2,190 um for boxes of 310
  to 361 um (5.4 to 7.1 times); only group 0's stays in the gap (1.03). The entry buffer keeps
  the net short but does not keep the router in the gap. The clock-tree check now holds trunk
  nets of 100 um or more to 1.5 times their box (commit 6dec07c) and fails on this pass.
* C3: global route measures the groups, the register domain and the macro branch again with
  its own parasitics and pads the tree roots before its timing repair (commits 96e2b1b and
  5fb96ea). With global-route parasitics the group means stood 246 ps apart where the clock
  stage had left 56 ps; the rebalance brought them within 59 ps, the register domain
  0.011 ns from group 3 and the macro branch 1.128 ns early. Padding is now made of buf_4
  chains rather than delay cells, at the trunks, the roots and the clock gates (commit
  12f42f8). The clock gates are balanced in the clock stage only. Whether the routed trees
  keep the rebalance is read on the routed sixth pass.
* The gated branches, which C2 left to the tree builder, lag their region's free registers:
  the output register's gate puts ``u_output.trk_data`` 1.09 ns behind its group's mean in the
  clock stage, and feeding the gate from an earlier net of its subtree gained too little. Four
  other arrangements, tried on the fifth pass's placement, are in the run record; the best left
  0.64 ns. This stays open, with sign-off's port skew.

C5 and C7 are still open.

In the seventh pass (``runs/seventh-pass.rst``):

* C1 (still open): all five lower gap crossings, group 0's too, run 6.2 to 7.1 times their box
  after detailed routing, and the same after antenna repair, which gave no trunk a diode. The
  detour is the global router's: the crossings' guides in the global-route database already run
  from the gap at x 1,339 um to x 2,268 to 2,304 um, round the open core east of row M1, and
  the one overflow that global route leaves lies in the gap itself with no capacity. The fix is
  room kept for the crossings in the gap, or their route ahead of the signal nets.
* The output register's gate (port skew): its 96 registers placed beside their pins, in a copy
  of the flow, made its subtree three levels deep over 35 by 461 um, but left the registers
  0.23 ns later, since the gate at the east edge takes its clock from a leaf of the lower
  channel's subtree. The gate needs a feed of its own from the trunk buffer.

In the eighth pass (``runs/eighth-pass.rst``):

* C1 (still open): the five lower gap crossings run 2,103 to 2,281 um for boxes of 316 to
  375 um after detailed routing, as before. Nothing was changed for them in this pass.
* Gate parts (commit 94be0c1). The clock stage now cuts the registers of every gate that spreads
  over 600 um into parts at the median of the longer side, each part with a copy of the gate on
  the same clock, enable and test enable. Before its pass was routed, the change was read in a
  separate review session that had no part in writing it, against the requirements, the
  architecture and this review. What that reading raised, and where it stands:

  - Each part still takes its clock from a leaf of its region's subtree, and all seven output
    parts had to be fed from earlier nets by the gate balance. The parts are shallow enough for
    that feed to bring them level; whether it holds after routing is read from sign-off's port
    skew on this pass.
  - Median cuts by count leave small parts where a few registers stand apart (1, 2 and 3
    registers of the output gate). Cutting at the widest gap between registers would give fewer
    and more even parts; not done.
  - Every gate with two or more registers is now placed at the centre of its registers before
    the trees are built, split or not.
  - Registers of one enable now sit under several gates, so clock skew between the parts falls
    on paths inside one gated stage (the accumulator loops under the arc sum gate among them),
    and the enable reaches up to seven gates over about 2 mm before the gating check. Both are
    judged by sign-off's slack check (hold and gating) on this pass.
  - A gate whose registers lie on both sides of rows M1 and M2 and span more than 600 um is cut
    before the region check, which would otherwise stop the clock stage (F1). The cut gives
    each side its own gate, which is the fix F1 asks for, but the stop no longer fires for such
    a gate.
  - The copies are cells that the RTL does not name; sign-off's equivalence check passed on a
    database with them (scratch run on the seventh pass's scan database).
  - The 600 um bound is not derived in the plan. It matches the width of the gates whose
    subtrees had three levels in the seventh pass.

ECO clock edits
---------------

From commit c9846a2 the ECO gives far clock sinks a leaf buffer of their own, balances the
group, register and macro trees again at their roots on sign-off's extraction, and buffers for
setup. The change was read in a separate review session that had no part in writing it,
against the requirements, the architecture notes and this review, before its first round on
the eighth pass. What that reading raised, and where it stands:

* Root padding after routing moves the register domain against group 3 (F4) and the groups
  against each other, and the ECO repairs hold in the functional constraints only. In the trial
  on the eighth pass's ECO database, group 3 took 0.080 ns and the register domain 0.108 ns of
  padding. The shift and capture paths between the register domain and the core had 0.12 to
  0.16 ns of hold at fast before the round (sign-off of run8), more than the padding moves
  them, and the paths between groups are timed alike in func. Sign-off's hold in shift and
  capture judges the round; the ECO does not repair those modes itself.
* The far-sink clusters had no fanout cap and no region test (commit 955c4cd: clustered by
  region and split at 8, with the region and clock-pin checks run after them).
* Each padding step legalized the whole routed design (commit 955c4cd: only new and resized
  cells move, as in the repair's legalization).
* A later round removed the rebuffer chains that the first round's setup repair builds. Commit
  955c4cd kept them after the first round, and the third round on the eighth pass then strung
  25 rebuffer cells on one path (-3.255 ns). From commit 751e25d every round removes the chains
  before and after its buffering repair and mends their paths by sizing, as the repair after
  placement does, so no round leaves chains for the next.
* Sign-off's SPEF, read over the placement estimate, keeps the old RC of nets that the edits
  changed (168 STA-1651 warnings in the trial), so the repairs see those nets with their old
  wires until the next round's extraction. Open.
* The buffer is fed from the leaf that served the far registers, and their arrival is not
  printed against the port-skew bar; sign-off's clocks check judges it. A scan hop buffer moves
  the scan input only, and a diode that routing placed beside it stays on the functional net.
  Both open.
* After the fourth round, sign-off's port skew failed on ``u_circle_solver.kappa[2]`` (0.577 ns
  late at slow). Root padding moves a whole group, and group 3's lower subtree already stood
  late behind its detoured gap crossing (C1), so padding group 3 to the other group means
  pushed that port register past its bar. The balance weighs group means only, not port
  registers. Open.

ECO mends on the extraction
---------------------------

From commit 59282a0 the ECO reads sign-off's extraction for four more edits
(``flow/eco_mend.tcl``). Each group's region trunks are levelled against the group's mean by
taking out or adding buf_4 padding in front of the trunk buffer. Port registers more than
0.4 ns from their clock's mean are fed from an earlier net of their subtree or padded. Drivers
of slew and capacitance misses take their next stronger variant or a buffer. Detoured nets and
weakly driven nets with more than 20 fF of routed wire on failing paths get a buffer or a
stronger driver. A separate review session that had no part in the change read it against the
requirements, the architecture notes and this review before its first routed round. Its
findings and where they stand:

* A gated port register could be fed from a net above its clock gate, which would take the
  gating away (cand and trk registers). Fixed in commit daa519c: the search stops at the gate's
  own net.
* Moving a register off a one-load leaf left that leaf's buffer without a load. Fixed: such
  buffers are removed up the tree.
* Padding added by one round could not be taken out by the next. Fixed: trunk padding of both
  kinds counts, and pad nets are clock nets.
* The electrical mend could size a buffer of the macro clock leaves, which are SIGNAL nets in
  the database. Fixed: a net whose driver is in the clock network is left.
* A buffer after a macro's read data pin would break the rule that read data reach the capture
  register at the pin with nothing in between. Fixed: only loads farther than 50 um from the
  pin get a buffer.
* Delay cells counted as weak drivers, and a detoured net that the electrical mend had
  buffered could be buffered twice. Both fixed.
* The resets, scan enable and test mode counted as port paths. Fixed.
* A lead could land a register early. Fixed: the chosen net must bring it within the bar on
  both sides. The lead stands at the chosen net's driver, possibly far from its register, and
  its slew is judged by sign-off only. Open.
* Levelling moves a region's registers by up to 0.6 ns, which shifts paths between regions and
  between the register domain and group 3 in shift and capture, where the ECO does not repair
  hold. The register tree is not levelled. Sign-off's hold check in those modes judges each
  round. Open.
* A buffer placed after a driver takes the driver pin off the extracted net, so the timer
  reads that net's old RC until the next extraction. The trial figures of the mends are
  therefore estimates, and only the routed round's extraction counts. Open (as for the earlier
  edits).
* The port delays are referenced to the register nearest the mean when the constraints are
  read. Levelling moves the mean by about 0.08 ns, so the ECO repairs port paths against a
  slightly shifted reference until sign-off reads the constraints again. Open.
* Levelling uses the slow corner only. Open.

Found by sign-off in the thirteenth pass, after the review above: the fourth round reads
sign-off's extraction and counted no capacitance miss, while sign-off read
``u_table_access.table_row_data[127]$_DFF_P_/Q`` at 300.6 fF against its 300 fF limit (the
flow's timer read 300.5 to 300.6 fF on the same SPEF; why it counted no miss was not found).
A round that sees no miss mends nothing, so no number of plain rounds could reach it. Fixed by a
fifth round on the same extraction with the slow corner's capacitance 2 % higher (Makefile,
ECO rounds), which then showed 2 capacitance misses and setup at -0.014 ns, and mended them.
Its route and the next round's each left one new miss on the flow's extraction (setup
-0.065 ns, then 2 slew pins), so rounds six and seven read the same margin; sign-off then
passed electrical (37 of 37) and slack. Why the flow's timer counts no miss at 300.6 fF against
300 fF was not found. Open in that sense: a round ends when its own route leaves nothing on the
flow's extraction, and nothing bounds the number of rounds that takes.

Lower gap crossings at global route
-----------------------------------

C1 was traced to the global router (``runs/gap-crossings.rst``). Signal nets that cross the
macro rows take every vertical track of the gap, the TopMetal1 straps' via stacks leave one
column of it with no capacity, and the crossings, held to the clock layers, lose to them.
Routing the five crossings again into a gap cleared of those nets kept them at 1.00 to 1.03
times their box on the eleventh pass's databases, with 1 overflow instead of 3 and -0.382 ns
after repair instead of -0.561. Without the detours the register tree then stands 0.164 ns
after group 3, over its bar of 0.1 ns, because global route can pad the register tree but not
advance it. Letting a late register tree set the group target as well met every bar at global
route (register tree 0.076 ns after group 3, macro branch 1.171 ns early). Routed, and after
two ECO rounds, the crossings stayed at 1.00 to 1.01 times their box and the own clock-tree
check passed (group means within 44 ps, register tree 0.021 ns after group 3, macro branch
1.183 ns early). Both changes are in the flow from commit dff9d04, and the thirteenth pass
(``runs/thirteenth-pass.rst``), one ``make signoff`` from an empty build folder, gave the same
figures at every stage; the own clock-tree check passes on its final database with the same
figures. Closed, with one weakness left: the five crossings run side by side on Metal4 beside
the VDD strap's via stacks, and their coupling to each other was not studied.

Hold margin by tree in the test modes
-------------------------------------

From commit a50bd74 the shift and capture hold stages repair a path between two registers of one
tree (a group's or the register domain's) to the functional margin of 0.05 ns and only the
other paths, between trees, through lockup latches and at the scan and functional ports, to
0.15 ns (``flow/hold_mode.tcl``; ``runs/fourteenth-pass.rst``). The reason given in the file
is that func, read with ``scan_en`` free, times every path on one tree with the same slack (each
of 5,721 shift and 5,720 capture endpoints under 0.2 ns at fast on the fourteenth pass's
``repair.odb``, within 0.1 ps), and that the repair stage and every ECO round repair func's
hold, the ECO on sign-off's extraction. Weaknesses found by reasoning, not tested:

* The equality of the slacks was measured once, with placement parasitics. It rests on the
  trees below the clock multiplexers being common to both modes, which holds while the
  constraints put no exception on such paths in func; an exception added there later would
  leave those paths to the ECO with no margin. Open.
* The ECO repairs func hold at slow and fast only; sign-off also reads hold in shift and capture
  at the typical corner. Open (as before the change).
* Levelling in the ECO moves a region's registers within a tree, which shifts paths between
  regions of one tree with no test-mode margin left; func times those paths too, and the same
  round repairs func hold after its levelling. Paths between trees keep the full margin (see the
  ECO mends above).
* The false paths name about 2,200 registers on each side, and each test-mode stage takes about
  25 minutes instead of one. Open.
