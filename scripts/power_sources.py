#!/usr/bin/env python3
import argparse
import re
import sys

RAIL_PITCH = 151.2
RAIL_START = {"VDD": 75.6, "VSS": 151.2}
PER_LINE = 4


def fail(message):
    print(f"POWER SOURCES FAIL: {message}")
    sys.exit(1)


def read_straps(def_path):
    units = None
    net = None
    straps = {"VDD": [], "VSS": []}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                header = re.match(r"\s*-\s+(\S+)", line)
                if header:
                    net = header.group(1)
                    continue
                wire = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if wire and net in straps:
                    x0, y0 = int(wire.group(2)), int(wire.group(3))
                    x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
                    y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
                    if x0 == x1:
                        straps[net].append((x0, min(y0, y1), max(y0, y1)))
    if units is None:
        fail(f"{def_path} has no UNITS line")
    for name, found in straps.items():
        if not found:
            fail(f"{def_path} has no upright TopMetal1 strap of {name}")
    return units, straps


def read_core_top(settings_path):
    with open(settings_path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+CORE_AREA\s*=\s*(.+)", line)
            if match:
                return float(match.group(1).split()[3])
    fail(f"{settings_path} sets no CORE_AREA")


def source_points(units, straps, core_top, step=1):
    points = {}
    for name, found in straps.items():
        points[name] = []
        y = RAIL_START[name]
        while y <= core_top:
            level = round(y * units)
            xs = sorted({x for x, low, high in found if low <= level <= high})
            points[name] += [(x / units, y) for x in xs]
            y = round(y + step * RAIL_PITCH, 3)
    return points


def toml_block(points):
    lines = []
    for name in ("VDD", "VSS"):
        lines.append(f"sources.{name} = [")
        entries = [f'["TopMetal1", {x:.2f}, {y:.2f}]' for x, y in points[name]]
        for first in range(0, len(entries), PER_LINE):
            lines.append("  " + ", ".join(entries[first:first + PER_LINE]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def configured_block(config_path):
    text = open(config_path).read()
    match = re.search(r"^sources\.VDD = \[.*?^\]\n^sources\.VSS = \[.*?^\]\n", text, re.S | re.M)
    if not match:
        fail(f"{config_path} has no sources.VDD and sources.VSS lists")
    return text, match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the lists in the configuration")
    parser.add_argument("--rail-step", type=int, default=1, help="feed from every n-th rail of each supply")
    args = parser.parse_args()

    units, straps = read_straps(args.def_path)
    points = source_points(units, straps, read_core_top(args.settings), args.rail_step)
    block = toml_block(points)
    text, match = configured_block(args.config)
    counts = ", ".join(f"{name} {len(points[name])}" for name in ("VDD", "VSS"))
    if args.write:
        with open(args.config, "w") as handle:
            handle.write(text[:match.start()] + block + text[match.end():])
        print(f"power sources written: {counts}")
    elif match.group(0) != block:
        fail(f"{args.config} does not match the straps of {args.def_path} ({counts}); rerun with --write")
    else:
        print(f"power sources match the straps: {counts}")


if __name__ == "__main__":
    main()
