#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def fail(message):
    print(f"TOUCHED COUNT FAIL: {message}")
    sys.exit(1)


def physical_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if kind and " ".join(kind.group(1).split()).startswith(PHYSICAL_CLASSES):
                masters.add(name)
    if not masters:
        fail(f"no fill, tap or end cell is defined in {', '.join(lef_paths)}")
    return masters


# Each component maps to (master, place and orientation).
def read_components(def_path, skipped):
    text = open(def_path).read()
    section = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        fail(f"{def_path} has no COMPONENTS section")
    statements = section.group(2).split(";")[:-1]
    if len(statements) != int(section.group(1)):
        fail(f"{def_path} lists {int(section.group(1))} components and holds {len(statements)}")
    cells = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"{def_path}: cannot read the component '{statement.strip()[:80]}'")
        name, master = words[1], words[2]
        if master in skipped:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[name] = (master, place.groups() if place else None)
    if not cells:
        fail(f"{def_path} holds no cell besides fill")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the frozen layout")
    parser.add_argument("--revised", required=True, help="DEF of the revision")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-percent", type=float, default=3.0)
    args = parser.parse_args()

    skipped = physical_masters(args.lef)
    base, revised = read_components(args.base, skipped), read_components(args.revised, skipped)
    added = revised.keys() - base.keys()
    removed = base.keys() - revised.keys()
    common = base.keys() & revised.keys()
    resized = {name for name in common if base[name][0] != revised[name][0]}
    moved = {name for name in common if base[name][1] != revised[name][1]}
    touched = added | removed | resized | moved
    share = 100.0 * len(touched) / len(base)

    spares = sum(1 for name in base if name.startswith("spare_"))
    print(f"base cells {len(base)}, among them {spares} spare cells and their ties (fill, decap, tap and end cells "
          "excluded)")
    print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"touched {len(touched)} of {len(base)}: {share:.3f} % (at most {args.max_percent} %)")
    if share > args.max_percent:
        fail(f"{share:.3f} % of the cells were touched")
    print("TOUCHED COUNT PASS")


if __name__ == "__main__":
    main()
