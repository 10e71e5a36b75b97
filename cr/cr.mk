# COST-REDUCED DERIVATIVE IN A 1.25:1 SLOT AT 118.0 MHZ
# A new synthesis of the frozen RTL at 8.474 ns, laid out by the base's flow as the variant cr with its own
# outline, rows, pins, grid and spare grid (cr/config.mk). A floorplan trial takes the same netlist under
# another arrangement and variant: make cr-grt CR_ARRANGEMENT=five CR_VARIANT=cr_five.
CR_DIR := $(BUILD)/cr
CR_DESIGN := design_cr.json
CR_ARRANGEMENT ?= four
CR_VARIANT ?= cr
CR_RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(CR_DESIGN))
CR_NETLIST := $(CR_DIR)/synth/sardinia_fac.v
CR_PERIOD := 8.474
CR_CONFIG := cr/config.mk
CR_LAYER_RC := s125/flow/layer_rc.tcl
CR_ECO_ROUNDS := 3
CR_ECO_SETUP_MARGIN := 0.05
CR_ECO_HOLD_MARGIN := 0
# The ECO rounds' extraction with the engine that splits ground and coupling capacitance as sign-off does
# (runs/speed_grade.rst, Correlation).
CR_EXTRACTION_SETUP := tools/extraction_signoff.tcl
CR_STAMPS := $(CR_DIR)/stamps/$(CR_VARIANT)
CR_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/$(CR_VARIANT)
CR_REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/sardinia_fac/$(CR_VARIANT)
CR_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/sardinia_fac/$(CR_VARIANT)

CR_SYNTH_KEY := $(call key,cr/cr.mk tools/synth.tcl tools/tools.mk $(CR_DESIGN) $(CR_RTL) $(CONSTRAINTS),$(CR_RTL) $(CR_PERIOD))
CR_FLOORPLAN_KEY := $(call key,$(CR_CONFIG) $(CR_LAYER_RC) flow/config.mk flow/tracks.tcl flow/fastroute.tcl cr/flow/pins.tcl \
  flow/scan_replace.tcl cr/flow/macros.tcl flow/blockages.tcl flow/pdn.tcl,$(CR_SYNTH_KEY) $(CR_ARRANGEMENT))
CR_PLACE_KEY := $(call key,flow/scan_stitch.tcl flow/spares.tcl flow/load.tcl flow/repair_timing.tcl flow/report_timing.tcl,$(CR_FLOORPLAN_KEY))
CR_CTS_KEY := $(call key,flow/cts_pre.tcl flow/cts_post.tcl tools/tools.mk $(CONSTRAINTS),$(CR_PLACE_KEY))
CR_GRT_KEY := $(call key,flow/grt_post.tcl tools/route_gate.py,$(CR_CTS_KEY))
CR_ROUTE_KEY := $(call key,flow/write_def.tcl flow/decap.tcl,$(CR_GRT_KEY))
CR_FINAL_KEY := $(call key,flow/write_def.tcl fill.mk scripts/fill_gds.py eco/round.tcl $(CR_EXTRACTION_SETUP),$(CR_ROUTE_KEY) \
  $(CR_ECO_ROUNDS) $(CR_ECO_SETUP_MARGIN) $(CR_ECO_HOLD_MARGIN))

CR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(CR_CONFIG) \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(CR_NETLIST) \
  CR_ARRANGEMENT=$(CR_ARRANGEMENT) CR_VARIANT=$(CR_VARIANT) FLOW_VARIANT=$(CR_VARIANT) PERIOD=$(CR_PERIOD)
CR_TIMING = LAYER_PARASITICS_FILE=$(CR_LAYER_RC) SDC_FILE=constraints/func.sdc PERIOD=$(CR_PERIOD) $(PNR_CMD) flow/report_timing.tcl

.PHONY: cr-synth cr-floorplan cr-place cr-cts cr-grt cr-route cr-final cr
cr-synth: $(CR_DIR)/stamps/synth.$(CR_SYNTH_KEY)
cr-floorplan: $(CR_STAMPS)/floorplan.$(CR_FLOORPLAN_KEY)
cr-place: $(CR_STAMPS)/place.$(CR_PLACE_KEY)
cr-cts: $(CR_STAMPS)/cts.$(CR_CTS_KEY)
cr-grt: $(CR_STAMPS)/grt.$(CR_GRT_KEY)
cr-route: $(CR_STAMPS)/route.$(CR_ROUTE_KEY)
cr-final: $(CR_STAMPS)/final.$(CR_FINAL_KEY)
cr: cr-final

# SYNTHESIS
# One netlist for every arrangement.
$(CR_DIR)/stamps/synth.$(CR_SYNTH_KEY):
	mkdir -p $(CR_DIR)/synth $(CR_DIR)/stamps
	PERIOD=$(CR_PERIOD) $(SYNTH_CMD) $(CR_NETLIST) $(CR_RTL) > $(CR_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(CR_DIR)/synth/synth.log; exit 1; }
	rm -f $(CR_DIR)/stamps/synth.*
	touch $@

# FLOORPLAN, PINS, MACROS, SCAN REPLACEMENT AND GRID
$(CR_STAMPS)/floorplan.$(CR_FLOORPLAN_KEY): $(CR_DIR)/stamps/synth.$(CR_SYNTH_KEY)
	mkdir -p $(CR_RESULTS) $(CR_LOGS) $(CR_REPORTS) $(CR_STAMPS)
	cp $(CR_NETLIST) $(CR_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(CR_RESULTS)/1_2_yosys.sdc
	$(CR_ORFS) do-1_synth
	$(CR_ORFS) do-floorplan
	ODB_FILE=$(CR_RESULTS)/2_floorplan.odb DEF_FILE=$(CR_RESULTS)/2_floorplan.def $(PNR_CMD) flow/write_def.tcl
	grep -E '^(row|pins) ' $(CR_LOGS)/2_1_floorplan.log $(CR_LOGS)/2_2_floorplan_macro.log 2>/dev/null | sed 's/^[^:]*://' || true
	rm -f $(CR_STAMPS)/floorplan.*
	touch $@

# PLACEMENT, SCAN STITCH AND SETUP REPAIR
$(CR_STAMPS)/place.$(CR_PLACE_KEY): $(CR_STAMPS)/floorplan.$(CR_FLOORPLAN_KEY)
	$(CR_ORFS) do-place
	ODB_FILE=$(CR_RESULTS)/3_3_place_gp.odb DEF_FILE=$(CR_RESULTS)/3_3_place_gp.def $(PNR_CMD) flow/write_def.tcl
	LAYER_PARASITICS_FILE=$(CR_LAYER_RC) ODB_FILE=$(CR_RESULTS)/3_5_place_dp.odb OUTPUT_ODB=$(CR_RESULTS)/3_6_place_repair_timing.odb \
	  SDC_FILE=constraints/func.sdc PERIOD=$(CR_PERIOD) PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN) $(PNR_CMD) flow/repair_timing.tcl \
	  > $(CR_LOGS)/3_6_place_repair_timing.log 2>&1 || { tail -20 $(CR_LOGS)/3_6_place_repair_timing.log; exit 1; }
	cp $(CR_RESULTS)/3_6_place_repair_timing.odb $(CR_RESULTS)/3_place.odb
	ODB_FILE=$(CR_RESULTS)/3_place.odb DEF_FILE=$(CR_RESULTS)/3_place.def $(PNR_CMD) flow/write_def.tcl
	ODB_FILE=$(CR_RESULTS)/3_place.odb $(CR_TIMING) > $(CR_REPORTS)/timing_place.rpt 2>&1 || exit 1
	grep -E '^(period|worst|tns|corner)' $(CR_REPORTS)/timing_place.rpt
	rm -f $(CR_STAMPS)/place.*
	touch $@

# CLOCK TREES, HOLD AND SETUP REPAIR
# The post-tree report times the tree as built, with the fitted wire values.
$(CR_STAMPS)/cts.$(CR_CTS_KEY): $(CR_STAMPS)/place.$(CR_PLACE_KEY)
	$(CR_ORFS) do-cts
	ODB_FILE=$(CR_RESULTS)/4_cts.odb DEF_FILE=$(CR_RESULTS)/4_cts.def $(PNR_CMD) flow/write_def.tcl
	ODB_FILE=$(CR_RESULTS)/4_cts.odb POST_TREE=1 $(CR_TIMING) > $(CR_REPORTS)/timing_cts.rpt 2>&1 || exit 1
	grep -E '^(period|worst|tns|corner)' $(CR_REPORTS)/timing_cts.rpt
	rm -f $(CR_STAMPS)/cts.*
	touch $@

# GLOBAL ROUTE AND ANTENNAS
$(CR_STAMPS)/grt.$(CR_GRT_KEY): $(CR_STAMPS)/cts.$(CR_CTS_KEY)
	$(CR_ORFS) do-grt
	ODB_FILE=$(CR_RESULTS)/5_1_grt.odb DEF_FILE=$(CR_RESULTS)/5_1_grt.def $(PNR_CMD) flow/write_def.tcl
	$(ROUTE_GATE) $(CR_LOGS)/5_1_grt.log
	rm -f $(CR_STAMPS)/grt.*
	touch $@

# DETAILED ROUTE AND FILL CELLS
$(CR_STAMPS)/route.$(CR_ROUTE_KEY): $(CR_STAMPS)/grt.$(CR_GRT_KEY)
	$(CR_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(CR_RESULTS)/5_route.odb DEF_FILE=$(CR_RESULTS)/5_route.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(CR_STAMPS)/route.*
	touch $@

# TIMING ECO, FINAL REPORT AND GDS
# As for s125, every routed figure of cr comes from the ECO round's extraction with sign-off's rules and the
# engine that reads coupling as sign-off does. The round (eco/round.tcl) sizes or buffers what fails on
# the filled database before the report and the GDS.
CR_ECO_DIR := $(CR_DIR)/eco/$(CR_VARIANT)
$(CR_STAMPS)/final.$(CR_FINAL_KEY): $(CR_STAMPS)/route.$(CR_ROUTE_KEY)
	$(CR_ORFS) do-6_1_fill do-6_1_fill.sdc
	rm -rf $(CR_ECO_DIR)
	mkdir -p $(CR_ECO_DIR)
	cp $(CR_RESULTS)/6_1_fill.odb $(CR_ECO_DIR)/routed.odb
	printf 'round\twhen\tsetup_wns\tsetup_tns\thold_wns_slow\thold_wns_fast\tsetup_ends\thold_ends\tresized\tadded\tremoved\tmoved\tseconds\tstatus\n' \
	  > $(CR_ECO_DIR)/rounds.tsv
	input=$(CR_ECO_DIR)/routed.odb; \
	for round in $$(seq 1 $(CR_ECO_ROUNDS)); do \
	  ODB_FILE=$$input OUTPUT_ODB=$(CR_ECO_DIR)/round_$$round.odb ROUND=$$round ROUND_DIR=$(CR_ECO_DIR)/round_$$round \
	    ROUNDS_TABLE=$(CR_ECO_DIR)/rounds.tsv SDC_FILE=constraints/func.sdc PERIOD=$(CR_PERIOD) \
	    SETUP_MARGIN=$(CR_ECO_SETUP_MARGIN) HOLD_MARGIN=$(CR_ECO_HOLD_MARGIN) EXTRACTION_SETUP=$(CURDIR)/$(CR_EXTRACTION_SETUP) \
	    $(PNR_CMD) eco/round.tcl > $(CR_ECO_DIR)/round_$$round.log 2>&1 \
	    || { tail -20 $(CR_ECO_DIR)/round_$$round.log; exit 1; }; \
	  grep -E "^round $$round (before|after|changes)" $(CR_ECO_DIR)/round_$$round.log; \
	  input=$(CR_ECO_DIR)/round_$$round.odb; \
	  case $$(cat $(CR_ECO_DIR)/round_$$round/status) in \
	    closed) break ;; \
	    stuck) echo "cr: ECO round $$round gained nothing on the failing ends"; exit 1 ;; \
	  esac; \
	  if [ $$round -eq $(CR_ECO_ROUNDS) ]; then echo "cr: ends still fail after $(CR_ECO_ROUNDS) rounds"; exit 1; fi; \
	done; \
	cp $$input $(CR_RESULTS)/6_1_fill.odb; \
	cp $${input%.odb}.sdc $(CR_RESULTS)/6_1_fill.sdc
	column -t $(CR_ECO_DIR)/rounds.tsv
	$(CR_ORFS) do-6_final.sdc do-6_report
	$(CR_ORFS) do-gds
	$(call fill_gds,$(CR_RESULTS)/6_final.gds,$(CR_RESULTS)/6_final_fill.gds)
	rm -f $(CR_STAMPS)/final.*
	touch $@
include cr/correlation.mk
include cr/checks.mk
