# METAL AND ACTIVE FILL
# Filler shapes are added to the top cell of the merged GDS, and the filled GDS is the one that sign-off
# judges and the views deliver. The script stops when a layer that the block draws is still out of its
# density limits.
fill_gds = python3 scripts/fill_gds.py --input $(1) --output $(2).part --threads $(THREADS) > $(2:.gds=.log) 2>&1 \
  || { tail -20 $(2:.gds=.log); exit 1; }; \
  mv $(2).part $(2); \
  sed -n '/^layer /,$$p' $(2:.gds=.log)
