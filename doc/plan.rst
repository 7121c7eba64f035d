Aquifer-TF specification
========================

Aquifer-TF is the 2D and 3D track fitter of the Level-1 drift-chamber trigger.
Each of the four trigger chips carries one copy, serving one azimuth quadrant.
The fitter takes a track candidate from the track finder at most once every six
cycles of the 137 MHz core clock, fits a circle through the beam line to the
five axial superlayers and a straight line in (s, z) to the four stereo
superlayers, and returns one track word for every accepted candidate exactly
54 cycles after the candidate entered the input register.

Calibration lives in fourteen single-port SRAM macros that firmware loads
through a 20 MHz register port. Memory BIST tests every macro at speed through
the macro's own BIST port. The block is flat, in IHP SG13G2, with signal
routing up to TopMetal1.

What is seen at the ports and in the registers is specified in the interface
document (doc/interface.rst). This document gives the arithmetic, the pipeline,
the clocking and the floorplan.

Requirements summary
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock
     - 137 MHz (7.30 ns); register port 20 MHz; scan shift 25 MHz; all asynchronous
   * - Uncertainty
     - 220 ps setup, 50 ps hold
   * - Corners
     - slow (1.08 V, 125 C) for setup and hold, fast (1.32 V, -40 C) for hold
   * - Modes
     - ``func``, ``mbist``, ``shift``, ``capture`` (25 MHz)
   * - Throughput
     - one candidate every six cycles, 22.8 million per second
   * - Latency
     - constant, at most 56 cycles; the design gives 54
   * - I/O budgets
     - ``cand_*`` 3.3 ns input delay (west), ``trk_*`` 2.9 ns output delay (east),
       register and scan ports half their clock period (north)
   * - Scan
     - 32 chains within 5 % of each other, four groups of eight, no group over 30 %
       of the scan flops, shift edges at 0, 10, 20 and 30 ns of the 40 ns period
   * - Outline
     - 1.6:1 rectangle, long side west to east, 53 % utilization
   * - Supply
     - five taps per rail from TopMetal2, static drop within 2 % at 1.25 times the load
   * - Hold buffers
     - under 10 % of cell area

Number formats
--------------

``W`` is the parameter ``FIT_WIDTH`` (16, allowed 14 to 18). Every quantity of
the fit is a two's-complement integer. The notation below is exact:

* ``x >>> k`` is an arithmetic right shift (floor division by ``2**k``).
* ``sat(x, n)`` clamps ``x`` to the signed ``n``-bit range.
* ``rs(f)`` resizes a 16-bit table field ``f`` to ``W`` bits: ``f << (W-16)``
  for ``W >= 16``, ``f >>> (16-W)`` for ``W < 16``.
* ``rnd16(x)`` converts a ``W``-bit result to its 16-bit field:
  ``sat((x + 2**(W-17)) >>> (W-16), 16)`` for ``W > 16``, ``x`` for ``W = 16``
  and ``x << (16-W)`` for ``W < 16``.

Physical scales, which firmware uses to fill the tables:

.. list-table::
   :header-rows: 1

   * - Quantity
     - LSB in the datapath
     - Field LSB
   * - conformal coordinate ``u``, ``v``, curvature ``kappa``
     - ``2**-(W+2)`` 1/cm
     - ``2**-18`` 1/cm
   * - angle (``phi``, drift angle ``delta``)
     - ``2**-(W-2)`` rad
     - ``2**-14`` rad
   * - slope (``m``, cot theta)
     - ``2**-(W-2)``
     - ``2**-14``
   * - length (arc length ``s``, ``z``, ``z0``)
     - 1/16 cm
     - 1/16 cm
   * - stereo factor ``kz`` (radius over tan of the stereo angle)
     - 1/16 cm per rad
     - 1/16 cm per rad

Angles are measured from the centre of the quadrant, so a track inside the
quadrant has ``|phi0| < pi/4``.

Hits
----

Superlayer ``s`` contributes a hit when bit ``s`` of the hit mask is set.
Superlayers 0, 2, 4, 6 and 8 are axial, 1, 3, 5 and 7 stereo. For every
superlayer the table unit reads:

* the left-right field ``L`` (4 bits) of the LR table at the hit pattern.
  ``L[1:0]`` is the weight code, giving the weight ``w = 1 << L[1:0]``.
  ``L[2]`` set means the hit lies on the left, so the drift angle is negative.
  ``L[3]`` is ignored.
* the drift field ``d`` (16 bits) of the drift table at the drift time:
  ``delta = L[2] ? -rs(d) : rs(d)``.
* the geometry field ``g`` (32 bits) of the geometry table at the segment ID.
  For an axial superlayer ``g[15:0]`` is the wire's ``u`` and ``g[31:16]`` its
  ``v``. For a stereo superlayer ``g[15:0]`` is the wire's azimuth ``phi_w`` at
  z = 0 and ``g[31:16]`` is ``kz`` (taken at 16 bits, not resized).

Axial hit position (wire-position correction and conformal coordinates, a
first-order rotation by the drift angle)::

    u = sat(rs(g[15:0])  - ((rs(g[31:16]) * delta + H) >>> (W-2)), W)
    v = sat(rs(g[31:16]) + ((rs(g[15:0])  * delta + H) >>> (W-2)), W)

``H = 2**(W-3)`` rounds the product to the nearest LSB. Every scaled product
below that feeds a result is rounded the same way, because truncation alone
biased the curvature by about two LSB in trials of the reference model.

Normal equations
----------------

Both fits accumulate five sums over the hits that are present, each ``2W``
bits wide. For a hit with coordinates ``(x, y)`` and weight code ``k``::

    S0  += 1 << k
    Sx  += x << k
    Sy  += y << k
    Sxx += (x * x << k) >>> 5
    Sxy += (x * y << k) >>> 5

Each term is shifted before it is added. With at most five hits of weight 8 and
``|x|, |y| <= 2**(W-1)`` no sum overflows ``2W`` bits. The circle uses
``(x, y) = (u, v)``, the line ``(x, y) = (s, z)``. The hits themselves are
kept until the fit is solved, for the residual.

The accumulator is the one loop of the datapath. Its operand select (load the
first hit, add the later ones, zero for an absent hit) comes straight from
registers, so the loop holds one adder and one 2:1 multiplexer.

Line solve
----------

Both fits solve ``y = a*x + b`` from their sums with the same steps::

    D  = S0*Sxx - ((Sx*Sx) >>> 5)
    Na = S0*Sxy - ((Sx*Sy) >>> 5)
    Nb = Sxx*Sy - Sx*Sxy

The fit is degenerate when it has fewer than two hits, or when ``D < 16``
(threshold ``D_MIN``). ``D`` then never reaches the reciprocal, the fit's
parameters are zero and its residual field is all ones.

Otherwise let ``e`` be the bit length of ``D`` (``2**(e-1) <= D < 2**e``) and
``sh = e - W``. ``D``, ``Na`` and ``Nb`` are normalized by the same shift,
right by ``sh`` when ``sh >= 0`` (arithmetic) and left by ``-sh`` otherwise::

    dn  = D  normalized                (2**(W-1) <= dn < 2**W)
    na  = sat(Na normalized, W+3)
    nb  = sat(Nb normalized, 2W+2)

Reciprocal, ``r`` close to ``2**(2W) / dn``. The seed table has 128 entries,
``SEED[i] = floor(2**17 / (257 + 2*i))``, indexed by the seven bits of ``dn``
below its leading one, and one Newton step follows::

    i   = (dn >> (W-8)) & 127
    r0  = SEED[i] << (W-8)
    t   = dn * r0
    q   = (2**(2W+1) - t) >> W
    r   = min((r0 * q) >> W, 2**(W+1))

Parameters::

    a    = sat((na * r + 2**(W+1)) >>> (W+2), W)
    b    = sat((nb * r + 2**(2W-1)) >>> (2W), W)

``a`` has ``W-2`` fraction bits; ``b`` has the units of ``y``.

The residual is summed over the hits that are present, after the solve::

    e    = y - ((a * x + H) >>> (W-2)) - b
    chi  = sum of (sat(E(e), 12) ** 2) << k

``E`` scales ``e`` to the field: for the line fit ``E(e) = e``; for the circle
``E(e) = e >>> (W-16)`` when ``W >= 16`` and ``e << (16-W)`` otherwise. The
short form ``Syy - a*Sxy - b*Sy`` was dropped because it is exact only at the
exact solution: with ``a`` and ``b`` rounded to ``W`` bits its error is larger
than the residual itself.

Circle
------

The circle through the beam line is a straight line ``v = m*u + c`` in
conformal coordinates. The circle solver runs the line solve on the axial sums,
which gives ``m`` (``a``) and ``c`` (``b``), and turns them into the track's
azimuth at the beam line and its curvature. Because ``m = Na/D``, the azimuth
comes from a CORDIC in vectoring mode on the normalized pair ``(dn, na')``,
where ``na' = sat(na, W+2)``, without waiting for the reciprocal. A second
vector, started at ``(KC, 0)`` and turned by the same micro-rotations, ends at
``cos(phi0)`` in ``W-2`` fraction bits.

CORDIC registers are ``W+4`` bits. ``X = dn``, ``Y = na'``, ``Z = 0``,
``P = KC``, ``Q = 0``; for ``i = 0 .. W-1``, with ``d = +1`` when ``Y >= 0``
and ``-1`` otherwise::

    X, Y = X + d*(Y >>> i), Y - d*(X >>> i)
    P, Q = P + d*(Q >>> i), Q - d*(P >>> i)
    Z    = Z + d*A[i]

Both pairs update from their old values. The constants are
``A[i] = round(atan(2**-i) * 2**(W-2))`` and
``KC = round(2**(W-2) / K)`` with ``K = prod(sqrt(1 + 2**(-2i)), i < W)``.

Results::

    phi0   = sat(Z, W)
    cosphi = P
    kappa  = sat((c * cosphi + 2**(W-4)) >>> (W-3), W)
    res2d  = min(4094, chi)

``kappa`` is signed. A degenerate circle gives ``kappa = phi0 = 0`` and
``res2d = 4095``.

Stereo hits
-----------

The arc-length table is read once for each candidate, at the curvature code
``min(255, |kappa| >> (W-12))``. Its 32-bit word holds four 8-bit offsets
``off[j]``, one for each stereo superlayer (``j = 0 .. 3`` for superlayers 1,
3, 5 and 7), so that the arc length from the beam line to the superlayer is::

    s[j] = R[j] + off[j]        R = 480, 816, 1152, 1488   (30, 51, 72, 93 cm)

The circle's azimuth at stereo superlayer ``j`` is
``phi0 + kappa * s[j] / 2``, and the stereo wire is displaced from it by an
angle proportional to ``z``::

    phih = rs(g[15:0]) + delta
    dphi = phih - phi0 - ((kappa * s[j] + 2**8) >>> 9)
    z[j] = sat((dphi * kz + H) >>> (W-2), W)

Line fit
--------

The line fit runs the line solve on the stereo sums with ``x = s`` and
``y = z``, which gives cot theta (``a``) and ``z0`` (``b``)::

    res3d = min(4094, chi >> 4)

The line fit is degenerate when the circle is degenerate, when it has fewer
than two stereo hits, or when its ``D < 16``. It then gives
``z0 = cot theta = 0`` and ``res3d = 4095``.

Track word
----------

The output unit assembles the 104-bit word of the interface document from
``rnd16(kappa)``, ``rnd16(phi0)``, ``sat(z0, 16)``, ``rnd16(cot theta)``,
``res2d`` and ``res3d``, together with the candidate's tag and hit mask.

Pipeline
--------

Cycle ``k`` is the ``k``-th clock cycle after the candidate was captured in the
input register (cycle 0). A value "at cycle k" is held in a register during
cycle ``k``. Every multiplier is split over two pipeline stages: its operands
are registered at cycle ``t`` and its product is at cycle ``t+2``. A unit may
use one multiplier up to six times for one candidate, in different cycles,
because candidates are at least six cycles apart.

The accept decision is made in cycle 0 from the input register. An accepted
candidate is copied into the candidate register and starts a one-bit valid
pipeline, which tells every stage when its candidate is present.

.. list-table:: Cycle table
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - input
     - input register, accept or drop
   * - 1 to 5
     - table unit
     - candidate register; axial hit ``h`` (superlayer ``2h``) addresses its LR,
       drift and geometry tables in cycle ``1+h``; stereo fields written to the slot ring
   * - 4 to 13
     - axial unit
     - read data of hit ``h`` at ``4+h``; rotation products issued at ``4+h``,
       ``u`` and ``v`` at ``6+h`` (also sent to the circle solver's hit ring);
       ``u*u`` and ``u*v`` issued at ``6+h``, terms at ``8+h``; sums after hit
       ``h`` at ``9+h``, all five at 13
   * - 14 to 21
     - circle solver
     - sums registered at 14; ``S0*Sxx``, ``S0*Sxy`` (small multipliers) and
       ``Sx*Sx`` issued at 14, ``Sx*Sy`` at 15, ``Sxx*Sy`` at 16, ``Sx*Sxy`` at 17
       (moment multiplier); ``D`` at 17, bit length and degenerate flag at 18,
       ``dn`` and ``na`` at 19, ``Nb`` at 20, ``nb`` at 21
   * - 19 to 25
     - circle solver
     - CORDIC in cycles 19 to 24; ``phi0`` and ``cos(phi0)`` at 25
   * - 20 to 25
     - circle solver
     - reciprocal multiplier: seed at 20, ``dn*r0`` issued at 20 (``q`` at 22),
       ``r0*q`` at 22 (``r`` at 24), ``nb*r`` at 24 (``c`` at 26), ``na*r`` at 25
       (``m`` at 27)
   * - 26 to 37
     - circle solver
     - ``c*cos(phi0)`` issued at 27 (``kappa`` at 29); residual replay of hit
       ``i`` from the hit ring: ``m*u`` issued at ``27+i``, ``e`` at ``30+i``,
       ``e*e`` (12 bits, one stage) at ``31+i``, ``chi`` at 36, ``res2d`` at 37
   * - 29 to 32
     - table unit
     - stereo hit ``j`` (superlayer ``2j+1``) addresses its LR, drift and
       geometry tables in cycle ``29+j``; the arc table is addressed in cycle 29
       from ``kappa``
   * - 32 to 43
     - stereo unit
     - arc word and stereo read data of hit ``j`` at ``32+j``; ``s[j]`` formed
       and ``kappa*s[j]`` issued at ``32+j``; ``phih - phi0`` at ``34+j``;
       ``dphi`` at ``35+j``; ``dphi*kz`` issued at ``35+j``, ``z[j]`` at ``37+j``
       (also kept with ``s[j]`` for the residual); ``s*s`` issued at ``32+j``;
       ``s*z`` issued at ``37+j``; ``s`` sums at 38, ``z`` sums at 43
   * - 38 to 48
     - line fit
     - ``S0*Sss`` and ``Ss*Ss`` (determinant multipliers) issued at 38; ``D`` at 40,
       bit length and normalization in one stage, ``dn`` at 42; seed at 43;
       ``dn*r0`` issued at 43, ``r0*q`` at 45, ``r`` at 47
   * - 43 to 48
     - line fit
     - ``S0*Ssz`` and ``Ss*Sz`` issued at 43, ``Sss*Sz`` at 44, ``Ss*Ssz`` at 45
       (moment multiplier); ``na`` at 47, ``nb`` at 48
   * - 47 to 53
     - line fit
     - ``na*r`` issued at 47 (cot theta at 49), ``nb*r`` at 48 (``z0`` at 50),
       both on the reciprocal multiplier; residual in four lanes, one per stereo
       hit: ``a*s[j]`` issued at 49, ``e`` at 52, ``e*e`` (12 bits, one stage)
       at 53, ``chi`` summed in cycle 53
   * - 54
     - output
     - output register (``trk_valid``, ``trk_data``)

A multiplier may serve one candidate several times, but only within six
consecutive cycles, because the next candidate can arrive six or more cycles
later, at any spacing. That is why each solver has separate moment and
reciprocal multipliers, and why the line fit computes its residual in four
lanes at once: a serial replay would end two cycles after the output
register. A value that is in a register at cycle
``t`` can be the operand of a multiply issued at ``t``; simple steps after a
product (shift, saturation, the subtraction that forms ``q``) may share the
product's second stage.

The stereo fields of a candidate (4 x 24 bits) wait in a slot ring of ten
entries from cycle 1 until their reads at cycles 29 to 32. Tag and hit mask,
and the circle results (from cycles 30 and 37), travel in rings of the same kind to
the output unit. A ring's read pointer advances whenever its reading stage sees
a valid candidate, so the rings need no per-stage copies of their contents.
Ten entries cover 54 cycles at one candidate every six cycles.

Table reads
-----------

Every macro has a pin register stage in front of it and a capture register
behind it, both in the SRAM wrapper. The datapath presents an address in cycle
``t``; the pin registers hold it in ``t+1``, when the macro clock edge at the
end of that cycle starts the read; the data leave the macro 5.0 to 5.5 ns later
and are held by the capture register from ``t+3``. A capture register loads
whenever its macro was read in the cycle before, whatever the source (datapath,
register port or BIST), and has no clock gate.

.. list-table:: Datapath reads (cycle in which the address is presented)
   :header-rows: 1

   * - Macro
     - Superlayers
     - Cycles
   * - ``u_lr0``
     - 0, 2, 4, 6
     - 1, 2, 3, 4
   * - ``u_lr1``
     - 8
     - 5
   * - ``u_drift0``, ``u_geom0``
     - 0, 2
     - 1, 2
   * - ``u_drift1``, ``u_geom1``
     - 4, 6
     - 3, 4
   * - ``u_drift2``, ``u_geom2``
     - 8
     - 5
   * - ``u_lr2``
     - 1, 3, 5, 7
     - 29, 30, 31, 32
   * - ``u_drift3``, ``u_geom3``
     - 1, 3
     - 29, 30
   * - ``u_drift4``, ``u_geom4``
     - 5, 7
     - 31, 32
   * - ``u_arc``
     - 1, 3, 5, 7
     - 29

Each macro is busy for at most four consecutive cycles of any six, so a
register-port access, which takes the first cycle in which its macro has no
datapath read, waits at most four cycles.

Unit boundaries
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``aquifer_tf``
     - top: clock multiplexers, reset synchronizers, units, SRAM wrappers
   * - ``tf_input``
     - input register, accept and drop, dropped-candidate counter, candidate
       register, valid pipeline, slot rings for stereo fields and for tag and mask
   * - ``tf_table_unit``
     - datapath read addresses, field selection, weight and signed drift angle
       for axial and stereo hits
   * - ``tf_axial_unit``
     - rotation, conformal coordinates, axial products and sums
   * - ``tf_circle_solver``
     - line solve on the axial sums, CORDIC, curvature, 2D residual
   * - ``tf_stereo_unit``
     - arc-table address, arc lengths, stereo azimuth, ``z``, stereo products and sums
   * - ``tf_line_fit``
     - line solve on the stereo sums with the early determinant, 3D residual
   * - ``tf_output``
     - ring for circle results, track word, output register
   * - ``tf_line_solve``, ``tf_reciprocal``, ``tf_cordic``, ``tf_mult``, ``tf_accumulator``
     - shared arithmetic
   * - ``tf_reg_port``, ``tf_reg_core``
     - register-port handshake in each domain, control page
   * - ``tf_table_access``
     - per-macro choice between datapath, register port and BIST
   * - ``tf_bist``, ``tf_bist_compare``
     - March C- controller and per-macro comparator
   * - ``tf_sram``, ``tf_clock_gate``, ``tf_clock_mux``, ``tf_sync``, ``tf_reset_sync``
     - wrappers

Clocks and resets
-----------------

``core_clk`` (7.30 ns), ``reg_clk`` (50 ns) and the four scan clocks (40 ns)
are mutually asynchronous. Each core pipeline stage belongs to one of four scan
groups. The top builds four group clocks from ``core_clk`` through clock
multiplexers (``tf_clock_mux``) that select ``scan_clkg`` while ``test_mode``
is high. The register domain has its own multiplexer, into group 3. The macro
clock branch has a fifth multiplexer with the scan clock of group 0, which holds
the pin and capture registers, so that the macros always share a clock with
their registers. All multiplexers sit next to the clock pins.

Group membership is set in the RTL by pipeline stage and chosen by flop count,
so that each group holds 8 chains and 25 % of the scan flops. Where a whole unit
does not fit, some of its stages have a clock input of their own: the axial
unit's linear sums (``linear_sum_clk``) and its square products and sums
(``square_sum_clk``), the circle solver's two sum multipliers (``product_clk``)
and the output register (``track_clk``). Every flop is a scan flop except the
first stages of the four synchronizers. With eight chains in each group, shares
between 24.5 and 25.5 % keep the longest chain within 4.1 % of the shortest,
inside the 5 % allowed. The floorplan and scan-target check
(``scripts/check_floorplan.py``) traces each flop's clock pin back to its
multiplexer and checks the shares on every synthesized netlist.

The counts below come from the scan stage of ``make synth floorplan scan
BUILD=build/h_bal`` at ``FIT_WIDTH`` 14, with the wrappers' pin registers kept
by ``flow/synth_registers.tcl`` (9012 scan flops). The datapath stages grow
with ``FIT_WIDTH`` while the input and the macro registers do not, so the split
is measured again whenever the width or the synthesis settings change.

.. list-table::
   :header-rows: 1

   * - Group
     - Stages (scan flops)
     - Scan flops
     - Share
   * - 0
     - SRAM wrappers (1644), BIST (40), core reset synchronizer (1), axial
       unit without its square products and its sums Sx, Sy, Sxx and Sxy (381),
       circle-result ring of the output unit (170)
     - 2236
     - 24.81 %
   * - 1
     - input with its slot rings (1671), register core (135), table access
       (133), circle-solver sum multipliers (230), output register (97)
     - 2266
     - 25.14 %
   * - 2
     - table unit (9), stereo unit (765), line fit (1495)
     - 2269
     - 25.18 %
   * - 3
     - circle solver without its sum multipliers (1913), axial square products
       (146), axial sums Sx, Sy, Sxx and Sxy (96), register domain (86)
     - 2241
     - 24.87 %

The macro branch is built earlier than the mean register arrival, so that the
pin registers meet the macro's hold time and the capture registers get the
read time back. The macro's Liberty hold on address and data is 0.90 to 1.06 ns
at the slow corner at real slews. With 5 % derate on both unshared branches of
a 1.5 ns tree (75 ps each way) the branch must be at least 1.06 + 0.15 - 0.2 ns
(clock-to-output of the pin register) earlier, so the target offset is 1.0 to
1.2 ns. Hold cells cover what the offset leaves, within the hold-buffer budget.

Each reset has a two-flop synchronizer in its own domain. Assertion and release
are both synchronized, and the reset acts as a synchronous reset on the
domain's registers. This keeps the macro pin registers, and all logic feeding
them, from changing inside the macro's hold window when a reset arrives. While
``test_mode`` is high the reset comes straight from its pin, bypassing the
synchronizer, so that scan data in a synchronizer can never clear the chains.
The resets must be held low for at least four cycles of their own clock while
the clock runs.

Clock gates (``tf_clock_gate``, around ``sg13g2_slgcp_1`` with its test enable
on ``test_mode``) stop the register banks of idle pipeline stages. The capture
registers are never gated.

Register port crossing
----------------------

The register side holds address, write data and write enable in registers
without reset, loaded only while the core's half of the handshake is idle.
It then raises a request level towards the core. The core synchronizes the
request with two flops, serves the access and raises its acknowledge with the
read data and error flag held in registers. The acknowledge returns through a
two-flop synchronizer and becomes ``reg_ack``. When ``reg_req`` falls the
request level falls, the core drops its acknowledge, and ``reg_ack`` falls.
``reg_clk`` is much slower than ``core_clk`` (50 ns against 7.3 ns), which the
handshake relies on: the core sees every request level that lasts one
``reg_clk`` cycle.

The core's served flag, acknowledge, error and read-data registers are cleared
by the core reset only while the synchronized request is low, so an access that
the core served before a reset completes with its data, and a request still
held after the reset is not served twice.

Memory BIST
-----------

March C- runs on all fourteen macros in parallel through their BIST ports::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The background is all zeros or all ones across the word. Each macro's
comparator checks the capture register one cycle after it loads, against the
expected background, inverted when the control page's invert bit is set, and
sets the macro's sticky fail flag on any mismatch. The interface document,
section Control page, gives the length of a run.

BIST start clears the fitter enable and waits until the last accepted
candidate has left the pipeline (the valid pipeline is empty). Every macro is
idle, with ``A_MEN`` and ``A_BIST_MEN`` low, in the cycle before and the cycle
after each change of ``A_BIST_EN``. In test modes ``A_MEN``, ``A_BIST_MEN`` and
``A_BIST_EN`` are held low.

Floorplan
---------

The macros take 847,215 um2: five 256x64 (784.48 x 118.78 um), six 256x32
(416.64 x 118.78 um) and three 256x16 (236.80 x 118.78 um). The outline is a
1.6:1 rectangle sized for 53 % utilization of macros and cells together, and
it is fixed at the one of the RTL freeze:

* die 2714.88 x 1693.44 um (1.603:1, 4.598 mm2), core 2616.00 x 1595.16 um
  (4.173 mm2), with a margin of 49.44 um (103 sites) and 49.14 um (13 rows)
  for the supply rings;
* at 53 % the core holds 2.212 mm2, which leaves 1.364 mm2 for standard cells
  beside the macros;
* the fourth pass finished at 52.45 % (1,341,604 um2 of cells), so about
  23,000 um2 (1.7 % of the cell area) remain for closure before 53 %.

The first estimate (0.60 mm2 of cells, a core of about 2,090 x 1,306 um) came
from the requirements' 31,000 cells. The trial synthesis at ``FIT_WIDTH`` 14
gave about 72,000 cells without the buffers that synthesis inserts, because the
circle solver and the line fit each take close to 28,000 of them, so the
planned size was corrected to 72,000 cells. The outline was then sized once
from that netlist, as the synthesized area with the scan and tie growth times
1.20 for placement, trees and repair, over 53 %. The floorplan now takes it as
given, so that a later netlist never moves the macros or pins, and each pass
records its utilization. ``FIT_WIDTH`` stays at 14.

Four macro rows run west to east:

* row N along the north edge, pins facing south: ``u_geom0``, ``u_geom1``, with
  a corridor at the centre for the north pins;
* rows M1 (mirrored, pins north) and M2 (pins south) back to back across the
  middle: M1 holds ``u_geom2``, ``u_drift0``, ``u_drift1``, ``u_lr0``;
  M2 holds ``u_geom3``, ``u_drift3``, ``u_drift4``, ``u_lr2``;
* row S along the south edge, mirrored with pins north: ``u_geom4``,
  ``u_drift2``, ``u_lr1``, and ``u_arc`` at its east end.

Macros in a row stand 60 um apart, which leaves vertical channels on Metal2 to
Metal4 through the row. The rows are cut 37.8 um (ten rows) from the north and
south edges of every macro, so that the pins on one of them can escape, and
9.6 um from its east and west edges. Rows M1 and M2 stand 9.6 um apart. The
longest row (M1, M2) is 2,035 um with its gaps, so a core narrower than about
2,100 um needs a new cut. Two logic channels of about 400 um run between the
rows: the upper one carries the axial path and the circle solver, the lower one
the stereo unit, the line fit and the output. M1 and M2 leave a corridor at
their east end, where the circle results pass down to the stereo unit.
Candidate pins on the west edge are split by channel (axial fields, tag and
mask to the upper channel, stereo fields to the lower one). Track pins leave
the east edge at the lower channel. Register-port, scan, clock and reset pins
sit in the north corridor. Signals cross a macro row only on Metal5 and
TopMetal1, or through the corridors, because the macros block Metal1 to Metal4.

Power
-----

VDD and VSS each enter at five taps from the chip's TopMetal2 on the north and
south edges, interleaved: VDD at 1/6, 1/2 and 5/6 of the width on the north
edge and at 1/3 and 2/3 on the south edge, VSS the reverse. Vertical TopMetal1
straps (10 um on a 50 um pitch, alternating nets) cross the core. Each net has
a 20 um ring in the die margin, on Metal5 along the north and south edges and
on TopMetal1 along the east and west edges, so the straps of one net pass over
the other net's Metal5 bus without meeting it, and every strap is fed at both
ends. A tap is the end of the strap of its net nearest its position. A
TopMetal1 bar along the edge, against the layer's direction, was tried first
and reported unconnected by the grid check, which is why the edge buses are on
Metal5. Metal5 straps run over the macros to their Metal4 supply stripes, and
Metal1 follows the rows.

The static drop budget is 2 % at 1.25 times each mode's heaviest load, which is
1.6 % (19.2 mV at 1.2 V) at the load itself. The functional load is every slot
full with nine hits; the MBIST load (every macro accessed every cycle, about
70 mW) is likely the heaviest; the shift load is random scan data.

Layout flow
-----------

Synthesis runs in OpenROAD-flow-scripts up to its netlist. Our own stages
follow, each saving its database: floorplan, scan replacement, power grid,
placement, scan stitching, clock trees, the macro branch, functional repair,
hold repair in shift and in capture, global route, detailed route with fill,
and the finish, which writes the DEF, the netlists and the GDS.

The floorplan takes the frozen outline (see Floorplan) and reports the
utilization that the netlist will give with its scan twins and tie cells. The
first full pass measured 52.4 % after placement and 54.8 % with the trees
alone, and the fourth pass finished at 52.45 %.

Scan stitching
~~~~~~~~~~~~~~

Chains are stitched after placement, within each group. A group's flops are
walked as a serpentine over bands of four rows and the walk is cut into eight
chains of equal length, so a chain covers one compact stretch of its group.
Group 3 holds the register domain, whose flops never start or end a chain,
because the scan ports are timed against ``core_clk`` in functional mode. Each
scan port has a buffer of its own next to its pin. The chain and group
definitions are written to ``scan_chains.json`` in the build folder, which is
part of the hand-off.

Clock trees
~~~~~~~~~~~

The six clock multiplexers stand in one row under the clock pins, in the north
corridor above the gap between ``u_drift0`` and ``u_drift1`` of row M1 (and
``u_drift3`` and ``u_drift4`` of M2). Rows M1 and M2 split the core into three
clock regions: the upper channel with the north corridor, the lower channel,
and the corridor east of the two rows. A clock net whose driver and loads lie
on opposite sides of M1 and M2 can only cross them in a 60 um gap or on
TopMetal1, and in the fourth pass such nets were routed up to seven times
their bounding box, which put the group means 0.44 ns apart after routing.

Every tree is therefore built by region:

* the multiplexer drives one buf_16 beside it for each region that has sinks,
  and each of these drives the region's trunk buffer over a two-point net;
* the lower trunk buffer stands under the gap, just clear of the halo of M2,
  so that its trunk runs straight down the gap; the upper and east trunk
  buffers stand at the centre of their sinks;
* the tree builder builds one subtree under each trunk buffer and one under
  each clock gate, with clusters of at most eight sinks (the kit's fanout limit
  holds on clocks too) and buffers 200 um apart;
* the subtrees of one tree are balanced at the trunk with delay cells in front
  of the earlier trunk buffers, to within 50 ps at the slow corner.

A clock gate drives registers of one region only. The east corridor opens onto
both channels, so a gate may serve it together with one channel. A gate with
registers in both channels stops the clock stage, and the stage also stops if
any clock net other than a trunk joins the two sides of M1 and M2. The input
register has one gate per half for this reason.

The macro branch is built apart, because the builder would balance it with the
registers. Its 28 clock pins leave the net while the group trees are built.
Each macro then gets a buf_8 in the channel in front of its clock pins, and the
branch to these 14 buffers gets a trunk and subtrees of its own, in a session
of its own. The group trees are then padded at their multiplexers to within
100 ps of each other and at least 1.1 ns behind the macro branch, and the
register domain to group 3. Delay cells between the macro multiplexer and its
trunk would take the branch into the window of 1.0 to 1.2 ns before the mean
register arrival, and the stage stops with an error if the window is missed.

Timing repair
~~~~~~~~~~~~~

After the trees the functional constraints are read again, so that port
delays count from the mean register arrival. Repair then fixes setup and hold
at the slow and fast corners. The flow leaves ``scan_en`` free in this step, so
that hold repair also sees the shift links inside each group, which run on the
same trees. Two more sessions read the shift and the capture constraints and
repair hold alone: shift adds the register domain's tree inside group 3, and
capture adds the paths between groups and between the two domains at one
clock.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 32de1ea, the one the third full pass was built from. After freeze
an RTL change needs a reason from a report, a review or a failing test, written in its commit
message and in a run record under runs/.

Four changes followed the freeze:

* Register read-back. After the ECO of the fourth pass every remaining setup miss ended on the
  register core's read-data register (103 endpoints, worst -6.296 ns at the slow corner, in the
  record "Fourth full pass", section "The ECO with the SPEF read back"), because a table read
  gathered the capture registers of all fourteen macros into one register within a core cycle
  (-12.529 ns from the table request to the read data before the ECO). Each macro row now
  selects and registers its own read word, and the register core registers the OR of the four
  rows. A table access takes two more core cycles, which the handshake absorbs, and the interface
  document gives the new access time under "Register port". The 128 row registers join the
  capture registers in group 0, so the axial unit's linear and square sums moved to groups 3
  and 2 to keep every group at a quarter of the scan flops.
* Candidate register gates. The candidate register had one clock gate for sinks in both logic
  channels, and the design review at freeze showed its gated clock net routed round rows M1 and
  M2, about 1,820 um against 330 um in a straight line. The register is now split into an axial
  half and a stereo half, each with its own gate on the same enable. The axial hit bits of the
  mask are held in both halves, and the function is unchanged.
* Scan group balance. Synthesis now keeps the pin registers of all fourteen SRAM wrappers
  instead of merging equal ones (``flow/synth_registers.tcl``), which put 2904 of 9013 scan flops
  (32.2 %) in group 0 in ``build/h_synth``. The table access and the output register moved to
  group 1, the line fit's hit store to group 2 and the axial square products and sums to group 3,
  which gives 24.81 to 25.18 % per group in ``build/h_bal``. Only the clocks of these registers
  changed.
* Output register at reset. When the synchronized core reset acted at the edge at which a track
  was due, ``trk_valid`` stayed low but ``trk_data`` loaded the discarded track, because the
  output register's clock gate was enabled by the valid pipeline alone, which the same edge
  clears. The gate is now enabled only outside reset, as the interface document's rule for
  ``trk_data`` under "Track word" asks. The testbench run ``track_reset`` sweeps core resets
  across due tracks and failed before the change (record "Fifteenth pass").


Routing and ECO
~~~~~~~~~~~~~~~

Global routing keeps 0.35 of the Metal2 tracks, 0.5 of Metal3 and 0.85 of the upper layers,
because a crowded Metal2 slows the detailed router most. Clock nets route on Metal4 and
above. Every macro input, and every gate that a macro output drives, gets an antenna diode
first (one per net and macro, none on a net already at the fanout limit), because the macros'
LEF views carry no antenna figures.

Timing is read with the parasitics of the stage that made the wires. After the global route
the flow estimates from the global routes, repairs design rules, setup and hold in an
incremental route, and writes the worst 100 endpoints. In the fourth pass placement
parasitics read -0.417 ns at this point and the routed extraction -10.65 ns on the same
design, so no stage before the ECO had seen what routing did. Antenna repair follows, and the
stage reports the overflow that its last incremental route left.

The detailed router runs 30 rounds with the threads pinned, then antenna repair on the routed
wires, then filler cells without decap, because decap cells placed after routing can break
Metal1 spacing to the wires. The database is saved before the stage extracts its wires and
reports timing on them, because extraction rewrites every wire as paths that the router
misreads later (a run through two vias lands on the wrong layer, and a turn into a pin's
extended end becomes a diagonal, DRT-1010).

All extraction uses the flow's ``rcx_patterns.rules``, the file that sign-off uses for this
kit. It has one model, so the SPEF files of every corner are the same. One procedure
(``read_routed_parasitics``) extracts, writes one SPEF per loaded corner and reads each back,
because the timer sees the extraction only through the SPEF.

The ECO stage repairs the last setup, hold and electrical misses on the routed database. Its
extraction runs in a session of its own, and the ECO session reads only the SPEF files. It
takes chains of rebuffer cells out first, keeps every unchanged cell locked, and routes again
the nets of new, resized or moved cells and every net whose pins changed. A database without
a miss passes through unchanged, and ``make ECO=0`` skips the stage.
