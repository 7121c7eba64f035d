# Aquifer-TF

Aquifer-TF is the 2D and 3D track fitter of a Level-1 drift-chamber trigger: one flat block in IHP SG13G2 at
137 MHz with fourteen SRAM macros of calibration. It takes one track candidate every six cycles, fits a
circle through the beam line to the five axial superlayers and a line in (s, z) to the four stereo
superlayers, and returns a 104-bit track word 54 cycles later.

![fourteenth pass, routed with seven ECO rounds](doc/layout.png)

The picture is the final layout of the fourteenth pass (`build/aquifer_tf`), drawn with
`scripts/layout_png.py` (the `make picture` script) from its DEF.

## Targets and results

The current RTL is not signed off. Commit 21d646e changed the output register after release 1.2
(Status, below), and the fifteenth pass, which lays out that RTL, has not yet reached sign-off.
The layout figures below are those of release 1.2 and its RTL 531b371. The testbench figures
are of the current RTL.

The layout figures come from the fourteenth pass (`runs/fourteenth-pass.rst`): `make repair`
on a clean checkout of commit 986bf6a (RTL 531b371) with an empty build folder, the two test-mode
hold stages run again after the hold change, and `make signoff` on a clean checkout of commit
a50bd74, which ran every stage from global route on, the seven ECO rounds, the finish, the views,
the whole `signoff` run with `--record` (`build/signoff/aquifer_tf`) and the own checks. Its
sign-off verdict:

    SIGNOFF PASS aquifer_tf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passes on the final netlist and database (scan shift, MBIST, reset,
utilization, clock trees, hold-buffer share, scan targets, IR of the shift and MBIST loads),
and `make signoff` ends with status 0: the block was signed off at this pass. `runs/runs.rst` lists the runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns) at the slow corner | met: sign-off setup +0.140 ns at slow in func and mbist, +1.392 ns in shift and capture; -1.549 ns routed before the ECO (flow extraction) | fourteenth-pass, `make signoff` |
| Hold | met at slow and fast in every mode | met in all four modes at all three corners: worst +0.049 ns at fast and +0.077 ns at typical in every mode | fourteenth-pass, `make signoff` |
| ECO | the last misses mended on the routed database | seven scripted rounds on sign-off's SPEF, the last three with 2 % more capacitance at slow: 242, 10, 0, 0, 7, 0 and 0 cells added, each routed again with 0 violations; setup -1.549 ns on the flow's extraction before round one, +0.141 ns after it and +0.140 ns after rounds two and five; 78 slew and capacitance pins on sign-off's SPEF before the rounds, 0 after the fifth | fourteenth-pass |
| Throughput | 22.8 M candidates/s | 22.831 M tracks/s | testbench `workload` on RTL 21d646e (`signoff` bench in the CI dry run of commit 4d53797) |
| Latency | constant, at most 56 cycles | 54 cycles for every track | testbench `workload` on RTL 21d646e |
| Register access | the interface document's bound | at most eleven core cycles for a table access (seven without a wait), checked by the testbench's access-time monitor | testbench `regs` on RTL 21d646e |
| Cells | about 31,000 (FIT_WIDTH 14 to 18); planned 72,000 since the trial synthesis | 73,843 logic cells (sign-off size passes) | fourteenth-pass, `make signoff` |
| Outline | 1.6:1, 53 % utilization; die area 4.50 to 4.60 mm2 | frozen: 2714.88 x 1693.44 um die (1.603, 4.598 mm2), core 2616.00 x 1595.16 um; 53.14 % after repair, 53.69 % routed, 53.77 % after the seventh ECO round (52 to 54 %; 54.21 % in the thirteenth pass) | fourteenth-pass, `scripts/check_layout.tcl` |
| Scan | 32 chains within 5 %, groups of 8 chains, none over 30 %; a synchronizer's first stage outside the chains, feeding its second stage alone | pass: chains of 279 to 285 (2.15 %), groups 24.7 / 25.1 / 25.2 / 25.0 %, the four synchronizers clean | fourteenth-pass, `scripts/check_scan.py` |
| Port registers | sign-off clocks: within 0.5 ns of the clock's mean | met: port skew 0.295 ns at slow | fourteenth-pass, `make signoff` |
| Clock-pin slew | at most 150 ps at typical | met: 97.3 ps | fourteenth-pass, `make signoff` |
| Group trees | means within 100 ps at the slow corner | 35 ps routed | fourteenth-pass, `scripts/check_layout.tcl` |
| Tree detours | no tree net but a trunk across rows M1 and M2; trunks at most 1.5 times their box | met: none across; the lower gap crossings 1.00 to 1.01 times their box after antenna repair (detailed-route log), worst trunk 1.08 (`clock_trunk_group3_lower_net`); worst other tree net 1.92 times its box (`clknet_leaf_128_clock_tap_group0_upper_regs`, at most 2.0) | fourteenth-pass, `scripts/check_layout.tcl` |
| Macro branch, register tree | macro branch 1.0 to 1.2 ns before the mean register arrival; register tree within 100 ps of group 3 | met: 1.182 ns (pins 1.135 to 1.210); register tree 0.003 ns after group 3, routed | fourteenth-pass, `scripts/check_layout.tcl` |
| RTL against netlist, equivalence, structure, crossings, gate-level bench | `signoff` rtl, equiv, structure, crossings, gatesim | pass (7 of 7, 6 of 6, 7 of 7, 10 of 10, 20 of 20); rtl is not a full proof: 38 of 31,136 compare points of the lane squares rest on 20,000 random cycles | fourteenth-pass, `make signoff` |
| Scan shift, MBIST, reset in simulation | pass on the final netlist | pass: 32 chains of 279 to 285 shift, 14 macros pass March C- and fail with the invert bit, control outputs known after reset | fourteenth-pass, `scripts/gate_sim.py` |
| Hold buffers | under 10 % of cell area | 1.54 % (1,315 cells, 21,455 um2; 2,359 cells in the thirteenth pass) | fourteenth-pass, `scripts/check_layout.tcl` |
| Global route | no overflow | missed: 41 overflows at the end, one each in 41 gcells, from the incremental routes after a first route that ends with none (1 in the thirteenth pass, 39 in the tenth), handed to the detailed router; 1,380 s | fourteenth-pass |
| Detailed route, antennas | no violation | 0 violations; `signoff` antenna and routing pass (1 of 1, 6 of 6) | fourteenth-pass, `make signoff` |
| LVS | `signoff` lvs | pass (12 of 12) | fourteenth-pass, `make signoff` |
| DRC | `signoff` drc | pass (3 of 3) on the final GDS after seven ECO rounds, 3,065 s in the whole run at 8 jobs; the SRAMs are the kit's black boxes, density not checked | fourteenth-pass |
| Testbench | all runs pass on RTL | 15 of 15 `signoff` bench items (eleven runs) on RTL 21d646e | CI dry run of 4d53797 |
| Coverage | 90 % of lines and branches | 99.71 % lines, 98.80 % branches on RTL 21d646e | CI dry run of 4d53797 |
| Mutants | 85 % (all), 70 % (control) | 100 % and 90 % (30 of 30, 18 of 20) on RTL 21d646e | CI dry run of 4d53797 |
| Static IR drop | 1.6 % at the load per rail | `signoff` ir pass (2 of 2), 0.316 % (3.79 mV) on the functional load of 82.6 mW; shift 0.138 % VDD / 0.150 % VSS (47.0 mW), MBIST 0.423 % VDD / 0.482 % VSS (151.1 mW) | fourteenth-pass, `scripts/ir_modes.tcl`, `make signoff` |
| Electrical | `signoff` electrical | met: slew, capacitance and fanout in every mode and corner (37 of 37) | fourteenth-pass, `make signoff` |

## Status

Closed: specification, interface with the complete table address map (checked against the RTL
decode in CI), review tables, reference model, full RTL at FIT_WIDTH 14 and its testbench,
constraints for the four modes, scan groups balanced by pipeline stage, and the flow from
synthesis to GDS with hand-off views that are read back once each. RTL freeze is declared at
commit 32de1ea, with four changes after it, each with its reason (`doc/plan.rst`, RTL freeze).

The fourth change came after release 1.2 (commit 21d646e, `runs/fifteenth-pass.rst`). When the
synchronized core reset acted at the edge at which a track was due, `trk_valid` stayed low but
`trk_data` loaded the discarded track, against the interface document's rule that `trk_data`
holds while `trk_valid` is low. The output register's clock gate is now enabled only outside
reset. The testbench's `trk_data` hold check, which was off during core resets, now stays on,
and its new run `track_reset` failed at all six resets that met a due track on the old RTL and
passes on the new one. The fifteenth pass lays out the changed RTL from an empty build folder in
a clean worktree of commit 10c6833 (`make views`, then `make signoff` with the testbench of
the latest commit). It has completed detailed routing with 0 router violations. Setup is
-1.366 ns at slow on the flow's extraction (-1.549 ns in the fourteenth pass), for the ECO
rounds to repair, and global routing ended with 21 overflows in 20 gcells. The first ECO round
then stopped with `EST-0104 inconsistent parasitics state` after it had given one far register
a clock buffer of its own, an edit that no earlier pass's round made. The round is not yet
mended, and the stages ran two to three times slower on this machine than in the fourteenth
pass (`runs/fifteenth-pass.rst`). Until it is signed off, release 1.2 describes a design whose
`trk_data` can change while `trk_valid` is low at a core reset.

No ECO script or metal-change patch belongs to the layout of release 1.2 alone: the ECO rounds
are stages of the flow (`flow/eco.tcl`, `flow/eco_mend.tcl`) and run on every pass, the
fifteenth too.

The fourteenth pass changes the hold stages of the shift and capture modes (commit a50bd74): a
path between registers of one tree, which func times with the same slack and which the repair
stage and every ECO round repair in func, now gets the functional margin of 0.05 ns there, and
only paths between trees, through lockup latches and at ports keep 0.15 ns. The two stages gave
309 delay cells instead of 1,383, and utilization fell from 54.21 % to 53.77 %, within the own
check's 52 to 54 % for the first time in a whole run. Every `signoff` check passes on it
(SIGNOFF PASS, above) and every own check passes, so the block was signed off at this pass;
`signoff/pending` keeps only the global-route overflow, a flow target.

Release 1.2 is commit 8f4e0a7, whose flow, RTL and constraints are those of a50bd74 (the
`make signoff` call above). `signoff run --release` on the fourteenth pass's build from a clean
checkout of that commit (`build/signoff/release`, 1,140 s, after the whole `signoff` run had
ended, while the own checks ran):

    SIGNOFF PASS aquifer_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The integration notes for release 1.2 came in the next commit, bcf8fcf, and the commits up to
3fc2214 change only documents; the output-register change follows them. Release 1.1 (commit
3c93855, the thirteenth pass) is superseded.

Open:

* The layout of RTL 21d646e (fifteenth pass) is not finished, so neither the whole `signoff`
  run nor the own checks have run on the current RTL. Its first ECO round stops with EST-0104
  after the far clock-sink buffer (`runs/fifteenth-pass.rst`).
* Global routing ends with 41 overflows (1 in the thirteenth pass, 21 in the fifteenth), which
  the detailed router clears; they come from the incremental routes after the first route
  (`signoff/pending`).
* The test-mode hold stages take about 25 minutes each instead of one (an hour each on the
  fifteenth pass's slower machine), likely because the hold false paths between the registers
  of each tree name about 2,200 registers a side (not profiled) (`doc/design_review.rst`, Hold margin by tree in the test modes, with the other weaknesses
  found by reasoning).
* The cell count is more than twice the requirements' estimate; the two solvers take most of
  it (`runs/trial-synthesis.rst`).
* The ECO-mend findings still open in `doc/design_review.rst` (lead slew, test-mode hold after
  levelling, stale RC on buffered nets, port delay reference), and the flow's timer, which
  counted no miss at 300.6 fF against a 300 fF limit where sign-off did in the thirteenth pass
  (cause not found; the rounds with a margin work round it).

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
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`, `make repair`, `make route`, `make eco`, `make final`, `make gds` | flow stages; each saves `build/aquifer_tf/<stage>.odb` and reruns only when its inputs' content changes; `ECO=0` to `7` sets the number of ECO rounds before the finish (7 by default; the fifth to seventh read sign-off's extraction with 2 % more capacitance at slow) |
| `make views` | hand-off views in `build/aquifer_tf/views`, each read back once by the tool that will use it: GDS with the SRAMs, LEF abstract, Liberty and SPEF per corner, netlist with the SDC of every mode, STIL chain and group definitions |
| `scripts/synth_trial.sh MODULE stock\|noabc\|flow OUT [W=14]` | trial synthesis of one unit alone with Yosys's generic ABC pass, without it, or with the flow's own arguments, timed alone at 7.30 ns |
| `make check-address-map` | the interface document's table address map against the RTL decode, in simulation (also in `make ci`) |
| `make checks` | the project's own checks on the final netlist and database (scan shift, MBIST, four-state reset, utilization, clock trees, hold-buffer share, scan targets, IR of the shift and MBIST loads) |
| `make signoff` | the flow to the views, the whole `signoff` run and the own checks; hours, outside CI |
| `python3 model/gen_cases.py --width 16` | regenerates `tests/cases/` |
