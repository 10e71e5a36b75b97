# REVISION A1: SOURCES AND SYNTHESIS
# The frozen sources stay as released. A1's RTL, testbench, model and cases are the patches in eco/a1,
# applied to copies in build/a1/src; A1 is synthesized from those copies. The keys follow the content of
# the patches and of what they patch, so the base's and the ECO revision's keys never move.
A1_DIR := $(BUILD)/a1
A1_SRC := $(A1_DIR)/src
A1_STAMPS := $(A1_DIR)/stamps
A1_PATCHES := $(sort $(wildcard eco/a1/*.patch))
A1_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv) $(shell find model tests/cases -type f -not -name '*.pyc' 2>/dev/null))
A1_SRC_KEY := $(call key,eco/a1/a1.mk $(A1_PATCHES) $(A1_COPIED),a1 sources)
A1_RTL := $(addprefix $(A1_SRC)/,$(RTL_SOURCES))
A1_NETLIST := $(A1_DIR)/synth/sardinia_fac.v
A1_SYNTH_KEY := $(call key,tools/synth.tcl tools/tools.mk $(CONSTRAINTS),$(A1_SRC_KEY))

.PHONY: a1-src a1-synth
a1-src: $(A1_STAMPS)/src.$(A1_SRC_KEY)
a1-synth: $(A1_STAMPS)/synth.$(A1_SYNTH_KEY)

$(A1_STAMPS)/src.$(A1_SRC_KEY):
	rm -rf $(A1_SRC)
	mkdir -p $(A1_SRC)/tests $(A1_STAMPS)
	cp -r rtl tb model $(A1_SRC)/
	cp -r tests/cases $(A1_SRC)/tests/
	find $(A1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(A1_PATCHES); do \
	  patch -d $(A1_SRC) -p1 -s --no-backup-if-mismatch -r - < $$patch || { echo "A1: $$patch does not apply"; exit 1; }; \
	done
	rm -f $(A1_STAMPS)/src.*
	touch $@

$(A1_STAMPS)/synth.$(A1_SYNTH_KEY): $(A1_STAMPS)/src.$(A1_SRC_KEY)
	mkdir -p $(A1_DIR)/synth
	$(SYNTH_CMD) $(A1_NETLIST) $(A1_RTL) > $(A1_DIR)/synth/synth.log 2>&1 || { tail -20 $(A1_DIR)/synth/synth.log; exit 1; }
	rm -f $(A1_STAMPS)/synth.*
	touch $@

# REVISION A1: METAL-ONLY PATCH OF THE ROUTED BASE
# Runs on the routed base of commit e9c5014's flow and on nothing else: its DEF must be that one, byte for
# byte. The patches of earlier bases are these scripts at commits bd5b1ad (release 1.1), 7fcab6a (release
# 1.4) and 0d32126 (the base before the input stage's spacing count). edit.tcl
# reconnects the spares, route.tcl routes the patch's nets alone in a scratch session, splice_def.py puts
# their wiring into the patched DEF, final.tcl checks the whole layout, and the flow's final stage writes
# the GDS, which gets the block's fill.
A1_BASE_DEF_SHA256 := 70e8888245f642b0928231ddcfa2eb06f80c68dded514ddefda554e2829ba9d1
A1_PATCH_DIR := $(A1_DIR)/patch
A1_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/a1
A1_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/sardinia_fac/a1
A1_PATCH_TOP_LAYER := Metal3

ifneq ($(filter a1 a1-%,$(MAKECMDGOALS)),)
A1_BASE_SUM := $(shell sha256sum $(RESULTS)/6_final.odb 2>/dev/null | cut -c1-16)
A1_KEY := $(call key,eco/a1/a1.mk eco/a1/edit.tcl eco/a1/route.tcl eco/a1/final.tcl scripts/splice_def.py flow/config.mk \
  tools/tools.mk fill.mk scripts/fill_gds.py $(CONSTRAINTS),$(A1_BASE_SUM) $(A1_PATCH_TOP_LAYER))
endif

.PHONY: a1
a1: $(A1_STAMPS)/layout.$(A1_KEY)

$(A1_STAMPS)/layout.$(A1_KEY):
	@test -e $(STAMPS)/final.$(FINAL_KEY) || { echo "A1: the base has not finished for the current sources (make final)"; exit 1; }
	@test "$$(sha256sum $(RESULTS)/6_final.def | cut -d' ' -f1)" = "$(A1_BASE_DEF_SHA256)" \
	  || { echo "A1: the base's DEF is not the one A1 is patched on"; exit 1; }
	rm -rf $(A1_DIR)/base $(A1_PATCH_DIR) $(A1_RESULTS) $(A1_LOGS)
	mkdir -p $(A1_DIR)/base $(A1_PATCH_DIR) $(A1_RESULTS) $(A1_LOGS) $(A1_STAMPS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_1_fill.sdc $(A1_DIR)/base/

# PATCH, ROUTE, SPLICE AND CHECK
	ODB_FILE=$(A1_DIR)/base/6_final.odb OUT_DIR=$(A1_PATCH_DIR) $(PNR_CMD) eco/a1/edit.tcl \
	  > $(A1_PATCH_DIR)/edit.log 2>&1 || { tail -20 $(A1_PATCH_DIR)/edit.log; exit 1; }
	grep -E "^(scan|A1 patch):" $(A1_PATCH_DIR)/edit.log
	python3 scripts/scan_cells.py --def $(A1_DIR)/base/6_final.def --splices $(A1_PATCH_DIR)/scan.tsv \
	  > $(A1_PATCH_DIR)/scan_cells.txt
	cat $(A1_PATCH_DIR)/scan_cells.txt
	DEF_FILE=$(A1_PATCH_DIR)/edit.def NETS_FILE=$(A1_PATCH_DIR)/routed_nets.txt TAPS_FILE=$(A1_PATCH_DIR)/taps.txt \
	  OUT_DIR=$(A1_PATCH_DIR) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) PATCH_TOP_LAYER=$(A1_PATCH_TOP_LAYER) \
	  SRAM_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR_CMD) eco/a1/route.tcl > $(A1_PATCH_DIR)/route.log 2>&1 || { tail -20 $(A1_PATCH_DIR)/route.log; exit 1; }
	grep -E "^(held|to route|tap|metal1 shapes outside pins):" $(A1_PATCH_DIR)/route.log
	python3 scripts/splice_def.py --patched $(A1_PATCH_DIR)/edit.def --routed $(A1_PATCH_DIR)/route.def \
	  --whole $(A1_PATCH_DIR)/routed_nets.txt --taps $(A1_PATCH_DIR)/taps.txt --out $(A1_PATCH_DIR)/spliced.def
	DEF_FILE=$(A1_PATCH_DIR)/spliced.def OUTPUT_ODB=$(A1_RESULTS)/6_1_fill.odb OUT_DIR=$(A1_PATCH_DIR) SRAM_LEFS="$(ADDITIONAL_LEFS)" \
	  $(PNR_CMD) eco/a1/final.tcl > $(A1_PATCH_DIR)/final.log 2>&1 || { tail -20 $(A1_PATCH_DIR)/final.log; exit 1; }
	grep -E "^(antenna violations|wiring faults|router check):" $(A1_PATCH_DIR)/final.log
	cp $(A1_DIR)/base/6_1_fill.sdc $(A1_RESULTS)/6_1_fill.sdc

# FINAL REPORT AND GDS
	$(ORFS) FLOW_VARIANT=a1 do-6_report do-gds
	cp $(A1_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/6_final.sdc
	@! grep -m 5 -E "Invalid via name|[Cc]ould not|ERROR" $(A1_LOGS)/6_1_merge.log \
	  && grep -q "No orphan cells" $(A1_LOGS)/6_1_merge.log \
	  || { echo "A1: the GDS merge lost vias or cells, see $(A1_LOGS)/6_1_merge.log"; exit 1; }
	$(call fill_gds,$(A1_RESULTS)/6_final.gds,$(A1_RESULTS)/6_final_fill.gds)
	python3 scripts/power_sources.py --def $(A1_RESULTS)/6_final.def --settings flow/config.mk \
	  --config signoff/sardinia_fac_a1.toml
	rm -f $(A1_STAMPS)/layout.*
	touch $@

# CHECKS OF THE A1 LAYOUT
# The base's own checks, given A1's database, its used spares and its spliced scan cells.
A1_ODB := $(A1_RESULTS)/6_final.odb
A1_CHECK_ARGS := CHECK_RESULTS=$(A1_RESULTS)/ SCAN_FLUSH_ODB=$(A1_ODB) SCAN_CELLS=$(A1_PATCH_DIR)/scan_cells.txt \
  FLOORPLAN_ARGS="--used-spares $(A1_PATCH_DIR)/patch.tsv --scan-cells $(A1_PATCH_DIR)/scan_cells.txt" \
  XCHECK_RTL="$(A1_RTL)"

.PHONY: a1-all a1-views
a1-all: a1-src a1-synth a1

a1-views:
	$(MAKE) --no-print-directory views VIEW_NAME=a1 VIEW_ODB=$(A1_ODB) THREADS=$(THREADS)

# TIMING OF THE PATCHED PATHS
# With sign-off's parasitics of the A1 run, each corner and mode in a session of its own.
A1_SIGNOFF_PARASITICS := $(BUILD)/signoff/sardinia_fac_a1/parasitics
.PHONY: a1-patch-timing
a1-patch-timing:
	test -s $(A1_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef || { echo "no A1 sign-off parasitics: run the A1 sign-off first"; exit 1; }
	: > $(A1_DIR)/patch_timing.tsv
	for mode in func scan_shift; do for corner in slow fast; do \
	  spef=$$(ls $(A1_SIGNOFF_PARASITICS)/$${corner}_*.spef); \
	  ODB_FILE=$(A1_ODB) CORNER=$$corner SPEF_FILE=$$spef SDC_FILE=constraints/$$mode.sdc PERIOD=8.81 MODE=$$mode \
	    PATCH_TABLE=$(A1_PATCH_DIR)/patch.tsv $(PNR_CMD) eco/a1/patch_timing.tcl > $(A1_DIR)/patch_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(A1_DIR)/patch_timing_$${mode}_$$corner.log; exit 1; }; \
	  grep -P '^(func|scan_shift)\t' $(A1_DIR)/patch_timing_$${mode}_$$corner.log >> $(A1_DIR)/patch_timing.tsv; \
	done; done
	column -t -s "$$(printf '\t')" $(A1_DIR)/patch_timing.tsv

# MASK LIST
# The layers whose shapes differ between the base's and A1's filled GDS are the masks that a metal respin
# orders. Only the patch's routing layers and the vias on them may differ.
A1_MASKS_MAY_CHANGE := Metal1,Via1,Metal2,Via2,Metal3
.PHONY: a1-masks
a1-masks:
	python3 scripts/mask_diff.py --base $(RESULTS)/6_final_fill.gds --revised $(A1_RESULTS)/6_final_fill.gds \
	  --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads $(THREADS) \
	  --may-change $(A1_MASKS_MAY_CHANGE) | tee $(A1_DIR)/masks.txt

# PICTURE OF THE PATCH
# The window holds the three spare groups and the registers that they serve.
A1_PICTURE_WINDOW := 1770 520 2170 920
.PHONY: a1-picture
a1-picture:
	python3 scripts/patch_picture.py --base $(RESULTS)/6_final_fill.gds --revised $(A1_RESULTS)/6_final_fill.gds \
	  --def $(A1_RESULTS)/6_final.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  --patch $(A1_PATCH_DIR)/patch.tsv --window "$(A1_PICTURE_WINDOW)" --output $(A1_DIR)/patch.png
