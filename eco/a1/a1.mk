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
