Aquifer-TF interface
====================

The fitter has three interfaces: the candidate input from the track finder and
the track output to the trigger, both on ``core_clk``, and a register port on
``reg_clk`` through which firmware loads the calibration tables and controls
the block. Scan and test pins complete the port list. Arithmetic and number
formats are those of the specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 137 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``cand_valid``
     - in
     - 1
     - core_clk
     - west
     - a candidate is on ``cand_data``
   * - ``cand_data``
     - in
     - 232
     - core_clk
     - west
     - candidate word
   * - ``trk_valid``
     - out
     - 1
     - core_clk
     - east
     - a track is on ``trk_data``
   * - ``trk_data``
     - out
     - 104
     - core_clk
     - east
     - track word
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, 20 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register-domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - north
     - request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - north
     - write when high
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - north
     - acknowledge
   * - ``reg_err``
     - out
     - 1
     - reg_clk
     - north
     - error, valid with ``reg_ack``
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - north
     - read data, valid with ``reg_ack``
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - north
     - scan clocks of groups 0 to 3
   * - ``scan_in``
     - in
     - 32
     - scan_clkN
     - north
     - chain inputs; chains 8g to 8g+7 form group g
   * - ``scan_out``
     - out
     - 32
     - scan_clkN
     - north
     - chain outputs
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - shift when high
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - scan clocks and pin resets in use when high

Candidate word
--------------

A candidate is taken when ``cand_valid`` is high at a rising edge of
``core_clk``. There is no backpressure.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[24s+7 : 24s]``
     - segment ID of superlayer ``s`` (``s = 0 .. 8``), address of its geometry table
   * - ``[24s+15 : 24s+8]``
     - hit pattern of superlayer ``s``, address of its LR table
   * - ``[24s+23 : 24s+16]``
     - drift time of superlayer ``s``, address of its drift table
   * - ``[224:216]``
     - hit mask, bit ``s`` set when superlayer ``s`` has a hit
   * - ``[231:225]``
     - tag, returned with the track

Superlayers 0, 2, 4, 6 and 8 are axial, 1, 3, 5 and 7 stereo.

A candidate is accepted when the fitter is enabled, BIST is not running or
pending, and no candidate was accepted in the five cycles before it. Any other
candidate is dropped and counted in ``DROPPED``. A dropped candidate has no
effect on the candidates in flight.

Track word
----------

Every accepted candidate gives exactly one track, with ``trk_valid`` high for
one cycle. The output register that drives ``trk_valid`` loads at the 54th
``core_clk`` edge after the edge that took the candidate into the input
register, for every candidate. Tracks leave in the order
of their candidates. ``trk_data`` holds its last value while ``trk_valid`` is
low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[6:0]``
     - tag
     - as received
   * - ``[15:7]``
     - hit mask
     - as received
   * - ``[31:16]``
     - curvature ``kappa``
     - signed, LSB ``2**-18`` 1/cm, positive for a centre on the left of the
       track direction
   * - ``[47:32]``
     - ``phi0``
     - signed, LSB ``2**-14`` rad from the quadrant centre
   * - ``[63:48]``
     - ``z0``
     - signed, LSB 1/16 cm
   * - ``[79:64]``
     - cot theta
     - signed, LSB ``2**-14``
   * - ``[91:80]``
     - 2D residual
     - unsigned, saturates at 4094; 4095 marks a degenerate circle
   * - ``[103:92]``
     - 3D residual
     - unsigned, saturates at 4094; 4095 marks a degenerate line fit

A circle is degenerate with fewer than two axial hits or a determinant below
``D_MIN``; its curvature and ``phi0`` are then zero. The line fit is degenerate
when the circle is, with fewer than two stereo hits, or with a determinant
below ``D_MIN``; ``z0`` and cot theta are then zero. Results that do not fit
their field saturate. A datapath narrower than 16 bits fills the curvature,
``phi0`` and cot theta fields from the top, so at ``FIT_WIDTH`` 14 the two
lowest bits of each are always zero.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The master drives
``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``, and holds all
four until it sees ``reg_ack``. The block raises ``reg_ack`` with ``reg_err``
and, for a read, ``reg_rdata``. The master then drops ``reg_req`` and the block
drops ``reg_ack``. The next request may start once ``reg_ack`` is low.
``reg_rdata`` and ``reg_err`` are valid while ``reg_ack`` is high, and keep
their values while ``reg_ack`` is low; a register-domain reset clears them.
For a write, and for an access with ``reg_err``, ``reg_rdata`` is zero.

``reg_clk`` may run slower than 20 MHz and may pause between any two edges. An
access then waits for it.

Counted from the ``reg_clk`` edge that takes the request (the first that
samples ``reg_req`` high once the register side is out of reset), ``reg_ack``
rises by the fifth ``reg_clk`` edge at the rated clocks (137 MHz and 20 MHz),
and a slower ``reg_clk`` needs no more edges. The bound allows every crossing
path its full 7.3 ns and a late resolution in both synchronizers:

* the request reaches the core within 7.3 ns and is captured at most four core
  cycles later (one edge for the late resolution, two synchronizer stages and
  the capture), by 36.5 ns;
* a table access takes at most eleven core cycles from the capture to the
  acknowledge (decode, up to four cycles of wait for a free cycle of the macro,
  and the read with its return from the macro rows, as under Read-back), so
  the acknowledge is loaded by 116.8 ns and reaches the register side by
  124.1 ns;
* the third ``reg_clk`` edge (150 ns) samples it, the fourth passes it through
  the second synchronizer stage, and the fifth raises ``reg_ack``.

With no candidate in the pipeline a table access takes seven core cycles, the
acknowledge reaches the register side by 94.9 ns, and ``reg_ack`` rises at the
fourth edge counted from the same edge that takes the request.

``reg_err`` is set, and nothing changes, for an unmapped address, a write to a
read-only register, a table access while BIST is pending or running, and a
write of ``CTRL`` while BIST is pending or running.

Address map
-----------

Addresses are 16-bit word addresses. Each access moves 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - ``[15:12]``
     - kind: 0 LR, 1 drift, 2 geometry, 3 arc length, 4 control; others unmapped
   * - ``[11:9]``
     - table: LR 0 to 2, drift 0 to 4, geometry 0 to 4, arc 0, control 0; others unmapped
   * - ``[8]``
     - half of a geometry word (0: bits 31:0, 1: bits 63:32); must be 0 for other kinds
   * - ``[7:0]``
     - entry

The fourteen tables have 256 entries each. A geometry entry is 64 bits wide and
takes two addresses, so the tables fill nineteen ranges of 256 words, listed
below with the control page. Every other address is unmapped. The entry of a
table is the candidate field that the datapath reads it with: the hit pattern,
drift time or segment ID of the superlayer, or for the arc table the curvature
code ``min(255, |kappa| >> (W-12))`` of the specification.

.. list-table:: Tables
   :header-rows: 1

   * - Addresses
     - Table
     - Macro
     - Entry
     - Word
   * - ``0x0000`` to ``0x00FF``
     - LR 0
     - ``u_lr0``
     - hit pattern
     - ``[3:0]`` SL0, ``[7:4]`` SL2, ``[11:8]`` SL4, ``[15:12]`` SL6
   * - ``0x0200`` to ``0x02FF``
     - LR 1
     - ``u_lr1``
     - hit pattern
     - ``[3:0]`` SL8, ``[15:4]`` unused
   * - ``0x0400`` to ``0x04FF``
     - LR 2
     - ``u_lr2``
     - hit pattern
     - ``[3:0]`` SL1, ``[7:4]`` SL3, ``[11:8]`` SL5, ``[15:12]`` SL7
   * - ``0x1000`` to ``0x10FF``
     - drift 0
     - ``u_drift0``
     - drift time
     - ``[15:0]`` SL0, ``[31:16]`` SL2
   * - ``0x1200`` to ``0x12FF``
     - drift 1
     - ``u_drift1``
     - drift time
     - ``[15:0]`` SL4, ``[31:16]`` SL6
   * - ``0x1400`` to ``0x14FF``
     - drift 2
     - ``u_drift2``
     - drift time
     - ``[15:0]`` SL8, ``[31:16]`` unused
   * - ``0x1600`` to ``0x16FF``
     - drift 3
     - ``u_drift3``
     - drift time
     - ``[15:0]`` SL1, ``[31:16]`` SL3
   * - ``0x1800`` to ``0x18FF``
     - drift 4
     - ``u_drift4``
     - drift time
     - ``[15:0]`` SL5, ``[31:16]`` SL7
   * - ``0x2000`` to ``0x20FF``
     - geometry 0, half 0
     - ``u_geom0``
     - segment ID
     - ``[31:0]`` SL0
   * - ``0x2100`` to ``0x21FF``
     - geometry 0, half 1
     - ``u_geom0``
     - segment ID
     - ``[31:0]`` SL2
   * - ``0x2200`` to ``0x22FF``
     - geometry 1, half 0
     - ``u_geom1``
     - segment ID
     - ``[31:0]`` SL4
   * - ``0x2300`` to ``0x23FF``
     - geometry 1, half 1
     - ``u_geom1``
     - segment ID
     - ``[31:0]`` SL6
   * - ``0x2400`` to ``0x24FF``
     - geometry 2, half 0
     - ``u_geom2``
     - segment ID
     - ``[31:0]`` SL8
   * - ``0x2500`` to ``0x25FF``
     - geometry 2, half 1
     - ``u_geom2``
     - segment ID
     - ``[31:0]`` unused
   * - ``0x2600`` to ``0x26FF``
     - geometry 3, half 0
     - ``u_geom3``
     - segment ID
     - ``[31:0]`` SL1
   * - ``0x2700`` to ``0x27FF``
     - geometry 3, half 1
     - ``u_geom3``
     - segment ID
     - ``[31:0]`` SL3
   * - ``0x2800`` to ``0x28FF``
     - geometry 4, half 0
     - ``u_geom4``
     - segment ID
     - ``[31:0]`` SL5
   * - ``0x2900`` to ``0x29FF``
     - geometry 4, half 1
     - ``u_geom4``
     - segment ID
     - ``[31:0]`` SL7
   * - ``0x3000`` to ``0x30FF``
     - arc
     - ``u_arc``
     - curvature code
     - ``[7:0]`` SL1, ``[15:8]`` SL3, ``[23:16]`` SL5, ``[31:24]`` SL7
   * - ``0x4000`` to ``0x4006``
     - control page
     - none
     - register
     - see Control page

Each superlayer has one field in each of its LR, drift and geometry tables, and
a stereo superlayer also has one in the arc table:

.. list-table:: Fields
   :header-rows: 1

   * - Table
     - Bits
     - Content
   * - LR
     - 4
     - ``[1:0]`` weight code (weight 1, 2, 4 or 8), ``[2]`` left flag, ``[3]`` ignored
   * - drift
     - 16
     - drift angle ``d``
   * - geometry, axial superlayer
     - 32
     - ``[15:0]`` wire ``u``, ``[31:16]`` wire ``v``
   * - geometry, stereo superlayer
     - 32
     - ``[15:0]`` wire azimuth at z = 0, ``[31:16]`` ``kz``
   * - arc
     - 8
     - unsigned offset of the arc length from the superlayer's radius

Scales and signs are those of the specification. LR words are 16 bits: bits
31:16 of a write are ignored and read as zero. Unused fields are stored and
read back like the others, and no superlayer reads them.

Loading
~~~~~~~

Table contents are undefined at power-up and survive both resets. BIST
overwrites them. Firmware loads the tables with the fitter disabled, so no
candidate reads a table while it is loaded:

* After power-up, every word of every table is written (19 ranges of 256, 4,864
  writes), in any order, and ``CTRL`` bit 0 is set once the last write has its
  ``reg_ack``.
* A core reset keeps the tables and clears the enable, so only ``CTRL`` is
  written again. A core reset during BIST stops it and leaves the tables
  undefined, so they are loaded again as after power-up.
* A register reset keeps the tables and the enable. A write that the reset
  interrupted has landed whole or not at all, so firmware writes that word
  again.
* BIST clears the enable and leaves the last March data in every table. Once
  ``STATUS`` shows BIST no longer busy, all 4,864 words are written again
  before the enable is set. Table writes while BIST is busy get ``reg_err``.

A table can also be written while candidates are accepted, with the outcome
given under Ordering and collisions. A field never spans two words, so a
candidate never sees half of a field, but it can see the new word of one table
and the old word of another. Changes that must reach the candidates together
are therefore written with the enable clear.

Read-back
~~~~~~~~~

A read returns the word as written, with bits 31:16 of an LR word zero. Reads
and writes of a table take the access time given under Register port. Counted
from the ``core_clk`` edge that captures the request in the core, a table
access to a free macro loads these registers in turn:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - table request, after the decode
   * - 2
     - macro pin registers
   * - 3
     - macro, which starts the read or write
   * - 4
     - capture register
   * - 5
     - read word of the macro's row
   * - 6
     - read word in the register core
   * - 7
     - acknowledge, error flag and read data

The access is issued only in a cycle in which the datapath does not read the
macro, so a candidate in the pipeline can delay edges 2 to 7 by up to four
edges. With no candidate in the pipeline the acknowledge is loaded 7 core
cycles after the capture. A write is in the macro by then.

Control page
------------

Kind 4, table 0, half 0.

.. list-table::
   :header-rows: 1

   * - Entry
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4154_4601
     - identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0: fitter enable
   * - 0x02
     - ``DROPPED``
     - RW
     - 0
     - bits 15:0: dropped candidates, saturating at 0xFFFF; any write clears it
   * - 0x03
     - ``BIST_CTRL``
     - RW
     - 0
     - bit 0: start (write 1; reads 0); bit 1: invert the expected data
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bit 0: BIST busy (pending or running); bit 1: BIST done; bit 2: BIST
       failed (any macro); bit 3: an accepted candidate is between its input
       register and the output register that holds its track (cycles 0 to 54)
   * - 0x05
     - ``BIST_RESULT``
     - RO
     - 0
     - bit ``n`` set when macro ``n`` failed: 0 ``u_lr0``, 1 ``u_lr1``,
       2 ``u_lr2``, 3 to 7 ``u_drift0`` to ``u_drift4``, 8 to 12 ``u_geom0``
       to ``u_geom4``, 13 ``u_arc``
   * - 0x06
     - ``WIDTH``
     - RO
     - ``FIT_WIDTH``
     - datapath width

Other entries of the control page are unmapped. Unused bits read as zero. The
control page is in the core domain, so ``core_rst_n`` sets it to the values in
the Reset column and ``reg_rst_n`` leaves it unchanged.

A control-page access is served at the first ``core_clk`` edge after its
capture. A read samples the register at that edge, and a ``CTRL`` write takes
effect there, so the candidate captured at that edge is the first to see the
new enable. A BIST start clears the enable at the same edge, and BIST turns
busy one edge later. A ``DROPPED`` clear acts one edge later, so the count
restarts with the candidate captured at that edge.

A write of 1 to ``BIST_CTRL`` bit 0 while BIST is idle starts BIST: the fitter
enable clears, ``STATUS`` shows busy, and the done, failed and result bits
clear. While BIST is busy a start is ignored. When the last accepted candidate
has left the pipeline the macros switch to their BIST ports and March C- runs.
At the end the macros return to their functional ports, busy clears and done
sets. With the pipeline empty, BIST is busy for 2,569 core cycles: one to see
the pipeline empty, three of entry, 2,560 operations and five of exit.
``STATUS`` bit 2 and the ``BIST_RESULT`` bits are set as soon as a macro's
comparator finds a mismatch, and are final once done is set. The invert bit is
taken when BIST starts; a write of ``BIST_CTRL`` while BIST is busy changes only
the stored bit. The tables then hold the last March data, so firmware reloads
them before setting the enable again.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register access to a table that the datapath reads in the same cycle
     - the datapath read goes first; the register access takes the first
       free cycle of that macro, at most four cycles later
   * - register write of an entry that candidates read
     - a candidate whose read of that table comes after the write sees the
       new value; one whose read comes before sees the old value. The two
       never share a cycle
   * - candidate less than six cycles after the last accepted one
     - dropped and counted
   * - candidate while the fitter is disabled, or BIST is pending or running
     - dropped and counted
   * - table access while BIST is pending or running
     - ``reg_err``, no effect
   * - ``CTRL`` write while BIST is pending or running
     - ``reg_err``, no effect
   * - start while BIST is busy
     - ignored, acknowledged without error
   * - enable cleared while candidates are in flight
     - the candidates in flight complete; later ones are dropped

Resets
------

Each reset acts on its own domain only. Both must be held low for at least
four cycles of their own clock while that clock runs. After power-up,
``core_rst_n`` is released only after ``reg_rst_n`` has been held low for four
running ``reg_clk`` cycles. Until the register reset has acted, the request
register of the register side holds its power-up value, and if that is high the
core serves an access with undefined address, data and direction as soon as it
leaves reset.

A reset takes effect at the third edge of its clock after the pin falls, or at
the fourth when the fall misses the setup time of the first. Until then the
domain runs on, so a track or an acknowledge due at the first two edges still
leaves.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - candidates in flight are lost and no track leaves; the enable, the
       dropped counter and BIST clear (a BIST in progress stops, the tables
       are then undefined); table contents are kept
   * - ``core_rst_n`` low with an access already served by the core
     - the access completes with its data and ``reg_ack`` rises, even while
       the core is in reset; the request is not served a second time
   * - ``core_rst_n`` low with an access not yet served
     - no acknowledge while the core is in reset; a request still held when
       the core leaves reset is then served once
   * - first core cycle after ``core_rst_n`` release
     - a candidate sampled at the first or second ``core_clk`` edge after the
       release is ignored, and one at the fourth edge or later is seen (the
       third is left open); the enable is off, so a seen candidate is dropped
       and counted
   * - ``reg_rst_n`` low
     - ``reg_ack`` falls and a request in progress is dropped on the register
       side; the core finishes an access it has already begun, with the
       address and data that it was given, and releases its half of the
       handshake
   * - first ``reg_clk`` cycle after ``reg_rst_n`` release
     - a request is taken at the third ``reg_clk`` edge after the release at
       the earliest (the fourth when the release misses the setup time of the
       first), once the core's half of the handshake is idle
