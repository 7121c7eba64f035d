# DESIGN
export PLATFORM    = ihp-sg13g2
export DESIGN_NAME = aquifer_tf

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN_JSON  := $(PROJECT_ROOT)/design.json

ifneq ($(wildcard $(DESIGN_JSON)),)
design_list = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) '$(1)'))
DESIGN_FILES    := $(call design_list,files)
DESIGN_INCLUDES := $(call design_list,inc)
export VERILOG_FILES        ?= $(DESIGN_FILES)
export VERILOG_INCLUDE_DIRS ?= $(DESIGN_INCLUDES)
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# KIT VIEWS
KIT_DIR      = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# All macro views come from the kit. The flow's platform folder carries its own copy of the
# 256x64 Liberty, whose A_DOUT max_capacitance of 6.4e-14 pF is a unit slip (0.064 in the kit's
# copy) that stops repair with RSZ-0169.
sram_view = $(SRAM_DIR)/$(2)/$(1)$(3)

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef,.lef))
export ADDITIONAL_GDS       = $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),gds,.gds))
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lib,_slow_1p08V_125C.lib))
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lib,_fast_1p32V_m55C.lib))
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lib,_typ_1p20V_25C.lib))
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Synthesis maps against the slow corner, where setup binds.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS    = 1

# Yosys's own generic ABC pass inside synth turned the carry trees of wide subtractions into
# ripples (40 stages from u_line_fit.ss_ssz to nb_raw, 9.8 ns alone), so it is left out and only
# the mapping to the kit's cells runs ABC. Adders keep Yosys's Brent-Kung carry tree, smaller
# than the flow's default Kogge-Stone, and multipliers are Booth-encoded, which wins back part of
# the area. Placed, the ninth pass's netlist read -0.44 ns and this one +0.01 ns at 0.66 % more
# utilization.
export SYNTH_OPERATIONS_ARGS = -noabc -booth
export NUM_CORES             = 4

# Register arrays keep the RTL's word names, and the SRAM wrappers' pin registers are never merged.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_registers.tcl

# PHYSICAL
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PLACE_DENSITY     = 0.62

# The platform's own list, restated for our stages, which do not read the platform configuration.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
