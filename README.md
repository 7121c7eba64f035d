# Aquifer-TF

Aquifer-TF is the 2D and 3D track fitter of a Level-1 drift-chamber trigger: one flat block in IHP SG13G2 at
137 MHz with fourteen SRAM macros of calibration. It takes one track candidate every six cycles, fits a
circle through the beam line to the five axial superlayers and a line in (s, z) to the four stereo
superlayers, and returns a 104-bit track word 54 cycles later.

![eighth pass, routed with four ECO rounds](doc/layout.png)

The picture is the routed eighth pass after its fourth ECO round (`build/run8`), drawn with
`scripts/layout_png.py` (the `make picture` script) from its DEF.

## Targets and results

Nothing is signed off. The figures below are from the eighth pass unless a row says otherwise
(run eighth-pass, `runs/eighth-pass.rst`: RTL 531b371; flow of commit 94be0c1 through detailed
routing, the first ECO round on the flow of commit 0f0e0de and three more rounds by hand on the
flows of commits 955c4cd, e7a0b7e and 751e25d, then finish and GDS; build folder `build/run8`,
started empty), and from `signoff run --only` on it with every check but drc, coverage, mutants
and frozen (`build/signoff/run8_eco4`), whose verdict is given under Status. Coverage and mutants
come from the CI dry run of commit 26d89a7 (`.ci/run` on a clean clone with an empty HOME,
passed in about 39 minutes on a loaded machine). `runs/runs.rst` lists the runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 137 MHz (7.30 ns) at the slow corner | sign-off setup -0.766 ns at slow in func and mbist (46 of 20,054 endpoints, TNS -15.88), `u_line_fit.valid[47]` to the reciprocal multiplier's `sum[19]` through one detoured two-pin net (1.72 ns); shift and capture met; -1.111 ns after one ECO round, -1.758 ns before the ECO | eighth-pass, `signoff --only` (run8_eco4, run8) |
| Hold | met at slow and fast in every mode | met in all four modes at all three corners: worst +0.031 ns at fast in capture, +0.033 ns in func, mbist and shift | eighth-pass, `signoff --only` (run8_eco4) |
| ECO | the last misses mended on the routed database | four rounds on sign-off's SPEF, the first with 401 cells (206 scan hop buffers, 13 tie cells, 70 hold buffers) and -1.758 to -1.111 ns; the later ones buffer far clock sinks, balance the trees again and buffer for setup, with rebuffer chains taken out; each routed with 0 violations and 0 antenna nets; round two left its new nets unrouted and round three strung a 25-cell chain, both mended in the flow (`flow/eco.tcl`) | eighth-pass |
| Throughput | 22.8 M candidates/s | 22.831 M tracks/s | testbench `workload` on RTL 531b371 |
| Latency | constant, at most 56 cycles | 54 cycles for every track | testbench `workload` on RTL 531b371 |
| Register access | the interface document's bound | at most eleven core cycles for a table access (seven without a wait), checked by the testbench's access-time monitor | testbench `regs` on RTL 531b371 |
| Cells | about 31,000 (FIT_WIDTH 14 to 18); planned 72,000 since the trial synthesis | 72,037 logic cells (sign-off size passes) | eighth-pass, `signoff --only size` |
| Outline | 1.6:1, 53 % utilization; die area 4.50 to 4.60 mm2 | frozen: 2714.88 x 1693.44 um die (1.603, 4.598 mm2), core 2616.00 x 1595.16 um; 49 % placed, 53.71 % routed after the ECO rounds | eighth-pass, `scripts/check_layout.tcl` |
| Scan | 32 chains within 5 %, groups of 8 chains, none over 30 %; a synchronizer's first stage outside the chains, feeding its second stage alone | pass: chains within 1.79 %, groups 24.8 / 25.1 / 25.2 / 24.9 %, the four synchronizers clean | eighth-pass, `scripts/check_scan.py` |
| Port registers | sign-off clocks: within 0.5 ns of the clock's mean | 0.577 ns at slow on `u_circle_solver.kappa[2]` (1 of 390 port registers, late, under group 3's detoured lower trunk (C1) and the ECO's root padding of group 3), met at typical and fast; the `u_table_unit.axial_hits` registers (0.515 ns after one round) have a clock buffer of their own | eighth-pass, `signoff --only` (run8_eco4) |
| Clock-pin slew | at most 150 ps at typical | met (212.6 ps on 5 pins after one round, mended by the far-sink buffer) | eighth-pass, `signoff --only` (run8_eco4) |
| Group trees | means within 100 ps at the slow corner | 67 ps routed after the ECO's balance (159 ps after one round) | eighth-pass, `scripts/check_layout.tcl` |
| Tree detours | no tree net but a trunk across rows M1 and M2; trunks at most 1.5 times their box | none across; the lower gap crossings up to 7.21 times their box, round the open core east of row M1 (C1); worst other tree net 3.29 times its box (`clknet_1_1__leaf_clock_tap_group0_east`, at most 2.0) | eighth-pass, `scripts/check_layout.tcl` |
| Macro branch, register tree | macro branch 1.0 to 1.2 ns before the mean register arrival; register tree within 100 ps of group 3 | 1.134 ns; 0.034 ns ahead of group 3, routed | eighth-pass, `scripts/check_layout.tcl` |
| RTL against netlist, equivalence, structure, crossings, gate-level bench | `signoff` rtl, equiv, structure, crossings, gatesim | pass (6 of 6, 6 of 6, 7 of 7, 10 of 10, 20 of 20); the twelve gate copies of the clock stage pass equivalence | eighth-pass, `signoff --only` (run8_eco4) |
| Scan shift, MBIST, reset in simulation | pass on the final netlist | pass on `build/run8/final.v`: 32 chains of 279 to 284 shift, 14 macros pass March C- and fail with the invert bit, control outputs known after reset | eighth-pass, `scripts/gate_sim.py` |
| Hold buffers | under 10 % of cell area | 2.93 % (2,501 cells) | eighth-pass, `scripts/check_layout.tcl` |
| Global route | no overflow | 3 overflows at the end (1 in the seventh pass), handed to the detailed router | eighth-pass |
| Detailed route, antennas | no violation | 0 violations; 50, 11 and 1 antenna nets in three repair rounds, 0 after the ECO's; `signoff` antenna and routing pass (1 of 1, 6 of 6) | eighth-pass, `signoff --only` (run8_eco4) |
| LVS | `signoff` lvs | pass (12 of 12) | eighth-pass, `signoff --only` (run8_eco4) |
| DRC | `signoff` drc | pass (3 of 3) on the final GDS after four ECO rounds (6,326 s at 3 jobs, `build/signoff/run8_eco4_drc`) and on the GDS after the first round (5,234 s at 4 jobs, `build/signoff/run8_drc`); the SRAMs are the kit's black boxes, density not checked | eighth-pass |
| Testbench | all runs pass on RTL | 14 of 14 `signoff` bench items | eighth-pass, `signoff --only` (run8_eco4) |
| Coverage | 90 % of lines and branches | 99.71 % lines, 98.80 % branches | CI dry run of commit 26d89a7 |
| Mutants | 85 % (all), 70 % (control) | 100 % and 90 % | CI dry run of commit 26d89a7 |
| Static IR drop | 1.6 % at the load per rail | `signoff` ir pass (2 of 2), 0.320 % (3.84 mV) on the functional load of 82.3 mW; shift 0.141 % VDD / 0.144 % VSS (47.1 mW), MBIST 0.417 % VDD / 0.477 % VSS (150.7 mW) | eighth-pass, `scripts/ir_modes.tcl`, `signoff --only` (run8_eco4) |
| Electrical | `signoff` electrical | 9 pins over the slew limit and 20 over the capacitance limit at slow (worst `u_lr2` `A_DIN[13]` 0.866 ns against 0.595, `place33263/X` 702 fF against 600); 1 slew and 4 capacitance pins at typical; 6 BIST mask pins of `u_drift1` at fast (0.411 ns against 0.38) | eighth-pass, `signoff --only` (run8_eco4) |

## Status

Closed: specification, interface with the complete table address map (checked against the RTL
decode in CI), review tables, reference model, full RTL at FIT_WIDTH 14 and its testbench,
constraints for the four modes, scan groups balanced by pipeline stage, and the flow from
synthesis to GDS with hand-off views that are read back once each (built so far from the fourth
pass only). RTL freeze is declared at commit 32de1ea, with three changes after it, each with its
reason (`doc/plan.rst`, RTL freeze).

Sign-off of the eighth pass after four ECO rounds (`build/signoff/run8_eco4`):

    SIGNOFF PARTIAL aquifer_tf (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: record; not run: coverage, mutants, frozen, drc, rebuilt, levels, faults

The ninth pass (`runs/ninth-pass.rst`, RTL 531b371, ECO of commit daa519c with the mends of
`flow/eco_mend.tcl`) reached, after one ECO round and on the flow's own extraction, setup
-0.160 ns (TNS -0.47) at slow, hold +0.019 ns at fast and 6 slew and 9 capacitance pins. It has
no sign-off verdict: its second round and a drc run were cut off when the machine was shut down,
and the build folder was lost. The tenth pass (`runs/tenth-pass.rst`) started again from an
empty folder on commit 4443beb and had reached detailed routing at this commit's landing; the
figures in the table above stay those of the eighth pass, the last one judged by `signoff`.

Open (each failing item stands in `signoff/pending`):

* Setup at slow. The ninth pass's worst path after one ECO round (-0.160 ns, flow extraction)
  is a 40-stage ripple subtraction in `u_line_fit` (`ss_ssz` to `nb_raw`), already in the
  synthesized netlist. Yosys's generic ABC pass inside `synth` makes it: with `-noabc` the unit
  alone goes from -3.51 to -0.15 ns with ideal clocks, but the whole design's cell area grows
  4.0 %, over the utilization the frozen outline allows (`runs/ninth-pass.rst`, Worst path
  after round one; `scripts/synth_trial.sh`).
  At sign-off, the eighth pass read -0.766 ns on 46 endpoints; its worst path lost 1.72 ns in
  one detoured two-pin net, `_123349_` (the ninth pass's ECO buffers detoured nets on failing
  paths). The rest were the reciprocal multiplier's carry-propagate stage.
* Electrical: 9 slew and 20 capacitance pins at slow at sign-off in the eighth pass, mostly
  macro pins of `u_lr2` and placement buffers on long routed nets, and 6 BIST mask pins at fast
  just over their limit; 6 slew and 9 capacitance pins after the ninth pass's first round
  (flow extraction).
* Clocks: port skew 0.577 ns at slow on one register (`u_circle_solver.kappa[2]`), late under
  group 3's lower trunk, whose gap crossing routes round the open core (C1, 0.74 ns on one
  wire), after the ECO padded group 3's root. The axial_hits registers and the clock-pin slew
  are mended.
* Own clock-tree check: the lower gap crossings up to 7.21 times their box (C1) and one leaf of
  group 0's east subtree at 3.29. Group means, macro branch and register tree pass now. C5 and
  C7 are open.
* Global routing ends with overflows, which the detailed router clears: 3 in the eighth pass,
  39 in 38 gcells in the ninth.
* The rounds after the first ran by hand with copies of the flow, and the whole `make signoff`
  from a clean checkout has not been made: with two ECO rounds it takes about eight hours from
  an empty folder, more than a session. drc passed on the eighth pass's final GDS, in a run of
  its own.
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
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make stitch`, `make cts`, `make repair`, `make route`, `make eco`, `make final`, `make gds` | flow stages; each saves `build/aquifer_tf/<stage>.odb` and reruns only when its inputs' content changes; `ECO=0` to `3` sets the number of ECO rounds before the finish (2 by default) |
| `make views` | hand-off views in `build/aquifer_tf/views`, each read back once by the tool that will use it: GDS with the SRAMs, LEF abstract, Liberty and SPEF per corner, netlist with the SDC of every mode, STIL chain and group definitions |
| `scripts/synth_trial.sh MODULE stock\|noabc OUT [W=14]` | trial synthesis of one unit alone with and without Yosys's generic ABC pass, timed alone at 7.30 ns |
| `make check-address-map` | the interface document's table address map against the RTL decode, in simulation (also in `make ci`) |
| `make checks` | the project's own checks on the final netlist and database (scan shift, MBIST, four-state reset, utilization, clock trees, hold-buffer share, scan targets, IR of the shift and MBIST loads) |
| `make signoff` | the flow to the views, the whole `signoff` run and the own checks; hours, outside CI |
| `python3 model/gen_cases.py --width 16` | regenerates `tests/cases/` |
