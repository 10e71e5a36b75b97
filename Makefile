THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include flow/config.mk

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/base
REPORTS := $(FLOW_DIR)/reports/ihp-sg13g2/sardinia_fac/base
LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/sardinia_fac/base
NETLIST := $(SYNTH_DIR)/sardinia_fac.v

# SOURCES
# Packages come first, as the modules import them.
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
RTL_SOURCES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*/*.sdc))

# CONTENT KEYS
# A stage runs again when the content of its inputs changes, never for a file's date alone. Each key
# holds the key of the stage before it.
key = $(shell { echo '$(2)'; cat $(sort $(1)); } | sha256sum | cut -c1-16)
SYNTH_KEY := $(call key,tools/synth.tcl tools/tools.mk $(RTL_SOURCES) $(CONSTRAINTS),$(RTL_SOURCES))
FLOORPLAN_KEY := $(call key,flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/slot_pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/blockages.tcl flow/pdn.tcl,$(SYNTH_KEY))
PLACE_KEY := $(call key,flow/scan_stitch.tcl flow/spares.tcl flow/load.tcl flow/repair_timing.tcl,$(FLOORPLAN_KEY))
CHECK_KEY := $(call key,flow/load.tcl flow/checks.tcl flow/report_timing.tcl,$(PLACE_KEY))
SCAN_CHECK_KEY = $(call key,scripts/check_floorplan.py scripts/settings.py scripts/settings.mk $(CHECK_SETTINGS),$(PLACE_KEY) \
  $(CHECK_SETTINGS_ARGS))
CTS_KEY := $(call key,flow/cts_pre.tcl flow/cts_post.tcl tools/tools.mk $(CONSTRAINTS),$(PLACE_KEY))
GRT_KEY := $(call key,flow/grt_post.tcl tools/route_gate.py,$(CTS_KEY))
ROUTE_KEY := $(call key,flow/write_def.tcl flow/decap.tcl,$(GRT_KEY))
FINAL_KEY := $(call key,flow/write_def.tcl fill.mk scripts/fill_gds.py,$(ROUTE_KEY))

# CHECKS OF A ROUTED REVISION
# The base by default. The other revisions pass their own results folder, and LP its own finished stage,
# floorplan and stitch log. A layout with an outline of its own passes its settings file and the overrides
# that its flow takes (CHECK_SETTINGS=cr/config.mk CHECK_SETTINGS_ARGS=CR_ARRANGEMENT=five).
CHECK_SETTINGS ?= flow/config.mk
CHECK_SETTINGS_ARGS ?=
CHECK_SETTINGS_FLAGS = --settings $(CHECK_SETTINGS) $(addprefix --set ,$(CHECK_SETTINGS_ARGS))
CHECK_RESULTS ?= $(RESULTS)
CHECK_STAGE ?= $(STAMPS)/final.$(FINAL_KEY)
CHECK_FLOORPLAN ?= $(RESULTS)/2_floorplan.def

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_DIR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST)

.PHONY: synth floorplan place checks floorplan-check cts grt route final picture ci-flow versions clean-flow \
  clock-report final-timing floorplan-final utilization signoff

synth: $(STAMPS)/synth.$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
place: $(STAMPS)/place.$(PLACE_KEY)
checks: $(STAMPS)/checks.$(CHECK_KEY)
floorplan-check: $(STAMPS)/floorplan-check.$(SCAN_CHECK_KEY)
cts: $(STAMPS)/cts.$(CTS_KEY)
grt: $(STAMPS)/grt.$(GRT_KEY)
route: $(STAMPS)/route.$(ROUTE_KEY)
final: $(STAMPS)/final.$(FINAL_KEY)
ci-flow: checks

# SYNTHESIS
$(STAMPS)/synth.$(SYNTH_KEY):
	mkdir -p $(SYNTH_DIR) $(RESULTS) $(STAMPS)
	$(SYNTH_CMD) $(NETLIST) $(RTL_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	rm -f $(STAMPS)/synth.*
	touch $@

# FLOORPLAN, PINS, MACROS, SCAN REPLACEMENT AND GRID
$(STAMPS)/floorplan.$(FLOORPLAN_KEY): $(STAMPS)/synth.$(SYNTH_KEY)
	$(ORFS) do-floorplan
	ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(RESULTS)/2_floorplan.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(STAMPS)/floorplan.*
	touch $@

# PLACEMENT, SCAN STITCH AND SETUP REPAIR
$(STAMPS)/place.$(PLACE_KEY): $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	$(ORFS) do-place
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb DEF_FILE=$(RESULTS)/3_3_place_gp.def $(PNR_CMD) flow/write_def.tcl
	ODB_FILE=$(RESULTS)/3_5_place_dp.odb OUTPUT_ODB=$(RESULTS)/3_6_place_repair_timing.odb \
	  SDC_FILE=constraints/func.sdc PERIOD=$(PLACE_REPAIR_PERIOD) $(PNR_CMD) flow/repair_timing.tcl \
	  > $(LOGS)/3_6_place_repair_timing.log 2>&1 || { tail -20 $(LOGS)/3_6_place_repair_timing.log; exit 1; }
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(RESULTS)/3_place.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(STAMPS)/place.*
	touch $@

# CHECKS AND TIMING AFTER PLACEMENT
$(STAMPS)/checks.$(CHECK_KEY): $(STAMPS)/place.$(PLACE_KEY)
	ODB_FILE=$(RESULTS)/3_place.odb SDC_FILE=constraints/func.sdc $(PNR_CMD) flow/checks.tcl \
	  > $(REPORTS)/checks.log 2>&1 || { grep -E "^FAIL|Error" $(REPORTS)/checks.log; exit 1; }
	for period in 8.81 8.474; do \
	  ODB_FILE=$(RESULTS)/3_place.odb SDC_FILE=constraints/func.sdc PERIOD=$$period $(PNR_CMD) flow/report_timing.tcl \
	    > $(REPORTS)/timing_$$period.rpt 2>&1 || exit 1; \
	done
	rm -f $(STAMPS)/checks.*
	touch $@

# CLOCK TREES, HOLD AND SETUP REPAIR
$(STAMPS)/cts.$(CTS_KEY): $(STAMPS)/place.$(PLACE_KEY)
	$(ORFS) do-cts
	ODB_FILE=$(RESULTS)/4_cts.odb DEF_FILE=$(RESULTS)/4_cts.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(STAMPS)/cts.*
	touch $@

# GLOBAL ROUTE AND ANTENNAS
# Detailed routing starts only from a global route without overflow and with timing nearly met.
$(STAMPS)/grt.$(GRT_KEY): $(STAMPS)/cts.$(CTS_KEY)
	$(ORFS) do-grt
	ODB_FILE=$(RESULTS)/5_1_grt.odb DEF_FILE=$(RESULTS)/5_1_grt.def $(PNR_CMD) flow/write_def.tcl
	$(ROUTE_GATE) $(LOGS)/5_1_grt.log
	rm -f $(STAMPS)/grt.*
	touch $@

# DETAILED ROUTE AND FILL CELLS
$(STAMPS)/route.$(ROUTE_KEY): $(STAMPS)/grt.$(GRT_KEY)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$(RESULTS)/5_route.def $(PNR_CMD) flow/write_def.tcl
	rm -f $(STAMPS)/route.*
	touch $@

# FINAL REPORT AND GDS
# The final DEF is written by the report step, and the GDS is merged from it with the SRAMs' own layouts.
# Metal and active fill then go into a copy of it, 6_final_fill.gds, which is the block's GDS.
$(STAMPS)/final.$(FINAL_KEY): $(STAMPS)/route.$(ROUTE_KEY)
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call fill_gds,$(RESULTS)/6_final.gds,$(RESULTS)/6_final_fill.gds)
	rm -f $(STAMPS)/final.*
	touch $@

# FLOORPLAN AND SCAN CHAINS
$(STAMPS)/floorplan-check.$(SCAN_CHECK_KEY): $(STAMPS)/place.$(PLACE_KEY)
	python3 scripts/check_floorplan.py $(CHECK_SETTINGS_FLAGS) --floorplan $(RESULTS)/2_floorplan.def \
	  --placed $(RESULTS)/3_place.def
	rm -f $(STAMPS)/floorplan-check.*
	touch $@

# POWER SOURCES OF THE SIGN-OFF CONFIGURATION
# Sign-off feeds the grid where the chip's TopMetal2 rails cross the block's straps, so the lists must follow
# the floorplan.
.PHONY: power-sources
power-sources: $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
	python3 scripts/power_sources.py --def $(RESULTS)/2_floorplan.def $(CHECK_SETTINGS_FLAGS) \
	  --config signoff/sardinia_fac.toml

# IR DROP WITH HALF THE FEEDS
# Sign-off's ir check on a copy of the configuration that feeds the grid from every second TopMetal2 rail of
# each supply, as if the chip ran its rails at twice the pitch.
IR_SPARSE_DIR := $(BUILD)/ir_sparse
.PHONY: ir-sparse
ir-sparse: $(STAMPS)/final.$(FINAL_KEY)
	rm -rf $(IR_SPARSE_DIR)
	mkdir -p $(IR_SPARSE_DIR)
	cp signoff/sardinia_fac.toml $(IR_SPARSE_DIR)/sardinia_fac.toml
	python3 scripts/power_sources.py --def $(RESULTS)/2_floorplan.def $(CHECK_SETTINGS_FLAGS) \
	  --config $(IR_SPARSE_DIR)/sardinia_fac.toml --rail-step 2 --write
	signoff run $(IR_SPARSE_DIR)/sardinia_fac.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(IR_SPARSE_DIR)/signoff

# DECAP AGAINST THE CHARGE OF A CYCLE
# Reads each instance's power from the last whole sign-off run of the base.
.PHONY: decap-budget
DECAP_POWER ?= $(BUILD)/signoff/sardinia_fac/power/instances.tsv
DECAP_PERIOD ?= 8.81
decap-budget: $(CHECK_STAGE)
	test -s $(DECAP_POWER) || { echo "no sign-off power: run make signoff first"; exit 1; }
	python3 scripts/decap_budget.py --def $(CHECK_RESULTS)/6_final.def --instances $(DECAP_POWER) \
	  $(CHECK_SETTINGS_FLAGS) --period $(DECAP_PERIOD) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(addprefix --lef ,$(ADDITIONAL_LEFS))

CLOCK_REPORT = $(REPORTS)/clock_report_$(notdir $(patsubst %/,%,$(CHECK_RESULTS))).rpt

# CLOCK TREES AT THE PORT AND CROSSING REGISTERS
# The bound, die and core come from the settings. The report goes to the base's report folder, made here for a
# variant that is built without the base.
clock-report: $(CHECK_STAGE)
	mkdir -p $(dir $(CLOCK_REPORT))
	values=$$(python3 scripts/settings.py $(CHECK_SETTINGS_FLAGS) --export PORT_SKEW_BOUND CHECK_DIE_AREA=DIE_AREA \
	  CHECK_CORE_AREA=CORE_AREA) || exit 1; eval "$$values"; \
	ODB_FILE=$(CHECK_RESULTS)/6_final.odb SPEF_FILE=$(CHECK_RESULTS)/6_final.spef SDC_FILE=constraints/func.sdc \
	  $(PNR_CMD) flow/clock_report.tcl > $(CLOCK_REPORT) 2>&1 || { tail -5 $(CLOCK_REPORT); exit 1; }
	sed -n '/^PORT REGISTERS/,$$p' $(CLOCK_REPORT)

# CHECK OF THE CLOCK REPORT
# A copy of the routed base with one core_clk port register behind two delay cells, about 1 ns late at the
# slow corner. The report must fail on that register and on no other.
CLOCK_NEGATIVE_DIR := $(BUILD)/checks/clock_report_negative
CLOCK_NEGATIVE_FLOP := u_input.s_valid$$_SDFF_PP0_
CLOCK_NEGATIVE_REPORT := $(REPORTS)/clock_report_$(notdir $(CLOCK_NEGATIVE_DIR)).rpt
.PHONY: clock-report-negative
clock-report-negative: $(STAMPS)/final.$(FINAL_KEY)
	rm -rf $(CLOCK_NEGATIVE_DIR); mkdir -p $(CLOCK_NEGATIVE_DIR)
	ODB_FILE=$(RESULTS)/6_final.odb OUTPUT_ODB=$(CLOCK_NEGATIVE_DIR)/6_final.odb INSTANCE='$(CLOCK_NEGATIVE_FLOP)' \
	  DELAY_CELL=sg13g2_dlygate4sd3_1 STAGES=2 $(PNR_CMD) flow/delay_clock_pin.tcl > $(CLOCK_NEGATIVE_DIR)/delay.log 2>&1 \
	  || { tail -5 $(CLOCK_NEGATIVE_DIR)/delay.log; exit 1; }
	ln -s $(abspath $(RESULTS))/6_final.spef $(CLOCK_NEGATIVE_DIR)/6_final.spef
	@if $(MAKE) --no-print-directory clock-report CHECK_RESULTS=$(CLOCK_NEGATIVE_DIR)/ THREADS=$(THREADS) \
	  > $(CLOCK_NEGATIVE_DIR)/make.log 2>&1; then \
	  echo "CLOCK REPORT NEGATIVE FAIL: the delayed register passed, see $(CLOCK_NEGATIVE_REPORT)"; exit 1; \
	fi; \
	grep -E 'off the [a-z_]+ mean by|CLOCK REPORT FAIL' $(CLOCK_NEGATIVE_REPORT); \
	if ! grep -q 'CLOCK REPORT FAIL' $(CLOCK_NEGATIVE_REPORT) \
	  || ! grep -qF '$(CLOCK_NEGATIVE_FLOP)/CLK off the core_clk mean by' $(CLOCK_NEGATIVE_REPORT) \
	  || grep -E 'off the [a-z_]+ mean by' $(CLOCK_NEGATIVE_REPORT) | grep -qvF '$(CLOCK_NEGATIVE_FLOP)/CLK'; then \
	  echo "CLOCK REPORT NEGATIVE FAIL: the report failed for another reason, see $(CLOCK_NEGATIVE_REPORT)"; exit 1; \
	fi; \
	echo 'CLOCK REPORT NEGATIVE PASS: $(CLOCK_NEGATIVE_FLOP) caught'

# ROUTED TIMING AT BOTH PERIODS
final-timing: $(STAMPS)/final.$(FINAL_KEY)
	for period in 8.81 8.474; do \
	  ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef SDC_FILE=constraints/func.sdc PERIOD=$$period \
	    $(PNR_CMD) flow/report_timing.tcl > $(REPORTS)/final_timing_$$period.rpt 2>&1 || exit 1; \
	  grep -E '^(period|worst|tns|corner)' $(REPORTS)/final_timing_$$period.rpt; \
	done

# FLOORPLAN AND SCAN CHAINS OF THE ROUTED DESIGN
FLOORPLAN_ARGS ?=
floorplan-final: $(CHECK_STAGE)
	python3 scripts/check_floorplan.py $(CHECK_SETTINGS_FLAGS) --floorplan $(CHECK_FLOORPLAN) \
	  --placed $(CHECK_RESULTS)/6_final.def $(FLOORPLAN_ARGS)

# BASE TIMING AT THE ECO PERIOD
# Times the signed-off base at 8.474 ns with sign-off's own parasitics, as the ECO revision's starting point.
SIGNOFF_PARASITICS := $(BUILD)/signoff/sardinia_fac/parasitics
.PHONY: base-at-eco-period
base-at-eco-period: $(STAMPS)/final.$(FINAL_KEY)
	test -s $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef || { echo "no sign-off parasitics: run make signoff first"; exit 1; }
	ODB_FILE=$(RESULTS)/6_final.odb SDC_FILE=constraints/func.sdc PERIOD=8.474 \
	  SLOW_SPEF=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef FAST_SPEF=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef \
	  $(PNR_CMD) flow/period_report.tcl > $(REPORTS)/base_at_eco_period.rpt 2>&1 || { tail -5 $(REPORTS)/base_at_eco_period.rpt; exit 1; }
	sed -n '/^period/,$$p' $(REPORTS)/base_at_eco_period.rpt

# UTILIZATION OF THE ROUTED DESIGN
utilization: $(CHECK_STAGE)
	python3 scripts/utilization.py --def $(CHECK_RESULTS)/6_final.def $(CHECK_SETTINGS_FLAGS) \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(ADDITIONAL_LEFS))

# SIGN-OFF
# The revisions named in SIGNOFF_CONFIGS (all six unless told) are built and judged, and every check runs
# even after one has failed. The summary lists each step with its outcome and each configuration with its
# verdict, and the target fails if anything failed. A release passes SIGNOFF_FLAGS=--release.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS ?= base eco a1 lp s125 cr
SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt
SIGNOFF_NAMES := $(patsubst %,sardinia_fac_%,$(filter-out base,$(SIGNOFF_CONFIGS))) $(if $(filter base,$(SIGNOFF_CONFIGS)),sardinia_fac)
ECO_ODB := $(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/eco/6_final.odb
signoff: $(if $(filter base eco a1,$(SIGNOFF_CONFIGS)),$(STAMPS)/final.$(FINAL_KEY))
	@mkdir -p $(BUILD); : > $(SIGNOFF_SUMMARY); status=0; \
	step() { label=$$1; shift; if "$$@"; then result=pass; else result=FAIL; status=1; fi; \
	  printf '%-44s %s\n' "$$label" $$result >> $(SIGNOFF_SUMMARY); }; \
	case " $(SIGNOFF_CONFIGS) " in *" base "*) \
	  for target in xcheck scan-flush floorplan-final utilization clock-report clock-report-negative final-timing slot-pins-check; do \
	    step "base: make $$target" $(MAKE) --no-print-directory $$target THREADS=$(THREADS); \
	  done; \
	  step "base: signoff run sardinia_fac" signoff run signoff/sardinia_fac.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  step "base: timing at 8.474 ns" $(MAKE) --no-print-directory base-at-eco-period THREADS=$(THREADS); \
	  step "base: make decap-budget" $(MAKE) --no-print-directory decap-budget THREADS=$(THREADS);; \
	esac; \
	case " $(SIGNOFF_CONFIGS) " in *" eco "*) \
	  step "eco: make eco (rounds, touched count)" $(MAKE) --no-print-directory eco THREADS=$(THREADS); \
	  step "eco: make eco-equiv" $(MAKE) --no-print-directory eco-equiv THREADS=$(THREADS); \
	  step "eco: make scan-flush" $(MAKE) --no-print-directory scan-flush SCAN_FLUSH_ODB=$(ECO_ODB) THREADS=$(THREADS); \
	  for target in floorplan-final utilization clock-report; do \
	    step "eco: make $$target" $(MAKE) --no-print-directory $$target CHECK_RESULTS=$(dir $(ECO_ODB)) THREADS=$(THREADS); \
	  done; \
	  step "eco: signoff run sardinia_fac_eco" signoff run signoff/sardinia_fac_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS);; \
	esac; \
	case " $(SIGNOFF_CONFIGS) " in *" a1 "*) \
	  step "a1: make a1-all (patch, route, GDS)" $(MAKE) --no-print-directory a1-all THREADS=$(THREADS); \
	  for target in xcheck scan-flush floorplan-final utilization clock-report; do \
	    step "a1: make $$target" $(MAKE) --no-print-directory $$target $(A1_CHECK_ARGS) THREADS=$(THREADS); \
	  done; \
	  step "a1: signoff run sardinia_fac_a1" signoff run signoff/sardinia_fac_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS);; \
	esac; \
	case " $(SIGNOFF_CONFIGS) " in *" lp "*) \
	  for target in $(LP_SIGNOFF_STEPS); do \
	    step "lp: make $$target" $(MAKE) --no-print-directory $$target THREADS=$(THREADS); \
	  done; \
	  for target in xcheck scan-flush floorplan-final utilization clock-report; do \
	    step "lp: make $$target" $(MAKE) --no-print-directory $$target $(LP_CHECK_ARGS) THREADS=$(THREADS); \
	  done; \
	  step "lp: signoff run sardinia_fac_lp" signoff run signoff/sardinia_fac_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  for target in $(LP_AFTER_SIGNOFF_STEPS); do \
	    step "lp: make $$target" $(MAKE) --no-print-directory $$target THREADS=$(THREADS); \
	  done; \
	  step "lp: make decap-budget" $(MAKE) --no-print-directory decap-budget $(LP_CHECK_ARGS) THREADS=$(THREADS);; \
	esac; \
	case " $(SIGNOFF_CONFIGS) " in *" s125 "*) \
	  for target in $(S125_SIGNOFF_STEPS); do \
	    step "s125: make $$target" $(MAKE) --no-print-directory $$target THREADS=$(THREADS); \
	  done; \
	  for target in xcheck scan-flush floorplan-final utilization clock-report; do \
	    step "s125: make $$target" $(MAKE) --no-print-directory $$target $(S125_CHECK_ARGS) THREADS=$(THREADS); \
	  done; \
	  step "s125: signoff run sardinia_fac_s125" signoff run signoff/sardinia_fac_s125.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  for target in $(S125_AFTER_SIGNOFF_STEPS); do \
	    step "s125: make $$target" $(MAKE) --no-print-directory $$target THREADS=$(THREADS); \
	  done; \
	  step "s125: make decap-budget" $(MAKE) --no-print-directory decap-budget $(S125_CHECK_ARGS) THREADS=$(THREADS);; \
	esac; \
	case " $(SIGNOFF_CONFIGS) " in *" cr "*) \
	  for target in $(CR_SIGNOFF_STEPS); do \
	    step "cr: make $$target" $(MAKE) --no-print-directory $$target THREADS=$(THREADS); \
	  done; \
	  for target in xcheck scan-flush floorplan-final utilization clock-report; do \
	    step "cr: make $$target" $(MAKE) --no-print-directory $$target $(CR_CHECK_ARGS) THREADS=$(THREADS); \
	  done; \
	  step "cr: signoff run sardinia_fac_cr" signoff run signoff/sardinia_fac_cr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	  for target in $(CR_AFTER_SIGNOFF_STEPS); do \
	    step "cr: make $$target" $(MAKE) --no-print-directory $$target THREADS=$(THREADS); \
	  done; \
	  step "cr: make decap-budget" $(MAKE) --no-print-directory decap-budget $(CR_CHECK_ARGS) THREADS=$(THREADS);; \
	esac; \
	$(if $(and $(filter base,$(SIGNOFF_CONFIGS)),$(filter eco,$(SIGNOFF_CONFIGS)),$(filter a1,$(SIGNOFF_CONFIGS))), \
	  step "views: make views-release-compare" $(MAKE) --no-print-directory views-release-compare THREADS=$(THREADS);) \
	for name in $(SIGNOFF_NAMES); do \
	  python3 -c "import json, sys; report = json.load(open(sys.argv[1])); print(f'verdict {sys.argv[2]}: {report[\"verdict\"]}')" \
	    $(BUILD)/signoff/$$name/report.json $$name >> $(SIGNOFF_SUMMARY) 2>/dev/null \
	    || { echo "verdict $$name: no report" >> $(SIGNOFF_SUMMARY); status=1; }; \
	done; \
	echo "SUMMARY"; cat $(SIGNOFF_SUMMARY); exit $$status

include tools/equiv.mk
include checks.mk
include eco/eco.mk
include eco/a1/a1.mk
include lp/lp.mk
include s125/s125.mk
include cr/cr.mk
include views.mk
include tools/lockstep.mk
include tools/lp_equiv.mk
include tools/load_duty.mk

# MAP OF LOGIC, DECAP, FILL AND SPARE CELLS
cell-map: $(STAMPS)/final.$(FINAL_KEY)
	python3 scripts/cell_map.py --def $(CHECK_RESULTS)/6_final.def --output $(REPORTS)/cell_map.png \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(ADDITIONAL_LEFS))

picture: place
	DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$(REPORTS)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/objects $(FLOW_DIR)/reports $(STAMPS)

include fill.mk
