# METAL AND ACTIVE FILL
# Filler shapes are added to the top cell of the merged GDS, and the filled GDS is the one that sign-off
# judges and the views deliver. The script stops when a layer that the block draws is still out of its
# density limits, or when a filler shape breaks the kit's filler width or space rules.
fill_gds = python3 scripts/fill_gds.py --input $(1) --output $(2).part --threads $(THREADS) > $(2:.gds=.log) 2>&1 \
  || { tail -20 $(2:.gds=.log); exit 1; }; \
  mv $(2).part $(2); \
  sed -n '/^layer /,$$p' $(2:.gds=.log)

# CASES OF THE FILL
# The fill on a window of LP's Metal2 where two free polygons meet at a corner, and the filler-rule check on
# shapes that break each rule once (scripts/fill_cases.py).
.PHONY: fill-cases
fill-cases:
	python3 scripts/fill_cases.py

# THE KIT'S DECKS ON A WINDOW
# make drc-window WINDOW_GDS=FILE WINDOW="X1 Y1 X2 Y2" (um) runs the kit's main and extra DRC rules, without
# density, on a cut of the GDS 2 um wider than the window on every side, and fails on any marker inside the
# window. Markers in the outer 2 um come from the cut itself (clipped wires and vias) and are only counted.
WINDOW_DIR := $(BUILD)/drc_window
WINDOW_MARGIN := 2.0
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
.PHONY: drc-window
drc-window:
	@test -f "$(WINDOW_GDS)" || { echo "drc-window: no GDS '$(WINDOW_GDS)'"; exit 1; }
	@test $(words $(WINDOW)) -eq 4 || { echo "drc-window: WINDOW needs four numbers"; exit 1; }
	rm -rf $(WINDOW_DIR); mkdir -p $(WINDOW_DIR)
	python3 scripts/cut_gds.py --input $(WINDOW_GDS) --output $(WINDOW_DIR)/cut.gds \
	  --box $(shell python3 -c 'import sys; x1, y1, x2, y2 = map(float, sys.argv[1:5]); m = $(WINDOW_MARGIN); \
	  print(x1 - m, y1 - m, x2 + m, y2 + m)' $(WINDOW))
	python3 $(KIT_DRC) --path=$(WINDOW_DIR)/cut.gds --topcell=$$(python3 -c 'import klayout.db as db; \
	  layout = db.Layout(); layout.read("$(WINDOW_DIR)/cut.gds"); print(layout.top_cell().name)') \
	  --run_dir=$(WINDOW_DIR)/run --mp=$(THREADS) --no_density > $(WINDOW_DIR)/drc.log 2>&1 \
	  || grep -q 'Violations were detected' $(WINDOW_DIR)/drc.log \
	  || { tail -20 $(WINDOW_DIR)/drc.log; echo "drc-window: the kit's decks did not finish"; exit 1; }
	python3 scripts/window_markers.py --window $(WINDOW) $(WINDOW_DIR)/run/*_full.lyrdb
