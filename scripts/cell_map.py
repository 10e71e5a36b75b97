#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# KINDS
# Each kind of instance is drawn on a layer of its own, with its colour, in this order.
KINDS = [
    ("SRAMs", 1, 0x606060),
    ("logic", 2, 0x3a78c8),
    ("fill", 3, 0x202020),
    ("decap", 4, 0x2e9e4a),
    ("spare cells", 5, 0xf0d020),
]


def kind_of(name, master):
    if master.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("sg13g2_decap"):
        return "decap"
    if master.startswith("sg13g2_fill"):
        return "fill"
    return "logic"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--congestion", help="the global router's congestion report: its gcells are drawn in red")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        sys.exit(f"cell map: {args.def_path} has no COMPONENTS section")

    # SHAPES
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("map")
    layers = {name: layout.layer(number, 0) for name, number, colour in KINDS}
    regions = {name: db.Region() for name, number, colour in KINDS}
    counts = {name: 0 for name, number, colour in KINDS}
    for statement in section.group(1).split(";")[:-1]:
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(words) < 3 or not place:
            sys.exit(f"cell map: cannot read the component '{statement.strip()[:80]}'")
        master = words[2]
        if master not in sizes:
            sys.exit(f"cell map: no LEF size for {master}")
        width, height = (round(value * units) for value in sizes[master])
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        kind = kind_of(words[1], master)
        regions[kind].insert(db.Box(x, y, x + width, y + height))
        counts[kind] += 1
    top.shapes(layout.layer(10, 0)).insert(db.Box(*die))

    # CONGESTION
    # Each gcell over its capacity is drawn at least 20 um wide, so that it shows at the picture's scale.
    markers = 0
    if args.congestion:
        report = open(args.congestion).read()
        boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
        if report.count("violation type") != len(boxes):
            sys.exit(f"cell map: {args.congestion} has {report.count('violation type')} markers and {len(boxes)} boxes")
        for box in boxes:
            x0, y0, x1, y1 = (float(value) for value in box)
            grow = max(0.0, (20.0 - (x1 - x0)) / 2)
            top.shapes(layout.layer(6, 0)).insert(db.Box(round((x0 - grow) * units), round((y0 - grow) * units),
                                                          round((x1 + grow) * units), round((y1 + grow) * units)))
            markers += 1
    for name, region in regions.items():
        top.shapes(layers[name]).insert(region.merged())

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    outline = lay.LayerProperties()
    outline.source = "10/0"
    outline.frame_color = 0xc0c0c0
    outline.fill_color = 0x000000
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)
    for name, number, colour in KINDS:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    if args.congestion:
        properties = lay.LayerProperties()
        properties.source = "6/0"
        properties.fill_color = 0xff2020
        properties.frame_color = 0xff2020
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(", ".join(f"{name} {counts[name]}" for name, number, colour in KINDS)
          + (f", congested gcells {markers}" if args.congestion else ""))


if __name__ == "__main__":
    main()
