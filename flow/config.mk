FLOW_SETTINGS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SETTINGS)..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# DESIGN
export DESIGN_NAME = sardinia_fac
export DESIGN_NICKNAME = sardinia_fac
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/sardinia_fac.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# LIBRARIES AND CORNERS
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# FLOORPLAN
# Die 1.6:1 and core at 53 % of cells and macros; doc/units/floorplan.rst derives both.
export DIE_AREA = 0 0 2752.32 1719.90
export CORE_AREA = 20.16 22.68 2732.16 1697.22
export FLOORPLAN_WEST_CHANNEL = 358.08
export FLOORPLAN_EAST_CHANNEL = 298.32
export FLOORPLAN_LOWER_BAND = 555.66
export MAKE_TRACKS = $(FLOW_SETTINGS)tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS)fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_CONSTRAINTS = $(FLOW_SETTINGS)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)blockages.tcl
export PDN_TCL = $(FLOW_SETTINGS)pdn.tcl

# PLACEMENT
# Timing-driven placement stays off. With it on, its buffer removal and repair cut the stitched scan
# chains (chain 11 came out empty) and the placed design showed no setup path at all.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)scan_stitch.tcl
export HOLD_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1

# SETUP REPAIR AFTER PLACEMENT
# The repair times the ECO period, so the base period keeps its 0.34 ns on top of the margin.
export PLACE_REPAIR_PERIOD = 8.474
export PLACE_SETUP_MARGIN = 0.1
