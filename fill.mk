# METAL AND ACTIVE FILL
# Filler shapes are added to the top cell of a copy of the final GDS, so the flow's results stay as they
# are. The ECO revision passes its own GDS in and names its own copy.
FILL_GDS_IN ?= $(RESULTS)/6_final.gds
FILL_GDS_OUT ?= $(BUILD)/fill/base/6_final_fill.gds
FILL_LOG = $(FILL_GDS_OUT:.gds=.log)

# The input GDS is hashed only when fill is asked for, because it is large.
ifneq ($(filter fill%,$(MAKECMDGOALS)),)
FILL_INPUT_SUM := $(shell sha256sum $(FILL_GDS_IN) 2>/dev/null | cut -c1-16)
FILL_KEY := $(call key,fill.mk scripts/fill_gds.py,$(FILL_INPUT_SUM) $(FILL_GDS_OUT))
endif

.PHONY: fill
fill: $(FILL_GDS_OUT).$(FILL_KEY)

$(FILL_GDS_OUT).$(FILL_KEY):
	@test -n "$(FILL_INPUT_SUM)" || { echo "FILL: no GDS at $(FILL_GDS_IN)"; exit 1; }
	mkdir -p $(dir $(FILL_GDS_OUT))
	python3 scripts/fill_gds.py --input $(FILL_GDS_IN) --output $(FILL_GDS_OUT).part --threads $(THREADS) \
	  > $(FILL_LOG) 2>&1 || { tail -20 $(FILL_LOG); exit 1; }
	mv $(FILL_GDS_OUT).part $(FILL_GDS_OUT)
	sed -n '/^layer /,$$p' $(FILL_LOG)
	rm -f $(FILL_GDS_OUT).????????????????
	touch $@
