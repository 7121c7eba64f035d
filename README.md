# Aquifer-TF

Aquifer-TF is the 2D and 3D track fitter of a Level-1 drift-chamber trigger: one flat block in IHP SG13G2 at
137 MHz with fourteen SRAM macros of calibration. It takes one track candidate every six cycles, fits a
circle through the beam line to the five axial superlayers and a line in (s, z) to the four stereo
superlayers, and returns a 104-bit track word 54 cycles later.

![fifth pass, routed](doc/layout.png)

The picture is the routed fifth pass (`build/run5n`, without ECO), drawn by `make picture`
(`scripts/layout_png.py`) from its DEF.

## Targets and results

Nothing is signed off. The figures below are from the fifth pass unless a row says otherwise
(run fifth-pass, `runs/fifth-pass.rst`: RTL 531b371, flow of commit e479648 to detailed
routing, build folder `build/run5n`, routed and streamed without the ECO because the ECO
stage stopped on GRT-0703), and from `signoff run --only` on it with every check but drc,
coverage and mutants (`build/signoff/run5n_names`, configuration of commit 2f09752, finish
stage of commit 22b5a2f), whose verdict is SIGNOFF PARTIAL: 23 passed; open: slack, clocks,
electrical; not run: coverage, mutants, drc. Coverage and
mutants come from the CI run of commit 15e28e2 on the same RTL. `runs/runs.rst` lists the runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns) at the slow corner | sign-off setup -2.794 ns at slow (370 of 20,042 endpoints), on a chain of over 40 one-load rebuffer cells in the line fit that global-route repair strung; -2.426 ns in the flow's own extraction after routing; -0.846 ns after repair (placement parasitics), -2.488 ns at global route after repair (global-route parasitics) | fifth-pass, `signoff --only` (run5n_names) |
| Hold | met at slow and fast in every mode | sign-off func -0.013 ns at slow and -0.124 ns at fast (48 endpoints, from `scan_in[19]`); shift and capture setup -0.066 ns at slow (`core_rst_n` to `u_arc.bist_en_q`), hold -0.102 ns at fast | fifth-pass, `signoff --only` (run5n_names) |
| Throughput | 22.8 M candidates/s | 22.831 M tracks/s | testbench `workload` on RTL 531b371 |
| Latency | constant, at most 56 cycles | 54 cycles for every track | testbench `workload` on RTL 531b371 |
| Register access | the interface document's bound | at most eleven core cycles for a table access (seven without a wait), checked by the testbench's access-time monitor | testbench `regs` on RTL 531b371 |
| Cells | about 31,000 (FIT_WIDTH 14 to 18); planned 72,000 since the trial synthesis | 72,037 (sign-off size, buffers and ties aside) | h_synth, `signoff --only size` |
| Outline | 1.6:1, 53 % utilization; die area 4.50 to 4.60 mm2 | frozen: 2714.88 x 1693.44 um die (1.603, 4.598 mm2, goal passes), core 2616.00 x 1595.16 um; 49.33 % before placement, 51 % placed, 54.55 % routed (own check fails above 54 %) | fifth-pass, `scripts/check_layout.tcl` |
| Scan | 32 chains within 5 %, groups of 8 chains, none over 30 % | chains within 1.79 %, groups 24.8 / 25.1 / 25.2 / 24.9 % | fifth-pass, `scripts/check_scan.py` |
| Group trees | means within 100 ps at the slow corner | 56 ps with placement parasitics; 469 ps with routed parasitics (fails) | fifth-pass, `scripts/check_layout.tcl` |
| Tree detours | no tree net but a trunk across rows M1 and M2 | none across (the clock stage stops otherwise); worst tree net 1.96 times its box routed (11.65 in the fourth pass) | fifth-pass, `scripts/check_layout.tcl` |
| Macro branch | 1.0 to 1.2 ns before the mean register arrival | 1.134 ns before routing; 1.019 ns routed | fifth-pass, `scripts/check_layout.tcl` |
| Port registers, clock slew | sign-off clocks | port skew 0.939 ns at slow (at most 0.5), clock-pin slew 251 ps at typical (at most 150), both on the output register's gated tree only | fifth-pass, `signoff --only` (run5n_names) |
| RTL against netlist | `signoff` rtl | pass (6 of 6) on the final netlist; on the synthesized netlist 9,756 of 9,756 registers and 139 of 139 outputs proved | fifth-pass, `signoff --only` (run5n_names); h_synth |
| Equivalence, structure, crossings, gate-level bench | `signoff` equiv, structure, crossings, gatesim | pass (6 of 6, 7 of 7, 10 of 10, 20 of 20) | fifth-pass, `signoff --only` (run5n_names) |
| Scan shift, MBIST, reset in simulation | pass on the final netlist | pass on `build/run5n/final.v`: 32 chains of 279 to 284 shift, 14 macros pass March C- and fail with the invert bit, control outputs known after reset | fifth-pass, `scripts/gate_sim.py` |
| Hold buffers | under 10 % of cell area | 1.28 % (1,126 cells) | fifth-pass, `scripts/check_layout.tcl` |
| Global route | no overflow | 5 overflows after 30 rounds (21 in the fourth pass), 4 left after repair | fifth-pass |
| Detailed route, antennas | no violation | 0 violations after 18 rounds; 47 antenna nets after routing, 0 after three repair rounds; `signoff` antenna and routing pass | fifth-pass, `signoff --only` (run5n_names) |
| LVS | `signoff` lvs | pass (12 of 12) | fifth-pass, `signoff --only` (run5n_names) |
| DRC | `signoff` drc | not run on the fifth pass; passed (3 of 3) on the third pass | third-pass (whole run) |
| Testbench | all runs pass on RTL | 14 of 14 `signoff` bench items | fifth-pass, `signoff --only` (run5n_names) |
| Coverage | 90 % of lines and branches | 99.71 % lines, 98.80 % branches | CI run of commit 15e28e2 |
| Mutants | 85 % (all), 70 % (control) | 100 % and 90 % | CI run of commit 15e28e2 |
| Static IR drop | 1.6 % at the load per rail | `signoff` ir pass, 0.328 % (3.94 mV) on the functional load of 80.9 mW; shift 0.188 % VDD / 0.205 % VSS (46.3 mW), MBIST 0.652 % VDD / 0.680 % VSS (149.4 mW) | fifth-pass, `scripts/ir_modes.tcl`, `signoff --only` (run5n_names) |
| Electrical | `signoff` electrical | 970 pins over the slew limit and 81 over the capacitance limit at slow (worst 8.88 ns on `_227050_/A`), which the ECO was to mend | fifth-pass, `signoff --only` (run5n_names) |

## Status

Closed: specification, interface with the complete table address map (checked against the RTL
decode in CI), review tables, reference model, full RTL at FIT_WIDTH 14 and its testbench,
constraints for the four modes, scan groups balanced by pipeline stage, and the flow from
synthesis to GDS with hand-off views that are read back once each (built so far from the fourth pass only). RTL freeze is declared at
commit 32de1ea, with three changes after it, each with its reason (`doc/plan.rst`, RTL freeze).
The fifth pass is the first with the frozen outline, the synthesis that keeps the SRAM
wrappers' pin registers, clock trees by region and repair at global route with global-route
parasitics (`runs/fifth-pass.rst`).

Open (each failing item stands in `signoff/pending`):

* Timing closure. The fifth pass was routed and signed off without the ECO: its ECO stage
  stopped at the incremental global route on GRT-0703 (no segment connects to a pin position;
  the message names no net), after removing 607 rebuffer-chain cells. The worst setup path
  (-2.794 ns) runs through such a chain, strung by setup repair at global route, where the
  flow does not yet take chains out, and the electrical misses (970 slew pins at slow) are
  routed slews that only the ECO repairs. Next: take rebuffer chains out at global route too,
  find the net behind GRT-0703, and run the ECO.
* Clock trees after routing. The region trees removed the detours (worst tree net 1.96 times
  its box, against 11.65), but the output register's gated tree is not balanced against the
  free registers of its region (port skew 0.925 ns, clock-pin slew 251 ps on `u_output.trk_data`),
  and the group balances are made once, with placement parasitics (review cases C3, C5, C7).
* Trunk nets were named like their trunk buffers, which Verilog cannot tell apart: the first
  sign-off of the fifth pass (`build/signoff/run5n`) failed gatesim, equiv, rtl, structure,
  crossings, power, ir and parasitics on it. The finish stage now renames such nets, and the
  pass finished again with it passes all of them (`build/signoff/run5n_names`). Commit 7cceb66
  names the trunk nets apart in the clock stage, which no pass has run yet.
* Utilization 54.55 % routed, over the own check's 54 %: the synthesis that keeps the SRAM
  wrappers' pin registers and the read-back rows took 1.78 points (review case F2).
* Global routing ends with 4 overflows (21 in the fourth pass), which the detailed router
  clears.
* drc was not run on the fifth pass's GDS (2 h 15 min on the third pass); the whole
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
