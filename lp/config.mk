# LOW-POWER DERIVATIVE
# The base's floorplan, pins, macros, grid, scan, spares, decap and routing settings, with LP's netlist,
# repaired at the stepping's clock.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../flow/config.mk

export FLOW_VARIANT = lp
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lp/synth/sardinia_fac.v

# PINS
# LP's specification gives it the base's slot in the chip: every pin at the base's place, layer and size, as
# for the speed grade, from the base's routed DEF by scripts/pin_places.py (make slot-pins).
export IO_CONSTRAINTS = $(FLOW_SETTINGS)slot_pins.tcl

# SETUP REPAIR AT 118.0 MHZ
export PLACE_REPAIR_PERIOD = 8.474
