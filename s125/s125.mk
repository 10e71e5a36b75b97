# SPEED GRADE AT 125.0 MHZ
# design_s125.json names s125's own module files in s125/rtl in place of the base's, and the rest of rtl/.
S125_DIR := $(BUILD)/s125
S125_DESIGN := design_s125.json

# FUNCTION AGAINST THE BASE
# The lock-step comparison of LP serves s125 as well: s125 beside the base under the locked bench, every
# output in every cycle of every run. Its wrong copy takes the pilot flag one stage early into the sum.
S125_LOCKSTEP_RUNS ?=
.PHONY: s125-lockstep s125-lockstep-negative s125-lockstep-cut-negative s125-unit-compare
s125-lockstep:
	$(MAKE) --no-print-directory lp-lockstep LOCKSTEP_DESIGN=$(S125_DESIGN) LOCKSTEP_DIR=$(S125_DIR)/lockstep \
	  LOCKSTEP_RUNS="$(S125_LOCKSTEP_RUNS)"

s125-lockstep-negative:
	$(MAKE) --no-print-directory lp-lockstep-negative LOCKSTEP_NEGATIVE_DESIGN=$(S125_DESIGN) \
	  LOCKSTEP_NEGATIVE_PATCH=s125/lockstep/pilot_early.patch LOCKSTEP_NEGATIVE_RUNS=workload

# The wrong copy for cells outside a burst takes pilots from every cell on the bus and never clears the
# queue at a tuner's first cell. Either change alone alters no output of any run, because every pilot of a
# burst is taken by its own write and the clear drops a stray pilot at the next first cell. Together they
# keep the pilots of the bursts sent in the new mode before a mode change acts, and cut_bursts must fail.
s125-lockstep-cut-negative:
	$(MAKE) --no-print-directory lp-lockstep-negative LOCKSTEP_NEGATIVE_DESIGN=$(S125_DESIGN) \
	  LOCKSTEP_NEGATIVE_PATCH=s125/lockstep/stray_pilot_kept.patch LOCKSTEP_NEGATIVE_RUNS=cut_bursts

# THE GAIN REFERENCE AT ITS OWN PORTS
# The lock-step runs also compare both copies' gain-reference outputs (memory requests and grid data) in four
# states. The unit comparison passes only when every run of s125's lock-step finds no difference there.
s125-unit-compare: s125-lockstep
	@summary=$(S125_DIR)/lockstep/summary.txt; test -s $$summary || { echo "UNIT COMPARE FAIL: no $$summary"; exit 1; }; \
	runs=$$(grep -c ' PASS ' $$summary); \
	differing=$$(grep ' PASS ' $$summary | grep -v 'gain-reference ports 0 differences' || true); \
	unparsed=$$(grep ' PASS ' $$summary | grep -cv 'gain-reference ports [0-9]* differences' || true); \
	[ "$$unparsed" = 0 ] || { echo "UNIT COMPARE FAIL: $$unparsed runs without a port comparison"; exit 1; }; \
	[ "$$runs" -gt 0 ] || { echo "UNIT COMPARE FAIL: no run passed the lock-step"; exit 1; }; \
	if [ -n "$$differing" ]; then \
	  echo "UNIT COMPARE FAIL: the gain reference's ports differ from the base's in these runs:"; \
	  printf '%s\n' "$$differing" | sed 's/^\([a-z_]*\) .*gain-reference ports /  \1: /'; exit 1; \
	fi; \
	echo "UNIT COMPARE PASS: $$runs runs, no difference at the gain reference's ports"

# SOURCES AND SYNTHESIS
# s125 is synthesized by the base's script at 8.0 ns and laid out by the base's flow as the variant s125,
# with its own wire values, so no base stage key moves.
S125_STAMPS := $(S125_DIR)/stamps
S125_RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(S125_DESIGN))
S125_NETLIST := $(S125_DIR)/synth/sardinia_fac.v
S125_PERIOD := 8.0
S125_CONFIG := s125/config.mk
S125_LAYER_RC := s125/flow/layer_rc.tcl
S125_ECO_ROUNDS := 3
S125_ECO_SETUP_MARGIN := 0.05
S125_ECO_HOLD_MARGIN := 0
# The ECO rounds' extraction with the engine that splits ground and coupling capacitance as sign-off does
# (runs/speed_grade.rst, extraction against sign-off's)
S125_EXTRACTION_SETUP := tools/extraction_signoff.tcl
S125_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/s125
S125_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/sardinia_fac/s125
S125_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/sardinia_fac/s125

S125_SYNTH_KEY := $(call key,s125/s125.mk tools/synth.tcl tools/tools.mk $(S125_DESIGN) $(S125_RTL) $(CONSTRAINTS),$(S125_RTL) $(S125_PERIOD))
S125_FLOORPLAN_KEY := $(call key,$(S125_CONFIG) $(S125_LAYER_RC) flow/slot_pins.tcl flow/config.mk flow/tracks.tcl flow/fastroute.tcl \
  flow/scan_replace.tcl flow/macros.tcl flow/blockages.tcl flow/pdn.tcl,$(S125_SYNTH_KEY))
S125_PLACE_KEY := $(call key,flow/scan_stitch.tcl flow/spares.tcl flow/load.tcl flow/repair_timing.tcl,$(S125_FLOORPLAN_KEY))
S125_CTS_KEY := $(call key,flow/cts_pre.tcl flow/cts_post.tcl tools/tools.mk $(CONSTRAINTS),$(S125_PLACE_KEY))
S125_GRT_KEY := $(call key,flow/grt_post.tcl tools/route_gate.py,$(S125_CTS_KEY))
S125_ROUTE_KEY := $(call key,flow/write_def.tcl flow/decap.tcl,$(S125_GRT_KEY))
S125_FINAL_KEY := $(call key,flow/write_def.tcl fill.mk scripts/fill_gds.py eco/round.tcl $(S125_EXTRACTION_SETUP),$(S125_ROUTE_KEY) $(S125_ECO_ROUNDS) \
  $(S125_ECO_SETUP_MARGIN) $(S125_ECO_HOLD_MARGIN))

S125_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(S125_CONFIG) \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(S125_NETLIST) FLOW_VARIANT=s125 \
  PERIOD=$(S125_PERIOD)

.PHONY: s125-synth s125-floorplan s125-place s125-cts s125-grt s125-route s125-final s125
s125-synth: $(S125_STAMPS)/synth.$(S125_SYNTH_KEY)
s125-floorplan: $(S125_STAMPS)/floorplan.$(S125_FLOORPLAN_KEY)
s125-place: $(S125_STAMPS)/place.$(S125_PLACE_KEY)
s125-cts: $(S125_STAMPS)/cts.$(S125_CTS_KEY)
s125-grt: $(S125_STAMPS)/grt.$(S125_GRT_KEY)
s125-route: $(S125_STAMPS)/route.$(S125_ROUTE_KEY)
s125-final: $(S125_STAMPS)/final.$(S125_FINAL_KEY)
s125: s125-final

# SYNTHESIS
$(S125_STAMPS)/synth.$(S125_SYNTH_KEY):
	mkdir -p $(S125_DIR)/synth $(S125_RESULTS) $(S125_LOGS) $(S125_REPORTS) $(S125_STAMPS)
	PERIOD=$(S125_PERIOD) $(SYNTH_CMD) $(S125_NETLIST) $(S125_RTL) > $(S125_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(S125_DIR)/synth/synth.log; exit 1; }
	cp $(S125_NETLIST) $(S125_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(S125_RESULTS)/1_2_yosys.sdc
	$(S125_ORFS) do-1_synth
	rm -f $(S125_STAMPS)/synth.*
	touch $@

# FLOORPLAN, PINS, MACROS, SCAN REPLACEMENT AND GRID
$(S125_STAMPS)/floorplan.$(S125_FLOORPLAN_KEY): $(S125_STAMPS)/synth.$(S125_SYNTH_KEY)
	$(S125_ORFS) do-floorplan
	ODB_FILE=$(S125_RESULTS)/2_floorplan.odb DEF_FILE=$(S125_RESULTS)/2_floorplan.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(S125_STAMPS)/floorplan.*
	touch $@

# PLACEMENT, SCAN STITCH AND SETUP REPAIR
$(S125_STAMPS)/place.$(S125_PLACE_KEY): $(S125_STAMPS)/floorplan.$(S125_FLOORPLAN_KEY)
	$(S125_ORFS) do-place
	ODB_FILE=$(S125_RESULTS)/3_3_place_gp.odb DEF_FILE=$(S125_RESULTS)/3_3_place_gp.def $(PNR_CMD) flow/write_def.tcl
	LAYER_PARASITICS_FILE=$(S125_LAYER_RC) ODB_FILE=$(S125_RESULTS)/3_5_place_dp.odb OUTPUT_ODB=$(S125_RESULTS)/3_6_place_repair_timing.odb \
	  SDC_FILE=constraints/func.sdc PERIOD=$(S125_PERIOD) PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN) $(PNR_CMD) flow/repair_timing.tcl \
	  > $(S125_LOGS)/3_6_place_repair_timing.log 2>&1 || { tail -20 $(S125_LOGS)/3_6_place_repair_timing.log; exit 1; }
	cp $(S125_RESULTS)/3_6_place_repair_timing.odb $(S125_RESULTS)/3_place.odb
	ODB_FILE=$(S125_RESULTS)/3_place.odb DEF_FILE=$(S125_RESULTS)/3_place.def $(PNR_CMD) flow/write_def.tcl
	LAYER_PARASITICS_FILE=$(S125_LAYER_RC) ODB_FILE=$(S125_RESULTS)/3_place.odb SDC_FILE=constraints/func.sdc PERIOD=$(S125_PERIOD) $(PNR_CMD) flow/report_timing.tcl \
	  > $(S125_REPORTS)/timing_place.rpt 2>&1 || exit 1
	grep -E '^(period|worst|tns|corner)' $(S125_REPORTS)/timing_place.rpt
	rm -f $(S125_STAMPS)/place.*
	touch $@

# CLOCK TREES, HOLD AND SETUP REPAIR
$(S125_STAMPS)/cts.$(S125_CTS_KEY): $(S125_STAMPS)/place.$(S125_PLACE_KEY)
	$(S125_ORFS) do-cts
	ODB_FILE=$(S125_RESULTS)/4_cts.odb DEF_FILE=$(S125_RESULTS)/4_cts.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(S125_STAMPS)/cts.*
	touch $@

# GLOBAL ROUTE AND ANTENNAS
$(S125_STAMPS)/grt.$(S125_GRT_KEY): $(S125_STAMPS)/cts.$(S125_CTS_KEY)
	$(S125_ORFS) do-grt
	ODB_FILE=$(S125_RESULTS)/5_1_grt.odb DEF_FILE=$(S125_RESULTS)/5_1_grt.def $(PNR_CMD) flow/write_def.tcl
	$(ROUTE_GATE) $(S125_LOGS)/5_1_grt.log
	rm -f $(S125_STAMPS)/grt.*
	touch $@

# DETAILED ROUTE AND FILL CELLS
$(S125_STAMPS)/route.$(S125_ROUTE_KEY): $(S125_STAMPS)/grt.$(S125_GRT_KEY)
	$(S125_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(S125_RESULTS)/5_route.odb DEF_FILE=$(S125_RESULTS)/5_route.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(S125_STAMPS)/route.*
	touch $@

# TIMING ECO, FINAL REPORT AND GDS
# Every routed figure of s125 comes from the ECO round's extraction, which is sign-off's. The round
# (eco/round.tcl) sizes or buffers what fails on the filled database before the report and the GDS.
S125_ECO_DIR := $(S125_DIR)/eco
$(S125_STAMPS)/final.$(S125_FINAL_KEY): $(S125_STAMPS)/route.$(S125_ROUTE_KEY)
	$(S125_ORFS) do-6_1_fill do-6_1_fill.sdc
	rm -rf $(S125_ECO_DIR)
	mkdir -p $(S125_ECO_DIR)
	cp $(S125_RESULTS)/6_1_fill.odb $(S125_ECO_DIR)/routed.odb
	printf 'round\twhen\tsetup_wns\tsetup_tns\thold_wns_slow\thold_wns_fast\tsetup_ends\thold_ends\tresized\tadded\tremoved\tmoved\tseconds\tstatus\n' \
	  > $(S125_ECO_DIR)/rounds.tsv
	input=$(S125_ECO_DIR)/routed.odb; \
	for round in $$(seq 1 $(S125_ECO_ROUNDS)); do \
	  ODB_FILE=$$input OUTPUT_ODB=$(S125_ECO_DIR)/round_$$round.odb ROUND=$$round ROUND_DIR=$(S125_ECO_DIR)/round_$$round \
	    ROUNDS_TABLE=$(S125_ECO_DIR)/rounds.tsv SDC_FILE=constraints/func.sdc PERIOD=$(S125_PERIOD) \
	    SETUP_MARGIN=$(S125_ECO_SETUP_MARGIN) HOLD_MARGIN=$(S125_ECO_HOLD_MARGIN) EXTRACTION_SETUP=$(CURDIR)/$(S125_EXTRACTION_SETUP) \
	    $(PNR_CMD) eco/round.tcl > $(S125_ECO_DIR)/round_$$round.log 2>&1 \
	    || { tail -20 $(S125_ECO_DIR)/round_$$round.log; exit 1; }; \
	  grep -E "^round $$round (before|after|changes)" $(S125_ECO_DIR)/round_$$round.log; \
	  input=$(S125_ECO_DIR)/round_$$round.odb; \
	  case $$(cat $(S125_ECO_DIR)/round_$$round/status) in \
	    closed) break ;; \
	    stuck) echo "s125: ECO round $$round gained nothing on the failing ends"; exit 1 ;; \
	  esac; \
	  if [ $$round -eq $(S125_ECO_ROUNDS) ]; then echo "s125: ends still fail after $(S125_ECO_ROUNDS) rounds"; exit 1; fi; \
	done; \
	cp $$input $(S125_RESULTS)/6_1_fill.odb; \
	cp $${input%.odb}.sdc $(S125_RESULTS)/6_1_fill.sdc
	column -t $(S125_ECO_DIR)/rounds.tsv
	$(S125_ORFS) do-6_final.sdc do-6_report
	$(S125_ORFS) do-gds
	$(call fill_gds,$(S125_RESULTS)/6_final.gds,$(S125_RESULTS)/6_final_fill.gds)
	rm -f $(S125_STAMPS)/final.*
	touch $@

include s125/correlation.mk
include s125/checks.mk
