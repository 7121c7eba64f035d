Eighth full pass
================

Build folder ``build/run8``, started from synthesis with an empty folder, with
``make BUILD=build/run8 NUM_CORES=8`` up to ``stitch.odb``, ``hold_capture.odb`` and
``detail_route.odb`` on the RTL of commit 531b371, as the seventh pass. The stages up to
detailed routing ran on the flow of commit 94be0c1. Later commits add the tie split to
placement and change the ECO; in the other stages that this pass ran they change comments and
an optional argument of ``repair_design_all`` only. The ECO, the finish and the GDS ran by
hand with the Makefile's own commands on the flow of commit 0f0e0de, because ``make`` would
have placed the pass again after the placement stage changed. What changed against the seventh
pass:

* every stage estimates and extracts with sign-off's corner RC: capacitance times 1.12 at slow
  and 0.88 at fast, and the kit's cut resistances (``flow/wire_rc.tcl``);
* the clock stage splits every clock gate whose registers spread over 600 um into parts, each
  with its own copy of the gate (``flow/cts.tcl``, Clock gate parts);
* the ECO splits tie nets across rows M1 and M2, gives long scan hops a buffer, repairs slew
  and capacitance with a 10 % margin and estimates the nets that the SPEF lacks
  (``flow/ties.tcl``, ``flow/scan_hops.tcl``, ``flow/eco.tcl``).

Synthesis to repair
-------------------

Synthesis (158 s) and the floorplan gave the seventh pass's netlist and outline. Placement took
774 s at 8 threads and read ``worst slack max -0.44`` (-0.25 in the seventh pass, which
estimated without the corner scaling), with 9,604 tie cells shared as 1,201 and 49 %
utilization.

The clock stage (597 s) made 12 gate copies::

    clock gate u_output.u_output_gate.u_icg: 96 registers in 7 parts
    clock gate u_stereo_unit.u_arc_gate.u_icg: 92 registers in 2 parts
    clock gate u_stereo_unit.u_arc_product_gate.u_icg: 119 registers in 2 parts
    clock gate u_stereo_unit.u_arc_sum_gate.u_icg: 97 registers in 3 parts
    clock gate u_stereo_unit.u_circle_gate.u_icg: 28 registers in 2 parts
    clock gate u_stereo_unit.u_phase_gate.u_icg: 64 registers in 2 parts

The median cuts leave parts of 12, 3, 1, 2, 6, 24 and 48 registers for the output gate, since
a few of its registers stand far west of the rest. The macro branch stage (713 s) fed 18 gates
from earlier nets, among them all seven output parts (0.20 to 0.52 ns behind their free
registers before), and added 57 padding cells::

    group means within 80 ps, register domain -0.018 ns behind group 3, macro branch offset 1.066 ns

With placement parasitics the 96 output registers then stood at a mean of 2.854 ns (2.634 to
2.972) at slow, against 3.493 ns in the seventh pass, read by a scratch script after this
stage. Repair (338 s) ended at -0.392 ns (TNS -2.43) with 1,005 hold buffers, against
-0.788 ns in the seventh pass with nominal RC. The shift and capture stages added 1,216 and
163 hold buffers (1,506 and 189).

Global route and detailed route
-------------------------------

Global route took 1,852 s. Before its rebalance the group means stood 2.754 to 3.140 ns apart;
after it, within 71 ps, the register domain 0.085 ns behind group 3 and the macro branch
1.182 ns early::

    timing at global route, before repair
    corner slow: setup WNS -3.158 ns, TNS -527.63 ns, hold WNS -0.137 ns
    timing at global route, after repair
    corner slow: setup WNS -1.125 ns, TNS -107.44 ns, hold WNS 0.213 ns
    corner fast: setup WNS 2.115 ns, TNS 0.00 ns, hold WNS 0.052 ns

It left 3 overflows in 3 gcells (1 in the seventh pass), at the gap and the east end of row
M2. Detailed route took 6,714 s at 14 threads (7,484 s) with 0 violations, and antenna repair
ran three rounds (50, 11 and 1 nets). The five lower gap crossings still run round the open
core, 2,103 to 2,281 um for boxes of 316 to 375 um (C1). The flow's extraction, now scaled as
sign-off's::

    timing after detailed routing, extracted
    corner slow: setup WNS -1.758 ns, TNS -33.83 ns, hold WNS -0.042 ns
    corner fast: setup WNS 2.042 ns, TNS 0.00 ns, hold WNS -0.174 ns

The worst path runs from ``u_reg_core.command_address[4]`` to ``u_lr1.addr_q[4]`` through two
buffers that placement sized (``place33216``, a buf_1 with 0.45 pF, and ``place30353``, a buf_2
with 0.54 pF); the next 98 endpoints are mostly the sum and carry registers of
``u_line_fit``'s reciprocal multiplier (-0.65 to -1.06 ns).
