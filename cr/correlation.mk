# CORRELATION ON CR'S ROUTED DATABASE
# The speed grade fitted its wire values at about 54 % utilization; cr routes denser, so its first routed
# database is timed again by sign-off and by the flow: sign-off's parasitics, the flow's extraction with the
# ECO rounds' engine and with the main one, and the estimates from placement and global routes with the
# platform's and the fitted wire values. The target fails where the flow's routed slack misses sign-off's
# by more than 0.05 ns setup at the slow corner or 0.02 ns hold at the fast one, and prints the loss from
# post-tree to sign-off setup that later runs must keep in hand before they route.
CR_CORRELATION_DIR := $(CR_DIR)/correlation
CR_CORRELATION_SIGNOFF := $(CR_CORRELATION_DIR)/signoff_$(CR_PERIOD)
CR_CORRELATION_PARASITICS = $(CR_CORRELATION_SIGNOFF)/parasitics
CR_TIMING_VIEW = ODB_FILE=$(CR_RESULTS)/6_final.odb SDC_FILE=constraints/func.sdc PERIOD=$(CR_PERIOD)

# One view in a session of its own: $(1) label, $(2) view, $(3) wire values, $(4) more settings
define cr_time
$(CR_TIMING_VIEW) LABEL=$(1) VIEW=$(2) LAYER_RC=$(3) $(4) ENDPOINTS_FILE=$(CR_CORRELATION_DIR)/timing/$(1)_$(CR_PERIOD).hold \
  $(PNR_CMD) s125/flow/correlate.tcl > $(CR_CORRELATION_DIR)/timing/$(1)_$(CR_PERIOD).log 2>&1 \
  || { tail -5 $(CR_CORRELATION_DIR)/timing/$(1)_$(CR_PERIOD).log; exit 1; }
endef

# CR_CORRELATION_STAGE may be set empty to time a routed database that is already there.
CR_CORRELATION_STAGE ?= $(CR_STAMPS)/final.$(CR_FINAL_KEY)
.PHONY: cr-correlation
cr-correlation: $(CR_CORRELATION_STAGE)
	test -s $(CR_RESULTS)/6_final.odb -a -s $(CR_RESULTS)/6_final.def || { echo "cr correlation: no routed database in $(CR_RESULTS)"; exit 1; }
	rm -rf $(CR_CORRELATION_DIR)
	mkdir -p $(CR_CORRELATION_DIR)/timing
	signoff run signoff/sardinia_fac_cr.toml --only slack -j $(SIGNOFF_JOBS) --out $(CR_CORRELATION_SIGNOFF) \
	  > $(CR_CORRELATION_SIGNOFF).log 2>&1; \
	  test $$? -le 1 && test -s $(CR_CORRELATION_SIGNOFF)/report.json || { tail -5 $(CR_CORRELATION_SIGNOFF).log; exit 1; }
	grep '^figures' $(CR_CORRELATION_SIGNOFF).log
	ODB_FILE=$(CR_RESULTS)/6_final.odb SPEF_PREFIX=$(CR_CORRELATION_DIR)/extracted EXTRACTION_SETUP=$(CURDIR)/$(CR_EXTRACTION_SETUP) \
	  $(PNR_CMD) s125/flow/extract.tcl > $(CR_CORRELATION_DIR)/extract.log 2>&1 || { tail -5 $(CR_CORRELATION_DIR)/extract.log; exit 1; }
	ODB_FILE=$(CR_RESULTS)/6_final.odb SPEF_PREFIX=$(CR_CORRELATION_DIR)/extracted_main_engine $(PNR_CMD) s125/flow/extract.tcl \
	  > $(CR_CORRELATION_DIR)/extract_main_engine.log 2>&1 || { tail -5 $(CR_CORRELATION_DIR)/extract_main_engine.log; exit 1; }
	$(call cr_time,signoff_spef,spef,,SLOW_SPEF=$(CR_CORRELATION_PARASITICS)/slow_1p08V_125C.spef \
	  FAST_SPEF=$(CR_CORRELATION_PARASITICS)/fast_1p32V_m40C.spef)
	$(call cr_time,extracted,spef,,SLOW_SPEF=$(CR_CORRELATION_DIR)/extracted_slow.spef FAST_SPEF=$(CR_CORRELATION_DIR)/extracted_fast.spef)
	$(call cr_time,extracted_main_engine,spef,,SLOW_SPEF=$(CR_CORRELATION_DIR)/extracted_main_engine_slow.spef \
	  FAST_SPEF=$(CR_CORRELATION_DIR)/extracted_main_engine_fast.spef)
	$(call cr_time,placement_platform,placement,,)
	$(call cr_time,placement_fitted,placement,$(CR_LAYER_RC),)
	$(call cr_time,global_routing_platform,global_routing,,)
	$(call cr_time,global_routing_fitted,global_routing,$(CR_LAYER_RC),)
	python3 scripts/correlation_table.py --signoff $(CR_PERIOD)=$(CR_CORRELATION_SIGNOFF) --flow $(CR_CORRELATION_DIR)/timing \
	  --setup-limit 0.05 --hold-limit 0.02 --allowance 0.01 > $(CR_CORRELATION_DIR)/correlation.rpt 2>&1 \
	  || { cat $(CR_CORRELATION_DIR)/correlation.rpt; exit 1; }
	cat $(CR_CORRELATION_DIR)/correlation.rpt
	@post_tree=$$(sed -n 's/^corner slow: worst setup slack \([-0-9.]*\),.*/\1/p' $(CR_REPORTS)/timing_cts.rpt); \
	signoff_setup=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['setup_slack_func_slow_1p08V_125C_ns'])" \
	  $(CR_CORRELATION_SIGNOFF)/report.json); \
	test -n "$$post_tree" || { echo "cr correlation: no post-tree setup in $(CR_REPORTS)/timing_cts.rpt"; exit 1; }; \
	echo "post-tree setup $$post_tree ns, sign-off setup $$signoff_setup ns, loss $$(python3 -c "print(f'{$$post_tree - $$signoff_setup:.3f}')") ns"
