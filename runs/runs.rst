Runs
====

One row for each run that decided something. Slacks are in ns at the slow corner with the
functional constraints, 5 % derates and 220 ps setup uncertainty; before the clock tree they
use ideal clocks, so hold is not yet meaningful. Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-w16
     - 2b9bc75 (width 16)
     - synthesis
     -
     -
     -
     -
     -
     - 1,068,185
     - trial-synthesis
   * - synth-w14
     - 2b9bc75 (width 14)
     - synthesis
     -
     -
     -
     -
     -
     - 967,365
     - trial-synthesis
   * - place-1
     - 543c6c2
     - detailed placement
     - -0.17
     - -2.84
     - -0.49
     - not run
     - not run
     - 1,215,771
     - place-1
   * - place-2
     - 70829f5
     - detailed placement (CI run)
     - -0.30
     - -15.37
     - -0.57
     - not run
     - not run
     - 1,214,902
     - place-2
   * - place-3
     - eb4e16a
     - detailed placement
     - -0.65
     - -61.95
     - -0.58
     - not run
     - not run
     - 1,216,092
     - first-pass-trees
   * - cts-2
     - eb4e16a
     - clock trees; setup repair stopped after 24 minutes
     - -1.29
     - -20.6
     - not read
     - not run
     - not run
     - 1,311,350
     - first-pass-trees
   * - second-pass
     - 32de1ea
     - functional and test-mode repair; global route still iterating on overflow after 54 rounds
     - -0.43
     - -1.76
     - 0.030 (fast, capture)
     - 5,234 after two rounds
     - not run
     - 1,325,895
     - second-pass
   * - third-pass
     - 32de1ea
     - detailed route (0 violations after 20 rounds) and GDS, without ECO
     - -0.375 after repair; -5.135 at global route; -14.581 routed (signoff)
     - -2.54 after repair; -85.43 at global route
     - 0.022 (slow, capture)
     - 27 after 30 rounds
     - 0 router violations; 36 antenna nets after routing
     - 1,327,299
     - third-pass
   * - fourth-pass
     - 32de1ea
     - detailed route (0 violations after 19 rounds, 0 antenna nets after two repair rounds) and GDS; the ECO stopped (DRT-1010) and was run again apart
     - -0.375 after repair; -0.417 at global route; -0.404 routed (flow, extracted)
     - -4.72 after repair; -9.55 at global route; -4.12 routed
     - -0.994 routed (slow), before any ECO
     - 21 after 30 rounds
     - 0 router violations; 0 antenna nets
     - 1,341,604
     - fourth-pass
   * - fifth-pass
     - 531b371
     - detailed route (0 violations after 18 rounds, 0 antenna nets after three repair rounds) and GDS without the ECO, which stopped on GRT-0703
     - -0.846 after repair; -2.488 at global route (its own parasitics); -2.426 routed (flow, extracted); -2.794 routed (signoff)
     - -11.20 after repair; -30.50 at global route; -45.80 routed
     - -0.155 routed (fast, flow); -0.135 (fast, signoff)
     - 5 after 30 rounds, 4 after repair
     - 0 router violations; 0 antenna nets
     - 1,429,328
     - fifth-pass
   * - fifth-pass-eco
     - 531b371
     - ECO on the fifth pass's routed database, two runs (chains out before the incremental route; then test_mode buffered), GDS
     - -1.601 (first) and -1.187 (second) routed (flow, extracted); -2.349 and -1.889 routed (signoff)
     - -57.07 and -42.99 routed
     - +0.008 and +0.027 routed (fast, flow); -0.126 and -0.106 (fast, signoff)
     - 
     - 0 antenna nets after three repair rounds each
     - 
     - fifth-pass-eco
   * - sixth-pass
     - 531b371
     - detailed route (0 violations after 21 rounds, 0 antenna nets after three repair rounds) and GDS without the ECO
     - -0.788 after repair; -0.939 at global route (its own parasitics); -1.120 routed (flow, extracted); -1.838 routed (signoff)
     - -4.89 after repair; -52.68 at global route; -15.70 routed
     - -0.210 routed (fast, flow); -0.161; -0.215 at slow (fast, signoff)
     - 3 at the end
     - 0 router violations; 0 antenna nets
     - 1,351,683
     - sixth-pass
   * - seventh-pass
     - 531b371
     - detailed route (0 violations, 0 antenna nets after three repair rounds) and GDS without the ECO; the ECO with sign-off's parasitics started and not ended in the session
     - -0.788 after repair; -0.972 at global route (its own parasitics); -1.197 routed (flow, extracted); -1.831 routed (signoff)
     - -4.89 after repair; -55.78 at global route; -9.46 routed (flow); -36.23 routed (signoff)
     - -0.407 routed (fast, flow); -0.152 (fast, signoff), -0.090 (typical, signoff)
     - 1 at the end
     - 0 router violations; 0 antenna nets
     - 1,379,490
     - seventh-pass
   * - seventh-pass ECO
     - 531b371
     - one ECO round on sign-off's SPEF, to its end (``build/run7/eco.odb``); judged by sign-off's slack, clocks and electrical only
     - -1.155 routed (signoff)
     - -15.96 routed (signoff)
     - met in every mode (signoff)
     -
     - 0 router violations
     -
     - eighth-pass
   * - eighth-pass
     - 531b371
     - detailed route (0 violations, 0 antenna nets after three rounds), one ECO round and GDS; sign-off without drc, coverage, mutants and frozen
     - -0.392 after repair; -1.125 at global route; -1.758 routed (flow and signoff alike); -1.111 after the ECO (signoff)
     - -2.43 after repair; -107.44 at global route; -33.83 routed; -27.23 after the ECO
     - +0.012 (fast, signoff), +0.023 in shift and capture
     - 3 at the end
     - 0 router violations; 0 antenna nets
     - 1,392,508
     - eighth-pass
   * - eighth-pass ECO rounds two to four
     - 531b371
     - three more ECO rounds by hand on run8 (far clock buffer, tree balance on the extraction, setup buffering, chains removed) and GDS; sign-off without drc, coverage, mutants and frozen (run8_eco4)
     - -0.639 after round two (its 310 new nets unrouted); -3.255 after round three (a rebuffer chain); -0.766 after round four (signoff)
     - -15.88 after round four
     - +0.031 (fast, capture, signoff)
     - 
     - 0 router violations; 0 antenna nets
     - 1,394,029
     - eighth-pass
   * - ninth-pass
     - 531b371
     - detailed route (0 violations) and one ECO round with the mends on the extraction (commit daa519c); round two cut off and the build lost; no sign-off verdict
     - -1.794 routed (flow, extracted); -0.160 after the ECO round (flow, extracted)
     - -22.70 routed; -0.47 after the ECO round
     - -0.026 routed (fast, flow); +0.019 after the ECO round (fast, flow)
     - 39 at the end
     - 0 router violations; 0 antenna nets after the ECO round's repair rounds
     -
     - ninth-pass
   * - tenth-pass
     - 531b371
     - detailed route; the ninth pass again from an empty folder, with its figures
     - -0.392 after repair; -1.087 at global route (its own parasitics)
     - -2.43 after repair; -101.80 at global route
     - +0.053 at global route (fast)
     - 39 at the end
     -
     -
     - tenth-pass
   * - eleventh-pass
     - 531b371
     - synthesis without Yosys's generic ABC pass and with Booth multipliers; detailed route, four ECO rounds, GDS and views; sign-off without coverage and mutants, drc in a run of its own
     - +0.024 after repair; -0.561 at global route; -0.965 routed (flow, extracted); +0.203 after three and four ECO rounds (signoff, every mode)
     - 0.00 after repair; -22.61 at global route; -23.46 routed; 0.00 after the ECO rounds
     - +0.027 (fast, capture, signoff); +0.055 in func, mbist and shift
     - 3 at the end
     - 0 router violations; antenna passes; drc passes on the GDS of rounds three and four
     - 1,416,254
     - eleventh-pass
   * - twelfth-pass
     - 531b371
     - one ``make signoff`` from an empty folder (commit aac6ea3): flow, four ECO rounds, views, the whole sign-off run (SIGNOFF PASS) and the own checks; the eleventh pass's figures at every stage
     - +0.024 after repair; -0.561 at global route; -0.965 routed (flow, extracted); +0.203 after four ECO rounds (signoff, every mode)
     - 0.00 after repair; -22.61 at global route; -23.46 routed; 0.00 after the ECO rounds
     - +0.027 (fast, capture, signoff); +0.055 in func, mbist and shift
     - 3 at the end
     - 0 router violations; antenna passes; drc passes (3 of 3)
     - 1,416,254
     - twelfth-pass
   * - leaf-buffers
     - 531b371
     - the twelfth pass's flow with buf_8 clock leaves (commit f9e916f); stopped in detailed routing
     - +0.002 after repair; -0.907 at global route
     - 0.00 after repair; -43.03 at global route
     - +0.032 at global route (fast, flow)
     - 40 in 38 gcells at the end
     - 0 router violations before antenna repair
     - 1,350,774 after repair
     - twelfth-pass
   * - gap-crossings
     - 531b371
     - the eleventh pass's databases from global route, the lower gap crossings routed into a cleared gap and the groups padded to a late register tree; detailed route and two ECO rounds; own clock check passes after round two
     - -0.382 at global route; -1.104 routed (flow, extracted); -0.230 and +0.046 after rounds one and two
     - -8.85 at global route; -14.18 routed; 0.00 after round two
     - +0.063 at global route, +0.039 routed, +0.040 after round two (fast, flow)
     - 1 at the end
     - 0 router violations; 0 antenna nets
     - not read
     - gap-crossings
   * - thirteenth-pass
     - 531b371
     - ``make signoff`` from an empty folder at commit dff9d04 (gap-crossing change in the flow), then again in the same checkout as ECO rounds five to seven with 2 % more slow capacitance were added (229981b, fabd78e, 35bd5ba): SIGNOFF PASS; own checks pass but utilization
     - +0.024 after repair; -0.382 at global route; -1.104 routed (flow, extracted); +0.046 after round two, -0.065 after round five, +0.129 after round seven (signoff, func slow)
     - 0.00 after repair; -8.85 at global route; -14.18 routed; 0.00 at the end
     - +0.067 (fast, func and mbist, signoff); +0.073 in shift and capture
     - 1 at the end
     - 0 router violations; antenna passes; drc passes (3 of 3)
     - 1,414,833 (54.21 %)
     - thirteenth-pass
   * - leaf-buffers-2
     - 531b371
     - buf_8 clock leaves with the gap-crossing change (commit def0f7a), a whole ``make signoff`` from an empty folder beside the thirteenth pass; stopped when its detailed route began
     - +0.002 after repair; -5.031 before and -1.421 after repair at global route
     - 0.00 after repair; -25.72 at global route
     - +0.056 at global route (fast, flow)
     - 40 in 38 gcells at the end
     - not routed
     - 1,350,774 after repair
     - thirteenth-pass
   * - area-recovery
     - 531b371
     - scratch session on the thirteenth pass's second-round database with sign-off's extraction: repair_timing -recover_power, then the drivers of slew and capacitance misses set back; nothing routed
     - +0.046 before, +0.023 after (func, slow)
     - 0.00
     - +0.040 (fast)
     -
     -
     - 1,414,572 before, 1,406,933 after (54.02 %)
     - thirteenth-pass
   * - overflow-nets
     - 531b371
     - scratch global-route stage on the thirteenth pass's hold_capture.odb with the nets that the congestion report names routed again at the end
     - -0.382 at global route
     - -8.85
     - +0.063 (fast, flow)
     - 1 in 1 gcell, the same
     -
     -
     - thirteenth-pass
   * - hold-by-tree-shift
     - 531b371
     - the test-mode hold stages of the fourteenth pass's build with the margin by tree in shift alone (commit 946f713); stopped after the capture stage
     - +0.024 after repair
     - 0.00
     - +0.050 (fast, flow, shift and capture)
     -
     -
     - shift 97 and capture 1,277 delay cells (1,157 and 226 before)
     - fourteenth-pass
   * - fourteenth-pass
     - 531b371
     - ``make repair`` from an empty folder at commit 986bf6a, the two test-mode hold stages again with the margin by tree, then ``make signoff`` at commit a50bd74 from global route on: SIGNOFF PASS; own checks pass
     - +0.024 after repair; -0.924 at global route; -1.549 routed (flow, extracted); +0.141 after round one, +0.140 after round seven (signoff, func slow)
     - 0.00 after repair; -10.50 at global route; -7.22 routed; 0.00 at the end
     - +0.049 (fast, every mode, signoff)
     - 41 in 41 gcells at the end
     - 0 router violations; antenna passes; drc passes (3 of 3)
     - 1,396,634 (53.77 %)
     - fourteenth-pass
   * - fifteenth-pass
     - 21d646e
     - ``make views`` from an empty folder in a clean worktree of commit 10c6833 (the output register's gate at reset), the ECO rounds mended (EST-0104 at 8ad2527, rebuffer runs at 3d683b5) and run seven times, finish, views and own checks; ``signoff run --only ... --record`` and ``signoff run --release`` from commit 4945e98
     - -0.431 after repair; -1.025 at global route; -1.366 routed (flow, extracted); +0.116 after round three (flow, extracted) and at sign-off (func and mbist, slow)
     - -3.33 after repair; -14.39 at global route; -13.44 routed; 0.00 at the end
     - +0.023 (fast, every mode, signoff)
     - 21 in 20 gcells at the end
     - 0 router violations; antenna passes; drc passes (3 of 3)
     - 1,391,217 (53.64 %)
     - fifteenth-pass
   * - rebuild-569a022
     - 21d646e
     - ``make signoff`` from an empty folder in a clean clone of commit 569a022; stopped during detailed routing so that the session could land its work
     - -0.431 after repair; -1.025 at global route (both as the fifteenth pass)
     - -3.33 after repair; -14.39 at global route
     - +0.046 after repair, +0.050 at global route (fast, flow)
     - 21 in 20 gcells at the end
     -
     -
     - rebuild-569a022
   * - saturation-cases
     - 21d646e
     - the testbench's cases of commit de2282e (saturated hit coordinates): ``signoff`` lock, design, bench, coverage and mutants; gate-level bench on the synthesized netlist; the saturation limits set to zero in two clones; no layout
     -
     -
     -
     -
     -
     -
     - saturation-cases
