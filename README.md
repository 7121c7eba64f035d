# Aquifer-TF

Aquifer-TF is the 2D and 3D track fitter of a Level-1 drift-chamber trigger: one flat block in IHP SG13G2 at
137 MHz with fourteen SRAM macros of calibration. It takes one track candidate every six cycles, fits a
circle through the beam line to the five axial superlayers and a line in (s, z) to the four stereo
superlayers, and returns a 104-bit track word 54 cycles later.

![fifteenth pass, routed with seven ECO rounds](doc/layout.png)

The picture is the final layout of the fifteenth pass (`build/aquifer_tf`), drawn with
`scripts/layout_png.py` (the `make picture` script) from its DEF.

## Targets and results

Release 1.3 is commit 4945e98: the block laid out from RTL 21d646e by the fifteenth pass
(`runs/fifteenth-pass.rst`), whose flow, RTL and constraints are those of commit 3d683b5. The
commits after 4945e98 change only documents (the reason text of `signoff/pending` among them),
except two. Commit 569a022 makes the repair stage's and the ECO rounds' rebuffer rules one
procedure; on the fifteenth pass's final database it chose the same cells as the old one, and a
rebuild at 569a022 from an empty folder gave the fifteenth pass's figures up to global route
(`runs/rebuild-569a022.rst`; not finished). Commit de2282e adds 28 candidates with saturated hit
coordinates to the testbench's `degenerate` run (RTL unchanged); the function checks below
name the run of these cases, `saturation-cases` (`runs/saturation-cases.rst`), and the release
ran the cases before it. The layout was made by `make views` from an empty
build folder in a clean worktree of commit 10c6833, ECO rounds one and two at commit 8ad2527
and rounds three to seven, the finish and the views at commit 3d683b5, then the own checks
(`make -k checks`), a `signoff run --only ... --record` of eleven checks that wrote
`runs/signoff.csv`, and `signoff run --release` from a clean clone of commit 4945e98
(`build/signoff/release`, 8 jobs, 2,323 s to its last check):

    SIGNOFF PASS aquifer_tf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passes on the final netlist and database (scan shift, MBIST, reset,
utilization, clock trees, hold-buffer share, scan targets, IR of the shift and MBIST loads).
`runs/runs.rst` lists the runs. The figures below are from those runs unless the Run column
names another.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns) at the slow corner | met: sign-off setup +0.116 ns at slow in func and mbist, +1.826 ns in shift and capture; -1.366 ns routed before the ECO (flow extraction) | fifteenth-pass, record and release |
| Hold | met at slow and fast in every mode | met in all four modes at all three corners: worst +0.023 ns at fast and +0.063 ns at typical in every mode | fifteenth-pass, record and release |
| ECO | the last misses mended on the routed database | seven scripted rounds on sign-off's SPEF, the last three with 2 % more capacitance at slow: 294, 25, 9, 0, 6, 0 and 0 cells added, each routed again with 0 violations; setup -1.366 ns before round one, -0.618, -0.133 and +0.116 ns after rounds one to three on the flow's extraction; 36 slew and 40 capacitance misses on sign-off's SPEF before round one, none after round two, and 3 capacitance misses at +2 % before round five, none after it | fifteenth-pass |
| Throughput | 22.8 M candidates/s | 22.831 M tracks/s | testbench `workload` on RTL 21d646e (`signoff` bench, release run) |
| Latency | constant, at most 56 cycles | 54 cycles for every track | testbench `workload` on RTL 21d646e |
| Register access | the interface document's bound | at most eleven core cycles for a table access (seven without a wait), checked by the testbench's access-time monitor | testbench `regs` on RTL 21d646e |
| Cells | about 31,000 (FIT_WIDTH 14 to 18); planned 72,000 since the trial synthesis | 73,843 logic cells (sign-off size passes) | fifteenth-pass |
| Outline | 1.6:1, 53 % utilization; die area 4.50 to 4.60 mm2 | frozen: 2714.88 x 1693.44 um die (1.603, 4.598 mm2), core 2616.00 x 1595.16 um; 53.64 % after the seventh ECO round (52 to 54 %) | fifteenth-pass, `scripts/check_layout.tcl` |
| Scan | 32 chains within 5 %, groups of 8 chains, none over 30 %; a synchronizer's first stage outside the chains, feeding its second stage alone | pass: chains of 279 to 285 (2.15 %), groups 24.7 / 25.1 / 25.2 / 25.0 %, the four synchronizers clean | fifteenth-pass, `scripts/check_scan.py` |
| Port registers | sign-off clocks: within 0.5 ns of the clock's mean | met: port skew 0.300 ns on `core_clk` at slow (0.313 ns on `scan_clk1`, limit 1.2 ns) | fifteenth-pass, record |
| Clock-pin slew | at most 150 ps at typical | met: 79.4 ps | fifteenth-pass, record |
| Group trees | means within 100 ps at the slow corner | 40 ps routed | fifteenth-pass, `scripts/check_layout.tcl` |
| Tree detours | no tree net but a trunk across rows M1 and M2; trunks at most 1.5 times their box | met: none across; the lower gap crossings at most 1.04 times their box, worst trunk 1.08 (`clock_trunk_group3_lower_net`); worst other tree net 1.87 times its box (`clknet_leaf_53_clock_tap_group3_upper_regs`, at most 2.0) | fifteenth-pass, `scripts/check_layout.tcl` |
| Macro branch, register tree | macro branch 1.0 to 1.2 ns before the mean register arrival; register tree within 100 ps of group 3 | met: 1.118 ns (pins 1.064 to 1.161); register tree 0.048 ns after group 3, routed | fifteenth-pass, `scripts/check_layout.tcl` |
| RTL against netlist, equivalence, structure, crossings, gate-level bench | `signoff` rtl, equiv, structure, crossings, gatesim | pass (7 of 7, 6 of 6, 7 of 7, 10 of 10, 22 of 22); rtl is not a full proof: 40 of 31,136 compare points of the lane squares rest on 20,000 random cycles. With the cases of de2282e the gate-level bench ran on the synthesized netlist alone (11 of 11 runs pass); the final netlist's did not run | fifteenth-pass, release; saturation-cases |
| Scan shift, MBIST, reset in simulation | pass on the final netlist | pass: 32 chains of 279 to 285 shift, 14 macros pass March C- and fail with the invert bit, control outputs known after reset | fifteenth-pass, `scripts/gate_sim.py` |
| Hold buffers | under 10 % of cell area | 1.26 % (1,071 cells, 17,489 um2; 1,315 cells in the fourteenth pass) | fifteenth-pass, `scripts/check_layout.tcl` |
| Global route | no overflow | missed: 21 overflows in 20 gcells at the end, from the incremental routes after the first route, handed to the detailed router; 2,693 s | fifteenth-pass |
| Detailed route, antennas | no violation | 0 violations; `signoff` antenna and routing pass (1 of 1, 6 of 6) | fifteenth-pass, release |
| LVS | `signoff` lvs | pass (12 of 12), no opens or shorts; the SRAMs are the kit's black boxes | fifteenth-pass, release |
| DRC | `signoff` drc | pass (3 of 3), 590 rules of the kit's deck on the final GDS; the SRAMs are the kit's black boxes, density not checked | fifteenth-pass, release |
| Testbench | all runs pass on RTL | 15 of 15 `signoff` bench items (eleven runs, `track_reset` among them) on RTL 21d646e with the cases of de2282e; 15 of 15 with the older cases in the release | saturation-cases, release |
| Coverage | 90 % of lines and branches | 99.71 % lines, 99.40 % branches on RTL 21d646e with the cases of de2282e (98.80 % branches in the release) | saturation-cases, release |
| Mutants | 85 % (all), 70 % (control) | 100 % and 90 % (30 of 30, 18 of 20) on RTL 21d646e, the same with either set of cases | saturation-cases, release |
| Static IR drop | 1.6 % at the load per rail | `signoff` ir pass (2 of 2), 0.322 % VSS (3.86 mV) and 0.271 % VDD on the functional load of 83.51 mW; shift 0.135 % VDD / 0.149 % VSS (46.96 mW), MBIST 0.419 % VDD / 0.492 % VSS (151.99 mW) | fifteenth-pass, `scripts/ir_modes.tcl`, release |
| Electrical | `signoff` electrical | met: slew, capacitance and fanout in every mode and corner (37 of 37) | fifteenth-pass, release |

## Status

Closed: specification, interface with the complete table address map (checked against the RTL
decode in CI), review tables, reference model, full RTL at FIT_WIDTH 14 and its testbench,
constraints for the four modes, scan groups balanced by pipeline stage, and the flow from
synthesis to GDS with hand-off views that are read back once each. RTL freeze is declared at
commit 32de1ea, with four changes after it, each with its reason (`doc/plan.rst`, RTL freeze).

The current RTL (21d646e) is signed off: release 1.3 (above) lays it out and passes every
`signoff` check and every own check. The fourth RTL change after the freeze enables the output
register's clock gate only outside reset, so that `trk_data` holds while `trk_valid` is low
when a core reset discards a due track; the testbench's run `track_reset` checks it
(`runs/fifteenth-pass.rst`). The ECO rounds needed two mends of the flow for this layout
(commits 8ad2527 and 3d683b5, `runs/fifteenth-pass.rst`, ECO rounds). `signoff/pending` keeps
only the global-route overflow, a flow target. Release 1.3's sign-off ran the testbench's cases
before commit de2282e; the cases with saturated hit coordinates added there pass on the RTL and
on the synthesized netlist, and their run on the final netlist is open.

No ECO script or metal-change patch belongs to one layout alone: the ECO rounds are stages of
the flow (`flow/eco.tcl`, `flow/eco_mend.tcl`) and run on every pass.

Release 1.2 (commit 8f4e0a7, the fourteenth pass, `runs/fourteenth-pass.rst`) is superseded:
in it `trk_data` loads the discarded track's word when a core reset acts at the edge at which a
track is due. Release 1.1 (commit 3c93855) is superseded too.

Open:

* The cases of commit de2282e (saturated hit coordinates) have not run at gate level on the
  final netlist, nor in a `signoff run --release`: both need the layout, whose build folder
  was not on this session's machine (`runs/saturation-cases.rst`, Not run). On the RTL and the
  synthesized netlist they pass.
* Global routing ends with 21 overflows in 20 gcells (41 in the fourteenth pass), which the
  detailed router clears; they come from the incremental routes after the first route
  (`signoff/pending`).
* `make signoff` did not run as one call on the fifteenth pass, and no whole `signoff` run with
  `--record` was made on it; the eleven-check record run and the release run stand in for it.
  Its ECO rounds one and two ran with the older rebuffer rule, so a build from an empty folder
  at the current commit need not give the same cells. That build (`runs/rebuild-569a022.rst`)
  matched the fifteenth pass up to global route and was stopped during detailed routing so that
  the session could land; its ECO rounds, sign-off and own checks have not run, and its
  databases are gone, so it has to start again from an empty folder.
* The test-mode hold stages take about 25 minutes each instead of one (about an hour each in
  the fifteenth pass and in its rebuild at 569a022), likely because the hold false paths
  between the registers of each tree name about 2,200 registers a side (not profiled)
  (`doc/design_review.rst`, Hold margin by tree in the test modes, with the other weaknesses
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
| `python3 model/gen_cases.py --width 14` | regenerates `tests/cases/` for FIT_WIDTH 14 |
