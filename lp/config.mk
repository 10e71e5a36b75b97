# LOW-POWER DERIVATIVE
# The base's floorplan, pins, macros, grid, scan, spares, decap and routing settings, with LP's netlist,
# repaired at the stepping's clock.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../flow/config.mk
LP_SETTINGS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

export FLOW_VARIANT = lp
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/lp/synth/sardinia_fac.v

# SETUP REPAIR AT 118.0 MHZ
export PLACE_REPAIR_PERIOD = 8.474
