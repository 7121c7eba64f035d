# Aquifer-TF

Aquifer-TF is the 2D and 3D track fitter of a Level-1 drift-chamber trigger: one flat block in IHP SG13G2 at
137 MHz with fourteen SRAM macros of calibration. It takes one track candidate every six cycles, fits a
circle through the beam line to the five axial superlayers and a line in (s, z) to the four stereo
superlayers, and returns a 104-bit track word 54 cycles later.

![eighth pass, routed with its ECO](doc/layout.png)

The picture is the routed eighth pass after its ECO (`build/run8`), drawn with
`scripts/layout_png.py` (the `make picture` script) from its DEF.

## Targets and results

Nothing is signed off. The figures below are from the eighth pass unless a row says otherwise
(run eighth-pass, `runs/eighth-pass.rst`: RTL 531b371; flow of commit 94be0c1 through detailed
routing, ECO, finish and GDS on the flow of commit 0f0e0de; build folder `build/run8`, started
empty), and from `signoff run --only` on it with every check but drc, coverage, mutants and
frozen (`build/signoff/run8`), whose verdict is given under Status. Coverage and mutants come
from the CI dry run of commit 8f021af (`.ci/run` on a clean clone with an empty HOME, passed).
`runs/runs.rst` lists the runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns) at the slow corner | sign-off setup -1.111 ns at slow in func and mbist (69 of 20,054 endpoints, TNS -27.23), `u_reg_core.table_data[10]` to `u_lr2.din_q[10]`; shift and capture met; -1.758 ns before the ECO, read alike by the flow's extraction and by sign-off now that the flow scales capacitance as sign-off does; -1.831 ns in the seventh pass without ECO and -1.155 ns after one ECO round on it | eighth-pass, `signoff --only` (run8); seventh pass ECO (`build/signoff/run7_eco`) |
| Hold | met at slow and fast in every mode | met in all four modes at all three corners: worst +0.012 ns at fast in func and mbist, +0.023 ns in shift and capture (-0.152 ns in the seventh pass without ECO) | eighth-pass, `signoff --only` (run8) |
| ECO | the last misses mended on the routed database | one round on sign-off's SPEF: setup -1.758 to -1.111 ns, hold mended with 70 buffers, 60 slew and 42 capacitance misses to 18 and 22; 401 cells added (206 scan hop buffers, 13 tie cells), 994 nets routed again, 0 router violations, 0 antenna nets after three rounds; the ECO can only size and swap pins for setup, because rebuffering fails on a routed database in this OpenROAD | eighth-pass |
| Throughput | 22.8 M candidates/s | 22.831 M tracks/s | testbench `workload` on RTL 531b371 |
| Latency | constant, at most 56 cycles | 54 cycles for every track | testbench `workload` on RTL 531b371 |
| Register access | the interface document's bound | at most eleven core cycles for a table access (seven without a wait), checked by the testbench's access-time monitor | testbench `regs` on RTL 531b371 |
| Cells | about 31,000 (FIT_WIDTH 14 to 18); planned 72,000 since the trial synthesis | 72,037 logic cells (sign-off size passes) | eighth-pass, `signoff --only size` |
| Outline | 1.6:1, 53 % utilization; die area 4.50 to 4.60 mm2 | frozen: 2714.88 x 1693.44 um die (1.603, 4.598 mm2), core 2616.00 x 1595.16 um; 49 % placed, 53.67 % routed after the ECO (53.36 % in the seventh pass) | eighth-pass, `scripts/check_layout.tcl` |
| Scan | 32 chains within 5 %, groups of 8 chains, none over 30 %; a synchronizer's first stage outside the chains, feeding its second stage alone | pass: chains within 1.79 %, groups 24.8 / 25.1 / 25.2 / 24.9 %, the four synchronizers clean | eighth-pass, `scripts/check_scan.py` |
| Port registers | sign-off clocks: within 0.5 ns of the clock's mean | 0.515 ns at slow (2 of 390 port registers, `u_table_unit.axial_hits[0]` 0.515 ns early), met at typical and fast; the output registers, 1.017 ns late in the seventh pass, are within the bar since their gate is split into parts | eighth-pass, `signoff --only` (run8) |
| Clock-pin slew | at most 150 ps at typical | 212.6 ps on `u_table_unit.axial_hits[1]` (5 of 9,016 pins), on a leaf of group 0's east subtree routed 3.29 times its box | eighth-pass, `signoff --only` (run8) |
| Group trees | means within 100 ps at the slow corner | 80 ps in the clock stage, 71 ps after the rebalance at global route, 159 ps routed (fails; 277 in the seventh pass) | eighth-pass, `scripts/check_layout.tcl` |
| Tree detours | no tree net but a trunk across rows M1 and M2; trunks at most 1.5 times their box | none across; the five lower gap crossings 5.8 to 7.2 times their box, round the open core east of row M1 (C1); worst other tree net 3.29 times its box (`clknet_1_1__leaf_clock_tap_group0_east`, at most 2.0) | eighth-pass, `scripts/check_layout.tcl` |
| Macro branch, register tree | macro branch 1.0 to 1.2 ns before the mean register arrival; register tree within 100 ps of group 3 | 1.237 ns (fails); -0.076 ns, routed | eighth-pass, `scripts/check_layout.tcl` |
| RTL against netlist, equivalence, structure, crossings, gate-level bench | `signoff` rtl, equiv, structure, crossings, gatesim | pass (6 of 6, 6 of 6, 7 of 7, 10 of 10, 20 of 20); the twelve gate copies of the clock stage pass equivalence | eighth-pass, `signoff --only` (run8) |
| Scan shift, MBIST, reset in simulation | pass on the final netlist | pass on `build/run8/final.v`: 32 chains of 279 to 284 shift, 14 macros pass March C- and fail with the invert bit, control outputs known after reset | eighth-pass, `scripts/gate_sim.py` |
| Hold buffers | under 10 % of cell area | 2.92 % (2,494 cells) | eighth-pass, `scripts/check_layout.tcl` |
| Global route | no overflow | 3 overflows at the end (1 in the seventh pass), handed to the detailed router | eighth-pass |
| Detailed route, antennas | no violation | 0 violations; 50, 11 and 1 antenna nets in three repair rounds, 0 after the ECO's; `signoff` antenna and routing pass (1 of 1, 6 of 6) | eighth-pass, `signoff --only` (run8) |
| LVS | `signoff` lvs | pass (12 of 12) | eighth-pass, `signoff --only` (run8) |
| DRC | `signoff` drc | not run on the eighth pass; passed (3 of 3) on the third pass | third-pass (whole run) |
| Testbench | all runs pass on RTL | 14 of 14 `signoff` bench items | eighth-pass, `signoff --only` (run8) |
| Coverage | 90 % of lines and branches | 99.71 % lines, 98.80 % branches | CI dry run of commit 8f021af |
| Mutants | 85 % (all), 70 % (control) | 100 % and 90 % | CI dry run of commit 8f021af |
| Static IR drop | 1.6 % at the load per rail | `signoff` ir pass (2 of 2), 0.320 % (3.84 mV) on the functional load of 82.2 mW; shift 0.141 % VDD / 0.144 % VSS (47.0 mW), MBIST 0.417 % VDD / 0.477 % VSS (150.6 mW) | eighth-pass, `scripts/ir_modes.tcl`, `signoff --only` (run8) |
| Electrical | `signoff` electrical | 18 pins over the slew limit and 22 over the capacitance limit at slow (worst `u_drift4.din_q[10]/D` 3.36 ns against 2.507, `fanout41564/X` 518 fF against 300); 8 of the 22 capacitance misses, the worst among them, are buffers that the ECO's own repair sized against a placement estimate, the rest placement buffers, macro data outputs and register outputs on long routed nets; 1 macro data pin at typical and 6 BIST mask pins at fast just over their limit | eighth-pass, `signoff --only` (run8) |

## Status

Closed: specification, interface with the complete table address map (checked against the RTL
decode in CI), review tables, reference model, full RTL at FIT_WIDTH 14 and its testbench,
constraints for the four modes, scan groups balanced by pipeline stage, and the flow from
synthesis to GDS with hand-off views that are read back once each (built so far from the fourth
pass only). RTL freeze is declared at commit 32de1ea, with three changes after it, each with its
reason (`doc/plan.rst`, RTL freeze).

Sign-off of the eighth pass with its ECO (`build/signoff/run8`):

    SIGNOFF PARTIAL aquifer_tf (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults

Open (each failing item stands in `signoff/pending`):

* Setup at slow, -1.111 ns on 69 endpoints. Two causes remain: long distribution nets from the
  register core to the macro wrappers (`u_reg_core.table_data` and `command_address` to the
  SRAM pin registers, whose placement buffers the route overloads), and the carry-propagate
  stage of `u_line_fit`'s reciprocal multiplier, about 6.5 ns of gates at slow. The ECO cannot
  buffer paths on a routed database in this OpenROAD (rebuffering fails with sign-off's SPEF,
  stops with a global-route estimate, and crashes with a placement one), so such paths need
  buffering before routing or a change of the multiplier's pipeline.
* Electrical: 18 slew and 22 capacitance pins at slow, the worst on the ECO's own new buffers,
  whose nets it estimates from placement; a second ECO round was not run.
* Clocks: port skew 0.515 ns at slow on two `u_table_unit.axial_hits` registers and 212.6 ps of
  clock-pin slew at typical on five, both on a small leaf of group 0's east subtree that routes
  3.29 times its box. The output register's port skew is closed by the gate parts.
* Own clock-tree check: group means 159 ps apart after routing, macro branch 1.237 ns early, and
  the five lower gap crossings still 5.8 to 7.2 times their box (C1). C5 and C7 are open.
* Global routing ends with 3 overflows, which the detailed router clears.
* drc was not run on the eighth pass's GDS (2 h 15 min on the third pass); the whole
  `make signoff` run from a clean checkout has not been made. This pass ran its ECO, finish and
  GDS by hand with the Makefile's commands, because the placement stage changed after it was
  placed.
* The cell count is more than twice the requirements' estimate; the two solvers take most of
  it (`runs/trial-synthesis.rst`).

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface and table address map for firmware (`interface.rst`), review tables (`design_review.rst`), integration notes for the chip team (`integration.rst`, with the pin table `pins.rst` generated by `scripts/pin_table.py`) |
| `rtl/` | SystemVerilog RTL, one module per file; `tf_const_pkg.sv` is generated by `scripts/gen_constants.py` |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking top-level testbench; `tb/gate/` holds the gate-level benches of the own checks |
| `constraints/` | SDC for the modes `func`, `mbist`, `shift` and `capture` |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS, ECO and hand-off views |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | generators and the project's own checks |

## Tools

The project needs the installed tools of this machine: Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`),
Python 3, and the sign-off command `signoff`, whose verdict SIGNOFF PASS is the only sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutant checks by `signoff`, model self-test, address-map check, flow to placement, early sign-off on the placed database, floorplan and scan-target check |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`, `make repair`, `make route`, `make eco`, `make final`, `make gds` | flow stages; each saves `build/aquifer_tf/<stage>.odb` and reruns only when its inputs' content changes |
| `make views` | hand-off views in `build/aquifer_tf/views`, each read back once by the tool that will use it: GDS with the SRAMs, LEF abstract, Liberty and SPEF per corner, netlist with the SDC of every mode, STIL chain and group definitions |
| `make check-address-map` | the interface document's table address map against the RTL decode, in simulation (also in `make ci`) |
| `make checks` | the project's own checks on the final netlist and database (scan shift, MBIST, four-state reset, utilization, clock trees, hold-buffer share, scan targets, IR of the shift and MBIST loads) |
| `make signoff` | the flow to the views, the whole `signoff` run and the own checks; hours, outside CI |
| `python3 model/gen_cases.py --width 16` | regenerates `tests/cases/` |
