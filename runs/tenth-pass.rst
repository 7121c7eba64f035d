Tenth full pass
===============

Build folder ``build/aquifer_tf``, started empty with ``make route`` from a checkout at
``/work/main`` on commit 4443beb (RTL 531b371), because the ninth pass's folder was lost when
the machine was shut down (``runs/ninth-pass.rst``). The stage inputs up to global route are
those of the ninth pass, at the Makefile's thread counts (4 threads, 14 for detailed route).

Synthesis to global route
-------------------------

Stage times from ``make``'s own lines::

    synth: 180 s
    floorplan: 21 s
    scan: 59 s
    pdn: 68 s
    place: 860 s
    stitch: 41 s
    cts: 369 s
    macro_clock: 510 s
    repair: 283 s
    hold_shift: 139 s
    hold_capture: 133 s
    global_route: 5874 s

Placement read 49 % utilization and ``worst slack max -0.44``. The macro branch stage left the
group means within 81 ps, the register domain 0.018 ns ahead of group 3 and the macro branch
1.067 ns early. Repair inserted 1,016 hold buffers and the shift and capture stages 1,206 and
158 more; after repair::

    corner slow: setup WNS -0.392 ns, TNS -2.43 ns, hold WNS 0.135 ns
    corner fast: setup WNS 2.015 ns, TNS 0.00 ns, hold WNS 0.049 ns

Global route took 5,874 s, against 1,852 s in the eighth pass, most of it in the router's 30
extra iterations against overflow, before and after its repair. It read, with its own
parasitics::

    timing at global route, before repair
    corner slow: setup WNS -3.114 ns, TNS -531.67 ns, hold WNS -0.065 ns
    timing at global route, after repair
    corner slow: setup WNS -1.087 ns, TNS -101.80 ns, hold WNS 0.221 ns
    corner fast: setup WNS 2.150 ns, TNS 0.00 ns, hold WNS 0.053 ns
    group means within 50 ps, register domain 0.086 ns behind group 3, macro branch offset 1.115 ns
    global route overflow at the end: 39 in 38 gcells

The overflow is the ninth pass's, 39 in 38 gcells. Detailed route started at 14:06 and ended
its routing and antenna rounds at about 15:38 with the ninth pass's figures on the flow's
extraction::

    corner slow: setup WNS -1.794 ns, TNS -22.70 ns, hold WNS 0.030 ns
    corner fast: setup WNS 2.145 ns, TNS 0.00 ns, hold WNS -0.026 ns

So the stages to detailed route repeat the ninth pass exactly at these thread counts. No ECO
round, finish or sign-off ran on this pass in this session; the stop ends the run, and a later
session that finds ``build/aquifer_tf/detail_route.odb`` can start at the ECO.
