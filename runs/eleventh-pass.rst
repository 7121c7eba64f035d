Eleventh full pass
==================

Build folder ``build/aquifer_tf``, started empty with ``make route`` and then ``make views`` on
a checkout of commit 784cbcc (RTL 531b371), at the Makefile's thread counts (4 threads, 14 for
detailed route and the ECO rounds). A second ``make views`` ran the third ECO round, the finish,
the GDS and the views again with the Makefile of commit 291d687, and a third ran the fourth
round with that of commit 6a68648. The only change against the tenth pass is the synthesis:
``SYNTH_OPERATIONS_ARGS = -noabc -booth`` in ``flow/config.mk``.

Synthesis
---------

The ninth pass traced its worst path to Yosys's generic ABC pass inside ``synth``, which maps
the wide subtractions as ripples. We synthesized the whole design five ways this session, each
with ``make synth BUILD=build/synth_<variant>`` and the variant's arguments, and timed each
netlist alone in ``sta`` with the functional constraints at the slow corner (ideal clocks, no
wires, the mapper's buffers still in). Logic area leaves out those buffers and the macros.

.. list-table::
   :header-rows: 1

   * - Variant
     - Arguments
     - Logic area (um2)
     - Logic cells
     - Worst arithmetic endpoint (ns)
     - Placed
   * - flow until now
     - Kogge-Stone carry map, generic ABC, ABC area script
     - 1,011,127
     - 72,060
     - -3.52 (``u_line_fit.nb_raw[40]``)
     - 47.87 % before placement; 49 %, -0.44 ns
   * - v1
     - ``-noabc`` (Brent-Kung carry)
     - 1,053,260
     - 73,994
     - -1.18 (``u_circle_solver.u_cordic.x_q[78]``)
     - 48.90 %; 50 %, -0.12 ns
   * - v3
     - ``-noabc -booth``
     - 1,046,131
     - 73,871
     - -1.50 (``u_circle_solver.u_cordic.x_q[77]``)
     - 48.73 %; 50 %, +0.01 ns
   * - v4
     - ``-booth`` with the Kogge-Stone map and generic ABC
     - 1,005,948
     - 71,609
     - about -3.6
     - not placed
   * - v5, v6
     - stock and ``-noabc -booth`` with the ABC speed script
     - 1,059,916 and 1,066,740
     - 66,804 and 67,219
     - -8.6 (whole design)
     - not placed

The placed figures are the placement stage's own report (``make place BUILD=build/synth_v1``
and ``synth_v3``): design area and ``worst slack max``. Variant v3 is the one that meets timing
at placement, at 27,500 um2 (0.66 %) more placed area than the flow until now, so the flow
takes it. The signoff checks rtl, equiv and size pass on its placed netlist
(``build/signoff/p12_place_logic``), with 37 compare points of the lane squares resting on
random cycles, as sign-off notes. ``scripts/synth_trial.sh`` gained a ``flow`` variant:
``tf_line_fit`` alone reads -0.111 ns at 328,759 um2 (stock -3.512 ns at 316,378 um2).

Synthesis to detailed route
---------------------------

Stage times from ``make``'s own lines::

    synth: 81 s
    floorplan: 12 s
    scan: 22 s
    pdn: 36 s
    place: 385 s
    stitch: 23 s
    cts: 122 s
    macro_clock: 298 s
    repair: 102 s
    hold_shift: 76 s
    hold_capture: 74 s
    global_route: 827 s
    detail_route: 2323 s

This machine ran about twice as fast as in the tenth pass. As a control, the tenth pass's
flow ran again alongside in another folder up to its global route; it repeated the tenth pass's
figures up to the shift and capture stages and was stopped in global route after 65 minutes.

.. list-table::
   :header-rows: 1

   * - Figure (slow unless said)
     - tenth pass
     - eleventh pass
   * - After repair, setup WNS / TNS
     - -0.392 / -2.43 ns
     - +0.024 / 0.00 ns
   * - Hold buffers in func, shift, capture
     - 1,016, 1,206, 158
     - 971, 1,157, 226
   * - Global route, setup before repair
     - -3.114 ns (TNS -531.67)
     - -2.745 ns (TNS -320.96)
   * - Global route, setup after repair
     - -1.087 ns (TNS -101.80)
     - -0.561 ns (TNS -22.61)
   * - Global route time, overflow at the end
     - 5,874 s, 39 in 38 gcells
     - 827 s, 3 in 3 gcells
   * - Routed (flow extraction), setup
     - -1.794 ns (TNS -22.70)
     - -0.965 ns (TNS -23.46)
   * - Routed, hold at fast
     - -0.026 ns
     - -0.022 ns
   * - Utilization at global route
     - not read
     - 54.12 % (own check, at most 54)

At global route the worst endpoints are the line fit's lane multipliers (``g_lane[0]``,
``g_lane[1]``, -0.56 ns), fed from ``u_reciprocal.u_mult.p[32]``, whose drive-2 flop carries
0.287 pF to the lanes (0.855 ns of slew with placement parasitics). Routed, the register
core's ``enable``, ``bist_start`` and ``read_data`` come first (-0.96 ns), then the lanes. The
three overflows are single gcells of no capacity beside macro pins. The lower gap crossings
still route round the open core, 1,872 to 2,168 um for boxes of 335 to 344 um (C1).

ECO rounds
----------

``make views`` ran the two ECO rounds of the Makefile, the finish, the GDS and the views. Before
the first round, sign-off's SPEF of the routed database showed 55 slew and 36 capacitance pins.
What the rounds did, from the ECO's own lines::

    round one: trunk padding cells taken out: 1, added: 13
    round one: group means within 76 ps, register domain 0.014 ns behind group 3, macro branch offset 1.141 ns
    round one: scan hops over 300 um given a buffer: 150
    round one: electrical mend, pass 1: 85 pins on 53 nets; sized 44 buffered 9
    round one: weak drivers mended: sized 16 buffered 10
    round one: ECO: 285 cells added, 705 nets to route again, 286 nets made again inside the route
    round two: electrical mend, pass 1: 8 pins on 5 nets; sized 4 buffered 1
    round two: ECO: 13 cells added, 37 nets to route again, 13 nets made again inside the route
    round three: electrical mend, pass 1: 2 pins on 2 nets; sized 1 buffered 1
    round three: ECO: 6 cells added, 12 nets to route again, 6 nets made again inside the route

The flow's extraction after each round (slow setup, fast hold, electrical pins)::

    routed:      -0.965 ns (TNS -23.46), hold -0.022 ns
    round one:   -0.243 ns (TNS -0.24),  hold +0.019 ns, slew 4 capacitance 5
    round two:   +0.203 ns,              hold +0.055 ns, slew 1 capacitance 1
    round three: +0.203 ns,              hold +0.052 ns, slew 0 capacitance 1

Round one's worst path, -0.243 ns, ran from ``u_input.valid_pipe[1]`` to ``u_lr0.addr_q[7]``
through four weak drivers on long nets (slews of 0.75 to 1.47 ns), which round two sized. The
rounds took 1,925, 932 and 809 s. A sign-off run on round two's database
(``build/signoff/eleventh``) found slack and clocks met and two electrical pins:
``u_drift0`` ``A_MEN`` at 0.5958 ns against 0.5952 and ``u_geom2`` ``A_DOUT[0]`` at 68.71 fF
against 64. The third round mended both, and its reroute lifted ``u_geom2`` ``A_DOUT[1]`` to
65.69 fF. The fourth round (586 s) gave that pin a buffer at the macro and added 3 cells; the
flow's extraction then read no electrical miss, with setup and hold as after round two. The
Makefile now runs four rounds by default.

A tighter limit on the macro outputs would let one round catch such pins before they pass 64 fF.
We tried ``sta::set_pin_capacitance_limit`` at 57.6 fF and at 40 fF on all 560 macro outputs of
round three's database with sign-off's SPEF in a scratch session; the timer's list of misses
stayed at the one pin, so the limit of the Liberty view wins and that route does not work.

Sign-off
--------

``signoff run`` on the finished database of round four, with every check but drc, coverage and
mutants (``build/signoff/eleventh_final``, 940 s at 8 jobs)::

    SIGNOFF PARTIAL aquifer_tf (not signed off): 27 passed; not applicable: frozen, rebuilt, levels, faults; not run: coverage, mutants, drc

An earlier run on round four (``build/signoff/eleventh_eco4``) is not a record: a ``make -k
checks`` started before the Makefile's default went to four rounds finished the database again
from round three while that run was reading it, and a run of electrical alone after it
(``build/signoff/eleventh_eco4_electrical``) read round three's database (65.69 fF). The
database was finished again from round four (``make final gds``, the same GDS size and the same
pin table) and every check run again.

On round three's database (``build/signoff/eleventh_eco3``) slack and clocks had failed in the
same way and electrical was open on ``A_DOUT[1]``; the three pending rows went as each check
found nothing under it. Record had failed on figures that moved since the eighth pass and was
renewed with ``--record`` on round three (``build/signoff/eleventh_record``); round four's run
passes it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Hold, typical (ns)
     - Hold, slow (ns)
   * - func
     - +0.203
     - +0.055
     - +0.115
     - +0.197
   * - mbist
     - +0.203
     - +0.055
     - +0.115
     - +0.197
   * - shift
     - +1.369
     - +0.055
     - +0.115
     - +0.251
   * - capture
     - +1.369
     - +0.027
     - +0.074
     - +0.176

Port skew is 0.273 ns (at most 0.5), clock slew 104.9 ps, power 83.18 mW and static drop
0.317 %.

Own checks (``make -k checks`` on the final database of round four): scan shift through 32 chains of 279 to
285 flops, March C- on all 14 macros, the four-state reset check, scan targets, hold share
(2.83 %, 2,453 cells) and IR of the shift (0.138 / 0.151 %) and MBIST loads (0.423 / 0.483 %)
pass. Utilization fails at 54.24 % (52 to 54). The clock-tree check passes its group means
(73 ps), register tree (0.041 ns ahead of group 3) and macro branch (1.157 ns) and fails on the
lower gap crossings (up to 6.48 times their box, C1) and one leaf at 2.12 times its box.

drc ran on round three's GDS in a run of its own (``build/signoff/eleventh_eco3_drc``) and
passed, 3 of 3 items in 2,590 s at 4 jobs, with the SRAMs as the kit's black boxes and density
not checked. On round four's GDS (``build/signoff/eleventh_eco4_drc``) it passed again, 3 of 3 items in
2,789 s at 4 jobs. Coverage and
mutants were not run on this pass; the CI dry run of commit 3cb86f9 ran them on the same RTL.
