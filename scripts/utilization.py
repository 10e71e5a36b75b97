#!/usr/bin/env python3
import argparse
import os
import sys

from settings import SettingsError, add_arguments, check_outline, load, stop

LABEL = "UTILIZATION"

# Cells and macros over the core, as the floorplan was sized. Fill cells and decap cells are left out.
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")


def fail(message):
    print(f"UTILIZATION FAIL: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            handle = open(path)
        except OSError as error:
            fail(error)
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except ValueError:
                        fail(f"{path}: unreadable SIZE of {macro}")
    if not sizes:
        fail("no cell sizes in " + ", ".join(paths))
    return sizes


def read_design(path):
    units = None
    components = []
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        fail(error)
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                if statement[0] == "-" and len(statement) >= 3:
                    components.append(statement[2])
                statement = []
    if units is None or not components:
        fail(f"{path} has no UNITS or no COMPONENTS")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    add_arguments(parser)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    # The core and the bar are the settings', once the DEF is seen to have that core.
    settings = load(arguments, LABEL)
    check_outline(settings, arguments.def_file, LABEL)
    try:
        left, bottom, right, top = settings.area("CORE_AREA")
        highest = settings.number("UTILIZATION_MAX")
    except SettingsError as error:
        stop(LABEL, error)
    core_area = (right - left) * (top - bottom)

    sizes = read_sizes(arguments.lef)
    masters = read_design(arguments.def_file)
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for master in masters:
        if master not in sizes:
            fail(f"{master} has no size in the LEF files")
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13_"):
            macro_area += width * height
        elif not master.startswith(FILL_PREFIXES):
            cell_area += width * height
            cells += 1
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"{os.path.basename(arguments.def_file)}: utilization {utilization:.1f} % "
          f"({cells} cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    if utilization > highest:
        fail(f"utilization {utilization:.1f} % is over {highest} %")
    print("UTILIZATION PASS")


if __name__ == "__main__":
    main()
