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
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# FLOORPLAN
# Die 1.6:1 and core at 53 % of cells and macros; doc/units/floorplan.rst derives both.
export DIE_AREA = 0 0 2733.60 1708.56
export CORE_AREA = 20.16 22.68 2713.44 1685.88
export FLOORPLAN_WEST_CHANNEL = 347.52
export FLOORPLAN_EAST_CHANNEL = 290.16
# Row C2's SRAMs must keep 1.8 um of P-well to the N-well of the cell row below them (rule NW.b1). A lower
# band of 555.66 um left 1.725 um, and 556.26 um left 2.3 um. The band now gives up three cell rows to the
# smaller core, which keeps row C2 in the same place on the row grid.
export FLOORPLAN_LOWER_BAND = 544.92

# Macro rows from north to south as name:orientation:alignment:members, the spaces between them, the gap
# between macros of a row and the utilization that the floorplan check holds the core to. flow/macros.tcl
# places the base's rows by itself, so these lines must follow it. A space under 10 um is a seam, where two
# rows abut over a hard blockage.
export FLOORPLAN_ROWS = N:R0:west:cm0_fg,cm1_fg,gr_fg C1:MX:west:cm0_bg,cm1_bg,gr_bg C2:R0:west:gdl_fg,gdl_bg \
  S:MX:west:trp_fg,trp_bg,vit
export FLOORPLAN_SPACES = 349.14 3.78 544.92
export FLOORPLAN_GAP_RANGE = 20 40
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_UTILIZATION_TOLERANCE = 2
export MAKE_TRACKS = $(FLOW_SETTINGS)tracks.tcl
export FASTROUTE_TCL = $(FLOW_SETTINGS)fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# The chip is built around the released abstract, so every signal pin stays at the base's released place,
# layer and size (flow/slot_pins.tcl), whatever the netlist.
export IO_CONSTRAINTS = $(FLOW_SETTINGS)slot_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETTINGS)macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SETTINGS)blockages.tcl
export PDN_TCL = $(FLOW_SETTINGS)pdn.tcl

# The chip's TopMetal2 rails that feed the block's straps, by their first centre above the die's bottom edge
# and their pitch. Sign-off's power sources lie where they cross.
export POWER_RAIL_PITCH = 151.2
export POWER_RAIL_START = VDD:75.6 VSS:151.2

# PLACEMENT
# Timing-driven placement stays off. With it on, its buffer removal and repair cut the stitched scan
# chains (chain 11 came out empty) and the placed design showed no setup path at all.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)scan_stitch.tcl

# SPARE CELLS
# One group of spare gates and a spare flop every 240 um by 150 um of free rows (doc/units/floorplan.rst).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)spares.tcl
export SPARE_PITCH_X = 240
export SPARE_PITCH_Y = 150
export SPARE_GROUPS_MIN = 70
export SKIP_REPORT_METRICS = 1

# SETUP REPAIR AFTER PLACEMENT
# The base is repaired against its own period. The margin is the largest gap measured between the flow's
# routed timing and sign-off's (0.209 ns, doc/units/floorplan.rst), so that sign-off meets 8.81 ns and only
# a tail of paths is left for the ECO revision at 8.474 ns.
export PLACE_REPAIR_PERIOD = 8.81
export PLACE_SETUP_MARGIN = 0.2

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Leaf clusters hold 7 registers, so that an SRAM clock
# pin hung on a leaf after the tree keeps that leaf within the limit.
export CTS_CLUSTER_SIZE = 7
export CTS_MAX_SKEW = 0.15
export PRE_CTS_TCL = $(FLOW_SETTINGS)cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SETTINGS)cts_post.tcl

# A port register may lie this far from its clock's mean insertion delay, the constraints' setup
# uncertainty of core_clk (3 % of 8.81 ns).
export PORT_SKEW_BOUND = 0.265

# Port budgets follow the tree, so the constraints are read again once it stands, and timing is
# repaired there against the base period with the same margin as after placement.
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export CTS_REPAIR_PERIOD = $(PLACE_REPAIR_PERIOD)
export SETUP_SLACK_MARGIN = $(PLACE_SETUP_MARGIN)

# Hold into the SRAMs' inputs needs a margin at the fast corner. With 0.1 ns, one SRAM data input that the
# estimates held at +0.1 ns missed hold by 9 ps after extraction.
export HOLD_SLACK_MARGIN = 0.15

# Repairs keep 40 % of each capacitance limit in hand. Sign-off's extraction at the slow corner read an
# SRAM output net at 73 fF against its limit of 64 fF, where the global-route estimate had kept it under
# the 51 fF that a margin of 20 % allows.
export CAP_MARGIN = 40

# Buffers stay in every repair, because the scan chains run through some of them.
export SKIP_BUFFER_REMOVAL = 1

# ROUTING
# The layer adjustments and tracks are set in FASTROUTE_TCL and MAKE_TRACKS above.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SETTINGS)grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export UTILIZATION_MAX = 60

# DECAP AND FILL CELLS
# Decap cells go into the free sites before detailed routing, where the router keeps its wires clear of
# their Metal1 (rule M1.b). Their capacitance at the typical corner, large and small cell, comes from
# scripts/decap_capacitance.py. Plain fill cells take the stretches of one to three sites that are left.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS)decap.tcl
export DECAP_CAP_FF = 35.5 17.9
# The decap budget's bands, one for each space between rows that is not a seam, north to south.
export DECAP_BAND_NAMES = upper_band lower_band
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
