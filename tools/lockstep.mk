# LOCK-STEP SIMULATION OF LP AGAINST THE BASE
# poppy runs the locked bench on a top that holds renamed copies of both designs (lp/lockstep/). Every run of
# LP's design file is made, and a run passes only when its last bench line is BENCH PASS, no output differed
# and poppy ended with exit 0. LOCKSTEP_RUNS picks runs by name (make lp-lockstep LOCKSTEP_RUNS=workload), and
# LOCKSTEP_PATCH applies a patch to LP's copy before renaming.
POPPY ?= poppy
LOCKSTEP_DIR := $(BUILD)/lp/lockstep
LOCKSTEP_DESIGN ?= design_lp.json
LOCKSTEP_RUNS ?=
LOCKSTEP_PATCH ?=
# Runs that no design file lists, made with every design file's runs: the incomplete bursts of both tuners.
LOCKSTEP_EXTRA_RUNS ?= +test=cut_bursts
LOCKSTEP_THREADS ?= 2
LOCKSTEP_CASES := tests/cases
LOCKSTEP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LOCKSTEP_MODELS := $(LOCKSTEP_CELLS)/sg13g2_udp.v $(LOCKSTEP_CELLS)/sg13g2_stdcell.v \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LOCKSTEP_SIM = $(POPPY) sim -f $(LOCKSTEP_DIR)/files.f --top $$(cat $(LOCKSTEP_DIR)/bench_top) \
  --threads $(LOCKSTEP_THREADS) --build-threads $(LOCKSTEP_THREADS) --cache $(LOCKSTEP_DIR)/cache

.PHONY: lp-lockstep
lp-lockstep:
	@command -v $(POPPY) > /dev/null || { echo "LOCKSTEP FAIL: $(POPPY) is not on PATH"; exit 1; }
	rm -rf $(LOCKSTEP_DIR)
	mkdir -p $(LOCKSTEP_DIR)/runs
	python3 lp/lockstep/prepare.py --base design.json --lp $(LOCKSTEP_DESIGN) \
	  --top lp/lockstep/sardinia_fac_lockstep.sv --out $(LOCKSTEP_DIR) $(if $(LOCKSTEP_PATCH),--patch $(LOCKSTEP_PATCH)) \
	  $(addprefix --extra-run ,$(LOCKSTEP_EXTRA_RUNS))
	printf '%s\n' +define+FUNCTIONAL -nospecify $(LOCKSTEP_MODELS) > $(LOCKSTEP_DIR)/files.f
	cat $(LOCKSTEP_DIR)/sources.txt >> $(LOCKSTEP_DIR)/files.f
	@summary=$(LOCKSTEP_DIR)/summary.txt; : > $$summary; passed=0; failed=0; \
	for name in $(LOCKSTEP_RUNS); do \
	  grep -q "^$$name " $(LOCKSTEP_DIR)/runs.txt || { \
	    printf '%-16s FAIL not a run of %s\n' $$name $(LOCKSTEP_DESIGN) | tee -a $$summary; failed=$$((failed + 1)); }; \
	done; \
	while read -r name plusargs; do \
	  case " $(LOCKSTEP_RUNS) " in "  "|*" $$name "*) ;; *) continue ;; esac; \
	  log=$(LOCKSTEP_DIR)/runs/$$name.log; \
	  case_name=$$(printf '%s\n' $$plusargs | sed -n 's/^+test=//p'); \
	  if [ ! -d $(LOCKSTEP_CASES)/$${case_name:-workload} ]; then \
	    printf '%-16s FAIL missing case %s\n' $$name $(LOCKSTEP_CASES)/$${case_name:-workload} | tee -a $$summary; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s%N); \
	  $(LOCKSTEP_SIM) $$plusargs < /dev/null > $$log 2>&1; code=$$?; \
	  tenths=$$((($$(date +%s%N) - start) / 100000000)); \
	  bench=$$(grep '^BENCH ' $$log | tail -1); \
	  cycles=$$(sed -n 's/^LOCKSTEP \([0-9]*\) cycles compared.*/\1/p' $$log); \
	  differing=$$(sed -n 's/^LOCKSTEP \([a-z_]*\) differs in \([0-9]*\) cycles, first in cycle \([0-9]*\)/\1 (\2 cycles from \3)/p' \
	    $$log | paste -sd' ' -); \
	  verdict=""; \
	  [ -n "$$bench" ] || verdict="$$verdict, crash with no bench verdict"; \
	  [ -z "$$bench" ] || [ "$$bench" = "BENCH PASS" ] || verdict="$$verdict, $$bench"; \
	  [ -z "$$differing" ] || verdict="$$verdict, outputs differ: $$differing"; \
	  [ -n "$$cycles" ] && [ "$$cycles" != 0 ] || verdict="$$verdict, no cycle compared"; \
	  [ $$code -eq 0 ] || verdict="$$verdict, exit $$code"; \
	  writes=$$(sed -n 's/^LOCKSTEP unknown gain-reference writes: //p' $$log); \
	  [ -n "$$writes" ] || verdict="$$verdict, no count of unknown memory writes"; \
	  ports=$$(sed -n 's/^LOCKSTEP gain-reference ports: //p' $$log); \
	  [ -n "$$ports" ] || verdict="$$verdict, no gain-reference port comparison"; \
	  if [ -z "$$verdict" ]; then \
	    printf '%-16s PASS %8s cycles %5s s, unknown gain-reference writes %s; gain-reference ports %s\n' \
	      $$name $$cycles $$((tenths / 10)).$$((tenths % 10)) "$$writes" "$$ports" | tee -a $$summary; \
	    passed=$$((passed + 1)); \
	  else \
	    printf '%-16s FAIL %s (%s s)\n' $$name "$${verdict#, }" $$((tenths / 10)).$$((tenths % 10)) | tee -a $$summary; \
	    if [ -n "$$differing" ]; then \
	      sed -n 's/.*\(LOCKSTEP MISMATCH \)/  \1/p' $$log | awk '!seen[$$3]++' | head -10; \
	    else \
	      grep -m 3 -iE 'error|fail' $$log | sed 's/^/  /'; \
	    fi; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < $(LOCKSTEP_DIR)/runs.txt; \
	echo "lp-lockstep: $$passed passed, $$failed failed" | tee -a $$summary; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# CHECK OF THE LOCK-STEP RUN
# By default the base stands in for LP, with its alarm register behind a gate that misses loss of sync and
# mode change. The bench passes that copy, because it reads the alarms only with a FAC word, so only the
# comparison can fail it, and it must. With LOCKSTEP_NEGATIVE_DESIGN=design_lp.json and
# lp/lockstep/burst_restart_lost.patch, LP's own burst gate in the cell store loses the restart.
LOCKSTEP_NEGATIVE_DESIGN ?= design.json
LOCKSTEP_NEGATIVE_PATCH ?= lp/lockstep/alarm_sync_lost.patch
LOCKSTEP_NEGATIVE_RUNS ?= restart

.PHONY: lp-lockstep-negative
lp-lockstep-negative:
	@log=$(BUILD)/lp/lockstep_negative.log; mkdir -p $(BUILD)/lp; \
	if $(MAKE) --no-print-directory lp-lockstep LOCKSTEP_DIR=$(BUILD)/lp/lockstep_negative LOCKSTEP_DESIGN=$(LOCKSTEP_NEGATIVE_DESIGN) \
	  LOCKSTEP_PATCH=$(LOCKSTEP_NEGATIVE_PATCH) LOCKSTEP_RUNS="$(LOCKSTEP_NEGATIVE_RUNS)" > $$log 2>&1; then \
	  echo "LOCKSTEP NEGATIVE FAIL: the wrong copy passed, see $$log"; exit 1; \
	fi; \
	grep -E '^[a-z_]+ +FAIL' $$log; \
	if grep -E '^[a-z_]+ +FAIL' $$log | grep -qv 'outputs differ'; then \
	  echo "LOCKSTEP NEGATIVE FAIL: a run failed for another reason, see $$log"; exit 1; \
	fi; \
	echo "LOCKSTEP NEGATIVE PASS: $(LOCKSTEP_NEGATIVE_PATCH) caught"
