#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

REGIONS = ["west channel", "upper band", "beside rows C1 and C2", "lower band", "east channel", "SRAMs"]


def fail(message):
    print(f"DECAP BUDGET FAIL: {message}")
    sys.exit(1)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";")[:-1]:
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if len(words) < 3 or not place:
            fail(f"cannot read the component '{statement.strip()[:80]}'")
        components[words[1].replace("\\", "")] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units)
    if len(components) != int(section.group(1)):
        fail(f"{path} lists {section.group(1)} components and holds {len(components)}")
    return components


def read_power(path):
    power = {}
    lines = open(path).read().splitlines()
    header = lines[0].split("\t")
    if "instance" not in header or "total_w" not in header:
        fail(f"{path} has no instance and total_w columns")
    name_column, total_column = header.index("instance"), header.index("total_w")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            power[fields[name_column]] = float(fields[total_column])
        except (IndexError, ValueError):
            fail(f"cannot read the line '{line[:80]}' of {path}")
    if not power:
        fail(f"{path} holds no instance")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--vdd", type=float, default=1.2)
    parser.add_argument("--max-droop", type=float, default=10.0, help="percent of the supply")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    components = read_components(args.def_path)
    power = read_power(args.instances)
    large_cap, small_cap = (float(value) for value in settings["DECAP_CAP_FF"].split())
    decap_cap = {"sg13g2_decap_8": large_cap, "sg13g2_decap_4": small_cap}
    core = [float(value) for value in settings["CORE_AREA"].split()]
    west_edge = core[0] + float(settings["FLOORPLAN_WEST_CHANNEL"])
    east_edge = core[2] - float(settings["FLOORPLAN_EAST_CHANNEL"])

    # BANDS
    # The lower band ends at row C2's SRAMs and the upper band starts above row C1's.
    lower_top, upper_bottom = core[3], core[1]
    for name, (master, x, y) in components.items():
        if master.startswith("RM_IHPSG13_"):
            if name.startswith("gdl_"):
                lower_top = min(lower_top, y)
            if re.match(r"(cm0|cm1|gr)_bg", name):
                upper_bottom = max(upper_bottom, y + sizes[master][1])

    def region_of(master, x, y):
        if master.startswith("RM_IHPSG13_"):
            return "SRAMs"
        if x < west_edge:
            return "west channel"
        if x >= east_edge:
            return "east channel"
        if y < lower_top:
            return "lower band"
        if y >= upper_bottom:
            return "upper band"
        return "beside rows C1 and C2"

    # SUMS BY REGION
    watts = defaultdict(float)
    capacitance = defaultdict(float)
    decaps = defaultdict(int)
    missing = 0
    for name, (master, x, y) in components.items():
        region = region_of(master, x, y)
        if master in decap_cap:
            capacitance[region] += decap_cap[master]
            decaps[region] += 1
        if name in power:
            watts[region] += power[name]
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            missing += 1
    if missing:
        fail(f"{missing} cells of the DEF have no power in {args.instances}")

    # TABLE
    print(f"period {args.period} ns, supply {args.vdd} V, decap {large_cap} and {small_cap} fF")
    print(f"{'region':24s} {'power mW':>9s} {'charge pC':>10s} {'decaps':>8s} {'decap pF':>9s} {'droop mV':>9s} {'% VDD':>6s}")
    total_watts = total_cap = 0.0
    for region in REGIONS:
        charge = watts[region] * args.period * 1e-9 / args.vdd
        droop = charge / (capacitance[region] * 1e-15) if capacitance[region] else float("inf")
        share = 100.0 * droop / args.vdd
        print(f"{region:24s} {watts[region] * 1e3:9.2f} {charge * 1e12:10.1f} {decaps[region]:8d} "
              f"{capacitance[region] / 1e3:9.1f} {droop * 1e3:9.1f} {share:6.1f}")
        total_watts += watts[region]
        total_cap += capacitance[region]
    charge = total_watts * args.period * 1e-9 / args.vdd
    droop = charge / (total_cap * 1e-15)
    print(f"{'block':24s} {total_watts * 1e3:9.2f} {charge * 1e12:10.1f} {sum(decaps.values()):8d} "
          f"{total_cap / 1e3:9.1f} {droop * 1e3:9.1f} {100.0 * droop / args.vdd:6.1f}")
    if 100.0 * droop / args.vdd > args.max_droop:
        fail(f"the block's decap would let a whole cycle's charge pull the supply down by more than "
             f"{args.max_droop} %")
    print("DECAP BUDGET PASS")


if __name__ == "__main__":
    main()
