#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from settings import SEAM_MAX, TOLERANCE, SettingsError, add_arguments, check_outline, load, stop

LABEL = "DECAP BUDGET"


def fail(message):
    print(f"{LABEL} FAIL: {message}")
    sys.exit(1)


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
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(words) < 3 or not place:
            fail(f"cannot read the component '{statement.strip()[:80]}'")
        components[words[1].replace("\\", "")] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units,
                                                  place.group(3))
    if len(components) != int(section.group(1)):
        fail(f"{path} lists {section.group(1)} components and holds {len(components)}")
    return components


def read_power(path):
    power = {}
    lines = open(path).read().splitlines()
    header = lines[0].split("\t") if lines else []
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


def bands(settings, components, sizes):
    """Regions between the channels from north to south, as (name, bottom edge). Rows that abut through a
    seam form a region of their own, and every other row joins the band that its pins face."""
    rows = settings.rows()
    spaces = settings.spaces(rows)
    names = [name.replace("_", " ") for name in settings.text("DECAP_BAND_NAMES").split()]
    if len(names) != sum(space >= SEAM_MAX for space in spaces):
        raise SettingsError(f"DECAP_BAND_NAMES names {len(names)} bands, and FLOORPLAN_SPACES has "
                            f"{sum(space >= SEAM_MAX for space in spaces)} spaces that are not seams")

    # ROWS OF THE DEF
    srams = {name.split(".")[0]: (master, x, y, orientation)
             for name, (master, x, y, orientation) in components.items() if master.startswith("RM_IHPSG13_")}
    strays = sorted(set(srams) - {member for row in rows for member in row.members})
    if strays:
        raise SettingsError(f"the DEF's SRAMs of {strays} are in no row of FLOORPLAN_ROWS")
    spans = []
    for row in rows:
        for member in row.members:
            if member not in srams:
                raise SettingsError(f"the DEF has no SRAM in wrapper {member} of row {row.name}")
            if srams[member][0] not in sizes:
                raise SettingsError(f"{srams[member][0]} has no size in the LEF files")
            if srams[member][3] != row.def_orientation:
                raise SettingsError(f"{member} is {srams[member][3]} in the DEF, row {row.name} wants {row.def_orientation}")
        spans.append((min(srams[member][2] for member in row.members),
                      max(srams[member][2] + sizes[srams[member][0]][1] for member in row.members)))
    for above, below, span_above, span_below, space in zip(rows, rows[1:], spans, spans[1:], spaces):
        found = span_above[0] - span_below[1]
        if abs(found - space) > TOLERANCE:
            raise SettingsError(f"rows {above.name} and {below.name} are {found:.2f} um apart in the DEF, "
                                f"FLOORPLAN_SPACES gives {space} um")

    # REGION OF EACH ROW AND SPACE
    band_of_space = {}
    for index, space in enumerate(spaces):
        if space >= SEAM_MAX:
            band_of_space[index] = names[len(band_of_space)]
    region_of_row = {}
    index = 0
    while index < len(rows):
        last = index
        while last < len(spaces) and spaces[last] < SEAM_MAX:
            last += 1
        if last > index:
            joined = [row.name for row in rows[index:last + 1]]
            region = f"beside rows {', '.join(joined[:-1])} and {joined[-1]}"
            for member in range(index, last + 1):
                region_of_row[member] = region
        else:
            faced = index if rows[index].pins_face == "south" else index - 1
            if faced not in band_of_space:
                raise SettingsError(f"row {rows[index].name} faces the core's edge, so it joins no band")
            region_of_row[index] = band_of_space[faced]
        index = last + 1

    # Each region runs down to the lowest row or space that it holds; the last one takes the rest.
    regions = []
    for index, (bottom, top) in enumerate(spans):
        pieces = [(region_of_row[index], bottom)]
        if index < len(spaces):
            below = band_of_space.get(index, region_of_row[index])
            pieces.append((below, spans[index + 1][1]))
        for region, edge in pieces:
            if regions and regions[-1][0] == region:
                regions[-1] = (region, edge)
            elif any(name == region for name, edge in regions):
                raise SettingsError(f"the region {region} would be split in two")
            else:
                regions.append((region, edge))
    regions[-1] = (regions[-1][0], float("-inf"))
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    add_arguments(parser)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--vdd", type=float, default=1.2)
    parser.add_argument("--max-droop", type=float, default=10.0, help="percent of the supply")
    args = parser.parse_args()

    # OUTLINE, ROWS AND CHANNELS
    # The DEF must have the settings' die, core and rows before any power is read.
    settings = load(args, LABEL)
    core = check_outline(settings, args.def_path, LABEL).core
    sizes = read_sizes(args.lef)
    components = read_components(args.def_path)
    try:
        regions = bands(settings, components, sizes)
        large_cap, small_cap = settings.numbers("DECAP_CAP_FF", 2)
        west_edge = core[0] + settings.number("FLOORPLAN_WEST_CHANNEL")
        east_edge = core[2] - settings.number("FLOORPLAN_EAST_CHANNEL")
    except SettingsError as error:
        stop(LABEL, f"{error} ({args.def_path}, settings {settings.path})")
    decap_cap = {"sg13g2_decap_8": large_cap, "sg13g2_decap_4": small_cap}
    power = read_power(args.instances)

    def region_of(master, x, y):
        if master.startswith("RM_IHPSG13_"):
            return "SRAMs"
        if x < west_edge:
            return "west channel"
        if x >= east_edge:
            return "east channel"
        return next(name for name, bottom in regions if y >= bottom)

    # SUMS BY REGION
    watts = defaultdict(float)
    capacitance = defaultdict(float)
    decaps = defaultdict(int)
    missing = 0
    for name, (master, x, y, orientation) in components.items():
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
    for region in ["west channel"] + [name for name, bottom in regions] + ["east channel", "SRAMs"]:
        charge = watts[region] * args.period * 1e-9 / args.vdd
        droop = charge / (capacitance[region] * 1e-15) if capacitance[region] else float("inf")
        share = 100.0 * droop / args.vdd
        print(f"{region:24s} {watts[region] * 1e3:9.2f} {charge * 1e12:10.1f} {decaps[region]:8d} "
              f"{capacitance[region] / 1e3:9.1f} {droop * 1e3:9.1f} {share:6.1f}")
        total_watts += watts[region]
        total_cap += capacitance[region]
    if not total_cap:
        fail(f"{args.def_path} holds no decap cells")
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
