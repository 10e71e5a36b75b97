# POWER BY UNIT AND GROUP, LOAD DUTY
# The power tables come from sign-off's own power runs and the routed DEF. The load duty of each register
# group comes from two RTL runs of the locked testbench: poppy's VCD gives the cycles in which a group's
# value changes, and Verilator's line coverage the cycles in which the RTL writes it. The idle case counts
# over its window.toml only. Make power-groups after sign-off of the base and the ECO revision.
POPPY ?= poppy
VERILATOR ?= verilator
LOAD_DUTY_DIR := $(BUILD)/load_duty
LOAD_DUTY_RUNS ?= workload idle
LOAD_DUTY_PERIOD ?= 8.474
LOAD_DUTY_SIGNOFF ?= $(BUILD)/signoff
LOAD_DUTY_ECO_RESULTS ?= $(FLOW_DIR)/results/ihp-sg13g2/sardinia_fac/eco
LOAD_DUTY_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LOAD_DUTY_MODELS := $(LOAD_DUTY_CELLS)/sg13g2_udp.v $(LOAD_DUTY_CELLS)/sg13g2_stdcell.v \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LOAD_DUTY_BENCH := $(LOAD_DUTY_DIR)/coverage/bench

.PHONY: power-groups load-duty
power-groups:
	mkdir -p $(LOAD_DUTY_DIR)
	python3 scripts/power_groups.py \
	  --revision base $(LOAD_DUTY_SIGNOFF)/sardinia_fac/power/instances.tsv $(RESULTS)/6_final.def \
	  --revision eco $(LOAD_DUTY_SIGNOFF)/sardinia_fac_eco/power/instances.tsv $(LOAD_DUTY_ECO_RESULTS)/6_final.def \
	  --registers $(LOAD_DUTY_DIR)/registers.tsv > $(LOAD_DUTY_DIR)/power_groups.txt
	cat $(LOAD_DUTY_DIR)/power_groups.txt

$(LOAD_DUTY_BENCH): $(RTL_SOURCES) tb/sardinia_fac_tb.sv scripts/coverage_window.cpp
	rm -rf $(LOAD_DUTY_DIR)/coverage
	$(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --coverage-line \
	  --cc --exe --prefix Vbench --top-module sardinia_fac_tb -o bench --Mdir $(LOAD_DUTY_DIR)/coverage \
	  $(abspath scripts/coverage_window.cpp) $(LOAD_DUTY_MODELS) $(RTL_SOURCES) tb/sardinia_fac_tb.sv \
	  > $(LOAD_DUTY_DIR)/coverage.log 2>&1
	$(MAKE) -s -C $(LOAD_DUTY_DIR)/coverage -f Vbench.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(LOAD_DUTY_DIR)/coverage.log 2>&1

load-duty: $(LOAD_DUTY_BENCH)
	test -f $(LOAD_DUTY_DIR)/registers.tsv || { echo "LOAD DUTY FAIL: make power-groups first"; exit 1; }
	printf '%s\n' +define+FUNCTIONAL -nospecify $(RTL_SOURCES) $(LOAD_DUTY_MODELS) tb/sardinia_fac_tb.sv \
	  > $(LOAD_DUTY_DIR)/files.f
	for run in $(LOAD_DUTY_RUNS); do \
	  window=; \
	  if [ -f tests/cases/$$run/window.toml ]; then \
	    window="+window_from_ns=$$(sed -n 's/^from_ns *= *//p' tests/cases/$$run/window.toml)"; \
	    window="$$window +window_to_ns=$$(sed -n 's/^to_ns *= *//p' tests/cases/$$run/window.toml)"; \
	  fi; \
	  $(POPPY) sim -f $(LOAD_DUTY_DIR)/files.f --top sardinia_fac_tb +test=$$run +period_ns=$(LOAD_DUTY_PERIOD) \
	    --threads $(THREADS) --cache $(LOAD_DUTY_DIR)/cache -vcd $(LOAD_DUTY_DIR)/$$run.vcd +vcd_arrays \
	    > $(LOAD_DUTY_DIR)/$$run.log 2>&1 || exit 1; \
	  $(LOAD_DUTY_BENCH) +verilator+seed+1 +test=$$run +period_ns=$(LOAD_DUTY_PERIOD) $$window \
	    +window_file=$(LOAD_DUTY_DIR)/$$run.dat > $(LOAD_DUTY_DIR)/$$run.coverage.log 2>&1 || exit 1; \
	done
	python3 scripts/load_duty.py --registers $(LOAD_DUTY_DIR)/registers.tsv \
	  --workload $(LOAD_DUTY_DIR)/workload.vcd $(LOAD_DUTY_DIR)/workload.dat \
	  $(if $(filter idle,$(LOAD_DUTY_RUNS)),--idle $(LOAD_DUTY_DIR)/idle.vcd $(LOAD_DUTY_DIR)/idle.dat \
	  --idle-window tests/cases/idle/window.toml) \
	  --activity $(LOAD_DUTY_SIGNOFF)/sardinia_fac_eco/activity/activity.tcl --period $(LOAD_DUTY_PERIOD) \
	  --slice u_fac.u_front.buffer=20 --counter u_acquisition.u_tracker.iteration > $(LOAD_DUTY_DIR)/load_duty.txt
	cat $(LOAD_DUTY_DIR)/load_duty.txt
