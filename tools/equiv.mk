# EQUIVALENCE
# The reference is the source as read, and the netlist is the placed one with its scan outputs taken off.
# The checker refuses paths through a symbolic link, so it runs in the build folder's real path.
EQCHECK ?= eqcheck
EQUIV_DIR := $(BUILD)/equiv
EQUIV_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
EQUIV_KEY := $(call key,tools/equiv.mk tools/equiv_job.yaml flow/write_netlist.tcl,$(PLACE_KEY))
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
equiv: $(STAMPS)/equiv.$(EQUIV_KEY)

$(STAMPS)/equiv.$(EQUIV_KEY): $(STAMPS)/place.$(PLACE_KEY)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/reference.v $(RTL_SOURCES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	ODB_FILE=$(RESULTS)/3_place.odb NETLIST_FILE=$(RESULTS)/3_place.v FUNCTIONAL_NETLIST_FILE=$(EQUIV_DIR)/netlist.v \
	  $(PNR_CMD) flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	sed 's|LIBERTY_FILES|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),"$(lib)"))|' tools/equiv_job.yaml \
	  > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(BUILD))" && $(EQCHECK) --config equiv/job.yaml > equiv/run.log 2>&1; \
	  status=$$?; grep -h "Verdict" equiv/run.log; exit $$status
	rm -f $(STAMPS)/equiv.*
	touch $@
