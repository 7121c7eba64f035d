Aquifer-TF integration notes
============================

Aquifer-TF is one flat hard block in IHP SG13G2, 2714.88 x 1693.44 um, with fourteen SRAM
macros inside. It takes track candidates on its west edge, returns tracks on its east edge and
has its register port, clocks, resets and scan pins on the north edge. The block routes on
Metal1 to TopMetal1 and takes its supply from the chip's TopMetal2 at ten taps on the north and
south edges.

This is release 1.3. Every figure below, and the pin table, is from the fifteenth full pass
(``runs/fifteenth-pass.rst``), unless it says otherwise. Against release 1.2 (the fourteenth
pass), ``trk_data`` keeps its value when a core reset discards a track that is due at the edge at
which the reset acts (in release 1.2 it loaded that track's word while ``trk_valid`` stayed low),
the block was laid out again, so the pins have moved within their regions (the pin table below
is generated from the new DEF and differs from release 1.2's), and the worst hold slack at fast
is +0.023 ns in every mode (+0.049 ns before). Outline, pin regions, supply taps, layers and
constraints are unchanged. The open items are listed under Known limits.

Hand-off views
--------------

``make views`` writes the views from the final database of a pass into ``views/`` of its build
folder (``build/aquifer_tf/views`` by default) and reads each one back once with the tool that
will use it. The target fails, and removes the view, when a read-back fails. The views are
never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``aquifer_tf.gds``
     - layout of the block with the layouts of the SRAM macros merged in, the GDS that
       sign-off checks
     - KLayout in batch (``scripts/read_gds.py``), which checks that ``aquifer_tf`` is the
       only top cell and that every SRAM macro is placed and holds active area
   * - ``aquifer_tf.lef``
     - abstract from ``write_abstract_lef`` with the outline, the signal pins, the ten supply
       taps and obstructions on every layer from Metal1 to TopMetal1
     - ``read_lef`` in a fresh OpenROAD session, which checks that every signal pin touches its
       edge on a signal layer, that each rail has five taps on TopMetal1 and that nothing above
       TopMetal1 is obstructed
   * - ``aquifer_tf_slow.lib``, ``aquifer_tf_typ.lib``, ``aquifer_tf_fast.lib``
     - timing models from ``write_timing_model``, one session each, with the functional
       constraints and routed parasitics
     - ``read_liberty``, which checks that the cell's pins equal the abstract's and that it has
       timing arcs
   * - ``spef/slow.spef``, ``spef/typ.spef``, ``spef/fast.spef``
     - routed parasitics, extracted with the flow's rules
     - ``read_spef`` in the session that writes them
   * - ``aquifer_tf.v``
     - final scan-inserted netlist, without supply pins
     - ``read_verilog`` and ``link_design`` at the slow corner, once for each mode, which also
       checks that its ports equal the abstract's signal pins
   * - ``sdc/func.sdc``, ``sdc/mbist.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``, with
       ``sdc/common.sdc`` and ``sdc/scan.sdc``
     - constraints of the four modes as sign-off reads them
     - ``read_sdc`` on the netlist, one session a mode, where any warning (such as a name that
       matches nothing) fails it
   * - ``aquifer_tf_scan.stil``, ``scan_chains.json``
     - chain and group definitions (STIL 1450 signals, shift and capture clock waveforms, one
       ``ScanStructures`` block per group) and the chain file of the flow
     - ``scripts/scan_stil.py``, which parses the STIL file again and compares every chain
       with the chain file and the netlist

The corners are those of the kit's views.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM macros
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The flow's extraction rules hold a single model, and sign-off extracts every corner with it at
the kit's cut resistances, then scales the capacitance by 1.12 at slow and 0.88 at fast. The
views' SPEF files are written the same way (``flow/wire_rc.tcl``): one extraction, whose three
files differ only in their date line and in the capacitance unit of their header (``*C_UNIT
1.12 PF`` at slow, ``1 PF`` at typical, ``0.88 PF`` at fast), which a reader of the files must
honour. The timing models are written
from the functional constraints with ``set_driving_cell`` left out, because
``write_timing_model`` counts an input's driving cell into every arc, the clock pins' included.
The models hold the block's own clock insertion delay in their arcs.

Layers and outline
------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip may cross the
block on TopMetal2 only. Signal pins are 0.72 x 0.20 um shapes on Metal3 on the west and east
edges and 0.20 x 0.72 um shapes on Metal2 on the north edge, and the chip's routes reach them
from outside the outline. The south edge has supply taps only.

The abstract carries no antenna figures, so a chip net across the block's edge can break the
antenna rule in the GDS while the router's own check passes. A diode on the chip side next to
each block input, and next to each gate that a block output drives, avoids that.

Pins
----

The tables are generated from the final DEF by ``scripts/pin_table.py``, with this command::

    python3 scripts/pin_table.py build/aquifer_tf/final.def -o doc/pins.rst

The pins are placed within their regions by the flow, so a new pass can move them, and the table
is generated again from that pass's DEF.

.. include:: pins.rst

Supply
------

VDD and VSS each enter at five taps on TopMetal1, which the chip's TopMetal2 reaches by
TopVia2. VDD has three taps on the north edge, at the strap ends nearest 1/6, 1/2 and 5/6 of the
width, and two on the south edge nearest 1/3 and 2/3. VSS has the reverse arrangement. Each tap
is 10 um wide and ends a vertical TopMetal1 strap where it meets the supply ring in the die
margin. Their positions are in the table Supply taps above.

The specification allows the block 2 % of static drop per rail at 1.25 times each mode's heaviest
load, which is 1.6 % (19.2 mV) at the load itself. It is measured with ideal sources at the ten
taps, so the chip's own drop from its supply to the taps comes on top of it and must fit the
chip's share of the budget. The heaviest load is MBIST.

.. list-table:: Static drop at the load, typical corner, 1.2 V
   :header-rows: 1

   * - Load
     - Power
     - Rail current
     - VDD drop
     - VSS drop
     - Measured by
   * - functional (sign-off's workload run)
     - 83.51 mW
     - 69.6 mA
     - 0.271 %
     - 0.322 %
     - ``signoff`` ir
   * - MBIST (every macro accessed every cycle)
     - 151.99 mW
     - 126.7 mA
     - 0.419 %
     - 0.492 %
     - ``scripts/ir_modes.tcl``
   * - shift (random scan data)
     - 46.96 mW
     - 39.1 mA
     - 0.135 %
     - 0.149 %
     - ``scripts/ir_modes.tcl``

The rail current is the power over 1.2 V. The split between the five taps of a rail was not
measured. Spread evenly it is about 25 mA a tap at the MBIST load. At 1.25 times the MBIST load
the VSS drop is 0.615 %, well inside the block's 2 %.

Clocks
------

All clocks enter on the north edge. Each of the four scan groups has a clock multiplexer next to
the pins that passes ``core_clk`` while ``test_mode`` is low and the group's scan clock while it
is high. The register domain has its own multiplexer (``reg_clk`` or ``scan_clk3``), and so does
the SRAM clock branch (``core_clk`` or ``scan_clk0``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Waveform
   * - ``core_clk``
     - 7.30 ns (137 MHz)
     - ``func``, ``mbist``
     - rising at 0, 50 % duty
   * - ``reg_clk``
     - 50 ns (20 MHz)
     - ``func``, ``mbist``
     - rising at 0, 50 % duty
   * - ``scan_clk0`` to ``scan_clk3``
     - 40 ns (25 MHz)
     - ``shift``, ``capture``
     - ``scan_clkg`` rises at 10g ns in ``shift`` and at 0 in ``capture``, 50 % duty

``core_clk``, ``reg_clk`` and the scan clocks are mutually asynchronous. The four scan clocks
come from the tester with fixed phases and are timed as related clocks. The register port crosses
between ``reg_clk`` and ``core_clk`` through two-flop synchronizers on the request and
acknowledge, and every path between the two clocks is bounded to one core period (7.3 ns) with no
hold check. All clocks have 220 ps of setup and 50 ps of hold uncertainty and 5 % derates on
cells and nets.

Port budgets are counted from the mean arrival of the clock at the block's registers, not from
the clock pin. After routing that mean was 2.840 ns after ``core_clk`` at the slow corner, with
group means 40 ps apart (the project's clock-tree check), and sign-off's mean ``core_clk``
arrival was 2.840 ns at slow, 1.814 ns at typical and 1.250 ns at fast. A chip clock tree that
feeds the block has to allow for this insertion delay, which the timing models carry.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and have no timing to any clock. Each resets
its own domain only. The block synchronizes each one in its domain with two flops, on
assertion and on release, and applies it synchronously. The constraints bound each reset to one
core period (7.3 ns) and give it no hold check.

* Each reset must be held low for at least four cycles of its own clock while that clock runs.
  After power-up, ``core_rst_n`` is released only after ``reg_rst_n`` has been held low for four
  running ``reg_clk`` cycles.
* A reset takes effect at the third edge of its clock after the pin falls, or at the fourth when
  the fall misses the setup time of the first. Until then the domain runs on, so a track or an
  acknowledge due at the first two edges still leaves.
* After ``core_rst_n`` rises, a candidate at the first or second ``core_clk`` edge is ignored and
  one at the fourth edge or later is seen (the third is left open). The fitter enable is off
  after a core reset, so such a candidate is dropped and counted until firmware sets it.
* While the core is in reset the register port gives no acknowledge. A request still held when
  the core leaves reset is served once.
* After ``reg_rst_n`` rises, a request is taken at the third ``reg_clk`` edge after the release
  at the earliest (the fourth when the release misses the setup time of the first), once the
  core's half of the handshake is idle. The access bound of the interface document, section
  Register port, counts from that edge.
* Table contents are undefined at power-up and survive both resets. A core reset during BIST
  stops it and leaves the tables undefined.
* While ``test_mode`` is high each reset comes straight from its pin. Both are held high during
  shift, as in the gate-level shift simulation.

The interface document, section Resets, gives the outcome of every reset case.

Port budgets
------------

The budgets below are those of the constraints, with every input driven by an ``sg13g2_buf_4``
and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Delay max / min (ns)
   * - ``cand_valid``, ``cand_data`` (in)
     - ``func``, ``mbist``
     - ``core_clk``
     - 3.3 / 0.0
   * - ``trk_valid``, ``trk_data`` (out)
     - ``func``, ``mbist``
     - ``core_clk``
     - 2.9 / 0.0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` (in)
     - ``func``, ``mbist``
     - ``reg_clk``
     - 25.0 / 0.0
   * - ``reg_ack``, ``reg_err``, ``reg_rdata`` (out)
     - ``func``, ``mbist``
     - ``reg_clk``
     - 25.0 / 0.0
   * - ``scan_in``, ``scan_out``
     - ``func``, ``mbist``
     - ``core_clk``
     - 3.65 / 0.0
   * - ``scan_in[8g+i]``, ``scan_out[8g+i]``
     - ``shift``, ``capture``
     - ``scan_clkg``
     - 20.0 / 0.0
   * - candidate, track and register-port ports
     - ``shift``, ``capture``
     - scan clock of the group that holds the port's registers
     - 20.0 / 0.0
   * - ``core_rst_n``, ``reg_rst_n``
     - all
     - none
     - 7.3 maximum delay, no hold check

``test_mode`` and ``scan_en`` are static in each mode. ``test_mode`` is low in ``func`` and
``mbist`` and high in ``shift`` and ``capture``, and ``scan_en`` is high in ``shift`` only.

The constraints source the sign-off command's helper (``/opt/signoff/sdc.tcl``) for the mean
clock arrival. A chip session without it can give the same budgets against the clock pins once
the block's insertion delay is added.

Scan
----

Every flop is a scan flop except the first stages of the four synchronizers. The flops are
stitched after placement into 32 chains in four groups. Chains 8g to 8g+7 form group g, enter at
``scan_in[8g+i]``, leave at ``scan_out[8g+i]`` and shift on ``scan_clkg``. The chains do not
invert. In the fifteenth pass they hold 9,041 flops, 279 to 285 a chain.

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Clock
     - Shift edge in the 40 ns period
   * - 0
     - 0 to 7
     - ``scan_clk0``
     - 0 ns
   * - 1
     - 8 to 15
     - ``scan_clk1``
     - 10 ns
   * - 2
     - 16 to 23
     - ``scan_clk2``
     - 20 ns
   * - 3
     - 24 to 31
     - ``scan_clk3``
     - 30 ns

The register domain shifts in group 3. The protocol is:

* ``test_mode`` high for the whole test. The clock multiplexers then pass the scan clocks, the
  clock gates are held open, the resets come from their pins, and every SRAM macro is held idle.
* Shift with ``scan_en`` high and ``core_rst_n`` and ``reg_rst_n`` high, each group clocked on
  its own phase. Counted from the group clock's mean arrival at the registers, a chain's
  ``scan_in`` may change at a rising edge and must be stable 20 ns after it, and its
  ``scan_out`` changes at the edge and is stable from 20 ns after it until the next edge. The
  gate-level shift simulation drives ``scan_in`` and samples ``scan_out`` 20 ns after each
  rising edge of the group's clock.
* Capture with ``scan_en`` low and all four scan clocks on one waveform at 25 MHz, so capture
  paths between groups are single-cycle paths.

The SRAM macros are idle in both test modes and are covered by MBIST instead. The gate-level
shift simulation passed every chain of the fifteenth pass's final netlist, with every macro idle
throughout.

MBIST
-----

MBIST runs March C- on all fourteen macros in parallel at ``core_clk`` speed through their BIST
ports. Firmware runs it through the register port (control page, kind 4):

#. Write 1 to ``BIST_CTRL`` (``0x4003``), or 3 to invert the expected data and check the fail
   path. The fitter enable clears, ``STATUS`` shows busy, and the done, failed and result bits
   clear.
#. The block waits until the last accepted candidate has left the pipeline, switches the macros
   to their BIST ports and runs ``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0);
   up(r0)``.
#. Poll ``STATUS`` (``0x4004``) until bit 0 (busy) clears. Bit 1 is then set (done), and bit 2
   is set if any macro failed.
#. Read ``BIST_RESULT`` (``0x4005``). Bit n is set when macro n failed, where macros 0 to 2 are
   ``u_lr0`` to ``u_lr2``, 3 to 7 ``u_drift0`` to ``u_drift4``, 8 to 12 ``u_geom0`` to
   ``u_geom4`` and 13 is ``u_arc``. With the invert bit every macro must fail.
#. Load all 4,864 table words again, because BIST leaves March data in every table, and then
   set ``CTRL`` bit 0 (``0x4001``) to enable the fitter.

While BIST is pending or running, candidates are dropped and counted, and a table access or a
``CTRL`` write returns ``reg_err``. A second start is ignored. The gate-level MBIST check passed
on the fifteenth pass's final netlist, with all fourteen macros passing, and all failing with the
invert bit. The interface document, section Control page, defines the registers and gives the
length of a run.

Known limits
------------

``signoff`` passes every check of the block in the fifteenth pass (SIGNOFF PASS with
``--release``), and so do the project's own checks, utilization among them (53.64 % against 52
to 54 %). These items are open, each listed in the README, section Status:

* Global routing ends with 21 overflows in 20 gcells, which the detailed router clears.
* drc runs with the SRAMs as the kit's black boxes and no density check.
* The cell count is more than twice the plan's estimate.

The views themselves have these limits:

* The timing models cover functional operation only (``test_mode`` and ``scan_en`` low). Timing
  of the test modes at chip level needs the netlist with its SPEF and the ``shift`` and
  ``capture`` constraints.
* The timing models list ``VDD`` and ``VSS`` as plain input pins without timing.
* The SPEF files of the three corners come from one extraction model.
