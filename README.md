# Aquifer-TF

Aquifer-TF is the 2D and 3D track fitter of a Level-1 drift-chamber trigger: one flat block in IHP SG13G2 at
137 MHz with fourteen SRAM macros of calibration. It takes one track candidate every six cycles, fits a
circle through the beam line to the five axial superlayers and a line in (s, z) to the four stereo
superlayers, and returns a 104-bit track word 54 cycles later.

![fourth pass, routed](doc/layout.png)

The picture is the routed fourth pass (`build/run4`, without ECO), drawn by `make picture`
(`scripts/layout_png.py`) from its DEF.

## Targets and results

Nothing is signed off. One whole `signoff` run has been made, on the third pass (SIGNOFF FAIL,
`runs/third-pass.rst`). The figures below are from the fourth pass unless a row says otherwise
(run fourth-pass, build folder `build/run4`: RTL 32de1ea, flow of commit 4ab80c0, routed and
streamed without the ECO, since the ECO stage of that commit read no wire parasitics), and
from `signoff run --only` on it with every check but drc, coverage and mutants
(`build/signoff/run4`, configuration of commit 4ab80c0). `runs/runs.rst` lists the runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns) at the slow corner | sign-off setup -12.529 ns at slow (959 of 17,729 endpoints); the flow read -0.375 ns after repair and -0.417 ns at global route (placement parasitics) | fourth-pass, `signoff --only` |
| Hold | met at slow and fast in every mode | sign-off -1.053 ns at slow, -0.982 ns at fast (func); before routing 0.067 ns or better in every mode | fourth-pass |
| Throughput | 22.8 M candidates/s | 22.831 M tracks/s | testbench `workload` on RTL 32de1ea |
| Latency | constant, at most 56 cycles | 54 cycles for every track | testbench `workload` on RTL 32de1ea |
| Cells | about 31,000 (FIT_WIDTH 14 to 18) | 71,428 without buffers at width 14 (81,360 at 16); 94,366 placed cells routed | synth-w14, synth-w16, fourth-pass |
| Outline | 1.6:1, 53 % utilization | 2714.88 x 1693.44 um die (1.603), core 2616.00 x 1595.16 um; 52.45 % routed | fourth-pass, `scripts/check_layout.tcl` |
| Scan | 32 chains within 5 %, groups of 8 chains, none over 30 % | 247 to 250 flops (1.21 %), 25.1 / 25.1 / 24.9 / 25.0 % | fourth-pass, `scripts/check_scan.py` |
| Group trees | means within 100 ps at the slow corner | 25 ps before routing; 444 ps with routed parasitics (fails) | fourth-pass, `scripts/check_layout.tcl` |
| Macro branch | 1.0 to 1.2 ns before the mean register arrival | 1.086 ns before routing; 0.908 ns routed (fails) | fourth-pass, `scripts/check_layout.tcl` |
| Scan shift, MBIST, reset in simulation | pass on the final netlist | pass on `build/run4/final.v`: 32 chains of 247 to 250 shift, 14 macros pass March C- and fail with the invert bit, control outputs known after reset | fourth-pass, `scripts/gate_sim.py` |
| Crossings, structure, equivalence | `signoff` crossings, structure, equiv | pass (10 of 10, 7 of 7, 6 of 6) | fourth-pass, `signoff --only` |
| RTL against netlist | `signoff` rtl | fails: 1,260 RTL registers without a partner (merged by synthesis), 2 outputs, 805 registers, 1,546 macro inputs not shown equal | third-pass (whole run) and fourth-pass |
| Hold buffers | under 10 % of cell area | 1.22 % (1,001 cells) | fourth-pass, `scripts/check_layout.tcl` |
| Global route | no overflow | 21 overflows after 30 rounds, handed to the detailed router | fourth-pass |
| Detailed route, antennas | no violation | 0 violations after 19 rounds; 36 antenna nets after routing, 0 after two repair rounds; `signoff` antenna and routing pass | fourth-pass |
| GDS | streamed from the routed design | `build/run4/final.gds` (107 MB), without ECO | fourth-pass |
| DRC, LVS | `signoff` drc and lvs | lvs pass (12 of 12) on the fourth pass; drc pass (3 of 3, SRAMs as black boxes, density not checked) on the third pass only | fourth-pass; third-pass (whole run) |
| Testbench | all runs pass on RTL | 14 of 14 `signoff` bench items | fourth-pass, `signoff --only` |
| Coverage | 90 % of lines and branches | 99.7 % lines, 98.8 % branches | RTL 32de1ea, third-pass (whole run) |
| Mutants | 85 % (all), 70 % (control) | 100 % and 90 % | RTL 32de1ea, third-pass (whole run) |
| Static IR drop | 1.6 % at the load per rail | `signoff` ir pass (functional load); shift 0.347 % VDD / 0.204 % VSS (44.8 mW), MBIST 1.533 % VDD / 0.729 % VSS (144.9 mW) | fourth-pass, `scripts/ir_modes.tcl` |
| Timing | `signoff` timing, every mode and corner | parasitics, corners, sdc and the rest pass; slack, electrical (1,008 slew and 229 capacitance pins at slow) and clocks open | fourth-pass, `signoff --only` |

## Status

Closed: specification, interface, review table, reference model, full RTL at FIT_WIDTH 14 and its
testbench, constraints for the four modes, scan groups balanced by pipeline stage, and the flow from
synthesis through scan stitching, clock trees, repair in every mode, routing with antenna repair
after detailed routing, ECO and GDS (`make gds`), with `make ci` running the function checks,
coverage and mutants, and the flow to placement. RTL freeze is declared at commit 32de1ea
(`doc/plan.rst`, RTL freeze).

Open (each failing item stands in `signoff/pending`):

* Timing after routing. The flow's stages after routing called `extract_parasitics` without
  reading the extraction back, so the ECO saw no wire loads (setup -0.404 ns, no slew miss)
  where sign-off sees -12.529 ns and 1,008 slew misses. Commit bcdd474 reads the SPEF back in
  the ECO and in the views. Run so on a copy of the routed database, the ECO cleared the slew
  and capacitance misses and left setup at -6.296 ns (the register port's read-back of the
  tables, `u_reg_core.read_data`) and hold at -0.415 ns, but its detailed route met DRT-1010
  (a non-orthogonal wire) on 38 untouched nets into macro pins and was stopped, so no ECO
  database exists and sign-off has not judged one (`runs/fourth-pass.rst`).
* Clock trees after routing. Tree nets that cross the two middle macro rows go round through
  the 60 um gaps (up to 7 times their bounding box), since only TopMetal1 runs vertically over
  the macros: group means 0.444 ns apart and up to 2.2 ns of skew inside a group. The tree
  builder's `-obstruction_aware` option, or trees kept to each side of the macro rows, is the
  next step.
* `signoff` rtl fails because synthesis merges equal registers across the SRAM wrappers and
  renames an unpacked register array; the fix is in synthesis and needs a new netlist.
* The whole `signoff` run of the third pass failed rtl, clocks and record and left antenna,
  slack and electrical open; on the fourth pass antenna passes. drc was not run on the fourth
  pass's GDS (2 h 15 min on the third pass).
* Global routing ends with 21 overflows over the middle macro rows, which the detailed router
  clears.
* The cell count is more than twice the plan's estimate; the two solvers take most of it
  (`runs/trial-synthesis.rst`).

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
