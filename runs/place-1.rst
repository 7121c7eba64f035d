First placement of the full design
==================================

Run ``make place`` from commit 952655c (RTL of 543c6c2, ``FIT_WIDTH`` 14), four threads.

The floorplan sizes the core from the synthesized cell area, the area that scan and tie
cells will add, a repair margin of 1.08 and the 847,215 um2 of macros, at 53 % utilization and
1.6:1. It gave a die of 2637.60 x 1648.08 um and a core of 2538.72 x 1549.80 um, with the four
macro rows of the specification and the corridors at the north centre and the east end of the
middle rows (see ``doc/layout.png``).

From the placement log::

    Design area 2062986 um^2 52% utilization.
    worst slack max -0.17
    tns max -2.84
    worst slack min -0.49

The worst setup path runs from the line fit's reciprocal multiplier into a residual lane, inside
one cycle of the specification's cycle table. Placed timing is within 5 % of the period (the
bar is -0.37 ns), so the cycle table stands. Stage times: synthesis 157 s, floorplan 16 s,
scan replace 30 s, power grid 54 s, placement 655 s.

``signoff run --early`` on this database passed sdc, constrained and exceptions in all four
modes (36,068 timed endpoints, 11 exceptions). ``check_power_grid`` found both nets connected,
and ``check_placement`` was clean.

Not run yet: clock tree, routing, and any static IR analysis. Hold before the clock tree
is not meaningful. The scan-group shares of this RTL are 21.4, 22.3, 28.4 and 27.8 %, which
the floorplan and scan-target check fails.
