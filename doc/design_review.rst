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
