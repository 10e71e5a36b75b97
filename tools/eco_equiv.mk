# ECO EQUIVALENCE
# The revision's netlist is proved against the base that it started from, register by register. Both are
# written without fill and without the scan outputs. The checker refuses paths through a symbolic link, so
# it runs in the real path of the ECO folder, with its inputs in equiv/.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_EQUIV_KEY := $(call key,tools/eco_equiv.mk tools/eco_equiv_job.yaml eco/write_netlist.tcl,$(ECO_KEY))

.PHONY: eco-equiv
eco-equiv: $(ECO_STAMPS)/equiv.$(ECO_EQUIV_KEY)

$(ECO_STAMPS)/equiv.$(ECO_EQUIV_KEY): $(ECO_STAMPS)/eco.$(ECO_KEY)
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)
	ODB_FILE=$(ECO_DIR)/base/6_final.odb NETLIST_FILE=$(ECO_EQUIV_DIR)/base.v $(PNR_CMD) eco/write_netlist.tcl \
	  > $(ECO_EQUIV_DIR)/base.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/base.log; exit 1; }
	ODB_FILE=$(ECO_RESULTS)/6_final.odb NETLIST_FILE=$(ECO_EQUIV_DIR)/revised.v $(PNR_CMD) eco/write_netlist.tcl \
	  > $(ECO_EQUIV_DIR)/revised.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/revised.log; exit 1; }
	sed 's|LIBERTY_FILES|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),"$(lib)"))|' tools/eco_equiv_job.yaml \
	  > $(ECO_EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(ECO_DIR))" && $(EQCHECK) --config equiv/job.yaml > equiv/run.log 2>&1; \
	  status=$$?; grep -h "Verdict" equiv/run.log; exit $$status
	rm -f $(ECO_STAMPS)/equiv.*
	touch $@
