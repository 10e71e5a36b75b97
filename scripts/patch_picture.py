#!/usr/bin/env python3
"""Picture of a metal-only patch: the revised layout's Metal2 and Metal3 in grey over a window, every shape
that differs from the base on Metal1 to Metal3 and their vias in red, and the used spare cells in yellow."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

CHANGED = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0)]
BACKGROUND = [((10, 0), 0x5a5a5a), ((30, 0), 0x8c8c8c)]


def spare_boxes(def_path, lef_path, names):
    sizes = {}
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read(),
                                          re.S | re.M):
        sizes[name] = (float(width), float(height))
    boxes = []
    text = open(def_path).read()
    for name, master, x, y, orient in re.findall(r"^\s*- (spare_\S+) (\S+) \+ PLACED \( (\d+) (\d+) \) (\S+)", text, re.M):
        if name in names:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append(db.DBox(int(x) / 1000, int(y) / 1000, int(x) / 1000 + width, int(y) / 1000 + height))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base GDS")
    parser.add_argument("--revised", required=True, help="revised GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="revised DEF, for the spare cells")
    parser.add_argument("--lef", required=True, help="cell LEF, for the spare cells' sizes")
    parser.add_argument("--patch", required=True, help="patch table (instance in the first column)")
    parser.add_argument("--window", required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    window = db.DBox(*[float(value) for value in arguments.window.split()])
    layouts = []
    for path in (arguments.base, arguments.revised):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, revised = layouts
    box = window.to_itype(revised.dbu)

    picture = db.Layout()
    picture.dbu = revised.dbu
    top = picture.create_cell("patch")
    for (layer, datatype), colour in BACKGROUND:
        region = db.Region(revised.top_cells()[0].begin_shapes_rec_touching(revised.find_layer(layer, datatype), box)) & db.Region(box)
        top.shapes(picture.layer(layer, datatype)).insert(region)
    changed = db.Region()
    for layer, datatype in CHANGED:
        regions = [db.Region(layout.top_cells()[0].begin_shapes_rec_touching(layout.find_layer(layer, datatype), box)) & db.Region(box)
                   for layout in layouts]
        changed += regions[0] ^ regions[1]
    top.shapes(picture.layer(900, 0)).insert(changed)
    names = {line.split("\t")[0] for line in open(arguments.patch) if line.startswith("spare_")}
    spare_layer = picture.layer(901, 0)
    for spare in spare_boxes(arguments.def_file, arguments.lef, names):
        top.shapes(spare_layer).insert(spare)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.active_cellview_index = index
    for (layer, datatype), colour in BACKGROUND + [((901, 0), 0xf0d020), ((900, 0), 0xff2020)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if (layer, datatype) == (900, 0) else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(window)
    width = 1600
    view.save_image(arguments.output, width, int(width * window.height() / window.width()))
    print(f"wrote {arguments.output}: {changed.count()} changed shapes in the window")


if __name__ == "__main__":
    main()
