#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of the same block: the masks that a revision changes.

Every layer and datatype that either file draws, fill included, is flattened from the top cell and compared.
Prints one line a layer, with the kit's layer name where its layer properties give one, and the area and
shape count of the XOR. --may-change names the layers (by the kit's name before the dot, such as Metal2) that
may differ: the script fails when any other layer does.
"""
import argparse
import os
import re
import sys

import klayout.db as db


def layer_names(lyp):
    """(layer, datatype) -> name, from the kit's layer properties."""
    names = {}
    if not lyp or not os.path.exists(lyp):
        return names
    text = open(lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)(?:@\d+)?</source>", block)
        if name and source:
            label = name.group(1).split(" ")[0].strip()
            if label:
                names[(int(source.group(1)), int(source.group(2)))] = label
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"MASK DIFF FAIL: {path} has {len(top)} top cells")
    return layout, top[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--lyp", help="the kit's layer properties, for names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--may-change", required=True, help="comma-separated layer names that may change")
    arguments = parser.parse_args()

    names = layer_names(arguments.lyp)
    base, base_top = load(arguments.base)
    revised, revised_top = load(arguments.revised)
    if base.dbu != revised.dbu:
        sys.exit("MASK DIFF FAIL: the files have different database units")
    pairs = sorted({(info.layer, info.datatype) for info in (base.get_info(i) for i in base.layer_indexes())} |
                   {(info.layer, info.datatype) for info in (revised.get_info(i) for i in revised.layer_indexes())})

    # Deep regions keep the hierarchy, so cells that both files share cancel without being flattened.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    changed = []
    print(f"{'layer':<16} {'gds':>7} {'base shapes':>12} {'xor shapes':>11} {'xor area um2':>13}")
    for layer, datatype in pairs:
        regions = []
        for layout, top in ((base, base_top), (revised, revised_top)):
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store)
            regions.append(region)
        xor = (regions[0] ^ regions[1]).merged()
        area = xor.area() * base.dbu * base.dbu
        name = names.get((layer, datatype), "")
        label = name or f"{layer}/{datatype}"
        print(f"{label:<16} {layer:>3}/{datatype:<3} {regions[0].count():>12} {xor.count():>11} {area:>13.3f}")
        if not xor.is_empty():
            changed.append(label)
    print("changed: " + (", ".join(changed) if changed else "none"))
    allowed = {name for name in arguments.may_change.split(",") if name}
    wrong = [label for label in changed if label.split(".")[0] not in allowed]
    masks = sorted({label.split(".")[0] for label in changed}, key=lambda name: [l.split(".")[0] for l in changed].index(name))
    print("masks: " + (", ".join(masks) if masks else "none"))
    if wrong:
        sys.exit(f"MASK DIFF FAIL: {', '.join(wrong)} changed")
    print("MASK DIFF PASS")


if __name__ == "__main__":
    main()
