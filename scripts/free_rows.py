#!/usr/bin/env python3
"""Free row area of a placed DEF and the decap that it can hold, for comparing floorplans before routing."""
import argparse
import re
import sys

# Decap cells hold about 2.8 fF per um2 of row at the typical corner (doc/units/floorplan.rst, Decoupling),
# and the workload draws 0.40 nC a cycle.
FF_PER_UM2 = 2.8
CHARGE_NC = 0.40
VDD = 1.2


def fail(message):
    print(f"FREE ROWS FAIL: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    sizes = read_sizes(arguments.lef)
    units = None
    row_area = 0.0
    cell_area = 0.0
    blocked = 0.0
    section = None
    statement = ""
    with open(arguments.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                if words[2] not in sizes:
                    fail(f"no LEF size for site {words[2]}")
                row_area += int(words[7]) * int(words[9]) * sizes[words[2]]
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if section == "COMPONENTS" and words[0] == "-":
                    master = words[2]
                    if master not in sizes:
                        fail(f"no LEF size for {master}")
                    if not master.startswith(("RM_IHPSG13_", "sg13g2_fill", "sg13g2_decap")):
                        cell_area += sizes[master]
                elif section == "BLOCKAGES" and "PLACEMENT" in words and "PARTIAL" not in words and "SOFT" not in words:
                    numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
                    x0, y0, x1, y1 = numbers[:4]
                    blocked += (x1 - x0) * (y1 - y0)
    if units is None or row_area == 0.0:
        fail(f"{arguments.def_path} has no units or no rows")
    free = row_area - cell_area - blocked
    capacitance = free * FF_PER_UM2 / 1e6
    droop = CHARGE_NC / capacitance / VDD * 100.0 if capacitance > 0 else float("inf")
    print(f"rows {row_area / 1e6:.3f} mm2, cells {cell_area / 1e6:.3f} mm2, hard blockage {blocked / 1e6:.3f} mm2, "
          f"free {free / 1e6:.3f} mm2, decap up to {capacitance:.2f} nF, droop {droop:.1f} % of VDD")


if __name__ == "__main__":
    main()
