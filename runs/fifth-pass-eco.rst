ECO on the fifth pass
=====================

The fifth pass was routed in ``build/run5`` and signed off without its ECO, which had stopped on
GRT-0703 (``runs/fifth-pass.rst``). This record covers the ECO runs made on that routed database
in the next session, each with the stage script ``flow/eco.tcl`` of the commit named, run by hand
(``openroad -threads N flow/eco.tcl`` with the build folder's settings), since ``make eco`` on
that folder would rebuild the pass from the clock stage, whose scripts had changed. Each result
was finished (``flow/finish.tcl``), streamed to GDS as the Makefile does, and judged with
``signoff run --only`` in a folder of its own.

Cause of GRT-0703
-----------------

The message comes from the global router's join of two nets' routes, which the resizer asks for
when it removes a buffer inside an open incremental route: the router looks for a route segment
that ends at each of the buffer's pins. Routes that the router rebuilds from detailed wires need
not end there, so the 607 removals of rebuffer chains, made after
``global_route -start_incremental``, stopped on the first such buffer. The ECO now takes the
chains out before it opens the incremental route (commit 105ec1b). A net rewired before the
route opens is not marked for it, so each net whose pins changed gets one pin reconnected inside
the open route, which marks it; its guides are then written again.

First run (commit 105ec1b without the test_mode change)
-------------------------------------------------------

``eco_run5a``, 8 threads, 4,717 s. The chains came out (607 cells), and repair found 38 slew,
39 fanout and 35 capacitance misses, inserted 75 buffers, brought setup from -1.045 to
+0.024 ns with its own estimate, and inserted 166 hold buffers; 661 nets were routed again in
17 minutes, then three antenna rounds (25, 1 and 0 nets) took another 40 minutes. The
extraction after it::

    before the ECO   corner slow: setup WNS -2.426 ns, TNS -45.80 ns   corner fast: hold WNS -0.155 ns
    after the ECO    corner slow: setup WNS -1.601 ns, TNS -57.07 ns   corner fast: hold WNS  0.008 ns
    electrical misses: slew 925 and capacitance 43 before, slew 881 and capacitance 38 after

Sign-off of that result (``build/run5e``, ``--only slack,clocks,electrical,routing,antenna,
lvs,parasitics``, 1,397 s)::

    SIGNOFF PARTIAL aquifer_tf (not signed off): 4 passed; open: slack, clocks, electrical

Routing, antenna, lvs and parasitics pass; the open items are::

    setup/func/slow  -2.3485 ns, u_core_reset.u_sync.q to u_geom1.bist_en_q; 314 of 20042 endpoints
    hold/func/fast   -0.1255 ns, scan_in[19] to u_line_fit.g_lane[3].u_lane_mult.carry[23]/SCD; 3 endpoints
    setup/shift/slow -2.1549 ns, core_rst_n to u_drift4.bist_en_q; 9 endpoints
    hold/shift/fast  -0.0725 ns, scan_in[1] to u_arc.addr_q[6]/SCD; 9 endpoints
    slew/func/slow   952 pins over, worst _227050_/A 9.14 ns (at most 2.507)
    port skew 0.936 ns at slow (at most 0.5); clock-pin slew 251 ps at typical

The slew misses stood where they had stood. The worst pin, ``_227050_/A``, is on ``test_mode``:
the port drives 817 pins with no buffer, 727 of them antenna diodes that global route's repair
put on the long net. ``test_mode`` is under case analysis in the functional constraints, and
repair_design passes a constant net by, so none of the ECO's repair reached it, and the worst
setup path runs through the same kind of slew (3.56 ns on ``_226947_/Y``). The flow's repair
sees 38 slew misses where the timer counts 925.

A trial on the same database (``estimate`` and ``repair_design`` with the SPEF read, test_mode's
case analysis lifted for repair_design alone) took the slew misses from 925 to 20 with 239
buffers, and setup repair then reached +0.024 ns with its estimate. Commit 105ec1b adds that to
the ECO; commit 2bbb4d0 moves it to ``flow/electrical.tcl``.

A run that read an edited script
--------------------------------

``eco_run5b`` (commit 105ec1b, started 07:15) skipped every repair: its log goes from the chain
removal straight to the detailed placement of no cell and then routes 116 nets. The stage script
was edited twice in the repository while the run went on. The log fits OpenROAD reading a
stage's main script as it goes and taking up the new file at a shifted place; this was not
tested further. The run was stopped, and since then no stage script is edited while a run of it
is going.

Second run
----------

``eco_run5c`` (commit 2bbb4d0, 5 threads): repair found 39 slew, 40 fanout and 36 capacitance
misses with test_mode freed and inserted 228 buffers; setup repair reached +0.024 ns with its
estimate and hold repair inserted 152 hold buffers; 784 nets were routed again.
It took 7,279 s: the reroute of 784 nets, then three antenna rounds (29, 2 and 0 nets). The
extraction after it::

    corner slow: setup WNS -1.187 ns, TNS -42.99 ns, hold WNS 0.181 ns
    corner fast: setup WNS 2.251 ns, TNS 0.00 ns, hold WNS 0.027 ns
    electrical misses after the ECO: slew 25 capacitance 36

Sign-off of that result (``build/run5f``, ``--only slack,clocks,electrical,routing,antenna``,
``-j 6``, 1,878 s)::

    SIGNOFF PARTIAL aquifer_tf (not signed off): 2 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO (run5n_names)
     - First run (run5e)
     - Second run (run5f)
   * - setup, func, slow
     - -2.794 ns, 370 endpoints
     - -2.349 ns, 314
     - -1.889 ns, 316 (``u_bist.bist_addr[2]`` to ``u_geom1.bist_addr_q[2]``)
   * - hold, func, fast
     - -0.124 ns, 48
     - -0.126 ns, 3
     - -0.106 ns, 3 (``scan_in[19]`` to a scan input)
   * - setup, shift and capture, slow
     - -0.066 ns, 4
     - -2.155 ns, 9
     - -1.261 ns, 10 (``core_rst_n`` to ``u_drift4.bist_en_q``)
   * - hold, shift, fast
     - -0.102 ns, 15
     - -0.073 ns, 9
     - -0.044 ns, 7 (``reg_wdata[25]`` to ``u_reg_port.write_data[25]``)
   * - slew pins over, func, slow
     - 970
     - 952
     - 94 (worst ``place28197/A`` 4.13 ns)
   * - capacitance pins over, func, slow
     - 81
     - 74
     - 70
   * - port skew, func, slow
     - 0.939 ns
     - 0.936 ns
     - 0.931 ns (``u_output.trk_data``)

The worst setup path of the second run runs through the buffers that this ECO's repair_design
put on the BIST address nets to the fourteen macros (``fanout38066`` and others, buf_1 cells
driving up to 0.36 pF once routed): the repair sized them with estimated wires, since a net
that it makes has no extracted parasitics yet. One round therefore leaves the misses of its own
buffers; the next round, on the new extraction, is what mends them. That round was not run in
this session. The ECO adds no shift or capture hold repair yet; those misses are 0.04 to
0.07 ns on input ports.
