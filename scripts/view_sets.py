#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

SKIPPED = {"revision.txt"}


def fail(message):
    print(f"VIEW SETS FAIL: {message}")
    sys.exit(1)


def checksums(folder):
    if not folder.is_dir():
        fail(f"{folder} is not a folder")
    sums = {}
    for path in sorted(folder.iterdir()):
        if path.is_file() and path.name not in SKIPPED:
            sums[path.name] = hashlib.sha256(path.read_bytes()).hexdigest()
    if not sums:
        fail(f"{folder} holds no views")
    return sums


# LIBERTY ARCS
# Each timing group is keyed by its pin, related pin and type, and holds every number of its tables. Clock
# tree arcs have no related pin.
def arcs(path):
    found = {}
    pin = None
    group = None
    depth = 0
    for line in path.read_text().splitlines():
        opened = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if opened and group is None:
            pin = opened[2]
        if re.match(r'\s*timing\s*\(\s*\)\s*\{', line):
            if pin is None:
                fail(f"{path}: a timing group outside a pin")
            group = {"related": "", "type": None, "numbers": []}
            depth = 0
        if group is not None:
            depth += line.count("{") - line.count("}")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', line)
            kind = re.search(r'timing_type\s*:\s*(\w+)', line)
            if related:
                group["related"] = related[1]
            if kind:
                group["type"] = kind[1]
            table = re.search(r'values\s*\(([^)]*)\)', line)
            if table:
                group["numbers"] += [float(value) for value in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', table[1])]
            if depth == 0:
                if group["type"] is None:
                    fail(f"{path}: a timing group of pin {pin} has no type")
                key = (pin, group["related"], group["type"])
                found.setdefault(key, []).extend(group["numbers"])
                group = None
    if not found:
        fail(f"{path}: no timing groups")
    return found


def compare_liberty(old, new):
    old_arcs = arcs(old)
    new_arcs = arcs(new)
    lines = []
    for key in sorted(set(old_arcs) | set(new_arcs)):
        if key not in old_arcs or key not in new_arcs:
            lines.append(f"  arc {key} only in the {'new' if key in new_arcs else 'old'} view")
            continue
        if len(old_arcs[key]) != len(new_arcs[key]):
            lines.append(f"  arc {key}: tables of different size")
            continue
        worst = max((abs(a - b) for a, b in zip(old_arcs[key], new_arcs[key])), default=0.0)
        if key[2] == "minimum_period" or worst > 0:
            lines.append(f"  {key[2]} {key[0]} from {key[1]}: old {max(old_arcs[key]):.5f}, "
                         f"new {max(new_arcs[key]):.5f}, largest change {worst * 1000:.1f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser(description="compare two sets of hand-off views of one layout")
    parser.add_argument("--old", type=Path, required=True)
    parser.add_argument("--new", type=Path, required=True)
    parser.add_argument("--expect-same", action="store_true", help="fail on any difference")
    arguments = parser.parse_args()
    old = checksums(arguments.old)
    new = checksums(arguments.new)
    differing = 0
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            print(f"{name:32s} only in the {'new' if name in new else 'old'} set")
            differing += 1
        elif old[name] == new[name]:
            print(f"{name:32s} same     {new[name][:16]}")
        else:
            print(f"{name:32s} DIFFERS  {old[name][:16]} -> {new[name][:16]}")
            differing += 1
        if name.endswith(".lib") and name in old and name in new:
            for line in compare_liberty(arguments.old / name, arguments.new / name):
                print(line)
    print(f"view sets: {len(set(old) | set(new))} views, {differing} differing")
    if arguments.expect_same and differing:
        fail(f"{differing} views differ")


if __name__ == "__main__":
    main()
