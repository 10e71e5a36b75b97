"""Markers of a KLayout DRC report inside a window, by rule; those outside it are only counted.

Exits 1 when any marker lies inside the window, or when the report has no rule categories at all (a run
that did not get as far as the rules).
"""
import argparse
import collections
import sys

import klayout.db as db
import klayout.rdb as rdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    window = db.DBox(*args.window)
    inside, outside, rules = collections.Counter(), collections.Counter(), 0
    first = {}
    for path in args.reports:
        report = rdb.ReportDatabase("")
        report.load(path)
        rules += sum(1 for _ in report.each_category())
        for item in report.each_item():
            rule = report.category_by_id(item.category_id()).name()
            boxes = []
            for value in item.each_value():
                if value.is_edge_pair():
                    boxes.append(value.edge_pair().bbox())
                elif value.is_polygon():
                    boxes.append(value.polygon().bbox())
                elif value.is_box():
                    boxes.append(value.box())
                elif value.is_edge():
                    boxes.append(value.edge().bbox())
            if not boxes:
                sys.exit(f"window: a marker of {rule} in {path} has no shape")
            box = boxes[0]
            if window.contains(box.center()):
                inside[rule] += 1
                first.setdefault(rule, box)
            else:
                outside[rule] += 1
    if rules == 0:
        sys.exit("window: the reports hold no rules")
    print(f"{rules} rule categories read; {sum(outside.values())} markers outside the window "
          f"{args.window} in {len(outside)} rules (the cut's own edges)")
    for rule, count in sorted(inside.items()):
        box = first[rule]
        print(f"inside: {rule}: {count} markers, first at ({box.center().x:.3f}, {box.center().y:.3f}) um")
    print(f"window: {'FAIL' if inside else 'PASS'}, {sum(inside.values())} markers inside")
    sys.exit(1 if inside else 0)


if __name__ == "__main__":
    main()
