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

# CLOCK TREE
# CTS_ARGS replaces the flow's own tree settings, so it repeats them. laypnr's tree builder spends skew on
# timing unless -max_skew bounds it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW)

# ROUTE GATE
# Reads the global router's log for overflow and the timing that flow/grt_post.tcl prints.
ROUTE_GATE = python3 tools/route_gate.py
