"""Cut a window out of a GDS: a new top cell holds the top cell's shapes and instances clipped to the box.

The kit's rule decks then run on the window alone, which takes minutes where the whole block takes hours.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="window in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    if len(layout.top_cells()) != 1:
        sys.exit(f"cut: {args.input} has more than one top cell")
    top = layout.top_cell()
    box = db.DBox(*args.box).to_itype(layout.dbu)
    if not box.overlaps(top.bbox()):
        sys.exit(f"cut: the window {args.box} misses the layout {top.dbbox()}")
    cut = layout.cell(layout.clip(top.cell_index(), box))
    cut.name = f"{top.name}_cut"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(cut.cell_index())
    layout.write(args.output, options)
    print(f"cut {top.name} to {args.box} um: {args.output}, top cell {cut.name}")


if __name__ == "__main__":
    main()
