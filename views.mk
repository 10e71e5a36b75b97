# HAND-OFF VIEWS
# The base revision by default. The ECO revision passes its own database, GDS, period and name.
VIEW_NAME ?= base
VIEW_ODB ?= $(RESULTS)/6_final.odb
VIEW_GDS ?= $(VIEW_ODB:.odb=_fill.gds)
VIEW_PERIOD ?= 8.81
VIEW_DIR ?= $(BUILD)/views/$(VIEW_NAME)
VIEW_LOGS := $(VIEW_DIR)/logs
VIEW_STEM := $(VIEW_DIR)/$(DESIGN_NAME)
VIEW_CORNERS := slow fast

# PARASITICS BY CORNER
# The platform's extraction rules are nominal. Sign-off times the slow corner with 12 % more capacitance
# and the fast corner with 12 % less, and the corner SPEF files carry that factor in their capacitance unit.
CAP_SCALE_slow := 1.12
CAP_SCALE_fast := 0.88

# MODEL AGAINST BLOCK
# A stream input and output and an AXI input and output, each with its clock. The models are read from
# VIEW_MODEL_DIR, which the check's own test points at a folder of wrong models.
VIEW_COMPARE_PORTS := smp_valid core_clk msc_valid core_clk s_axi_wvalid axi_clk s_axi_rdata[0] axi_clk
VIEW_TOLERANCE_PS := 10
VIEW_MODEL_DIR ?= $(VIEW_DIR)
VIEW_TOP := $(DESIGN_NAME)_model_top

view_fail = { tail -5 $(1); echo "VIEWS FAIL: $(2), see $(1)"; exit 1; }

.PHONY: views views-compare

# The timing models are written from the func constraints without their drivers, because the chip drives
# the ports itself and a model can count an SDC's driver into its arcs.
views:
	test -f $(VIEW_ODB) -a -f $(VIEW_GDS) || { echo "VIEWS FAIL: $(VIEW_ODB) or $(VIEW_GDS) is missing"; exit 1; }
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_LOGS)
	{ echo "revision $(VIEW_NAME), period $(VIEW_PERIOD) ns, commit $$(git rev-parse --short HEAD)"; \
	  sha256sum $(VIEW_ODB) $(VIEW_GDS); } > $(VIEW_DIR)/revision.txt
	cp $(VIEW_GDS) $(VIEW_STEM).gds
	ODB_FILE=$(VIEW_ODB) LEF_FILE=$(VIEW_STEM).lef PORT_FILE=$(VIEW_LOGS)/ports.txt \
	  $(PNR_CMD) flow/views/abstract.tcl > $(VIEW_LOGS)/abstract.log 2>&1 \
	  || $(call view_fail,$(VIEW_LOGS)/abstract.log,abstract)
	python3 scripts/check_abstract.py --lef $(VIEW_STEM).lef --ports $(VIEW_LOGS)/ports.txt --cell $(DESIGN_NAME)
	ODB_FILE=$(VIEW_ODB) NETLIST_FILE=$(VIEW_STEM).v POWER_NETLIST_FILE=$(VIEW_STEM)_pg.v \
	  $(PNR_CMD) flow/views/netlists.tcl > $(VIEW_LOGS)/netlists.log 2>&1 \
	  || $(call view_fail,$(VIEW_LOGS)/netlists.log,netlists)
	ODB_FILE=$(VIEW_ODB) SPEF_FILE=$(VIEW_LOGS)/nominal.spef \
	  $(PNR_CMD) flow/views/extract.tcl > $(VIEW_LOGS)/extract.log 2>&1 \
	  || $(call view_fail,$(VIEW_LOGS)/extract.log,extraction)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAP_SCALE_slow) PF/' $(VIEW_LOGS)/nominal.spef > $(VIEW_STEM)_slow.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAP_SCALE_fast) PF/' $(VIEW_LOGS)/nominal.spef > $(VIEW_STEM)_fast.spef
	grep -q '^\*C_UNIT $(CAP_SCALE_slow) PF$$' $(VIEW_STEM)_slow.spef \
	  && grep -q '^\*C_UNIT $(CAP_SCALE_fast) PF$$' $(VIEW_STEM)_fast.spef \
	  || { echo "VIEWS FAIL: no capacitance unit to scale in $(VIEW_LOGS)/nominal.spef"; exit 1; }
	rm $(VIEW_LOGS)/nominal.spef
	for mode in func scan_shift; do \
	  ODB_FILE=$(VIEW_ODB) SLOW_SPEF_FILE=$(VIEW_STEM)_slow.spef FAST_SPEF_FILE=$(VIEW_STEM)_fast.spef \
	    SDC_FILE=constraints/$$mode.sdc PERIOD=$(VIEW_PERIOD) OUTPUT_SDC=$(VIEW_STEM)_$$mode.sdc \
	    $(PNR_CMD) flow/views/write_sdc.tcl > $(VIEW_LOGS)/sdc_$$mode.log 2>&1 \
	    || $(call view_fail,$(VIEW_LOGS)/sdc_$$mode.log,constraints of $$mode); \
	done
	sed '/^set_driving_cell /d' $(VIEW_STEM)_func.sdc > $(VIEW_LOGS)/model.sdc
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner ODB_FILE=$(VIEW_ODB) SPEF_FILE=$(VIEW_STEM)_$$corner.spef SDC_FILE=$(VIEW_LOGS)/model.sdc \
	    LIB_FILE=$(VIEW_STEM)_$$corner.lib LIBRARY_NAME=$(DESIGN_NAME)_$$corner \
	    $(PNR_CMD) flow/views/timing_model.tcl > $(VIEW_LOGS)/lib_$$corner.log 2>&1 \
	    || $(call view_fail,$(VIEW_LOGS)/lib_$$corner.log,timing model at $$corner); \
	done
	$(MAKE) --no-print-directory views-compare

# The block is timed at each corner as its model was written, without port budgets, and the model as the
# chip will read it, alone in a netlist of its own.
views-compare:
	python3 scripts/compare_views.py wrapper --netlist $(VIEW_STEM).v --name $(VIEW_TOP) --output $(VIEW_LOGS)/$(VIEW_TOP).v
	sed -E '/^(current_design|set_input_delay|set_output_delay) /d' $(VIEW_LOGS)/model.sdc > $(VIEW_LOGS)/compare.sdc
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner ODB_FILE=$(VIEW_ODB) SPEF_FILE=$(VIEW_STEM)_$$corner.spef SDC_FILE=$(VIEW_LOGS)/compare.sdc \
	    COMPARE_PORTS='$(VIEW_COMPARE_PORTS)' $(PNR_CMD) flow/views/port_timing.tcl > $(VIEW_LOGS)/block_$$corner.txt 2>&1 \
	    || $(call view_fail,$(VIEW_LOGS)/block_$$corner.txt,block timing at $$corner); \
	  MODEL_FILE=$(VIEW_MODEL_DIR)/$(DESIGN_NAME)_$$corner.lib WRAPPER_FILE=$(VIEW_LOGS)/$(VIEW_TOP).v \
	    WRAPPER_NAME=$(VIEW_TOP) SDC_FILE=$(VIEW_LOGS)/compare.sdc COMPARE_PORTS='$(VIEW_COMPARE_PORTS)' \
	    $(PNR_CMD) flow/views/port_timing.tcl > $(VIEW_LOGS)/model_$$corner.txt 2>&1 \
	    || $(call view_fail,$(VIEW_LOGS)/model_$$corner.txt,model timing at $$corner); \
	done
	python3 scripts/compare_views.py compare --netlist $(VIEW_STEM).v --ports '$(VIEW_COMPARE_PORTS)' \
	  $(foreach corner,$(VIEW_CORNERS),--run $(corner) $(VIEW_LOGS)/block_$(corner).txt $(VIEW_LOGS)/model_$(corner).txt) \
	  --tolerance-ps $(VIEW_TOLERANCE_PS) > $(VIEW_DIR)/compare.txt; \
	  status=$$?; cat $(VIEW_DIR)/compare.txt; exit $$status

# BASE, ECO REVISION AND LP
.PHONY: views-all
views-all: $(STAMPS)/final.$(FINAL_KEY)
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory views VIEW_NAME=eco VIEW_PERIOD=8.474 \
	  VIEW_ODB=$(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/eco/6_final.odb
	$(MAKE) --no-print-directory lp-views

# VIEWS AGAINST AN EARLIER RELEASE
# The base's, the ECO revision's and A1's views, written by this commit's scripts and by those of an earlier
# release from the same databases, must match file by file. The earlier scripts run from an archive of that
# commit, so the repository's history must hold it.
VIEWS_OLD_COMMIT ?= 130d47e
VIEWS_OLD_DIR := $(BUILD)/views_$(VIEWS_OLD_COMMIT)
VIEWS_COMPARED := base:8.81:$(RESULTS)/6_final.odb eco:8.474:$(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/eco/6_final.odb \
  a1:8.81:$(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/a1/6_final.odb
.PHONY: views-release-compare
views-release-compare:
	rm -rf $(VIEWS_OLD_DIR)
	mkdir -p $(VIEWS_OLD_DIR)/src
	git archive $(VIEWS_OLD_COMMIT) | tar -x -C $(VIEWS_OLD_DIR)/src
	@status=0; for entry in $(VIEWS_COMPARED); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; period=$${rest%%:*}; odb=$$(realpath -m $${rest#*:}); \
	  $(MAKE) --no-print-directory views VIEW_NAME=$$name VIEW_PERIOD=$$period VIEW_ODB=$$odb THREADS=$(THREADS) \
	    > $(VIEWS_OLD_DIR)/$$name.new.log 2>&1 || { echo "$$name: views of this commit failed"; status=1; continue; }; \
	  $(MAKE) --no-print-directory -C $(VIEWS_OLD_DIR)/src views VIEW_NAME=$$name VIEW_PERIOD=$$period VIEW_ODB=$$odb \
	    VIEW_DIR=$(abspath $(VIEWS_OLD_DIR))/$$name THREADS=$(THREADS) \
	    > $(VIEWS_OLD_DIR)/$$name.old.log 2>&1 || { echo "$$name: views of $(VIEWS_OLD_COMMIT) failed"; status=1; continue; }; \
	  echo "== $$name: $(VIEWS_OLD_COMMIT) against $$(git rev-parse --short HEAD)"; \
	  python3 scripts/view_sets.py --old $(VIEWS_OLD_DIR)/$$name --new $(BUILD)/views/$$name --expect-same || status=1; \
	done; exit $$status
