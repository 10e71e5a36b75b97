import argparse
import sys
import time

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
TRANS = (26, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
PIN = 2
FILLER = 22

# FILL RULES
# Each entry gives the drawn layers to keep away from (um), whether the fill stays off every cell or only
# off the SRAMs, the margin to the die edge, and the passes of square tiles as (side, gap) in um. A later
# pass fills what the earlier ones left, a gap away from their tiles. TopMetal2 is the chip's and gets no fill.
FILLS = [
    {"name": "Activ", "layer": 1,
     "keep": [(ACTIV, 0.42), (GATPOLY, 1.1), (CONT, 1.1), (NWELL, 1.0), (NBULAY, 1.0), (TRANS, 1.0),
              (PWELL_BLOCK, 1.5)],
     "off": "cells", "edge": 1.5, "passes": [(4.5, 0.5), (2.0, 0.5), (1.2, 0.5)]},
    {"name": "Metal1", "layer": 8, "keep": [((8, 0), 0.42), ((8, PIN), 0.42), (TRANS, 1.0)],
     "off": "srams", "edge": 1.0, "passes": [(4.0, 0.5), (2.2, 0.45), (1.4, 0.45), (1.0, 0.42)]},
    {"name": "Metal2", "layer": 10, "keep": [((10, 0), 0.5), ((10, PIN), 0.5), (TRANS, 1.0)],
     "off": "srams", "edge": 1.0, "passes": [(4.0, 1.0), (2.0, 0.6), (1.2, 0.5)]},
    {"name": "Metal3", "layer": 30, "keep": [((30, 0), 0.5), ((30, PIN), 0.5), (TRANS, 1.0)],
     "off": "srams", "edge": 1.0, "passes": [(4.0, 1.0), (2.0, 0.6), (1.2, 0.5)]},
    {"name": "Metal4", "layer": 50, "keep": [((50, 0), 0.6), ((50, PIN), 0.6), (TRANS, 1.0)],
     "off": "srams", "edge": 1.0, "passes": [(4.0, 1.5), (2.0, 0.8), (1.2, 0.6)]},
    {"name": "Metal5", "layer": 67, "keep": [((67, 0), 0.6), ((67, PIN), 0.6), (TRANS, 1.0)],
     "off": None, "edge": 1.0, "passes": [(4.0, 1.5), (2.0, 0.8), (1.2, 0.6)]},
    {"name": "TopMetal1", "layer": 126, "keep": [((126, 0), 3.0), ((126, PIN), 3.0), (TRANS, 4.9)],
     "off": None, "edge": 3.0, "passes": [(8.0, 3.0), (5.0, 3.0)]},
]

# FILLER RULES
# The kit's layout rules for filler shapes: minimum width, maximum width, minimum space between filler shapes
# and minimum space to TRANS, in um. Every filled layer is held to them before the GDS is written.
SHAPE_RULES = {
    "Activ": (1.0, 5.0, 0.42, 1.0),
    "Metal1": (1.0, None, 0.42, 1.0),
    "Metal2": (1.0, None, 0.42, 1.0),
    "Metal3": (1.0, None, 0.42, 1.0),
    "Metal4": (1.0, None, 0.42, 1.0),
    "Metal5": (1.0, None, 0.42, 1.0),
    "TopMetal1": (5.0, None, 3.0, 4.9),
}

# DENSITY LIMITS
# Global minimum and maximum, then the same for any 800 um window, in percent. TopMetal1 has no window rule.
LIMITS = {
    "Activ": (35, 55, 25, 65),
    "GatPoly": (15, None, None, None),
    "Metal1": (35, 60, 25, 75),
    "Metal2": (35, 60, 25, 75),
    "Metal3": (35, 60, 25, 75),
    "Metal4": (35, 60, 25, 75),
    "Metal5": (35, 60, 25, 75),
    "TopMetal1": (25, 70, None, None),
}
DENSITY_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                  "TopMetal1": 126}
SHIFTS = [(0, 0), (0.5, 0), (0, 0.5), (0.5, 0.5)]
WINDOW = 800.0
WINDOW_STEP = 400.0
TILE = 200.0


def log(text):
    print(text, flush=True)


def layer_index(layout, pair):
    return layout.find_layer(*pair)


def keep_out_free(layout, top, fill, frame, threads):
    to_dbu = lambda value: int(round(value / layout.dbu))
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    reach = max(distance for _, distance in fill["keep"]) + 1.0
    processor.tile_border(reach, reach)
    processor.input("frame", frame)
    terms = []
    for number, (pair, distance) in enumerate(fill["keep"]):
        index = layer_index(layout, pair)
        if index is None:
            continue
        processor.input(f"drawn{number}", top.begin_shapes_rec(index))
        terms.append(f"drawn{number}.sized({to_dbu(distance)})")
    free = db.Region()
    processor.output("free", free)
    keep = f" - ({' + '.join(terms)})" if terms else ""
    processor.queue(f"_output(free, (frame & _tile){keep}, true)")
    processor.execute(f"keep-out of {fill['name']}")
    free.merge()
    return free


def place_tiles(layout, top, fill, free):
    to_dbu = lambda value: int(round(value / layout.dbu))
    target = layout.layer(fill["layer"], FILLER)
    holder = layout.create_cell(f"fill_{fill['name']}")
    remaining = free
    for side, gap in fill["passes"]:
        tile = layout.create_cell(f"fill_{fill['name']}_{side}")
        square = db.Box(0, 0, to_dbu(side), to_dbu(side))
        tile.shapes(target).insert(square)
        pitch = to_dbu(side + gap)
        # Each round keeps to one grid over the whole die, and the next round tries the grid shifted by half a
        # pitch. Squares aligned per polygon came closer than the gap where two polygons of the free area met.
        # Polygons that take no square at all come back apart from the rest, and go on to the next round too.
        # Such a polygon comes back whole, even where it meets a polygon that took squares at a corner, so the
        # area within the gap of every square placed so far, grown as a square in x and y, is taken out of what
        # the next round may fill: a later square then lies at least the gap away from each earlier one.
        for shift in SHIFTS:
            left, untouched = db.Region(), db.Region()
            origin = db.Point(int(pitch * shift[0]), int(pitch * shift[1]))
            holder.fill_region(remaining, tile.cell_index(), square, db.Vector(pitch, 0), db.Vector(0, pitch),
                               origin, left, db.Vector(to_dbu(gap), to_dbu(gap)), untouched)
            placed = db.Region(holder.begin_shapes_rec(target))
            remaining = (left + untouched).merged() - placed.sized(to_dbu(gap), to_dbu(gap), 2)
    tiles = db.Region(holder.begin_shapes_rec(target))
    count = tiles.count()
    top.shapes(target).insert(tiles)
    holder.prune_cell()
    return count


def windows(box):
    def starts(low, high):
        values, start = [], low
        while start + WINDOW <= high + 1e-6:
            values.append(start)
            start += WINDOW_STEP
        if values[-1] + WINDOW < high - 1e-6:
            values.append(high - WINDOW)
        return values
    return [db.DBox(x, y, x + WINDOW, y + WINDOW) for x in starts(box.left, box.right)
            for y in starts(box.bottom, box.top)]


def merged_layer(layout, top, pairs, threads):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    names = []
    for number, pair in enumerate(pairs):
        index = layer_index(layout, pair)
        if index is not None:
            processor.input(f"shapes{number}", top.begin_shapes_rec(index))
            names.append(f"shapes{number}")
    shapes = db.Region()
    if names:
        processor.output("merged", shapes)
        processor.queue(f"_output(merged, ({' + '.join(names)}).merged & _tile, true)")
        processor.execute("density")
    # The tiles are disjoint, so the pieces need no merge before their area is taken.
    shapes.merged_semantics = False
    return shapes


def densities(layout, top, chip, threads):
    result = {}
    for name, number in DENSITY_LAYERS.items():
        datatypes = (0, FILLER, 20) if name == "Activ" else (0, FILLER)
        shapes = merged_layer(layout, top, [(number, datatype) for datatype in datatypes], threads)
        whole = 100.0 * shapes.area(chip) / chip.area()
        local = [100.0 * shapes.area(window.to_itype(layout.dbu)) / window.to_itype(layout.dbu).area()
                 for window in windows(chip.to_dtype(layout.dbu))]
        result[name] = (whole, min(local), max(local))
    return result


def shape_problems(layout, top, names, threads):
    """Filler shapes of each named layer against SHAPE_RULES: a line for each rule that has markers."""
    to_dbu = lambda value: int(round(value / layout.dbu))
    problems = []
    for name in names:
        least, most, space, trans_space = SHAPE_RULES[name]
        index = layout.find_layer(DENSITY_LAYERS[name], FILLER)
        if index is None:
            problems.append(f"{name}: no filler shapes")
            continue
        processor = db.TilingProcessor()
        processor.dbu = layout.dbu
        processor.threads = threads
        processor.tile_size(TILE, TILE)
        reach = max(space, trans_space, most or 0.0) + 1.0
        processor.tile_border(reach, reach)
        processor.input("filler", top.begin_shapes_rec(index))
        trans = layout.find_layer(*TRANS)
        if trans is not None:
            processor.input("trans", top.begin_shapes_rec(trans))
        markers = {"width": db.EdgePairs(), "space": db.EdgePairs(), "near": db.EdgePairs(), "wide": db.Region()}
        for kind, collection in markers.items():
            processor.output(kind, collection)
        processor.queue(f"_output(width, filler.width_check({to_dbu(least)}), true)")
        processor.queue(f"_output(space, filler.space_check({to_dbu(space)}), true)")
        if trans is not None:
            processor.queue(f"_output(near, filler.separation_check(trans, {to_dbu(trans_space)}), true)")
        if most is not None:
            # A filler polygon wider than the limit in x or y somewhere.
            processor.queue(f"_output(wide, filler.merged.sized(-{to_dbu(most) // 2 + 1}, 0, 2) "
                            f"+ filler.merged.sized(0, -{to_dbu(most) // 2 + 1}, 2), true)")
        processor.execute(f"filler rules of {name}")
        for kind, label in [("width", f"width under {least}"), ("space", f"space under {space}"),
                            ("near", f"space to TRANS under {trans_space}"), ("wide", f"width over {most}")]:
            collection = markers[kind]
            if collection.count() == 0:
                continue
            box = next(collection.each()).bbox()
            x, y = box.center().x * layout.dbu, box.center().y * layout.dbu
            problems.append(f"{name}: filler {label}: {collection.count()} markers, first at ({x:.3f}, {y:.3f}) um")
    return problems


def report(before, after):
    log(f"{'layer':<10} {'before':>7} {'after':>7} {'win min':>8} {'win max':>8}  limits")
    failed = []
    for name, (whole, low, high) in after.items():
        least, most, window_least, window_most = LIMITS[name]
        problems = []
        if whole < least or (most is not None and whole > most):
            problems.append("global")
        if window_least is not None and (low < window_least or high > window_most):
            problems.append("window")
        limits = f"{least}..{most if most is not None else '-'}"
        if window_least is not None:
            limits += f", window {window_least}..{window_most}"
        log(f"{name:<10} {before[name][0]:7.2f} {whole:7.2f} {low:8.2f} {high:8.2f}  {limits}"
            + (f"  OUT ({', '.join(problems)})" if problems else ""))
        if problems:
            failed.append(name)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", help="the filled GDS to write")
    parser.add_argument("--check", action="store_true",
                        help="hold the filler shapes of a filled GDS to the filler rules, and write nothing")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", help="comma-separated subset of the filled layers")
    args = parser.parse_args()
    if not args.check and not args.output:
        parser.error("--output is needed unless --check is given")

    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill: {args.input} has more than one top cell")
    chosen = args.layers.split(",") if args.layers else [fill["name"] for fill in FILLS]
    if args.check:
        problems = shape_problems(layout, top, chosen, args.threads)
        for line in problems:
            log(line)
        log(f"filler rules of {', '.join(chosen)} on {args.input}: {'FAIL' if problems else 'pass'} "
            f"in {time.time() - start:.0f} s")
        sys.exit(1 if problems else 0)
    if any(layout.get_info(index).datatype == FILLER for index in layout.layer_indexes()):
        sys.exit(f"fill: {args.input} already holds filler shapes")
    log(f"read {args.input} in {time.time() - start:.0f} s")

    # OUTLINES
    chip = top.bbox()
    cells = db.Region([instance.bbox() for instance in top.each_inst()]).merged()
    srams = db.Region([instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13_")])
    before = densities(layout, top, chip, args.threads)
    log(f"densities measured in {time.time() - start:.0f} s")

    # FILL BY LAYER
    for fill in FILLS:
        if fill["name"] not in chosen:
            continue
        began = time.time()
        frame = db.Region(chip).sized(-int(round(fill["edge"] / layout.dbu)))
        if fill["off"] == "cells":
            frame -= cells
        elif fill["off"] == "srams":
            frame -= srams
        free = keep_out_free(layout, top, fill, frame, args.threads)
        count = place_tiles(layout, top, fill, free)
        log(f"{fill['name']}: {count} tiles in {time.time() - began:.0f} s")

    # CHECK AND WRITE
    after = densities(layout, top, chip, args.threads)
    failed = report(before, after)
    problems = shape_problems(layout, top, chosen, args.threads)
    for line in problems:
        log(line)
    log(f"filler rules of {', '.join(chosen)}: {'FAIL' if problems else 'pass'}")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.output, options)
    log(f"wrote {args.output} in {time.time() - start:.0f} s")
    if problems:
        sys.exit(f"fill: filler shapes break the filler rules ({len(problems)} rules)")
    if failed:
        sys.exit(f"fill: density still out of limits on {', '.join(failed)}")


if __name__ == "__main__":
    main()
