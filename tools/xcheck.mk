# FOUR-STATE RESET CHECK
# poppy starts every register and memory word at X. The kit's own models stand in for the mux and clock gate
# that the RTL instantiates, and the SRAMs' models need FUNCTIONAL.
POPPY ?= poppy
XCHECK_DIR := $(BUILD)/checks/xcheck
XCHECK_RTL ?= $(RTL_SOURCES)
XCHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_SRAMS := $(SRAM_DIR)/verilog
XCHECK_MODELS := $(XCHECK_CELLS)/sg13g2_udp.v $(XCHECK_CELLS)/sg13g2_stdcell.v \
  $(foreach sram,$(SRAMS),$(XCHECK_SRAMS)/$(sram).v) $(XCHECK_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: xcheck
xcheck:
	@command -v $(POPPY) > /dev/null || { echo "XCHECK FAIL: $(POPPY) is not on PATH"; exit 1; }
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL -nospecify $(XCHECK_RTL) $(XCHECK_MODELS) tb/reset_x_tb.sv > $(XCHECK_DIR)/files.f
	@start=$$(date +%s); \
	$(POPPY) sim -f $(XCHECK_DIR)/files.f --top reset_x_tb --seed 1 > $(XCHECK_DIR)/run.log 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -E '^(OUTPUTS?|TRAFFIC) ' $(XCHECK_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(XCHECK_DIR)/run.log; then \
	  echo "XCHECK PASS: no unknown control output after reset ($$seconds s)"; \
	else \
	  grep -m 20 -iE 'error' $(XCHECK_DIR)/run.log; \
	  echo "XCHECK FAIL: exit $$status, see $(XCHECK_DIR)/run.log ($$seconds s)"; exit 1; \
	fi
