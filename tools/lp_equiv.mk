# EQUIVALENCE OF LP AGAINST THE BASE
# Both designs are synthesized by tools/synth.tcl, and eqcheck pairs their registers one to one with every
# library clock gate taken as the enable of its flip-flops. That proves fine gates whose enable is exactly the
# bank's load condition. A coarse gate fails it wherever a register behind the gate holds another value than
# the base's while the gate is closed, even a value that no output sees, and lp-lockstep judges those.
# LP_EQUIV_PATCH applies a patch of lp/lockstep/ to LP's sources first.
LP_EQUIV_DIR := $(BUILD)/lp/equiv
LP_EQUIV_PATCH ?=

.PHONY: lp-equiv
lp-equiv:
	rm -rf $(LP_EQUIV_DIR)
	mkdir -p $(LP_EQUIV_DIR)/base $(LP_EQUIV_DIR)/lp
	python3 lp/lockstep/prepare.py --base design.json --lp design_lp.json --top lp/lockstep/sardinia_fac_lockstep.sv \
	  --out $(LP_EQUIV_DIR)/copies --lp-sources $(LP_EQUIV_DIR)/lp_sources.txt \
	  $(if $(LP_EQUIV_PATCH),--patch $(LP_EQUIV_PATCH))
	$(SYNTH_CMD) $(LP_EQUIV_DIR)/base/sardinia_fac.v $(RTL_SOURCES) > $(LP_EQUIV_DIR)/base/synth.log 2>&1 \
	  || { tail -20 $(LP_EQUIV_DIR)/base/synth.log; exit 1; }
	$(SYNTH_CMD) $(LP_EQUIV_DIR)/lp/sardinia_fac.v $$(cat $(LP_EQUIV_DIR)/lp_sources.txt) \
	  > $(LP_EQUIV_DIR)/lp/synth.log 2>&1 || { tail -20 $(LP_EQUIV_DIR)/lp/synth.log; exit 1; }
	sed 's|LIBERTY_FILES|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),"$(lib)"))|' tools/lp_equiv_job.yaml \
	  > $(LP_EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(BUILD))/lp" && $(EQCHECK) --config equiv/job.yaml > equiv/run.log 2>&1; \
	  status=$$?; grep -h "Verdict" equiv/run.log; grep -h "diagnosis" equiv/run.log | head -5 | cut -c1-300; \
	  exit $$status
