# LOW-POWER DERIVATIVE: SOURCES AND SYNTHESIS
# design_lp.json names LP's module files in lp/rtl in place of the base's, and the rest of rtl/. LP is
# synthesized by the base's script against the stepping's clock, and laid out by the base's flow as the
# variant lp, so no base stage key moves.
LP_DIR := $(BUILD)/lp
LP_STAMPS := $(LP_DIR)/stamps
LP_DESIGN := design_lp.json
LP_RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(LP_DESIGN))
LP_NETLIST := $(LP_DIR)/synth/sardinia_fac.v
LP_PERIOD := 8.474
LP_CONFIG := lp/config.mk
LP_ECO_ROUNDS := 3
LP_ECO_SETUP_MARGIN := 0.1
LP_ECO_HOLD_MARGIN := 0
LP_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/lp
LP_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/sardinia_fac/lp
LP_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/sardinia_fac/lp

LP_SYNTH_KEY := $(call key,lp/lp.mk tools/synth.tcl tools/tools.mk $(LP_DESIGN) $(LP_RTL) $(CONSTRAINTS),$(LP_RTL) $(LP_PERIOD))
LP_FLOORPLAN_KEY := $(call key,$(LP_CONFIG) flow/slot_pins.tcl flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/blockages.tcl flow/pdn.tcl,$(LP_SYNTH_KEY))
LP_PLACE_KEY := $(call key,flow/scan_stitch.tcl flow/spares.tcl flow/load.tcl flow/repair_timing.tcl,$(LP_FLOORPLAN_KEY))
LP_CTS_KEY := $(call key,flow/cts_pre.tcl flow/cts_post.tcl tools/tools.mk $(CONSTRAINTS),$(LP_PLACE_KEY))
LP_GRT_KEY := $(call key,flow/grt_post.tcl tools/route_gate.py,$(LP_CTS_KEY))
LP_ROUTE_KEY := $(call key,flow/write_def.tcl flow/decap.tcl,$(LP_GRT_KEY))
LP_FINAL_KEY := $(call key,flow/write_def.tcl fill.mk scripts/fill_gds.py eco/round.tcl,$(LP_ROUTE_KEY) $(LP_ECO_ROUNDS) \
  $(LP_ECO_SETUP_MARGIN) $(LP_ECO_HOLD_MARGIN))

LP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LP_CONFIG) \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(LP_NETLIST) FLOW_VARIANT=lp \
  PERIOD=$(LP_PERIOD)

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-grt lp-route lp-final lp
lp-synth: $(LP_STAMPS)/synth.$(LP_SYNTH_KEY)
lp-floorplan: $(LP_STAMPS)/floorplan.$(LP_FLOORPLAN_KEY)
lp-place: $(LP_STAMPS)/place.$(LP_PLACE_KEY)
lp-cts: $(LP_STAMPS)/cts.$(LP_CTS_KEY)
lp-grt: $(LP_STAMPS)/grt.$(LP_GRT_KEY)
lp-route: $(LP_STAMPS)/route.$(LP_ROUTE_KEY)
lp-final: $(LP_STAMPS)/final.$(LP_FINAL_KEY)
lp: lp-final

# SYNTHESIS
$(LP_STAMPS)/synth.$(LP_SYNTH_KEY):
	mkdir -p $(LP_DIR)/synth $(LP_RESULTS) $(LP_LOGS) $(LP_REPORTS) $(LP_STAMPS)
	PERIOD=$(LP_PERIOD) $(SYNTH_CMD) $(LP_NETLIST) $(LP_RTL) > $(LP_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(LP_DIR)/synth/synth.log; exit 1; }
	cp $(LP_NETLIST) $(LP_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(LP_RESULTS)/1_2_yosys.sdc
	$(LP_ORFS) do-1_synth
	rm -f $(LP_STAMPS)/synth.*
	touch $@

# FLOORPLAN, PINS, MACROS, SCAN REPLACEMENT AND GRID
$(LP_STAMPS)/floorplan.$(LP_FLOORPLAN_KEY): $(LP_STAMPS)/synth.$(LP_SYNTH_KEY)
	$(LP_ORFS) do-floorplan
	ODB_FILE=$(LP_RESULTS)/2_floorplan.odb DEF_FILE=$(LP_RESULTS)/2_floorplan.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(LP_STAMPS)/floorplan.*
	touch $@

# PLACEMENT, SCAN STITCH AND SETUP REPAIR
$(LP_STAMPS)/place.$(LP_PLACE_KEY): $(LP_STAMPS)/floorplan.$(LP_FLOORPLAN_KEY)
	$(LP_ORFS) do-place
	ODB_FILE=$(LP_RESULTS)/3_3_place_gp.odb DEF_FILE=$(LP_RESULTS)/3_3_place_gp.def $(PNR_CMD) flow/write_def.tcl
	ODB_FILE=$(LP_RESULTS)/3_5_place_dp.odb OUTPUT_ODB=$(LP_RESULTS)/3_6_place_repair_timing.odb \
	  SDC_FILE=constraints/func.sdc PERIOD=$(LP_PERIOD) PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN) $(PNR_CMD) flow/repair_timing.tcl \
	  > $(LP_LOGS)/3_6_place_repair_timing.log 2>&1 || { tail -20 $(LP_LOGS)/3_6_place_repair_timing.log; exit 1; }
	cp $(LP_RESULTS)/3_6_place_repair_timing.odb $(LP_RESULTS)/3_place.odb
	ODB_FILE=$(LP_RESULTS)/3_place.odb DEF_FILE=$(LP_RESULTS)/3_place.def $(PNR_CMD) flow/write_def.tcl
	ODB_FILE=$(LP_RESULTS)/3_place.odb SDC_FILE=constraints/func.sdc PERIOD=$(LP_PERIOD) $(PNR_CMD) flow/report_timing.tcl \
	  > $(LP_REPORTS)/timing_place.rpt 2>&1 || exit 1
	grep -E '^(period|worst|tns|corner)' $(LP_REPORTS)/timing_place.rpt
	rm -f $(LP_STAMPS)/place.*
	touch $@

# CLOCK TREES, HOLD AND SETUP REPAIR
$(LP_STAMPS)/cts.$(LP_CTS_KEY): $(LP_STAMPS)/place.$(LP_PLACE_KEY)
	$(LP_ORFS) do-cts
	ODB_FILE=$(LP_RESULTS)/4_cts.odb DEF_FILE=$(LP_RESULTS)/4_cts.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(LP_STAMPS)/cts.*
	touch $@

# GLOBAL ROUTE AND ANTENNAS
$(LP_STAMPS)/grt.$(LP_GRT_KEY): $(LP_STAMPS)/cts.$(LP_CTS_KEY)
	$(LP_ORFS) do-grt
	ODB_FILE=$(LP_RESULTS)/5_1_grt.odb DEF_FILE=$(LP_RESULTS)/5_1_grt.def $(PNR_CMD) flow/write_def.tcl
	$(ROUTE_GATE) $(LP_LOGS)/5_1_grt.log
	rm -f $(LP_STAMPS)/grt.*
	touch $@

# DETAILED ROUTE AND FILL CELLS
$(LP_STAMPS)/route.$(LP_ROUTE_KEY): $(LP_STAMPS)/grt.$(LP_GRT_KEY)
	$(LP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(LP_RESULTS)/5_route.odb DEF_FILE=$(LP_RESULTS)/5_route.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(LP_STAMPS)/route.*
	touch $@

# TIMING ECO, FINAL REPORT AND GDS
# The flow extracts with nominal capacitance, and sign-off with 12 % more at the slow corner. Enable paths
# that cross the die into a gate high in the tree are long, weakly driven and felt that difference most:
# one missed sign-off by 5 ps where the flow read +0.64 ns. The base's ECO round (eco/round.tcl) therefore
# runs on the filled database with sign-off's extraction and sizes or buffers what fails, before the report
# and the GDS. A round that finds nothing failing changes nothing.
LP_ECO_DIR := $(LP_DIR)/eco
$(LP_STAMPS)/final.$(LP_FINAL_KEY): $(LP_STAMPS)/route.$(LP_ROUTE_KEY)
	$(LP_ORFS) do-6_1_fill do-6_1_fill.sdc
	rm -rf $(LP_ECO_DIR)
	mkdir -p $(LP_ECO_DIR)
	cp $(LP_RESULTS)/6_1_fill.odb $(LP_ECO_DIR)/routed.odb
	printf 'round\twhen\tsetup_wns\tsetup_tns\thold_wns_slow\thold_wns_fast\tsetup_ends\thold_ends\tresized\tadded\tremoved\tmoved\tseconds\tstatus\n' \
	  > $(LP_ECO_DIR)/rounds.tsv
	input=$(LP_ECO_DIR)/routed.odb; \
	for round in $$(seq 1 $(LP_ECO_ROUNDS)); do \
	  ODB_FILE=$$input OUTPUT_ODB=$(LP_ECO_DIR)/round_$$round.odb ROUND=$$round ROUND_DIR=$(LP_ECO_DIR)/round_$$round \
	    ROUNDS_TABLE=$(LP_ECO_DIR)/rounds.tsv SDC_FILE=constraints/func.sdc PERIOD=$(LP_PERIOD) \
	    SETUP_MARGIN=$(LP_ECO_SETUP_MARGIN) HOLD_MARGIN=$(LP_ECO_HOLD_MARGIN) \
	    $(PNR_CMD) eco/round.tcl > $(LP_ECO_DIR)/round_$$round.log 2>&1 \
	    || { tail -20 $(LP_ECO_DIR)/round_$$round.log; exit 1; }; \
	  grep -E "^round $$round (before|after|changes)" $(LP_ECO_DIR)/round_$$round.log; \
	  input=$(LP_ECO_DIR)/round_$$round.odb; \
	  case $$(cat $(LP_ECO_DIR)/round_$$round/status) in \
	    closed) break ;; \
	    stuck) echo "LP: ECO round $$round gained nothing on the failing ends"; exit 1 ;; \
	  esac; \
	  if [ $$round -eq $(LP_ECO_ROUNDS) ]; then echo "LP: ends still fail after $(LP_ECO_ROUNDS) rounds"; exit 1; fi; \
	done; \
	cp $$input $(LP_RESULTS)/6_1_fill.odb; \
	cp $${input%.odb}.sdc $(LP_RESULTS)/6_1_fill.sdc
	column -t $(LP_ECO_DIR)/rounds.tsv
	$(LP_ORFS) do-6_final.sdc do-6_report
	$(LP_ORFS) do-gds
	$(call fill_gds,$(LP_RESULTS)/6_final.gds,$(LP_RESULTS)/6_final_fill.gds)
	rm -f $(LP_STAMPS)/final.*
	touch $@

# CHECKS, REPORTS AND VIEWS
# They read the layout and build nothing that a stage key covers, so they stand in a file of their own.
include lp/checks.mk
