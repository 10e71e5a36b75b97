# SPEED GRADE AT 125.0 MHZ
# The base's floorplan, pins, macros, grid, scan, spares, decap and routing settings, with s125's netlist,
# repaired at 8.0 ns against wire values fitted to sign-off's extraction of the routed base.
S125_SETTINGS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(S125_SETTINGS)../flow/config.mk

export FLOW_VARIANT = s125
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/s125/synth/sardinia_fac.v
export LAYER_PARASITICS_FILE = $(S125_SETTINGS)flow/layer_rc.tcl

# PINS
# The base's slot in the chip: every pin at the base's place, layer and size, written from the base's
# routed DEF by scripts/pin_places.py (make slot-pins). The placer's pin step then finds nothing left to place.
export IO_CONSTRAINTS = $(FLOW_SETTINGS)slot_pins.tcl

# SETUP REPAIR AT 125.0 MHZ
export PLACE_REPAIR_PERIOD = 8.0

# HOLD REPAIR
# The placement and global-route estimates with the fitted wire values read hold up to 0.09 ns better than
# sign-off at some endpoints of the routed base (runs/speed_grade.rst, correlation), so repair keeps 0.10 ns.
export HOLD_SLACK_MARGIN = 0.10
