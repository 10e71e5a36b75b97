# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_CMD = $(GATESYN) tools/synth.tcl

# LAYOUT
# The stock flow runs its stages in laypnr, which takes OpenROAD's commands and Tcl. Its databases can
# only be read by laypnr, so stages hand DEF to the open tools.
LAYPNR ?= laypnr
export OPENROAD_EXE := $(shell command -v $(LAYPNR))
PNR_CMD = $(LAYPNR) -threads $(THREADS) -exit

# VERSIONS
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version
