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
OPENROAD     := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

KIT_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
KIT_LIBS := $(SLOW_LIB_FILES) $(FAST_LIB_FILES)

.PHONY: synth floorplan scan pdn place check-floorplan picture ci ci-function ci-layout clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

# CONTENT STAMPS
# A stamp lists the hashes of a stage's inputs and is rewritten only when one of them changes,
# so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(VERILOG_FILES) $(wildcard design.json) flow/config.mk $(LIB_FILES))

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/setup.tcl flow/config.mk $(KIT_LEFS) $(KIT_LIBS))

$(BUILD)/scan.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/scan_replace.tcl flow/setup.tcl)

$(BUILD)/pdn.stamp: $(BUILD)/scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/setup.tcl)

$(BUILD)/place.stamp: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/setup.tcl flow/config.mk constraints/func.sdc constraints/common.sdc)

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

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(BUILD)/place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/place.odb $(BUILD)/1_synth.v

# LAYOUT PICTURE
# doc/layout.png is made by this target from the newest placed database.
picture: $(BUILD)/place.odb
	echo 'read_db $(BUILD)/place.odb; write_def $(BUILD)/place.def' > $(BUILD)/picture.tcl
	openroad -no_splash -exit $(BUILD)/picture.tcl
	klayout -zz -r scripts/layout_png.py -rd def=$(BUILD)/place.def -rd png=doc/layout.png -rd lefs="$(KIT_LEFS)"

# CONTINUOUS INTEGRATION
# The function checks and the layout run side by side, four cores each.
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	python3 model/aquifer_model.py --self-test
	signoff run signoff/aquifer_tf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 4

ci-layout: $(BUILD)/place.odb
	signoff run signoff/aquifer_tf.toml --early $(BUILD)/place.odb --out build/signoff/ci_early -j 4
	$(MAKE) check-floorplan

clean:
	rm -rf $(BUILD)
