# CHECKS OF THE LP LAYOUT
# The base's own checks, given LP's database, floorplan, stitch log, RTL and sign-off power.
LP_ODB := $(LP_RESULTS)/6_final.odb
LP_CHECK_ARGS := CHECK_RESULTS=$(LP_RESULTS)/ CHECK_STAGE=$(LP_STAMPS)/final.$(LP_FINAL_KEY) \
  CHECK_FLOORPLAN=$(LP_RESULTS)/2_floorplan.def SCAN_FLUSH_ODB=$(LP_ODB) SCAN_STITCH_LOG=$(LP_LOGS)/3_1_place_gp_skip_io.log \
  XCHECK_RTL="$(LP_RTL)" DECAP_POWER=$(BUILD)/signoff/sardinia_fac_lp/power/instances.tsv DECAP_PERIOD=$(LP_PERIOD)
LP_SIGNOFF_STEPS := lp lp-lockstep lp-gate-report
LP_AFTER_SIGNOFF_STEPS := lp-idle-power lp-views lp-slot

# GATED AND FREE LEAVES
# Each clock gate's registers against the free registers of core_clk, at both corners, with the flow's own
# extraction.
.PHONY: lp-gate-report
lp-gate-report: $(LP_STAMPS)/final.$(LP_FINAL_KEY)
	ODB_FILE=$(LP_ODB) SPEF_FILE=$(LP_RESULTS)/6_final.spef SDC_FILE=constraints/func.sdc PERIOD=$(LP_PERIOD) \
	  $(PNR_CMD) lp/flow/gate_report.tcl > $(LP_REPORTS)/gate_report.rpt 2>&1 || { tail -5 $(LP_REPORTS)/gate_report.rpt; exit 1; }
	sed -n '/^CLOCK GATES/,$$p' $(LP_REPORTS)/gate_report.rpt | grep -v '^u_\|^[a-z]*_[fb]g\.\|^vit\.' 

# IDLE POWER
# Sign-off's power check on copies of the ECO revision's and LP's configurations whose workload is the idle
# run at 8.474 ns, over the window that the generator wrote. Each copy runs in a folder of its own, and LP
# must draw at most half of the ECO revision's power. The ECO revision's layout is made first if it is not
# there, which needs the routed base.
LP_IDLE_DIR := $(BUILD)/idle_power
.PHONY: lp-idle-power
lp-idle-power:
	$(MAKE) --no-print-directory eco THREADS=$(THREADS)
	rm -rf $(LP_IDLE_DIR)
	mkdir -p $(LP_IDLE_DIR)
	for name in sardinia_fac_eco sardinia_fac_lp; do \
	  python3 scripts/idle_config.py --config signoff/$$name.toml --window tests/cases/idle/window.toml \
	    --out $(LP_IDLE_DIR)/$$name.toml || exit 1; \
	  signoff run $(LP_IDLE_DIR)/$$name.toml --only power -j $(SIGNOFF_JOBS) --out $(LP_IDLE_DIR)/$$name \
	    > $(LP_IDLE_DIR)/$$name.log 2>&1; tail -3 $(LP_IDLE_DIR)/$$name.log; \
	done
	python3 scripts/idle_config.py --compare $(LP_IDLE_DIR)/sardinia_fac_eco/report.json $(LP_IDLE_DIR)/sardinia_fac_lp/report.json \
	  --max-ratio 0.5

# HAND-OFF VIEWS
.PHONY: lp-views lp-picture
lp-views: $(LP_STAMPS)/final.$(LP_FINAL_KEY)
	$(MAKE) --no-print-directory views VIEW_NAME=lp VIEW_PERIOD=$(LP_PERIOD) VIEW_ODB=$(LP_ODB) THREADS=$(THREADS)

# THE BASE'S SLOT
# LP's abstract and straps against the base's, by the speed grade's comparison: outline, every pin's shape,
# place and layer, the obstructions and the TopMetal1 straps must be the same. Antenna figures may differ and
# are counted.
.PHONY: lp-slot
lp-slot: $(LP_STAMPS)/final.$(LP_FINAL_KEY)
	test -s $(BUILD)/views/base/$(DESIGN_NAME).lef || $(MAKE) --no-print-directory views THREADS=$(THREADS)
	test -s $(BUILD)/views/lp/$(DESIGN_NAME).lef || $(MAKE) --no-print-directory lp-views THREADS=$(THREADS)
	python3 scripts/compare_slot.py --base-lef $(BUILD)/views/base/$(DESIGN_NAME).lef \
	  --lef $(BUILD)/views/lp/$(DESIGN_NAME).lef --base-def $(RESULTS)/6_final.def --def $(LP_RESULTS)/6_final.def

# PICTURES
lp-picture: $(LP_STAMPS)/final.$(LP_FINAL_KEY)
	DEF_FILE=$(LP_RESULTS)/6_final.def IMAGE_FILE=$(LP_REPORTS)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl
	python3 scripts/cell_map.py --def $(LP_RESULTS)/6_final.def --output $(LP_REPORTS)/cell_map.png \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(ADDITIONAL_LEFS))

# DENSITY
# The kit's density rules on LP's filled GDS, from a copy of the configuration with density on, in a folder
# of its own. TopMetal2 is the chip's, so TM2.c fails in the block, as for the base; any other failing
# rule fails the target.
LP_DENSITY_DIR := $(BUILD)/density_lp
.PHONY: lp-density
lp-density: $(LP_STAMPS)/final.$(LP_FINAL_KEY)
	rm -rf $(LP_DENSITY_DIR)
	mkdir -p $(LP_DENSITY_DIR)
	sed 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' signoff/sardinia_fac_lp.toml > $(LP_DENSITY_DIR)/sardinia_fac_lp.toml
	grep -q '^density = true$$' $(LP_DENSITY_DIR)/sardinia_fac_lp.toml || { echo "LP density: no [decks] table to change"; exit 1; }
	-signoff run $(LP_DENSITY_DIR)/sardinia_fac_lp.toml --only drc -j $(SIGNOFF_JOBS) --out $(LP_DENSITY_DIR)/signoff \
	  > $(LP_DENSITY_DIR)/signoff.log 2>&1
	grep -E '^(PASS|FAIL|ERROR) +drc|fail rule/' $(LP_DENSITY_DIR)/signoff.log
	@grep -qE '^(PASS|FAIL) +drc' $(LP_DENSITY_DIR)/signoff.log || { echo "LP density: the drc check did not run"; exit 1; }
	@! grep 'fail ' $(LP_DENSITY_DIR)/signoff.log | grep -v 'fail rule/TM2.c:' \
	  || { echo "LP density: a rule other than TM2.c fails"; exit 1; }
