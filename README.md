# Aquifer-TF

Aquifer-TF is the 2D and 3D track fitter of a Level-1 drift-chamber trigger: one flat block in IHP SG13G2 at
137 MHz with fourteen SRAM macros of calibration. It takes one track candidate every six cycles, fits a
circle through the beam line to the five axial superlayers and a line in (s, z) to the four stereo
superlayers, and returns a 104-bit track word 54 cycles later.

![sixth pass, routed](doc/layout.png)

The picture is the routed sixth pass (`build/run6`, without ECO), drawn with `scripts/layout_png.py`
(the `make picture` script) from its DEF.

## Targets and results

Nothing is signed off. The figures below are from the sixth pass unless a row says otherwise
(run sixth-pass, `runs/sixth-pass.rst`: RTL 531b371; flow of commit c63a339 to the hold stages
and of commit 5fb96ea from the clock stage's padding to detailed routing; build folder
`build/run6`, finished and streamed without the ECO with `make final gds ECO=0`), and from
`signoff run --only` on it with every check but drc, coverage and mutants (`build/signoff/run6`,
configuration of commit 2f09752), whose verdict is given under Status. The ECO on the fifth
pass's routed database is in `runs/fifth-pass-eco.rst`. Coverage and mutants come from the CI
run of commit 5fb96ea (a dry run of `.ci/run` on a clean clone, 1,422 s). `runs/runs.rst` lists
the runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns) at the slow corner | sign-off setup -1.838 ns at slow (184 of 20,042 endpoints; -2.794 and 370 in the fifth pass), `u_reg_core.table_request[6]` to `u_table_access.table_row_data[85]` through a buf_1 from placement driving 0.49 pF; shift and capture setup met; -1.120 ns in the flow's own extraction after routing (TNS -15.7), on routed slews of placement's one-load-sized buffers; -0.788 ns after repair (placement parasitics), -0.939 ns at global route after repair (its own parasitics; -2.488 in the fifth pass) | sixth-pass, `signoff --only` (run6) |
| Hold | met at slow and fast in every mode | sign-off func hold -0.215 ns at slow and -0.161 ns at fast (285 endpoints at fast, most into the macros' pins from their pin registers); shift -0.119 ns and capture -0.126 ns at fast or typical (14 and 27 endpoints); -0.194 ns at slow and -0.210 ns at fast in the flow's extraction | sixth-pass, `signoff --only` (run6) |
| ECO | the last misses mended on the routed database | on the fifth pass (run5f): slew pins at slow 952 to 94, setup -2.349 to -1.889 ns, hold at fast -0.126 to -0.106 ns in sign-off; a first round only, whose new buffers were sized with placement estimates | fifth-pass-eco, `signoff --only` (run5e, run5f) |
| Throughput | 22.8 M candidates/s | 22.831 M tracks/s | testbench `workload` on RTL 531b371 |
| Latency | constant, at most 56 cycles | 54 cycles for every track | testbench `workload` on RTL 531b371 |
| Register access | the interface document's bound | at most eleven core cycles for a table access (seven without a wait), checked by the testbench's access-time monitor | testbench `regs` on RTL 531b371 |
| Cells | about 31,000 (FIT_WIDTH 14 to 18); planned 72,000 since the trial synthesis | 72,037 logic cells (sign-off size passes); 87,595 placed cells routed | sixth-pass, `signoff --only size` |
| Outline | 1.6:1, 53 % utilization; die area 4.50 to 4.60 mm2 | frozen: 2714.88 x 1693.44 um die (1.603, 4.598 mm2), core 2616.00 x 1595.16 um; 47.87 % before placement, 49.22 % placed, 52.69 % routed (54.55 % in the fifth pass), with tie cells shared by 8 | sixth-pass, `scripts/check_layout.tcl` |
| Scan | 32 chains within 5 %, groups of 8 chains, none over 30 % | chains within 1.79 %, groups 24.8 / 25.1 / 25.2 / 24.9 % | sixth-pass, `scripts/check_scan.py` |
| Group trees | means within 100 ps at the slow corner | 56 ps in the clock stage; 246 ps with global-route parasitics, 59 ps after the rebalance there; 366 ps routed (fails; 469 in the fifth pass), because the lower trunks of groups 1, 2 and 3 leave the gap of rows M1 and M2 (5.8 to 7.1 times their box) | sixth-pass, `scripts/check_layout.tcl` |
| Tree detours | no tree net but a trunk across rows M1 and M2 | none across (the clock stage stops otherwise); worst tree net 1.96 times its box routed; worst trunk 7.06 times its box (`clock_trunk_group2_lower_gap`; the check now holds trunks to 1.5) | sixth-pass, `scripts/check_layout.tcl` |
| Macro branch, register tree | macro branch 1.0 to 1.2 ns before the mean register arrival; register tree within 100 ps of group 3 | 1.152 ns; -0.042 ns, routed | sixth-pass, `scripts/check_layout.tcl` |
| Port registers, clock slew | sign-off clocks | port skew 1.077 ns at slow (at most 0.5; 96 of 392 port registers, all `u_output.trk_data`) and clock-pin slew 237 ps at typical (at most 150; 14 pins on the same gated tree) | sixth-pass, `signoff --only` (run6) |
| RTL against netlist | `signoff` rtl | pass (6 of 6) on the final netlist | sixth-pass, `signoff --only` (run6) |
| Equivalence, structure, crossings, gate-level bench | `signoff` equiv, structure, crossings, gatesim | pass (6 of 6, 7 of 7, 10 of 10, 20 of 20) | sixth-pass, `signoff --only` (run6) |
| Scan shift, MBIST, reset in simulation | pass on the final netlist | pass on `build/run6/final.v`: 32 chains of 279 to 284 shift, 14 macros pass March C- and fail with the invert bit, control outputs known after reset | sixth-pass, `scripts/gate_sim.py` |
| Hold buffers | under 10 % of cell area | 1.07 % (886 cells) | sixth-pass, `scripts/check_layout.tcl` |
| Global route | no overflow | 3 overflows at the end (4 in the fifth pass) | sixth-pass |
| Detailed route, antennas | no violation | 0 violations after 21 rounds; 40 antenna nets after routing, 0 after three repair rounds; `signoff` antenna and routing pass | sixth-pass, `signoff --only` (run6) |
| LVS | `signoff` lvs | pass (12 of 12) | sixth-pass, `signoff --only` (run6) |
| DRC | `signoff` drc | not run on the sixth pass; passed (3 of 3) on the third pass | third-pass (whole run) |
| Testbench | all runs pass on RTL | 14 of 14 `signoff` bench items | sixth-pass, `signoff --only` (run6) |
| Coverage | 90 % of lines and branches | 99.71 % lines, 98.80 % branches | CI dry run of commit 5fb96ea |
| Mutants | 85 % (all), 70 % (control) | 100 % and 90 % | CI dry run of commit 5fb96ea |
| Static IR drop | 1.6 % at the load per rail | `signoff` ir pass, 0.327 % (3.92 mV) on the functional load of 81.9 mW; shift 0.188 % VDD / 0.202 % VSS (46.3 mW), MBIST 0.657 % VDD / 0.672 % VSS (150.4 mW) | sixth-pass, `scripts/ir_modes.tcl`, `signoff --only` (run6) |
| Electrical | `signoff` electrical | 120 pins over the slew limit and 77 over the capacitance limit at slow (970 and 81 in the fifth pass; worst `_149818_/B` 3.53 ns against 2.507), routed loads on buffers that placement sized; 5 macro BIST mask pins over their typical limit | sixth-pass, `signoff --only` (run6) |

## Status

Closed: specification, interface with the complete table address map (checked against the RTL
decode in CI), review tables, reference model, full RTL at FIT_WIDTH 14 and its testbench,
constraints for the four modes, scan groups balanced by pipeline stage, and the flow from
synthesis to GDS with hand-off views that are read back once each (built so far from the fourth
pass only). RTL freeze is declared at commit 32de1ea, with three changes after it, each with its
reason (`doc/plan.rst`, RTL freeze).

Sign-off of the sixth pass without its ECO (`build/signoff/run6`):

    SIGNOFF PARTIAL aquifer_tf (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults

Open (each failing item stands in `signoff/pending`):

* Timing closure. The ECO now runs on a routed database (GRT-0703 found and mended, and
  `test_mode`'s 817-pin net buffered), but one round leaves misses, since its new buffers are
  sized with placement estimates: on the fifth pass it took sign-off setup from -2.349 to
  -1.889 ns and the slew misses from 952 to 94. The sixth pass's ECO was started and had not
  ended when this session closed; the sixth pass is signed off here without it. Next: ECO rounds
  until the extraction is clean, and hold repair in shift and capture (a few misses of about
  -0.04 to -0.07 ns on input ports).
* Clock trees after routing. The lower trunks of groups 1, 2 and 3 and of the macro branch
  leave the gap of rows M1 and M2 and run 1,930 to 2,190 um for a box of about 330 um, which
  puts those groups about 0.3 ns late once routed (review case C1: the router does not keep the
  crossing in the gap). The output register's gated tree stands about 1 ns behind its group
  (port skew), which feeding its gate earlier did not mend (`runs/sixth-pass.rst` lists four
  arrangements tried). C5 and C7 are open.
* Global routing ends with 3 overflows, which the detailed router clears.
* drc was not run on the sixth pass's GDS (2 h 15 min on the third pass); the whole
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
