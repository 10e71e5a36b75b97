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
