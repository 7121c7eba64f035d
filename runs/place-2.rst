Placement after the scan-group rebalance
========================================

``.ci/run`` from a clean clone of commit 70829f5, with an empty home folder, four threads for
the flow and four for the function checks side by side. The RTL differs from place-1 only in
which group clock three register banks use (the line fit's hit store, the circle solver's sum
multipliers and the table unit).

From the placement log::

    Design area 2062117 um^2 52% utilization.
    worst slack max -0.30
    tns max -15.37
    worst slack min -0.57

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - WNS (ns)
     - -0.17
     - -0.30
   * - TNS (ns)
     - -2.84
     - -15.37
   * - Utilization
     - 52 %
     - 52 %
   * - Scan groups (%)
     - 21.4 / 22.3 / 28.4 / 27.8
     - 25.1 / 25.1 / 24.9 / 25.0

The worst slack stays within 5 % of the period. We did not trace the 0.13 ns loss. The three
banks that changed group kept their logic, so placement noise from the changed netlist order is
the likely cause, and the clock tree will move these figures more than that.

The CI run took 25 minutes: function checks (bench 90 s, coverage 95 s, mutants 417 s) beside
synthesis 151 s, floorplan 19 s, scan replace 34 s, power grid 64 s and placement 833 s, then
early sign-off (240 s, sdc, constrained and exceptions passed in all four modes) and the
floorplan and scan-target check (all items met). In that clone the lock check was N/A, because
the clone had no lock folder beside it.
