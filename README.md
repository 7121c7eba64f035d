# Aquifer-TF

Aquifer-TF is the 2D and 3D track fitter of a Level-1 drift-chamber trigger: one flat block in IHP SG13G2 at
137 MHz with fourteen SRAM macros of calibration. It takes one track candidate every six cycles, fits a
circle through the beam line to the five axial superlayers and a line in (s, z) to the four stereo
superlayers, and returns a 104-bit track word 54 cycles later.

![thirteenth pass, routed with seven ECO rounds](doc/layout.png)

The picture is the final layout of the thirteenth pass (`build/aquifer_tf`), drawn with
`scripts/layout_png.py` (the `make picture` script) from its DEF.

## Targets and results

The figures below come from the thirteenth pass (`runs/thirteenth-pass.rst`): `make signoff`
on a clean checkout of commit dff9d04 (RTL 531b371) with an empty build folder, then again in the
same checkout at commits 229981b, fabd78e and last 35bd5ba, each of which added an ECO round
after the fourth, so that each later call ran only the new rounds, the finish, the views,
the whole `signoff` run with `--record` (`build/signoff/aquifer_tf`) and the own checks. Its
sign-off verdict:

    SIGNOFF PASS aquifer_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks fail on utilization only, which is listed in `signoff/pending`, so the
block is not signed off as a whole (see Status). `runs/runs.rst` lists the runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns) at the slow corner | met: sign-off setup +0.129 ns at slow in func and mbist, +1.317 ns in shift and capture; -1.104 ns routed before the ECO (flow extraction) | thirteenth-pass, `make signoff` |
| Hold | met at slow and fast in every mode | met in all four modes at all three corners: worst +0.067 ns at fast in func and mbist, +0.073 ns in shift and capture | thirteenth-pass, `make signoff` |
| ECO | the last misses mended on the routed database | seven scripted rounds on sign-off's SPEF, the last three with 2 % more capacitance at slow: 247, 14, 4, 0, 5, 2 and 2 cells added, each routed again with 0 violations; setup -1.104, -0.230, +0.046, -0.065, +0.129 and +0.129 ns on the flow's extraction before round one and after rounds one, two, five, six and seven; 92 slew and capacitance pins on sign-off's SPEF before the rounds, 0 after the seventh | thirteenth-pass |
| Throughput | 22.8 M candidates/s | 22.831 M tracks/s | testbench `workload` on RTL 531b371 (`signoff` bench, thirteenth-pass `make signoff`) |
| Latency | constant, at most 56 cycles | 54 cycles for every track | testbench `workload` on RTL 531b371 |
| Register access | the interface document's bound | at most eleven core cycles for a table access (seven without a wait), checked by the testbench's access-time monitor | testbench `regs` on RTL 531b371 |
| Cells | about 31,000 (FIT_WIDTH 14 to 18); planned 72,000 since the trial synthesis | 73,843 logic cells (sign-off size passes) | thirteenth-pass, `make signoff` |
| Outline | 1.6:1, 53 % utilization; die area 4.50 to 4.60 mm2 | frozen: 2714.88 x 1693.44 um die (1.603, 4.598 mm2), core 2616.00 x 1595.16 um; 53.14 % after repair, 54.20 % after the fourth ECO round, 54.21 % after the seventh, over the own check's 54 % | thirteenth-pass, `scripts/check_layout.tcl` |
| Scan | 32 chains within 5 %, groups of 8 chains, none over 30 %; a synchronizer's first stage outside the chains, feeding its second stage alone | pass: chains of 279 to 285 (2.15 %), groups 24.7 / 25.1 / 25.2 / 25.0 %, the four synchronizers clean | thirteenth-pass, `scripts/check_scan.py` |
| Port registers | sign-off clocks: within 0.5 ns of the clock's mean | met: port skew 0.312 ns at slow | thirteenth-pass, `make signoff` |
| Clock-pin slew | at most 150 ps at typical | met: 101.4 ps | thirteenth-pass, `make signoff` |
| Group trees | means within 100 ps at the slow corner | 45 ps routed | thirteenth-pass, `scripts/check_layout.tcl` |
| Tree detours | no tree net but a trunk across rows M1 and M2; trunks at most 1.5 times their box | met: none across; the lower gap crossings 1.00 to 1.01 times their box, worst trunk 1.09 (`clock_trunk_group3_lower_net`); worst other tree net 1.93 times its box (`clknet_leaf_126_clock_tap_group0_upper_regs`, at most 2.0) | thirteenth-pass, `scripts/check_layout.tcl` |
| Macro branch, register tree | macro branch 1.0 to 1.2 ns before the mean register arrival; register tree within 100 ps of group 3 | met: 1.182 ns (pins 1.083 to 1.220); register tree 0.021 ns before group 3, routed | thirteenth-pass, `scripts/check_layout.tcl` |
| RTL against netlist, equivalence, structure, crossings, gate-level bench | `signoff` rtl, equiv, structure, crossings, gatesim | pass (7 of 7, 6 of 6, 7 of 7, 10 of 10, 20 of 20); rtl rests on random cycles for 39 of 31,136 compare points of the lane squares | thirteenth-pass, `make signoff` |
| Scan shift, MBIST, reset in simulation | pass on the final netlist | pass: 32 chains of 279 to 285 shift, 14 macros pass March C- and fail with the invert bit, control outputs known after reset | thirteenth-pass, `scripts/gate_sim.py` |
| Hold buffers | under 10 % of cell area | 2.72 % (2,359 cells, 38,512 um2) | thirteenth-pass, `scripts/check_layout.tcl` |
| Global route | no overflow | 1 overflow at the end, a gcell of no horizontal capacity over `u_drift0` under the macro grid's straps (3 in the twelfth pass, 39 in the tenth), handed to the detailed router; 639 s | thirteenth-pass |
| Detailed route, antennas | no violation | 0 violations; `signoff` antenna and routing pass (1 of 1, 6 of 6) | thirteenth-pass, `make signoff` |
| LVS | `signoff` lvs | pass (12 of 12) | thirteenth-pass, `make signoff` |
| DRC | `signoff` drc | pass (3 of 3) on the final GDS after seven ECO rounds, 2,562 s in the whole run at 8 jobs; the SRAMs are the kit's black boxes, density not checked | thirteenth-pass |
| Testbench | all runs pass on RTL | 14 of 14 `signoff` bench items | thirteenth-pass, `make signoff` |
| Coverage | 90 % of lines and branches | 99.71 % lines, 98.80 % branches | thirteenth-pass, `make signoff` |
| Mutants | 85 % (all), 70 % (control) | 100 % and 90 % | thirteenth-pass, `make signoff` |
| Static IR drop | 1.6 % at the load per rail | `signoff` ir pass (2 of 2), 0.316 % (3.79 mV) on the functional load of 82.7 mW; shift 0.138 % VDD / 0.151 % VSS (47.4 mW), MBIST 0.423 % VDD / 0.482 % VSS (151.3 mW) | thirteenth-pass, `scripts/ir_modes.tcl`, `make signoff` |
| Electrical | `signoff` electrical | met: slew, capacitance and fanout in every mode and corner (37 of 37); after the fourth round sign-off had read one register output at 300.6 fF against 300, which the flow's timer did not count, and the rounds with a margin mended it | thirteenth-pass, `make signoff` |

## Status

Closed: specification, interface with the complete table address map (checked against the RTL
decode in CI), review tables, reference model, full RTL at FIT_WIDTH 14 and its testbench,
constraints for the four modes, scan groups balanced by pipeline stage, and the flow from
synthesis to GDS with hand-off views that are read back once each. RTL freeze is declared at
commit 32de1ea, with three changes after it, each with its reason (`doc/plan.rst`, RTL freeze).

The thirteenth pass puts the gap-crossing change into the flow (review case C1): the lower gap
crossings now route at 1.00 to 1.01 times their box, and the own clock-tree check passes for the
first time in a whole run. Every `signoff` check passes on it (SIGNOFF PASS, above).
Release 1.1 is commit 3c93855, whose flow, RTL and constraints are those of 35bd5ba (the
last `make signoff` call above). `signoff run --release` on the thirteenth pass's build from a
clean checkout of that commit (`build/signoff/release`, 914 s, after the whole run had ended):

    SIGNOFF PASS aquifer_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Later commits change only documents and `signoff/pending` (the utilization row's wording and a row for the global-route overflow). Release 1.0
(commit 76a4873, the twelfth pass) is superseded. `make signoff` exits with status 2 because the
own utilization check fails.

Not signed off as a whole: the own utilization check fails, and it stands in `signoff/pending`.

* Utilization: 54.21 % routed against the own check's 52 to 54 %, about 8,800 um2 of cells
  over. Three attempts missed it: buf_8 clock leaves in the twelfth pass (-0.46 % after repair,
  but global route at -0.907 ns with 40 overflows), the same leaves with the gap-crossing change
  in this pass (global route at -1.421 ns, the same 40 overflows), and area recovery by
  downsizing on the routed database (-7,639 um2 to 54.02 % before its route, with setup down to
  +0.023 ns). What holds the area is repair: synthesis without the generic ABC pass costs
  0.66 % at placement, hold buffers take 0.92 % (38,512 um2), and from 53.14 % after repair the
  global-route repair and the ECO rounds add 44,731 um2 (1.07 %) (`runs/thirteenth-pass.rst`).

Also open:

* Global routing ends with 1 overflow, which the detailed router clears; routing the net that
  the report names again gave the same overflow.
* The cell count is more than twice the requirements' estimate; the two solvers take most of
  it (`runs/trial-synthesis.rst`).
* The ECO-mend findings still open in `doc/design_review.rst` (lead slew, test-mode hold after
  levelling, stale RC on buffered nets, port delay reference), and the flow's timer, which
  counted no miss at 300.6 fF against a 300 fF limit where sign-off did (cause not found; the
  rounds with a margin work round it).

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
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`, `make repair`, `make route`, `make eco`, `make final`, `make gds` | flow stages; each saves `build/aquifer_tf/<stage>.odb` and reruns only when its inputs' content changes; `ECO=0` to `5` sets the number of ECO rounds before the finish (5 by default; the fifth reads sign-off's extraction with 2 % more capacitance at slow) |
| `make views` | hand-off views in `build/aquifer_tf/views`, each read back once by the tool that will use it: GDS with the SRAMs, LEF abstract, Liberty and SPEF per corner, netlist with the SDC of every mode, STIL chain and group definitions |
| `scripts/synth_trial.sh MODULE stock\|noabc\|flow OUT [W=14]` | trial synthesis of one unit alone with Yosys's generic ABC pass, without it, or with the flow's own arguments, timed alone at 7.30 ns |
| `make check-address-map` | the interface document's table address map against the RTL decode, in simulation (also in `make ci`) |
| `make checks` | the project's own checks on the final netlist and database (scan shift, MBIST, four-state reset, utilization, clock trees, hold-buffer share, scan targets, IR of the shift and MBIST loads) |
| `make signoff` | the flow to the views, the whole `signoff` run and the own checks; hours, outside CI |
| `python3 model/gen_cases.py --width 16` | regenerates `tests/cases/` |
