# TIMING ECO AT 8.474 NS
# The revision starts from whatever routed base stands in the flow's results, and runs again when that
# database or its own scripts change. It never builds the base: a base whose flow has not finished for the
# current sources is refused.
ECO_PERIOD := 8.474
ECO_ROUNDS := 3
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 0
ECO_DIR := $(BUILD)/eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/eco
ECO_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/sardinia_fac/eco
ECO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The base database is hashed only when an ECO target is asked for, because it is large.
ifneq ($(filter eco%,$(MAKECMDGOALS)),)
ECO_BASE_SUM := $(shell sha256sum $(RESULTS)/6_final.odb 2>/dev/null | cut -c1-16)
ECO_KEY := $(call key,eco/eco.mk eco/round.tcl flow/load.tcl flow/fastroute.tcl flow/decap.tcl flow/config.mk tools/tools.mk fill.mk scripts/fill_gds.py \
  scripts/touched_count.py $(CONSTRAINTS),$(ECO_BASE_SUM) $(ECO_PERIOD) $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))
endif

.PHONY: eco
eco: $(ECO_STAMPS)/eco.$(ECO_KEY)

$(ECO_STAMPS)/eco.$(ECO_KEY):
	@test -e $(STAMPS)/final.$(FINAL_KEY) || { echo "ECO: the base has not finished for the current sources (make final)"; exit 1; }

# BASE
	rm -rf $(ECO_DIR)/base $(ECO_DIR)/round_* $(ECO_DIR)/rounds.tsv $(ECO_RESULTS)
	mkdir -p $(ECO_DIR)/base $(ECO_STAMPS) $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(ECO_DIR)/base/
	@test "$$(sha256sum $(ECO_DIR)/base/6_final.odb | cut -c1-16)" = "$(ECO_BASE_SUM)" \
	  || { echo "ECO: the base changed while this run started"; exit 1; }

# ROUNDS
	printf 'round\twhen\tsetup_wns\tsetup_tns\thold_wns_slow\thold_wns_fast\tsetup_ends\thold_ends\tresized\tadded\tremoved\tmoved\tseconds\tstatus\n' \
	  > $(ECO_DIR)/rounds.tsv
	input=$(ECO_DIR)/base/6_final.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ODB_FILE=$$input OUTPUT_ODB=$(ECO_DIR)/round_$$round.odb ROUND=$$round ROUND_DIR=$(ECO_DIR)/round_$$round \
	    ROUNDS_TABLE=$(ECO_DIR)/rounds.tsv SDC_FILE=constraints/func.sdc PERIOD=$(ECO_PERIOD) \
	    SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(PNR_CMD) eco/round.tcl > $(ECO_DIR)/round_$$round.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/round_$$round.log; exit 1; }; \
	  grep -E "^round $$round (before|after|changes)" $(ECO_DIR)/round_$$round.log; \
	  input=$(ECO_DIR)/round_$$round.odb; \
	  case $$(cat $(ECO_DIR)/round_$$round/status) in \
	    closed) break ;; \
	    stuck) echo "ECO: round $$round gained nothing on the failing ends"; exit 1 ;; \
	  esac; \
	  if [ $$round -eq $(ECO_ROUNDS) ]; then echo "ECO: ends still fail after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	done; \
	cp $$input $(ECO_RESULTS)/6_1_fill.odb; \
	cp $${input%.odb}.sdc $(ECO_RESULTS)/6_1_fill.sdc

# FINAL REPORT AND GDS
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	@! grep -m 5 -E "Invalid via name|[Cc]ould not|ERROR" $(ECO_LOGS)/6_1_merge.log \
	  && grep -q "No orphan cells" $(ECO_LOGS)/6_1_merge.log \
	  || { echo "ECO: the GDS merge lost vias or cells, see $(ECO_LOGS)/6_1_merge.log"; exit 1; }
	$(call fill_gds,$(ECO_RESULTS)/6_final.gds,$(ECO_RESULTS)/6_final_fill.gds)

# CHANGES AND POWER SOURCES
	python3 scripts/touched_count.py --base $(ECO_DIR)/base/6_final.def --revised $(ECO_RESULTS)/6_final.def \
	  --lef $(ECO_LEF)
	python3 scripts/power_sources.py --def $(ECO_RESULTS)/6_final.def --settings flow/config.mk \
	  --config signoff/sardinia_fac_eco.toml
	column -t $(ECO_DIR)/rounds.tsv
	rm -f $(ECO_STAMPS)/eco.*
	touch $@

include tools/eco_equiv.mk
