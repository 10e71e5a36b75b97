# SCAN SHIFT THROUGH EVERY CHAIN
# The netlist is written from the final database, and the stitch log gives the length that each chain
# must have. SCAN_FLUSH_ODB can name another database of the same run, such as 4_cts.odb, and SCAN_CELLS
# the flops that a metal-only revision spliced into the chains.
SCAN_FLUSH_DIR := $(BUILD)/checks/scan_flush
SCAN_FLUSH_ODB ?= $(RESULTS)/6_final.odb
SCAN_CELLS ?=
SCAN_STITCH_LOG ?= $(LOGS)/3_1_place_gp_skip_io.log

.PHONY: scan-flush
scan-flush: $(CHECK_STAGE)
	rm -rf $(SCAN_FLUSH_DIR)
	mkdir -p $(SCAN_FLUSH_DIR)
	ODB_FILE=$(SCAN_FLUSH_ODB) NETLIST_FILE=$(SCAN_FLUSH_DIR)/netlist.v $(PNR_CMD) flow/write_verilog.tcl \
	  > $(SCAN_FLUSH_DIR)/netlist.log 2>&1 || { tail -5 $(SCAN_FLUSH_DIR)/netlist.log; echo "SCAN FLUSH FAIL: no netlist"; exit 1; }
	$(call scan_shift_sim,$(SCAN_FLUSH_DIR)/netlist.v,$(SCAN_FLUSH_DIR))
	scripts/scan_flush.sh $(SCAN_FLUSH_DIR)/netlist.v $(SCAN_STITCH_LOG) $(SCAN_FLUSH_DIR)/run.log $(SCAN_CELLS)

include tools/xcheck.mk
include tools/scan_flush.mk

# THE BASE'S PIN PLACES
# flow/slot_pins.tcl holds every signal pin of the base's routed layout as a place_pin command, for the
# layouts that take the base's slot in the chip (the base itself, LP and s125). slot-pins writes it again from
# the base's DEF; slot-pins-check fails when the committed file is not what the generator writes from that DEF.
.PHONY: slot-pins slot-pins-check
slot-pins: $(STAMPS)/final.$(FINAL_KEY)
	python3 scripts/pin_places.py --def $(RESULTS)/6_final.def --output flow/slot_pins.tcl

slot-pins-check: $(STAMPS)/final.$(FINAL_KEY)
	python3 scripts/pin_places.py --def $(RESULTS)/6_final.def --output $(BUILD)/slot_pins.tcl
	cmp $(BUILD)/slot_pins.tcl flow/slot_pins.tcl || { echo "SLOT PINS FAIL: flow/slot_pins.tcl is not the base's pins"; exit 1; }
	@echo "SLOT PINS PASS: flow/slot_pins.tcl holds the base's $$(grep -c '^place_pin' flow/slot_pins.tcl) signal pins"

# THE KIT'S EXTRA RULES ON A WHOLE LAYOUT
# make extra-rules EXTRA_CONFIG=NAME runs sign-off's drc with the kit's extra rules on, from a copy of
# signoff/NAME.toml (the base's unless told) in a folder of its own, on that configuration's filled GDS as
# it stands in the build folder. A release and these configurations leave the extra rules out of a block of
# this size. Any failing rule fails the target.
EXTRA_CONFIG ?= sardinia_fac
EXTRA_DIR = $(BUILD)/extra_rules/$(EXTRA_CONFIG)
.PHONY: extra-rules
extra-rules:
	rm -rf $(EXTRA_DIR); mkdir -p $(EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(EXTRA_CONFIG).toml > $(EXTRA_DIR)/$(EXTRA_CONFIG).toml
	grep -q '^extra_rules = true$$' $(EXTRA_DIR)/$(EXTRA_CONFIG).toml \
	  || { echo "extra-rules: no extra_rules line in signoff/$(EXTRA_CONFIG).toml to change"; exit 1; }
	-signoff run $(EXTRA_DIR)/$(EXTRA_CONFIG).toml --only drc -j $(SIGNOFF_JOBS) --out $(EXTRA_DIR)/signoff \
	  > $(EXTRA_DIR)/signoff.log 2>&1
	grep -E '^(PASS|FAIL|ERROR) +drc|fail |note' $(EXTRA_DIR)/signoff.log
	@grep -qE '^PASS +drc' $(EXTRA_DIR)/signoff.log || { echo "extra-rules: drc did not pass"; exit 1; }
