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
