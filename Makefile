SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/config.mk

BUILD ?= build/$(DESIGN_NAME)
export BUILD_DIR := $(abspath $(BUILD))

ORFS_WORK    := $(BUILD_DIR)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v
ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK)
OPENROAD     = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

KIT_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
KIT_LIBS := $(SLOW_LIB_FILES) $(FAST_LIB_FILES)

.PHONY: synth floorplan scan pdn place stitch cts repair route eco final gds views check-address-map check-floorplan picture ci ci-function ci-layout clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
stitch: $(BUILD)/stitch.odb
cts: $(BUILD)/macro_clock.odb
repair: $(BUILD)/hold_capture.odb
route: $(BUILD)/detail_route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# CONTENT STAMPS
# A stamp lists the hashes of a stage's inputs and is rewritten only when one of them changes,
# so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(VERILOG_FILES) $(wildcard design.json) flow/config.mk flow/synth_registers.tcl $(LIB_FILES))

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/pins.tcl flow/setup.tcl flow/wire_rc.tcl flow/config.mk $(KIT_LEFS) $(KIT_LIBS))

$(BUILD)/scan.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/scan_replace.tcl flow/netlist.tcl flow/setup.tcl flow/wire_rc.tcl)

$(BUILD)/pdn.stamp: $(BUILD)/scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/setup.tcl flow/wire_rc.tcl)

$(BUILD)/place.stamp: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/ties.tcl flow/clock_regions.tcl flow/netlist.tcl flow/pins.tcl flow/setup.tcl flow/wire_rc.tcl flow/config.mk constraints/func.sdc constraints/common.sdc)

$(BUILD)/stitch.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$< flow/stitch.tcl flow/netlist.tcl flow/setup.tcl flow/wire_rc.tcl)

$(BUILD)/cts.stamp: $(BUILD)/stitch.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/clock_regions.tcl flow/tree_arrivals.tcl flow/netlist.tcl flow/setup.tcl flow/wire_rc.tcl constraints/func.sdc constraints/common.sdc)

$(BUILD)/macro_clock.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$< flow/macro_clock.tcl flow/clock_balance.tcl flow/clock_regions.tcl flow/tree_arrivals.tcl flow/netlist.tcl flow/setup.tcl flow/wire_rc.tcl constraints/func.sdc constraints/common.sdc)

$(BUILD)/repair.stamp: $(BUILD)/macro_clock.odb FORCE
	$(call stamp,$< flow/repair.tcl flow/report.tcl flow/netlist.tcl flow/setup.tcl flow/wire_rc.tcl constraints/func.sdc constraints/common.sdc)

$(BUILD)/hold_shift.stamp: $(BUILD)/repair.odb FORCE
	$(call stamp,$< flow/hold_mode.tcl flow/netlist.tcl flow/setup.tcl flow/wire_rc.tcl constraints/shift.sdc constraints/scan.sdc constraints/common.sdc)

$(BUILD)/hold_capture.stamp: $(BUILD)/hold_shift.odb FORCE
	$(call stamp,$< flow/hold_mode.tcl flow/netlist.tcl flow/setup.tcl flow/wire_rc.tcl constraints/capture.sdc constraints/scan.sdc constraints/common.sdc)

$(BUILD)/global_route.stamp: $(BUILD)/hold_capture.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/electrical.tcl flow/clock_balance.tcl flow/tree_arrivals.tcl flow/netlist.tcl flow/report.tcl flow/setup.tcl flow/wire_rc.tcl constraints/func.sdc constraints/common.sdc)

$(BUILD)/detail_route.stamp: $(BUILD)/global_route.odb FORCE
	$(call stamp,$< flow/detail_route.tcl flow/antennas.tcl flow/report.tcl flow/trunk_report.tcl flow/parasitics.tcl flow/setup.tcl flow/wire_rc.tcl constraints/func.sdc constraints/common.sdc)

ECO_FILES := flow/eco.tcl flow/eco_mend.tcl flow/ties.tcl flow/scan_hops.tcl flow/clock_sinks.tcl flow/clock_balance.tcl flow/tree_arrivals.tcl flow/clock_regions.tcl flow/electrical.tcl flow/antennas.tcl flow/report.tcl flow/netlist.tcl flow/parasitics.tcl flow/setup.tcl flow/wire_rc.tcl constraints/func.sdc constraints/common.sdc

# ECO is the number of ECO rounds before the finish, 0 to 7; 0 takes the routed database itself.
# In the eleventh pass the second round left one macro pin over its capacitance limit and one
# 0.6 ps over its slew limit. The third round mended both, and its reroute lifted a neighbouring
# read-data pin of the same macro to 65.69 fF (limit 64), which the fourth round mended. The
# fifth to seventh rounds read the extraction with a margin (below).
ECO ?= 7
ifeq ($(filter $(ECO),0 1 2 3 4 5 6 7),)
$(error ECO must be 0 to 7)
endif
ECO_ROUNDS := eco eco2 eco3 eco4 eco5 eco6 eco7
ECO_CHAIN := detail_route $(ECO_ROUNDS)
FINISH_INPUT := $(BUILD)/$(word $(words x $(wordlist 1,$(ECO),$(ECO_ROUNDS))),$(ECO_CHAIN)).odb

$(BUILD)/final.stamp: $(FINISH_INPUT) FORCE
	$(call stamp,$< flow/finish.tcl flow/setup.tcl flow/wire_rc.tcl)

# SYNTHESIS
# ORFS is stopped at its netlist. The later stages are our own and start from that netlist.
$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	@test -n "$(VERILOG_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	rm -rf $(ORFS_WORK)
	@start=$$(date +%s); \
	$(ORFS) $(ORFS_NETLIST) && \
	echo "synth: $$(( $$(date +%s) - start )) s"
	cp $(ORFS_NETLIST) $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(BUILD)/synth_stat.txt

# OWN STAGES
# Each stage reads the database of the one before and writes its own only when it completes.
define run_stage
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	OUTPUT=$(abspath $@).part $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(2).log && \
	mv $@.part $@ && \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_stage,floorplan,floorplan)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call run_stage,scan_replace,scan)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call run_stage,pdn,pdn)

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call run_stage,place,place)

$(BUILD)/stitch.odb: $(BUILD)/stitch.stamp
	$(call run_stage,stitch,stitch)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run_stage,cts,cts)

$(BUILD)/macro_clock.odb: $(BUILD)/macro_clock.stamp
	$(call run_stage,macro_clock,macro_clock)

$(BUILD)/repair.odb: $(BUILD)/repair.stamp
	$(call run_stage,repair,repair)

$(BUILD)/hold_shift.odb: export MODE = shift
$(BUILD)/hold_shift.odb: export INPUT = $(BUILD_DIR)/repair.odb
$(BUILD)/hold_shift.odb: $(BUILD)/hold_shift.stamp
	$(call run_stage,hold_mode,hold_shift)

$(BUILD)/hold_capture.odb: export MODE = capture
$(BUILD)/hold_capture.odb: export INPUT = $(BUILD_DIR)/hold_shift.odb
$(BUILD)/hold_capture.odb: $(BUILD)/hold_capture.stamp
	$(call run_stage,hold_mode,hold_capture)

$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	$(call run_stage,global_route,global_route)

$(BUILD)/detail_route.odb: private NUM_CORES = 14
$(BUILD)/detail_route.odb: $(BUILD)/detail_route.stamp
	$(call run_stage,detail_route,detail_route)

# ECO ROUNDS
# Each round repairs against sign-off's own extraction of the database before it (flow/eco.tcl),
# which its parasitics check writes; the check must pass and leave a SPEF for each corner. A
# second round mends what the first one's new nets brought: on the eighth pass, 8 of the 22
# capacitance misses after one round were on its buffers. A round that finds nothing to mend
# writes its input unchanged. Detailed routes take most of a round's time, so it runs with the
# detailed router's thread count.
define eco_round
$(BUILD)/$(1).stamp: $(BUILD)/$(2).odb FORCE
	$$(call stamp,$$< $$(ECO_FILES))

$(BUILD)/$(1).odb: private NUM_CORES = 14
$(BUILD)/$(1).odb: export INPUT = $(BUILD_DIR)/$(2).odb
$(BUILD)/$(1).odb: export PARASITICS = $(BUILD_DIR)/$(1)_parasitics/parasitics
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	signoff run signoff/aquifer_tf.toml --only parasitics -D build=$(BUILD) -D stage=$(2) \
	    --out $(BUILD)/$(1)_parasitics -j 4
	$$(call run_stage,eco,$(1))
endef
$(eval $(call eco_round,eco,detail_route))
$(eval $(call eco_round,eco2,eco))
$(eval $(call eco_round,eco3,eco2))
$(eval $(call eco_round,eco4,eco3))

# The fifth to seventh rounds read sign-off's extraction with the slow corner's capacitance 2 %
# higher, so that they mend what stands within 2 % of a capacitance limit and repair setup with
# about 0.06 ns of margin. In the thirteenth pass sign-off read
# u_table_access.table_row_data[127]$$_DFF_P_/Q at 300.6 fF against its 300 fF limit after the
# fourth round, whose timer read 300.5 to 300.6 fF on the same extraction and counted no miss
# (for a reason not found), so that round mended nothing. The fifth round mended it, and its
# route left u_reg_core.table_data[24] to u_drift2.din_q[24] at -0.065 ns on the flow's
# extraction, which the sixth round mended (+0.129 ns); its route left _152079_/Y at 2.58 ns of
# slew against 2.51, for the seventh. The fast corner, which sets hold, keeps its extraction as
# it is.
define eco_margin_round
$(BUILD)/$(1).stamp: $(BUILD)/$(2).odb FORCE
	$$(call stamp,$$< $$(ECO_FILES))

$(BUILD)/$(1).odb: private NUM_CORES = 14
$(BUILD)/$(1).odb: export INPUT = $(BUILD_DIR)/$(2).odb
$(BUILD)/$(1).odb: export PARASITICS = $(BUILD_DIR)/$(1)_parasitics/margin
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	signoff run signoff/aquifer_tf.toml --only parasitics -D build=$(BUILD) -D stage=$(2) \
	    --out $(BUILD)/$(1)_parasitics -j 4
	rm -rf $(BUILD)/$(1)_parasitics/margin && mkdir -p $(BUILD)/$(1)_parasitics/margin
	sed '1,40s/^\*C_UNIT 1.12 PF$$$$/*C_UNIT 1.1424 PF/' $(BUILD)/$(1)_parasitics/parasitics/slow_1p08V_125C.spef \
	    > $(BUILD)/$(1)_parasitics/margin/slow_1p08V_125C.spef
	test "$$$$(head -40 $(BUILD)/$(1)_parasitics/margin/slow_1p08V_125C.spef | grep -c '^\*C_UNIT 1.1424 PF$$$$')" = 1
	cp $(BUILD)/$(1)_parasitics/parasitics/fast_1p32V_m40C.spef $(BUILD)/$(1)_parasitics/margin/
	$$(call run_stage,eco,$(1))
endef
$(eval $(call eco_margin_round,eco5,eco4))
$(eval $(call eco_margin_round,eco6,eco5))
$(eval $(call eco_margin_round,eco7,eco6))

$(BUILD)/final.odb: export INPUT = $(abspath $(FINISH_INPUT))
$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(call run_stage,finish,final)

# GDS
# KLayout merges the routed DEF with the kit's cell and macro layouts. Its technology file is
# made from the platform's template with our LEF list, and the LEF paths count from the DEF's folder.
KLAYOUT_TECH := $(BUILD)/klayout.lyt
$(KLAYOUT_TECH): $(BUILD)/final.odb
	cp $(KIT_DIR)/lef/sg13g2_tech.lef $(BUILD)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_DIR)/sg13g2.lyt --output $@ \
	    --lef-files $(BUILD_DIR)/klayout_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	    --reference-dir $(BUILD_DIR) --map-files $(KIT_DIR)/sg13g2.map

# The SRAM LEFs name bit-cell views that their GDS holds under other cells, as the platform
# allows.
$(BUILD)/final.gds: export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(BUILD)/final.gds: $(BUILD)/final.odb $(KLAYOUT_TECH)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final.def \
	    -rd in_files="$(KIT_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file="" \
	    -rd out_file=$(BUILD_DIR)/final.part.gds -rd tech_file=$(abspath $(KLAYOUT_TECH)) \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log
	mv $(BUILD_DIR)/final.part.gds $@

# ADDRESS MAP
# The table address map of the interface document against the RTL's decode, in simulation.
check-address-map:
	python3 scripts/check_address_map.py --build $(BUILD_DIR)/address_map

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(BUILD)/place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/place.odb $(BUILD)/1_synth.v

# LAYOUT PICTURE
# doc/layout.png is made by this target from the routed design.
picture: $(BUILD)/final.odb
	klayout -zz -r scripts/layout_png.py -rd def=$(BUILD)/final.def -rd png=doc/layout.png -rd lefs="$(KIT_LEFS)"

# HAND-OFF VIEWS
# Each view is written from the final database into views/ and read back once by the tool that
# will use it. A view whose read-back fails is removed, so that the next run writes it again.
VIEWS        := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func mbist shift capture
view_session  = VIEW=$(1) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$(2).log

views: $(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME)_scan.stil \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)

$(VIEWS)/$(DESIGN_NAME).gds: $(BUILD)/final.gds scripts/read_gds.py
	@mkdir -p $(@D) $(BUILD)/logs
	cp $< $@.part
	klayout -b -r scripts/read_gds.py -rd gds=$@.part -rd top=$(DESIGN_NAME) -rd macros="$(SRAM_MACROS)" \
	    2>&1 | tee $(BUILD)/logs/views_gds.log
	mv $@.part $@

$(VIEWS)/$(DESIGN_NAME).lef: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(@D) $(BUILD)/logs
	$(call view_session,abstract,abstract) || { rm -f $@; exit 1; }
	$(call view_session,read_abstract,read_abstract) || { rm -f $@; exit 1; }

# The netlist is read once with the constraints of each mode.
$(VIEWS)/$(DESIGN_NAME).v: $(BUILD)/final.odb $(VIEWS)/$(DESIGN_NAME).lef $(wildcard constraints/*.sdc) flow/views.tcl
	@mkdir -p $(@D)/sdc
	cp constraints/*.sdc $(@D)/sdc/
	cp $(BUILD)/final.v $@
	for mode in $(VIEW_MODES); do \
	    MODE=$$mode $(call view_session,read_mode,read_$$mode) || { rm -f $@; exit 1; }; \
	done

$(VIEWS)/$(DESIGN_NAME)_scan.stil: $(BUILD)/final.odb scripts/scan_stil.py
	@mkdir -p $(@D)
	cp $(BUILD)/scan_chains.json $(@D)/
	python3 scripts/scan_stil.py $(BUILD)/scan_chains.json $(BUILD)/final.v $@

# write_timing_model counts an input's driving cell into every arc, the clock pins' too, so the
# models are written from a copy of the constraints without set_driving_cell.
$(BUILD)/views_sdc/func.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	cp constraints/*.sdc $(@D)/
	sed -i '/^\s*set_driving_cell/d' $(@D)/common.sdc
	! grep -n set_driving_cell $(@D)/*.sdc || { rm -f $@; exit 1; }

# Timing model and SPEF of one corner, in a session of its own.
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(BUILD)/final.odb $(BUILD)/views_sdc/func.sdc $(VIEWS)/$(DESIGN_NAME).lef flow/views.tcl flow/parasitics.tcl flow/wire_rc.tcl
	CORNER=$* $(call view_session,model,model_$*) || { rm -f $@; exit 1; }
	CORNER=$* $(call view_session,read_model,read_model_$*) || { rm -f $@; exit 1; }

# OWN CHECKS
# What signoff does not measure, on the final netlist and database: scan shift through every
# chain, March C- pass and invert, the four-state reset check, utilization, clock trees,
# hold-buffer share, scan targets, and static IR of the shift and MBIST loads. The two
# simulations also write the activity that the IR checks read.
CHECK_DB ?= $(BUILD)/final.odb
CHECK_NETLIST ?= $(BUILD)/final.v
GATE_SIM := build/gate_sim
.PHONY: checks check-scan-shift check-mbist check-reset check-utilization check-clocks check-hold check-scan check-ir-shift check-ir-mbist
checks: check-scan-shift check-mbist check-reset check-utilization check-clocks check-hold check-scan check-ir-shift check-ir-mbist

check-scan-shift: $(CHECK_DB)
	python3 scripts/gate_sim.py scan $(CHECK_NETLIST) --chains $(BUILD)/scan_chains.json --vcd $(GATE_SIM)/shift.vcd

check-mbist: $(CHECK_DB)
	python3 scripts/gate_sim.py mbist $(CHECK_NETLIST) --vcd $(GATE_SIM)/mbist.vcd

check-reset: $(CHECK_DB)
	python3 scripts/gate_sim.py reset $(CHECK_NETLIST)

check-utilization check-clocks check-hold: check-%: $(CHECK_DB) scripts/check_layout.tcl scripts/check_report.tcl scripts/layout_parasitics.tcl flow/netlist.tcl flow/trunk_report.tcl flow/parasitics.tcl flow/wire_rc.tcl
	CHECK=$* DATABASE=$(CHECK_DB) $(OPENROAD) scripts/check_layout.tcl

check-scan: $(CHECK_DB)
	openroad -python -no_splash -threads $(NUM_CORES) -exit scripts/check_scan.py $(CHECK_DB) $(BUILD)/scan_chains.json

check-ir-shift: check-scan-shift
check-ir-mbist: check-mbist
check-ir-shift check-ir-mbist: check-ir-%: $(CHECK_DB) scripts/ir_modes.tcl scripts/check_report.tcl scripts/layout_parasitics.tcl flow/parasitics.tcl flow/wire_rc.tcl
	MODE=$* DATABASE=$(CHECK_DB) VCD=$(GATE_SIM)/$*.vcd $(OPENROAD) scripts/ir_modes.tcl

# SIGN-OFF
# The whole run: every stage to GDS and the views, signoff on every check, then our own checks.
# It takes hours and runs outside CI.
.PHONY: signoff
signoff: views
	signoff run signoff/aquifer_tf.toml -D build=$(BUILD) --out build/signoff/$(notdir $(BUILD)) -j 8 --record
	$(MAKE) -k checks

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side, four cores each.
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	python3 model/aquifer_model.py --self-test
	python3 scripts/check_address_map.py --build $(BUILD_DIR)/address_map
	signoff run signoff/aquifer_tf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 4

ci-layout: $(BUILD)/place.odb
	signoff run signoff/aquifer_tf.toml --early $(BUILD)/place.odb --out build/signoff/ci_early -j 4
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
