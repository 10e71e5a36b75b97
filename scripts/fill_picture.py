#!/usr/bin/env python3
"""Picture of a window of two fills of one layout on one metal: the drawn metal in grey, the filler squares
that both fills hold in blue, those of the first fill alone in red and those of the second alone in green."""
import argparse

import klayout.db as db
import klayout.lay as lay

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True, help="filled GDS, first fill")
    parser.add_argument("--second", required=True, help="filled GDS, second fill")
    parser.add_argument("--layer", default="Metal2", choices=sorted(METALS))
    parser.add_argument("--window", required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    window = db.DBox(*[float(value) for value in arguments.window.split()])
    number = METALS[arguments.layer]
    regions = []
    for path in (arguments.first, arguments.second):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cells()[0]
        box = window.to_itype(layout.dbu)
        drawn = db.Region(top.begin_shapes_rec_touching(layout.find_layer(number, 0), box)) & db.Region(box)
        filler = db.Region(top.begin_shapes_rec_touching(layout.find_layer(number, 22), box)) & db.Region(box)
        regions.append((layout.dbu, drawn, filler))
    dbu, drawn, first = regions[0]
    second = regions[1][2]

    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("window")
    layers = [(drawn, 0x8c8c8c), (first & second, 0x3070ff), (first - second, 0xff2020), (second - first, 0x20d040)]
    for number_, (region, _) in enumerate(layers):
        top.shapes(picture.layer(900 + number_, 0)).insert(region)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.active_cellview_index = index
    for number_, (_, colour) in enumerate(layers):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{900 + number_}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if number_ >= 2 else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(window)
    width = 1200
    view.save_image(arguments.output, width, int(width * window.height() / window.width()))
    print(f"wrote {arguments.output}: {(first - second).count()} squares of the first fill alone, "
          f"{(second - first).count()} of the second alone")


if __name__ == "__main__":
    main()
