# Aquifer-TF

Aquifer-TF is the 2D and 3D track fitter of a Level-1 drift-chamber trigger: one flat block in IHP SG13G2 at
137 MHz with fourteen SRAM macros of calibration. It takes one track candidate every six cycles, fits a
circle through the beam line to the five axial superlayers and a line in (s, z) to the four stereo
superlayers, and returns a 104-bit track word 54 cycles later.

![seventh pass, routed](doc/layout.png)

The picture is the routed seventh pass (`build/run7`, without ECO), drawn with `scripts/layout_png.py`
(the `make picture` script) from its DEF.

## Targets and results

Nothing is signed off. The figures below are from the seventh pass unless a row says otherwise
(run seventh-pass, `runs/seventh-pass.rst`: RTL 531b371; flow of commit d859240 through global
route and of commit e489c74 for detailed routing;
build folder `build/run7`, started empty on a new machine, finished and streamed without the ECO
with `make final gds ECO=0`), and from `signoff run --only` on it with every check but drc,
coverage and mutants (`build/signoff/run7`, with the configuration and constraints of the sixth pass), whose verdict is
given under Status. Coverage and mutants come from the CI run of commit 5fb96ea (a dry run of
`.ci/run` on a clean clone, 1,422 s). `runs/runs.rst` lists the runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns) at the slow corner | sign-off setup -1.831 ns at slow (129 of 20,042 endpoints, TNS -36.23; -1.838 and 184 in the sixth pass), `u_reg_core.command_address[8]` to `u_table_access.table_row_data[77]`; shift and capture setup met; -1.197 ns in the flow's own extraction after routing, -0.972 ns at global route after repair, -0.788 ns after repair | seventh-pass, `signoff --only` (run7) |
| Hold | met at slow and fast in every mode | sign-off hold -0.152 ns at fast and -0.090 ns at typical in every mode (88 endpoints in func at fast), `u_line_fit.g_lane[0].u_lane_mult.carry[24]` to `.p[26]`; the macro pin misses of the sixth pass are gone, and shift and capture miss on the same paths as func; -0.407 ns at fast in the flow's extraction | seventh-pass, `signoff --only` (run7) |
| ECO | the last misses mended on the routed database | it now reads sign-off's own extraction and saw -1.831 ns at slow before repair, sign-off's figure to the picosecond; it added 234 cells (156 hold buffers) and was rerouting 713 nets when this session closed; on the fifth pass one round with the flow's extraction took sign-off setup from -2.349 to -1.889 ns | seventh-pass (log of the ECO stage), fifth-pass-eco |
| Throughput | 22.8 M candidates/s | 22.831 M tracks/s | testbench `workload` on RTL 531b371 |
| Latency | constant, at most 56 cycles | 54 cycles for every track | testbench `workload` on RTL 531b371 |
| Register access | the interface document's bound | at most eleven core cycles for a table access (seven without a wait), checked by the testbench's access-time monitor | testbench `regs` on RTL 531b371 |
| Cells | about 31,000 (FIT_WIDTH 14 to 18); planned 72,000 since the trial synthesis | 72,037 logic cells (sign-off size passes); 89,329 placed cells routed | seventh-pass, `signoff --only size` |
| Outline | 1.6:1, 53 % utilization; die area 4.50 to 4.60 mm2 | frozen: 2714.88 x 1693.44 um die (1.603, 4.598 mm2), core 2616.00 x 1595.16 um; 49 % placed, 53.34 % at global route, 53.36 % routed (52.69 % in the sixth pass; the 0.15 ns hold margin of the test modes added 1,695 hold buffers) | seventh-pass, `scripts/check_layout.tcl` |
| Scan | 32 chains within 5 %, groups of 8 chains, none over 30 %; a synchronizer's first stage outside the chains, feeding its second stage alone | chains within 1.79 %, groups 24.8 / 25.1 / 25.2 / 24.9 %; fails: the shift hold stage put a delay cell behind the first stage of three of the four synchronizers (mended in the flow for the next pass, commit cef8f36) | seventh-pass, `scripts/check_scan.py` |
| Group trees | means within 100 ps at the slow corner | 56 ps in the clock stage and after the rebalance at global route (243 ps before it); 277 ps routed (fails; 366 in the sixth pass) | seventh-pass, `scripts/check_layout.tcl` |
| Tree detours | no tree net but a trunk across rows M1 and M2; trunks at most 1.5 times their box | none across (the clock stage stops otherwise); all five lower gap crossings 6.2 to 7.1 times their box (`clock_trunk_group2_lower_gap` 2,203 um for 312 um), already so in the global route's guides, which run round through the open core east of row M1; worst other tree net 4.85 times its box (`clknet_1_1__leaf_clock_tap_group0_east`, at most 2.0) | seventh-pass, `scripts/check_layout.tcl`, trunk report of the detailed route stage |
| Macro branch, register tree | macro branch 1.0 to 1.2 ns before the mean register arrival; register tree within 100 ps of group 3 | 1.181 ns; -0.060 ns, routed | seventh-pass, `scripts/check_layout.tcl` |
| Port registers, clock slew | sign-off clocks | port skew 1.017 ns at slow, 0.722 at typical and 0.534 at fast (at most 0.5; 96 of 392 port registers at slow, all `u_output.trk_data`; 1.077 in the sixth pass) and clock-pin slew 249 ps at typical (at most 150; 8 pins on the same gated tree) | seventh-pass, `signoff --only` (run7) |
| RTL against netlist | `signoff` rtl | pass (6 of 6) on the final netlist | seventh-pass, `signoff --only` (run7) |
| Equivalence, structure, crossings, gate-level bench | `signoff` equiv, structure, crossings, gatesim | pass (6 of 6, 7 of 7, 10 of 10, 20 of 20) | seventh-pass, `signoff --only` (run7) |
| Scan shift, MBIST, reset in simulation | pass on the final netlist | pass on `build/run7/final.v`: 32 chains of 279 to 284 shift, 14 macros pass March C- and fail with the invert bit, control outputs known after reset | seventh-pass, `scripts/gate_sim.py` |
| Hold buffers | under 10 % of cell area | 3.01 % (2,552 cells; 1.07 % in the sixth pass) | seventh-pass, `scripts/check_layout.tcl` |
| Global route | no overflow | 1 overflow at the end, in the gap of rows M1 and M2 (3 in the sixth pass) | seventh-pass |
| Detailed route, antennas | no violation | 0 violations; 55 antenna nets after routing, 0 after three repair rounds; `signoff` antenna and routing pass (1 of 1, 6 of 6) | seventh-pass, `signoff --only` (run7) |
| LVS | `signoff` lvs | pass (12 of 12) | seventh-pass, `signoff --only` (run7) |
| DRC | `signoff` drc | not run on the seventh pass; passed (3 of 3) on the third pass | third-pass (whole run) |
| Testbench | all runs pass on RTL | 14 of 14 `signoff` bench items | seventh-pass, `signoff --only` (run7) |
| Coverage | 90 % of lines and branches | 99.71 % lines, 98.80 % branches | CI dry run of commit 5fb96ea |
| Mutants | 85 % (all), 70 % (control) | 100 % and 90 % | CI dry run of commit 5fb96ea |
| Static IR drop | 1.6 % at the load per rail | `signoff` ir pass, 0.334 % (4.01 mV) on the functional load of 82.1 mW; shift 0.191 % VDD / 0.196 % VSS (46.8 mW), MBIST 0.661 % VDD / 0.691 % VSS (150.5 mW) | seventh-pass, `scripts/ir_modes.tcl`, `signoff --only` (run7) |
| Electrical | `signoff` electrical | 80 pins over the slew limit and 62 over the capacitance limit at slow (120 and 77 in the sixth pass; worst `u_table_access.table_row_data[77]/D` 3.59 ns against 2.507, `place28673/X` 557 fF against 300), routed loads on buffers that placement sized; 9 macro BIST mask pins over their limit at typical and fast | seventh-pass, `signoff --only` (run7) |

## Status

Closed: specification, interface with the complete table address map (checked against the RTL
decode in CI), review tables, reference model, full RTL at FIT_WIDTH 14 and its testbench,
constraints for the four modes, scan groups balanced by pipeline stage, and the flow from
synthesis to GDS with hand-off views that are read back once each (built so far from the fourth
pass only). RTL freeze is declared at commit 32de1ea, with three changes after it, each with its
reason (`doc/plan.rst`, RTL freeze). The flow repeats: on a new machine with empty build
folders, the seventh pass gave the sixth pass's figures at every stage through the clock trees.

Sign-off of the seventh pass without its ECO (`build/signoff/run7`):

    SIGNOFF PARTIAL aquifer_tf (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults

Open (each failing item stands in `signoff/pending`):

* Timing closure. Sign-off extracts with the flow's rules and then scales capacitance by 1.12 at
  slow and 0.88 at fast; the flow's own extraction does not, which is why it read -1.197 ns where
  sign-off read -1.831 ns. The ECO now reads sign-off's SPEF files and sees sign-off's figure,
  but its first run on this pass (234 cells added, 713 nets to route again) had not finished when
  the session closed, so the pass is signed off without it. Next: the ECO to its end and a
  second round if needed; the flow's estimates and extraction scaled as sign-off's, so that
  repair before the ECO aims at sign-off's figures.
* Hold at fast and typical: 88 func endpoints at fast, on the lane multipliers' carry to product
  registers, which the flow's nominal extraction read as met; the ECO repairs hold against
  sign-off's fast parasitics.
* Clock trees after routing. The five lower gap crossings run round the open core east of row
  M1, 6.2 to 7.1 times their box, in the global route already: the gap under the clock pins has
  no vertical room left for the clock layers when the crossings are routed (review case C1).
  They need room kept in the gap, or a route of their own ahead of the signal nets. The output
  register's gated tree stands about 1 ns behind its group (port skew); placing its registers
  beside their pins was tried and made them 0.23 ns later (`runs/seventh-pass.rst`). C5 and C7
  are open.
* Scan: three synchronizers have a delay cell between their stages; the flow now keeps hold
  repair off those nets, from the next pass on.
* Global routing ends with 1 overflow, which the detailed router clears.
* drc was not run on the seventh pass's GDS (2 h 15 min on the third pass); the whole
  `make signoff` run from a clean checkout has not been made.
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
