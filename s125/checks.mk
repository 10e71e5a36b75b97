# CHECKS OF THE S125 LAYOUT
# The base's own checks, given s125's database, floorplan, stitch log, RTL and sign-off power.
S125_ODB := $(S125_RESULTS)/6_final.odb
S125_CHECK_ARGS := CHECK_RESULTS=$(S125_RESULTS)/ CHECK_STAGE=$(S125_STAMPS)/final.$(S125_FINAL_KEY) \
  CHECK_FLOORPLAN=$(S125_RESULTS)/2_floorplan.def SCAN_FLUSH_ODB=$(S125_ODB) \
  SCAN_STITCH_LOG=$(S125_LOGS)/3_1_place_gp_skip_io.log XCHECK_RTL="$(S125_RTL)" \
  DECAP_POWER=$(BUILD)/signoff/sardinia_fac_s125/power/instances.tsv DECAP_PERIOD=$(S125_PERIOD)
S125_SIGNOFF_STEPS := s125 s125-lockstep s125-lockstep-cut-negative
S125_AFTER_SIGNOFF_STEPS := s125-views s125-slot s125-power-sources

# THE BASE'S SLOT
# s125's abstract and straps against the base's: outline, every pin's shape, place and layer, the
# obstructions and the TopMetal1 straps must be the same. Antenna figures may differ and are counted.
.PHONY: s125-slot s125-power-sources s125-views s125-picture s125-density
s125-slot: $(S125_STAMPS)/final.$(S125_FINAL_KEY)
	test -s $(BUILD)/views/base/$(DESIGN_NAME).lef || $(MAKE) --no-print-directory views THREADS=$(THREADS)
	test -s $(BUILD)/views/s125/$(DESIGN_NAME).lef || $(MAKE) --no-print-directory s125-views THREADS=$(THREADS)
	python3 scripts/compare_slot.py --base-lef $(BUILD)/views/base/$(DESIGN_NAME).lef \
	  --lef $(BUILD)/views/s125/$(DESIGN_NAME).lef --base-def $(RESULTS)/6_final.def --def $(S125_RESULTS)/6_final.def

# POWER SOURCES
s125-power-sources: $(S125_STAMPS)/final.$(S125_FINAL_KEY)
	python3 scripts/power_sources.py --def $(S125_RESULTS)/2_floorplan.def --settings flow/config.mk \
	  --config signoff/sardinia_fac_s125.toml

# HAND-OFF VIEWS
s125-views: $(S125_STAMPS)/final.$(S125_FINAL_KEY)
	$(MAKE) --no-print-directory views VIEW_NAME=s125 VIEW_PERIOD=$(S125_PERIOD) VIEW_ODB=$(S125_ODB) THREADS=$(THREADS)

# PICTURE
s125-picture: $(S125_STAMPS)/final.$(S125_FINAL_KEY)
	DEF_FILE=$(S125_RESULTS)/6_final.def IMAGE_FILE=$(S125_REPORTS)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# DENSITY
# The kit's density rules on s125's filled GDS, as for LP: any failing rule but the chip's TM2.c fails.
S125_DENSITY_DIR := $(BUILD)/density_s125
s125-density: $(S125_STAMPS)/final.$(S125_FINAL_KEY)
	rm -rf $(S125_DENSITY_DIR)
	mkdir -p $(S125_DENSITY_DIR)
	sed 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' signoff/sardinia_fac_s125.toml > $(S125_DENSITY_DIR)/sardinia_fac_s125.toml
	grep -q '^density = true$$' $(S125_DENSITY_DIR)/sardinia_fac_s125.toml || { echo "s125 density: no [decks] table to change"; exit 1; }
	-signoff run $(S125_DENSITY_DIR)/sardinia_fac_s125.toml --only drc -j $(SIGNOFF_JOBS) --out $(S125_DENSITY_DIR)/signoff \
	  > $(S125_DENSITY_DIR)/signoff.log 2>&1
	grep -E '^(PASS|FAIL|ERROR) +drc|fail rule/' $(S125_DENSITY_DIR)/signoff.log
	@grep -qE '^(PASS|FAIL) +drc' $(S125_DENSITY_DIR)/signoff.log || { echo "s125 density: the drc check did not run"; exit 1; }
	@! grep 'fail ' $(S125_DENSITY_DIR)/signoff.log | grep -v 'fail rule/TM2.c:' \
	  || { echo "s125 density: a rule other than TM2.c fails"; exit 1; }

# ALL OWN CHECKS BEFORE SIGN-OFF
.PHONY: s125-checks
s125-checks: $(S125_STAMPS)/final.$(S125_FINAL_KEY)
	for target in xcheck scan-flush floorplan-final utilization clock-report; do \
	  $(MAKE) --no-print-directory $$target $(S125_CHECK_ARGS) THREADS=$(THREADS) || exit 1; \
	done
