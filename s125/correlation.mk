# WIRE CORRELATION FOR THE 125 MHZ SPEED GRADE
# The routed base is timed by sign-off and by the flow at the base's period and at 8.0 ns. The flow reads
# sign-off's parasitics, its own extraction, and its estimates from the placement and from the global routes,
# with the platform's wire values and with values fitted to sign-off's extraction. The fit is written to
# s125/flow/layer_rc.tcl. The target fails where the flow's routed slack misses sign-off's by more than the
# limits below.
S125_CORRELATION_DIR := $(BUILD)/s125/correlation
S125_PERIODS := 8.81 8.0
S125_PARASITICS = $(S125_CORRELATION_DIR)/signoff_8.81/parasitics
S125_SETUP_LIMIT := 0.05
S125_HOLD_LIMIT := 0.02
S125_HOLD_ALLOWANCE := 0.01
S125_TIMING = ODB_FILE=$(RESULTS)/6_final.odb SDC_FILE=constraints/func.sdc

# One view at one period in a session of its own: $(1) label, $(2) view, $(3) wire values, $(4) more settings
define s125_time
$(S125_TIMING) PERIOD=$$period LABEL=$(1) VIEW=$(2) LAYER_RC=$(3) $(4) \
  ENDPOINTS_FILE=$(S125_CORRELATION_DIR)/timing/$(1)_$$period.hold \
  $(PNR_CMD) s125/flow/correlate.tcl > $(S125_CORRELATION_DIR)/timing/$(1)_$$period.log 2>&1 \
  || { tail -5 $(S125_CORRELATION_DIR)/timing/$(1)_$$period.log; exit 1; }
endef

.PHONY: s125-correlation s125-fit-negative
s125-correlation:
	@for file in 6_final.odb 6_final.def; do \
	  test -s $(RESULTS)/$$file || { echo "S125 CORRELATION FAIL: no routed base $(RESULTS)/$$file"; exit 1; }; \
	done
	rm -rf $(S125_CORRELATION_DIR)
	mkdir -p $(S125_CORRELATION_DIR)/timing

# SIGN-OFF SLACK
# Sign-off fails the base at 8.0 ns, so only a run that ends in error stops here.
	for period in $(S125_PERIODS); do \
	  PERIOD=$$period signoff run signoff/sardinia_fac.toml --only slack -j $(SIGNOFF_JOBS) \
	    --out $(S125_CORRELATION_DIR)/signoff_$$period > $(S125_CORRELATION_DIR)/signoff_$$period.log 2>&1; \
	  test $$? -le 1 && test -s $(S125_CORRELATION_DIR)/signoff_$$period/report.json \
	    || { tail -5 $(S125_CORRELATION_DIR)/signoff_$$period.log; exit 1; }; \
	  grep '^figures' $(S125_CORRELATION_DIR)/signoff_$$period.log; \
	done

# WIRES AND FIT
	ODB_FILE=$(RESULTS)/6_final.odb WIRES_FILE=$(S125_CORRELATION_DIR)/wires.tsv $(PNR_CMD) s125/flow/wire_dump.tcl \
	  > $(S125_CORRELATION_DIR)/wire_dump.log 2>&1 || { tail -5 $(S125_CORRELATION_DIR)/wire_dump.log; exit 1; }
	python3 scripts/fit_rc.py --wires $(S125_CORRELATION_DIR)/wires.tsv --slow $(S125_PARASITICS)/slow_1p08V_125C.spef \
	  --fast $(S125_PARASITICS)/fast_1p32V_m40C.spef --platform $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  --output $(S125_LAYER_RC) > $(S125_CORRELATION_DIR)/fit.txt || { cat $(S125_CORRELATION_DIR)/fit.txt; exit 1; }
	cat $(S125_CORRELATION_DIR)/fit.txt

# EXTRACTION
# With s125's extractor settings, as its ECO rounds extract, and with the main engine, as the released
# revisions' rounds do. Each is set against sign-off's SPEF net by net and layer by layer at the slow corner.
	ODB_FILE=$(RESULTS)/6_final.odb SPEF_PREFIX=$(S125_CORRELATION_DIR)/extracted EXTRACTION_SETUP=$(CURDIR)/$(S125_EXTRACTION_SETUP) \
	  $(PNR_CMD) s125/flow/extract.tcl > $(S125_CORRELATION_DIR)/extract.log 2>&1 || { tail -5 $(S125_CORRELATION_DIR)/extract.log; exit 1; }
	ODB_FILE=$(RESULTS)/6_final.odb SPEF_PREFIX=$(S125_CORRELATION_DIR)/extracted_main_engine $(PNR_CMD) s125/flow/extract.tcl \
	  > $(S125_CORRELATION_DIR)/extract_main_engine.log 2>&1 || { tail -5 $(S125_CORRELATION_DIR)/extract_main_engine.log; exit 1; }
	for name in extracted extracted_main_engine; do \
	  python3 scripts/compare_extraction.py --flow $(S125_CORRELATION_DIR)/$${name}_slow.spef \
	    --signoff $(S125_PARASITICS)/slow_1p08V_125C.spef --wires $(S125_CORRELATION_DIR)/wires.tsv \
	    > $(S125_CORRELATION_DIR)/$$name.compare 2>&1 || { cat $(S125_CORRELATION_DIR)/$$name.compare; exit 1; }; \
	  echo "== $$name against sign-off, slow corner"; sed -n '/^sum/,/^resistance sum\|^$$/p' $(S125_CORRELATION_DIR)/$$name.compare; \
	done

# TIMING
	for period in $(S125_PERIODS); do \
	  $(call s125_time,signoff_spef,spef,,SLOW_SPEF=$(S125_PARASITICS)/slow_1p08V_125C.spef \
	    FAST_SPEF=$(S125_PARASITICS)/fast_1p32V_m40C.spef); \
	  $(call s125_time,extracted,spef,,SLOW_SPEF=$(S125_CORRELATION_DIR)/extracted_slow.spef FAST_SPEF=$(S125_CORRELATION_DIR)/extracted_fast.spef); \
	  $(call s125_time,extracted_main_engine,spef,,SLOW_SPEF=$(S125_CORRELATION_DIR)/extracted_main_engine_slow.spef \
	    FAST_SPEF=$(S125_CORRELATION_DIR)/extracted_main_engine_fast.spef); \
	  $(call s125_time,placement_platform,placement,,); \
	  $(call s125_time,placement_fitted,placement,$(S125_LAYER_RC),); \
	  $(call s125_time,global_routing_platform,global_routing,,); \
	  $(call s125_time,global_routing_fitted,global_routing,$(S125_LAYER_RC),); \
	done
	python3 scripts/correlation_table.py $(foreach period,$(S125_PERIODS),--signoff $(period)=$(S125_CORRELATION_DIR)/signoff_$(period)) \
	  --flow $(S125_CORRELATION_DIR)/timing --setup-limit $(S125_SETUP_LIMIT) --hold-limit $(S125_HOLD_LIMIT) \
	  --allowance $(S125_HOLD_ALLOWANCE) > $(S125_CORRELATION_DIR)/correlation.rpt 2>&1 || { cat $(S125_CORRELATION_DIR)/correlation.rpt; exit 1; }
	cat $(S125_CORRELATION_DIR)/correlation.rpt

# CHECK OF THE FIT
# The fit must refuse sign-off's slow SPEF with the section of one net taken out, and with its capacitance
# unit turned from PF to FF.
S125_NEGATIVE_DIR := $(S125_CORRELATION_DIR)/negative
S125_FIT = python3 scripts/fit_rc.py --wires $(S125_CORRELATION_DIR)/wires.tsv --fast $(S125_PARASITICS)/fast_1p32V_m40C.spef \
  --platform $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# One bad SPEF: $(1) name, $(2) what the failure must say
define s125_refused
if $(S125_FIT) --slow $(S125_NEGATIVE_DIR)/$(1).spef --output $(S125_NEGATIVE_DIR)/$(1).tcl \
  > $(S125_NEGATIVE_DIR)/$(1).log 2>&1; then \
  echo "S125 FIT NEGATIVE FAIL: the fit took $(1).spef"; exit 1; \
fi; \
grep -q '$(2)' $(S125_NEGATIVE_DIR)/$(1).log \
  || { tail -3 $(S125_NEGATIVE_DIR)/$(1).log; echo "S125 FIT NEGATIVE FAIL: $(1).spef failed for another reason"; exit 1; }; \
echo "$(1).spef refused: $$(tail -1 $(S125_NEGATIVE_DIR)/$(1).log)"
endef

s125-fit-negative:
	@test -s $(S125_CORRELATION_DIR)/wires.tsv && test -s $(S125_PARASITICS)/slow_1p08V_125C.spef \
	  || { echo "S125 FIT NEGATIVE FAIL: no wires or sign-off parasitics, run make s125-correlation first"; exit 1; }
	rm -rf $(S125_NEGATIVE_DIR)
	mkdir -p $(S125_NEGATIVE_DIR)
	awk 'skip && /^\*END/ { skip = 0; next } skip { next } /^\*D_NET/ && ++count == 100 { skip = 1; next } { print }' \
	  $(S125_PARASITICS)/slow_1p08V_125C.spef > $(S125_NEGATIVE_DIR)/missing_net.spef
	sed '0,/^\*C_UNIT \([0-9.]*\) PF/s//*C_UNIT \1 FF/' $(S125_PARASITICS)/slow_1p08V_125C.spef \
	  > $(S125_NEGATIVE_DIR)/femtofarad.spef
	@$(call s125_refused,missing_net,no section for)
	@$(call s125_refused,femtofarad,is implausible)
	@echo "S125 FIT NEGATIVE PASS: both bad SPEFs refused"
