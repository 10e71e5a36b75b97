# COST-REDUCED DERIVATIVE IN A 1.25:1 SLOT AT 118.0 MHZ
# The base's flow, cells, scan, decap and routing settings, with cr's own netlist at 8.474 ns and its own
# outline, rows, pins, grid and spare grid (floorplan section, Cost-reduced derivative).
CR_SETTINGS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(CR_SETTINGS)../flow/config.mk

# The kept arrangement; a trial names the other one and its own variant.
CR_ARRANGEMENT ?= four
CR_VARIANT ?= cr
export FLOW_VARIANT = $(CR_VARIANT)
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/cr/synth/sardinia_fac.v

# OUTLINE
# The slot: at most 4,110,000 um2 of die, 1.25:1, long side west to east. The base's margins of 42 sites
# and 6 rows around a core of 4,645 sites by 467 rows: die 2,269.92 x 1,810.62 um = 4,109,963 um2, 1.2537:1.
export DIE_AREA = 0 0 2269.92 1810.62
export CORE_AREA = 20.16 22.68 2249.76 1787.94

# ROWS
# Rows from north to south as name:orientation:alignment:members, the spaces between them from north to
# south, and the gap within a row. A band's depth keeps the base's place on the 3.78 um row grid from the
# macro row above it, so each SRAM keeps the base's well spacing to the cell row beside it (rule NW.b1).
export MACRO_PLACEMENT_TCL = $(CR_SETTINGS)flow/macros.tcl
ifeq ($(CR_ARRANGEMENT),four)
# The base's four rows, narrowed: 88.32 um west and 115.68 um east, 20 um gaps. The bands gain the 27 rows
# that the taller core adds: 15 for the estimator's band, 12 for the lower band.
export FLOORPLAN_ROWS = N:R0:west:cm0_fg,cm1_fg,gr_fg C1:MX:west:cm0_bg,cm1_bg,gr_bg C2:R0:west:gdl_fg,gdl_bg S:MX:west:trp_fg,trp_bg,vit
export FLOORPLAN_SPACES = 405.84 3.78 590.28
export FLOORPLAN_WEST_CHANNEL = 88.32
export FLOORPLAN_EAST_CHANNEL = 115.68
export FLOORPLAN_ROW_GAP = 20.0
export FLOORPLAN_GAP_RANGE = 20 40
export DECAP_BAND_NAMES = upper_band lower_band
export SPARE_GRID_X = 64.32 236.40 10
# 85 groups fit on this arrangement's grid; the check asks for nine in ten of them.
export SPARE_GROUPS_MIN = 77
else ifeq ($(CR_ARRANGEMENT),five)
# Five rows: each 512x64 pair alone, the gain-reference memories in a row of their own on the north edge at
# the east end, facing down into a shallow band of their own above row N, and the south row as the base's.
export FLOORPLAN_ROWS = G:R0:east:gr_fg,gr_bg N:R0:west:cm0_fg,cm1_fg C1:MX:west:cm0_bg,cm1_bg C2:R0:west:gdl_fg,gdl_bg S:MX:west:trp_fg,trp_bg,vit
export FLOORPLAN_SPACES = 80.82 311.34 3.78 412.62
export FLOORPLAN_WEST_CHANNEL = 312.00
export FLOORPLAN_EAST_CHANNEL = 328.32
export FLOORPLAN_ROW_GAP = 20.16
export FLOORPLAN_GAP_RANGE = 20 40
export DECAP_BAND_NAMES = gain_reference_band upper_band lower_band
export SPARE_GRID_X = 176.16 238.68 9
# 69 groups fit on this arrangement's grid with no shift off blocked points; the check asks for nine in ten.
export SPARE_GROUPS_MIN = 62
else
$(error CR_ARRANGEMENT is $(CR_ARRANGEMENT), not four or five)
endif

# PINS
# The base's edges by group, each bus in bit order, placed from the rows above (cr/flow/pins.tcl).
export IO_CONSTRAINTS = $(CR_SETTINGS)flow/pins.tcl

# SPARE CELLS
# The base's 240 x 150 um reach, on a grid taken from the floorplan: the first and last columns run through
# the middle of the west and east channels, the first and last lines 75 um inside the core's south and
# north edges, and the steps are the largest within the pitch that fit that span.
export SPARE_GRID_Y = 97.68 146.84 12
# A group whose grid point falls on an SRAM or a blocked gap moves to the nearest free place whose box stays
# within a quarter step of the point, the bound that the floorplan check holds every spare cell to. Without
# it the registers in the east channel beside gdl_bg are 1.05 pitches from a group.
export SPARE_SHIFT = 0.25

# OWN BARS OF THE SLOT (design review, CR-1)
# Macros and the frozen netlist's cells fill 60.1 % of this core at the floorplan, against the base's 53 %.
# Routed, at most 65 % leaves the free rows that a droop of 10 % needs.
export FLOORPLAN_UTILIZATION = 60
export FLOORPLAN_UTILIZATION_TOLERANCE = 2
export UTILIZATION_MAX = 65

# POWER
# The base's grid (flow/pdn.tcl): on this core its TopMetal1 straps stand 18.9 um inside the west edge and
# 18.3 um inside the east one, 30 straps at 75.6 um, two under each pitch of the chip's rails. The chip's
# TopMetal2 rails keep the family's pitch of 151.2 um for each supply from the die's bottom edge, 12 of VDD
# and 11 of VSS across this die.
export POWER_RAIL_PITCH = 151.2
export POWER_RAIL_START = VDD:75.6 VSS:151.2
# The clock report's bound is the constraints' setup uncertainty of core_clk, 0.265 ns at 8.474 ns as well.
export PORT_SKEW_BOUND = 0.265

# SETUP AND HOLD REPAIR AT 118.0 MHZ
# The speed grade's wire values, fitted to sign-off's extraction of the routed base, and its hold margin
# (runs/speed_grade.rst, Correlation).
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/s125/flow/layer_rc.tcl
export PLACE_REPAIR_PERIOD = 8.474
export HOLD_SLACK_MARGIN = 0.10
