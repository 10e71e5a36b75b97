# CHECKS OF THE CR LAYOUT
# The base's own checks, given cr's database, floorplan, stitch log, sign-off power and settings. Each check
# that reads an outline takes cr/config.mk and stops where the DEF's die, core or rows are not its own.
CR_ODB := $(CR_RESULTS)/6_final.odb
CR_CHECK_ARGS := CHECK_RESULTS=$(CR_RESULTS)/ CHECK_STAGE=$(CR_STAMPS)/final.$(CR_FINAL_KEY) \
  CHECK_FLOORPLAN=$(CR_RESULTS)/2_floorplan.def SCAN_FLUSH_ODB=$(CR_ODB) SCAN_STITCH_LOG=$(CR_LOGS)/3_1_place_gp_skip_io.log \
  DECAP_POWER=$(BUILD)/signoff/sardinia_fac_cr/power/instances.tsv DECAP_PERIOD=$(CR_PERIOD) \
  CHECK_SETTINGS=$(CR_CONFIG) CHECK_SETTINGS_ARGS="CR_ARRANGEMENT=$(CR_ARRANGEMENT) CR_VARIANT=$(CR_VARIANT)"
CR_SIGNOFF_STEPS := cr cr-place-checks cr-floorplan-check cr-outline-negative cr-pin-table-check
CR_AFTER_SIGNOFF_STEPS := cr-views cr-power-sources cr-ir-sparse cr-density

# CHECKS OF THE PLACED DESIGN
# As for the base: unconstrained endpoints, constraints that match nothing, macros and supplies, and placed
# timing at cr's period.
.PHONY: cr-place-checks
cr-place-checks: $(CR_STAMPS)/place.$(CR_PLACE_KEY)
	ODB_FILE=$(CR_RESULTS)/3_place.odb SDC_FILE=constraints/func.sdc PERIOD=$(CR_PERIOD) $(PNR_CMD) flow/checks.tcl \
	  > $(CR_REPORTS)/checks.log 2>&1 || { grep -E "^FAIL|Error" $(CR_REPORTS)/checks.log; exit 1; }
	grep -E '^(FAIL |flow checks passed)' $(CR_REPORTS)/checks.log
	grep -E '^(period|worst|corner)' $(CR_REPORTS)/timing_place.rpt

# FLOORPLAN AND SCAN CHAINS AT PLACEMENT
.PHONY: cr-floorplan-check cr-power-sources cr-ir-sparse cr-views cr-picture cr-density cr-checks
cr-floorplan-check: $(CR_STAMPS)/place.$(CR_PLACE_KEY)
	python3 scripts/check_floorplan.py --settings $(CR_CONFIG) --set CR_ARRANGEMENT=$(CR_ARRANGEMENT) \
	  --set CR_VARIANT=$(CR_VARIANT) --floorplan $(CR_RESULTS)/2_floorplan.def --placed $(CR_RESULTS)/3_place.def

# POWER SOURCES
cr-power-sources: $(CR_STAMPS)/floorplan.$(CR_FLOORPLAN_KEY)
	python3 scripts/power_sources.py --def $(CR_RESULTS)/2_floorplan.def --settings $(CR_CONFIG) \
	  --set CR_ARRANGEMENT=$(CR_ARRANGEMENT) --config signoff/sardinia_fac_cr.toml

# IR DROP WITH HALF THE FEEDS
CR_IR_SPARSE_DIR := $(BUILD)/ir_sparse_cr
cr-ir-sparse: $(CR_STAMPS)/final.$(CR_FINAL_KEY)
	rm -rf $(CR_IR_SPARSE_DIR)
	mkdir -p $(CR_IR_SPARSE_DIR)
	cp signoff/sardinia_fac_cr.toml $(CR_IR_SPARSE_DIR)/sardinia_fac_cr.toml
	python3 scripts/power_sources.py --def $(CR_RESULTS)/2_floorplan.def --settings $(CR_CONFIG) \
	  --set CR_ARRANGEMENT=$(CR_ARRANGEMENT) --config $(CR_IR_SPARSE_DIR)/sardinia_fac_cr.toml --rail-step 2 --write
	signoff run $(CR_IR_SPARSE_DIR)/sardinia_fac_cr.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(CR_IR_SPARSE_DIR)/signoff

# HAND-OFF VIEWS
cr-views: $(CR_STAMPS)/final.$(CR_FINAL_KEY)
	$(MAKE) --no-print-directory views VIEW_NAME=cr VIEW_PERIOD=$(CR_PERIOD) VIEW_ODB=$(CR_ODB) THREADS=$(THREADS)

# PICTURES
cr-picture: $(CR_STAMPS)/final.$(CR_FINAL_KEY)
	DEF_FILE=$(CR_RESULTS)/6_final.def IMAGE_FILE=$(CR_REPORTS)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl
	python3 scripts/cell_map.py --def $(CR_RESULTS)/6_final.def --output $(CR_REPORTS)/cell_map.png \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(ADDITIONAL_LEFS))

# DENSITY
# The kit's density rules on cr's filled GDS, as for LP and s125: any failing rule but the chip's TM2.c fails.
CR_DENSITY_DIR := $(BUILD)/density_cr
cr-density: $(CR_STAMPS)/final.$(CR_FINAL_KEY)
	rm -rf $(CR_DENSITY_DIR)
	mkdir -p $(CR_DENSITY_DIR)
	sed 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' signoff/sardinia_fac_cr.toml > $(CR_DENSITY_DIR)/sardinia_fac_cr.toml
	grep -q '^density = true$$' $(CR_DENSITY_DIR)/sardinia_fac_cr.toml || { echo "cr density: no [decks] table to change"; exit 1; }
	-signoff run $(CR_DENSITY_DIR)/sardinia_fac_cr.toml --only drc -j $(SIGNOFF_JOBS) --out $(CR_DENSITY_DIR)/signoff \
	  > $(CR_DENSITY_DIR)/signoff.log 2>&1
	grep -E '^(PASS|FAIL|ERROR) +drc|fail rule/' $(CR_DENSITY_DIR)/signoff.log
	@grep -qE '^(PASS|FAIL) +drc' $(CR_DENSITY_DIR)/signoff.log || { echo "cr density: the drc check did not run"; exit 1; }
	@! grep 'fail ' $(CR_DENSITY_DIR)/signoff.log | grep -v 'fail rule/TM2.c:' \
	  || { echo "cr density: a rule other than TM2.c fails"; exit 1; }

# ALL OWN CHECKS BEFORE SIGN-OFF
cr-checks: $(CR_STAMPS)/final.$(CR_FINAL_KEY)
	for target in xcheck scan-flush floorplan-final utilization clock-report; do \
	  $(MAKE) --no-print-directory $$target $(CR_CHECK_ARGS) THREADS=$(THREADS) || exit 1; \
	done

# PIN TABLE
# doc/cr_pins.rst lists every signal pin of cr's routed layout for the integration notes. cr-pin-table
# writes it again from cr's DEF, and cr-pin-table-check fails when the committed table is not what the
# generator writes from that DEF. CR_PIN_TABLE_STAGE may be set empty to read a DEF that is already there.
CR_PIN_DEF ?= $(CR_RESULTS)/6_final.def
CR_PIN_TABLE := doc/cr_pins.rst
CR_PIN_TABLE_STAGE ?= $(CR_STAMPS)/final.$(CR_FINAL_KEY)
CR_PIN_TABLE_ARGS = --def $(CR_PIN_DEF) --title "Pins of the cost-reduced derivative" \
  --command "make cr-pin-table" --source "cr's routed layout"
.PHONY: cr-pin-table cr-pin-table-check
cr-pin-table: $(CR_PIN_TABLE_STAGE)
	python3 scripts/pin_table.py $(CR_PIN_TABLE_ARGS) --output $(CR_PIN_TABLE)

cr-pin-table-check: $(CR_PIN_TABLE_STAGE)
	mkdir -p $(CR_DIR)/pin_table
	python3 scripts/pin_table.py $(CR_PIN_TABLE_ARGS) --output $(CR_DIR)/pin_table/cr_pins.rst
	diff -u $(CR_PIN_TABLE) $(CR_DIR)/pin_table/cr_pins.rst | head -20; \
	  cmp -s $(CR_PIN_TABLE) $(CR_DIR)/pin_table/cr_pins.rst \
	  || { echo "CR PIN TABLE FAIL: $(CR_PIN_TABLE) is not the table of $(CR_PIN_DEF)"; exit 1; }
	@echo "CR PIN TABLE PASS: $(CR_PIN_TABLE) holds the $$(grep -c '^``' $(CR_PIN_TABLE)) signal pins of $(CR_PIN_DEF)"

# CHECKS ON ANOTHER OUTLINE
# The five checks that read an outline run with the base's settings on cr's layout, and each must stop on
# the die or core that it finds there. Any stage's DEF and database will do, the floorplan's as well
# (CR_OUTLINE_DEF=$(CR_RESULTS)/2_floorplan.def CR_OUTLINE_ODB=$(CR_RESULTS)/2_floorplan.odb). The decap
# budget gets an empty power table, because it must stop before it reads one.
CR_OUTLINE_DEF ?= $(CR_RESULTS)/6_final.def
CR_OUTLINE_ODB ?= $(CR_RESULTS)/6_final.odb
CR_OUTLINE_SETTINGS ?= flow/config.mk
CR_OUTLINE_DIR := $(CR_DIR)/outline_negative/$(CR_VARIANT)
CR_OUTLINE_LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(ADDITIONAL_LEFS))
CR_OUTLINE_STOP := STOP: the (DEF|database)'s (die|core) .* is not the settings' (DIE|CORE)_AREA
.PHONY: cr-outline-negative
cr-outline-negative:
	test -s $(CR_OUTLINE_DEF) && test -s $(CR_OUTLINE_ODB) \
	  || { echo "CR OUTLINE NEGATIVE FAIL: no $(CR_OUTLINE_DEF) or $(CR_OUTLINE_ODB)"; exit 1; }
	rm -rf $(CR_OUTLINE_DIR); mkdir -p $(CR_OUTLINE_DIR); : > $(CR_OUTLINE_DIR)/instances.tsv
	@values=$$(python3 scripts/settings.py --settings $(CR_OUTLINE_SETTINGS) --export PORT_SKEW_BOUND \
	  CHECK_DIE_AREA=DIE_AREA CHECK_CORE_AREA=CORE_AREA) || exit 1; eval "$$values"; status=0; \
	expect() { log=$(CR_OUTLINE_DIR)/$$1.log; shift; \
	  if "$$@" > $$log 2>&1; then echo "CR OUTLINE NEGATIVE FAIL: $$(basename $$log .log) passed, see $$log"; status=1; \
	  elif ! grep -E "$(CR_OUTLINE_STOP)" $$log; then \
	    echo "CR OUTLINE NEGATIVE FAIL: $$(basename $$log .log) failed for another reason, see $$log"; status=1; fi; }; \
	expect floorplan python3 scripts/check_floorplan.py --settings $(CR_OUTLINE_SETTINGS) --floorplan $(CR_OUTLINE_DEF) \
	  --placed $(CR_OUTLINE_DEF); \
	expect utilization python3 scripts/utilization.py --def $(CR_OUTLINE_DEF) --settings $(CR_OUTLINE_SETTINGS) \
	  $(CR_OUTLINE_LEFS); \
	expect power_sources python3 scripts/power_sources.py --def $(CR_OUTLINE_DEF) --settings $(CR_OUTLINE_SETTINGS) \
	  --config signoff/sardinia_fac.toml; \
	expect decap_budget python3 scripts/decap_budget.py --def $(CR_OUTLINE_DEF) --instances $(CR_OUTLINE_DIR)/instances.tsv \
	  --settings $(CR_OUTLINE_SETTINGS) --period $(CR_PERIOD) $(CR_OUTLINE_LEFS); \
	expect clock_report env ODB_FILE=$(CR_OUTLINE_ODB) SDC_FILE=constraints/func.sdc $(PNR_CMD) flow/clock_report.tcl; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "CR OUTLINE NEGATIVE PASS: the five checks stopped on cr's outline with the settings $(CR_OUTLINE_SETTINGS)"
