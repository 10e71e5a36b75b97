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
# timing unless -max_skew bounds it. It spaces the tree's cells by itself: a bound of 160 um between them
# added 600 buffers and 0.7 ns of insertion delay to core_clk at the slow corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -max_skew $(CTS_MAX_SKEW)

# ROUTE GATE
# Reads the global router's log for overflow and the timing that flow/grt_post.tcl prints.
ROUTE_GATE = python3 tools/route_gate.py
