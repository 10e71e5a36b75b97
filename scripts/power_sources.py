#!/usr/bin/env python3
import argparse
import re
import sys

from settings import SettingsError, add_arguments, check_outline, load, stop

LABEL = "POWER SOURCES"
SUPPLIES = ("VDD", "VSS")
PER_LINE = 4


def fail(message):
    print(f"POWER SOURCES FAIL: {message}")
    sys.exit(1)


def read_straps(def_path):
    units = None
    net = None
    straps = {name: [] for name in SUPPLIES}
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


def read_rails(settings):
    try:
        pitch = settings.number("POWER_RAIL_PITCH")
        starts = settings.rail_starts()
    except SettingsError as error:
        stop(LABEL, error)
    if sorted(starts) != sorted(SUPPLIES) or pitch <= 0:
        stop(LABEL, f"POWER_RAIL_START = '{settings['POWER_RAIL_START']}' does not give VDD and VSS once each, "
                    f"or POWER_RAIL_PITCH is not positive")
    return pitch, starts


def source_points(units, straps, core_top, pitch, starts, step=1):
    points = {}
    for name, found in straps.items():
        points[name] = []
        y = starts[name]
        while y <= core_top:
            level = round(y * units)
            xs = sorted({x for x, low, high in found if low <= level <= high})
            points[name] += [(x / units, y) for x in xs]
            y = round(y + step * pitch, 3)
    return points


def toml_block(points):
    lines = []
    for name in SUPPLIES:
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
    add_arguments(parser)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the lists in the configuration")
    parser.add_argument("--rail-step", type=int, default=1, help="feed from every n-th rail of each supply")
    args = parser.parse_args()

    # The rails run up to the top of the DEF's core, once that is seen to be the settings' core.
    settings = load(args, LABEL)
    core_top = check_outline(settings, args.def_path, LABEL).core[3]
    pitch, starts = read_rails(settings)
    units, straps = read_straps(args.def_path)
    points = source_points(units, straps, core_top, pitch, starts, args.rail_step)
    block = toml_block(points)
    text, match = configured_block(args.config)
    counts = ", ".join(f"{name} {len(points[name])}" for name in SUPPLIES)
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
