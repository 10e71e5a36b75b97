#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"SLOT FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(error)


# LEF ABSTRACT
# Per pin: direction, use and every port shape (layer and rectangle), and the antenna figures apart.
def abstract(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    pins = {}
    antennas = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match[1], match[2]
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER (\S+) ;", line)
            if found:
                layer = found[1]
            found = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    fail(f"{path}: pin {name} has a shape without a layer")
                shapes.append((layer,) + tuple(round(float(value), 3) for value in found.groups()))
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        pins[name] = (direction[1] if direction else None, use[1] if use else "SIGNAL", sorted(shapes))
        antennas[name] = sorted(re.findall(r"^\s*(ANTENNA\w+ [\d.]+(?: LAYER \S+)?) ;", body, re.M))
    if not pins:
        fail(f"{path}: no pins")
    obstructions = re.search(r"^  OBS\n(.*?)^  END", text, re.M | re.S)
    return (size[1], size[2]), pins, antennas, obstructions[1].strip() if obstructions else ""


# STRAPS
# The supply nets' TopMetal1 stripes of the DEF, which are the block's supply pins.
def straps(path):
    text = read(path)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no SPECIALNETS")
    found = {}
    for net in re.finditer(r"^\s+- (\S+) (.*?);\s*$", section[1], re.M | re.S):
        wires = re.findall(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", net[2])
        found[net[1]] = sorted(wires)
    if not any(found.values()):
        fail(f"{path}: no TopMetal1 stripes")
    return found


def main():
    parser = argparse.ArgumentParser(description="hold a layout to the base's slot in the chip")
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    arguments = parser.parse_args()
    misses = 0
    base_size, base_pins, base_antennas, base_obstructions = abstract(arguments.base_lef)
    size, pins, antennas, obstructions = abstract(arguments.lef)
    if size != base_size:
        print(f"outline {size[0]} x {size[1]}, base {base_size[0]} x {base_size[1]}")
        misses += 1
    for name in sorted(set(pins) | set(base_pins)):
        if name not in pins or name not in base_pins:
            print(f"pin {name} only in the {'new' if name in pins else 'base'} abstract")
            misses += 1
        elif pins[name] != base_pins[name]:
            print(f"pin {name} differs: {pins[name]} against {base_pins[name]}")
            misses += 1
    if obstructions != base_obstructions:
        print("obstructions differ")
        misses += 1
    moved = sum(1 for name in pins if name in base_antennas and antennas[name] != base_antennas[name])
    base_straps = straps(arguments.base_def)
    layout_straps = straps(arguments.layout_def)
    for net in sorted(set(base_straps) | set(layout_straps)):
        if base_straps.get(net) != layout_straps.get(net):
            print(f"TopMetal1 straps of {net} differ")
            misses += 1
    count = sum(len(stripes) for stripes in layout_straps.values())
    print(f"slot: outline {size[0]} x {size[1]}, {len(pins)} pins, {count} TopMetal1 stripes, "
          f"antenna figures differ on {moved} pins (reported in the integration notes), {misses} differences")
    if misses:
        fail(f"{misses} differences from the base's slot")


if __name__ == "__main__":
    main()
