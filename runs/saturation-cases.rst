Saturated hit coordinates in the testbench
==========================================

Purpose
-------

A fault in ``tf_saturate``, its largest value set to zero (``LARGEST`` with every bit
clear), passed every test in CI: no case drove a hit coordinate out of the datapath's range.
``tf_saturate`` clamps ``u`` and ``v`` in the axial units and ``z`` in the stereo units
(``tf_mult_add``); at ``FIT_WIDTH`` 14 its other two uses, the rounding of the 16-bit fields
and ``z0``, have nothing to clamp. Commit de2282e adds 28 candidates to the ``degenerate`` run,
each with one hit on a made-up table entry whose coordinate leaves the range, upwards or
downwards, in every superlayer (``tests/cases/README.rst``). No RTL changed.

Runs
----

All on RTL 21d646e with the cases of commit de2282e, on 2026-12-25, in the project's checkout
with its own build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/aquifer_tf.toml --only lock,design,bench,coverage,mutants -j 4``
       (the CI command's function checks)
     - SIGNOFF PARTIAL, 5 passed: bench 15 of 15 items (rtl_simulation_s 5.21), coverage
       99.71 % lines (696 of 698) and 99.40 % branches (331 of 333; 98.80 % in release 1.3),
       mutants 30 of 30 and 18 of 20 (the same two control
       survivors in ``tf_sram``)
   * - ``make synth``, then ``signoff run ... --only gatesim -j 4``
     - 11 of 12 items: every run passes on the synthesized netlist from three random starts
       and from all ones; the final netlist's item fails because there is no layout in this
       build folder (``there is no file build/aquifer_tf/final.odb``), so the gate-level
       bench of the final netlist did not run
   * - the bench of a clone with ``LARGEST`` all zero, old cases (``signoff --only bench``)
     - 15 of 15 items pass: the fault survives, as reported
   * - the same bench binary with the new cases, run ``degenerate``
     - BENCH FAIL, 17 track mismatches (candidates 60, 61, 64, 66, 67, 70, 72, 73, 76, 78,
       79, 80, 82, 84, 85, 86 and 87): all 14 candidates with a coordinate above the range,
       and three whose other coordinates overflow through the changed fit; the same 17 differ
       in the reference model with the fault put into its ``u``, ``v`` and ``z``
   * - the bench of a clone with ``SMALLEST`` all zero, new cases (``signoff --only bench``)
     - 14 of 15: ``degenerate`` fails with 16 track mismatches; with the old cases every run
       of the same binary passes (seed 1), so this fault survived too. The reference model
       with this fault put into its ``u``, ``v`` and ``z`` changes 16 tracks, all 14
       candidates with a coordinate below the range among them

The two faulty clones were made for these runs only and are not kept.

A CI dry run of commit 7b9b493 (``.ci/run`` in a clean clone with an empty ``HOME``) passed in
918 s: bench 15 of 15, coverage 3 of 3, mutants 2 of 2, the early sign-off on the placed
database and the floorplan and scan-target check.

Not run
-------

The final netlist's gate-level bench and the whole ``signoff run --release`` with the new
cases: both need a layout, and no build folder of the fifteenth pass was on this machine.
Release 1.3 ran the cases before de2282e.
