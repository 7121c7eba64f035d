Rebuild at commit 569a022 (not finished)
========================================

Purpose
-------

Release 1.3 was laid out with ECO rounds one and two under the older rebuffer rule and rounds
three to seven under the newer one, in a build whose ECO stamps hold the older scripts
(``runs/fifteenth-pass.rst``). Commit 569a022 then made the two rebuffer rules one procedure.
This run builds the same RTL from an empty build folder at 569a022, to show that the flow as
committed rebuilds the fifteenth pass's result.

The run
-------

``make signoff`` in a clean clone of commit 569a022 with an empty build folder, started at
15:43 UTC; thread counts are the Makefile's. The CI dry run of the same commit ran beside it
for its first half hour.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Fifteenth pass (s)
   * - synth, floorplan, scan, pdn
     - about 165, 25, 107, 93
     - 143, 24, 56, 72
   * - place, stitch
     - 1,086, 63
     - 834, 86
   * - cts, macro_clock
     - 546, 734
     - 580, 698
   * - repair, hold_shift, hold_capture
     - 305, 3,866, 3,930
     - 247, 3,645, 3,320
   * - global_route
     - 3,034
     - 2,693

This run's times are taken from the databases' modification times, so each includes the
stage's reports; the fifteenth pass's are those of its record, which does not say how they were
measured, so the two columns compare only roughly.

Against the fifteenth pass, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Fifteenth pass
   * - Repair stage: rebuffer cells taken out
     - 36 in 16 runs of two or more
     - 36 (the old procedure)
   * - After repair, slow setup WNS and TNS; fast hold WNS
     - -0.431 ns, -3.33 ns; +0.046 ns
     - the same
   * - Hold cells inserted in shift and capture (RSZ-0032)
     - 1 and 129; 31 and 163
     - the same
   * - Global route: setup WNS before and after repair; TNS after
     - -4.851 ns, -1.025 ns; -14.39 ns
     - the same
   * - Global route: fast hold WNS after repair
     - +0.050 ns
     - the same
   * - Global route: overflow at the end
     - 21 in 20 gcells
     - the same
   * - Group means, register domain after group 3, macro branch offset
     - within 56 ps, 0.015 ns, 1.118 ns
     - the same

Up to global route the rebuild gives the fifteenth pass's figures, so commit 569a022's single
rebuffer procedure changed nothing there, as its check on the final database had shown.

Where it stopped
----------------

Detailed routing started at 19:36 UTC. Its first route went through the same violation counts
as the fifteenth pass's, iteration for iteration: 32,233, 14,122, 13,526, 1,473, 323, 228,
173, 155 and 147. The run was stopped at 20:18 UTC, in the ninth optimization iteration, so
that the session could land its work before it ended; the stop left no ``detail_route.odb``.

Not run
-------

Detailed routing, the seven ECO rounds, the finish, the views, the own checks and sign-off of
this build. Whether the ECO rounds under one rule from the start give release 1.3's cells and
slack is therefore still open. The databases up to global route were kept outside the tree, but
the next session's machine did not have them, so the rebuild has to start from an empty folder.
