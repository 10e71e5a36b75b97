# SCAN SHIFT SIMULATION
# poppy runs the netlist with the kit's own cell models and without their specify blocks. Every flop starts
# at X, so a flop that the zero fill does not reach shows up as a stuck chain.
POPPY ?= poppy
SCAN_FLUSH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_FLUSH_MODELS := $(SCAN_FLUSH_CELLS)/sg13g2_udp.v $(SCAN_FLUSH_CELLS)/sg13g2_stdcell.v \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call scan_shift_sim,NETLIST,DIR) leaves the testbench's report in DIR/run.log
define scan_shift_sim
@command -v $(POPPY) > /dev/null || { echo "SCAN FLUSH FAIL: $(POPPY) is not on PATH"; exit 1; }
printf '%s\n' +define+FUNCTIONAL -nospecify $(SCAN_FLUSH_MODELS) $(1) tb/scan_shift_tb.sv > $(2)/files.f
$(POPPY) sim -f $(2)/files.f --top scan_shift_tb --seed 1 --threads $(THREADS) > $(2)/run.log 2>&1 || { \
  grep -m 20 -i error $(2)/run.log; echo "SCAN FLUSH FAIL: simulation stopped, see $(2)/run.log"; exit 1; }
endef
