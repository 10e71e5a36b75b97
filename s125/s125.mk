# SPEED GRADE AT 125.0 MHZ
# design_s125.json names s125's own module files in s125/rtl in place of the base's, and the rest of rtl/.
S125_DIR := $(BUILD)/s125
S125_DESIGN := design_s125.json

# FUNCTION AGAINST THE BASE
# The lock-step comparison of LP serves s125 as well: s125 beside the base under the locked bench, every
# output in every cycle of every run. Its wrong copy takes the pilot flag one stage early into the sum.
S125_LOCKSTEP_RUNS ?=
.PHONY: s125-lockstep s125-lockstep-negative
s125-lockstep:
	$(MAKE) --no-print-directory lp-lockstep LOCKSTEP_DESIGN=$(S125_DESIGN) LOCKSTEP_DIR=$(S125_DIR)/lockstep \
	  LOCKSTEP_RUNS="$(S125_LOCKSTEP_RUNS)"

s125-lockstep-negative:
	$(MAKE) --no-print-directory lp-lockstep-negative LOCKSTEP_NEGATIVE_DESIGN=$(S125_DESIGN) \
	  LOCKSTEP_NEGATIVE_PATCH=s125/lockstep/pilot_early.patch LOCKSTEP_NEGATIVE_RUNS=workload
