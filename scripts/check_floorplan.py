#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

from settings import SEAM_MAX, TOLERANCE, SettingsError, add_arguments, check_outline, load, stop

LABEL = "FLOORPLAN CHECK"
PIN_SIDES = [
    (("smp_", "fft_", "corr_"), "west", "Metal3"),
    (("msc_", "fac_"), "east", "Metal3"),
    (("s_axi_", "axi_clk", "axi_rst_n"), "north", "Metal2"),
    (("core_clk", "core_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"), "south", "Metal2"),
]
CHAINS = 16
AXI_CHAIN = 15
TOP_LAYER = "TopMetal1"
SCAN_ENABLE_FANOUT = 32
SPARE_GROUP = {
    "sg13g2_inv_2": (2, ["A"]),
    "sg13g2_buf_4": (1, ["A"]),
    "sg13g2_nand2_2": (2, ["A", "B"]),
    "sg13g2_nor2_2": (2, ["A", "B"]),
    "sg13g2_a21oi_2": (1, ["A1", "A2", "B1"]),
    "sg13g2_o21ai_1": (1, ["A1", "A2", "B1"]),
    "sg13g2_mux2_2": (1, ["A0", "A1", "S"]),
    "sg13g2_xor2_1": (1, ["A", "B"]),
    "sg13g2_dfrbp_1": (1, ["D", "RESET_B"]),
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
THROUGH_PINS = {"A": "X", "CLK": "GCLK"}


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)


class Bars:
    """The settings that the checks judge by, read before any judging."""

    def __init__(self, settings, core):
        self.rows = settings.rows()
        self.spaces = settings.spaces(self.rows)
        self.gap_range = tuple(settings.numbers("FLOORPLAN_GAP_RANGE", 2))
        self.utilization = settings.number("FLOORPLAN_UTILIZATION")
        self.utilization_tolerance = settings.number("FLOORPLAN_UTILIZATION_TOLERANCE")
        self.spare_groups_min = int(settings.number("SPARE_GROUPS_MIN"))
        self.west_channel = settings.number("FLOORPLAN_WEST_CHANNEL")
        self.east_channel = settings.number("FLOORPLAN_EAST_CHANNEL")
        self.pitch_x = settings.number("SPARE_PITCH_X")
        self.pitch_y = settings.number("SPARE_PITCH_Y")
        self.grid_x = self.grid(settings, "SPARE_GRID_X", core[0], core[2], self.pitch_x)
        self.grid_y = self.grid(settings, "SPARE_GRID_Y", core[1], core[3], self.pitch_y)

    @staticmethod
    def grid(settings, key, low, high, pitch):
        """First grid point, step and count. The base's grid starts half a pitch into the core."""
        if not settings.get(key):
            return low + pitch / 2, pitch, int(math.floor((high - low) / pitch))
        start, step, count = settings.numbers(key, 3)
        return start, step, int(count)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    """Yield (section, statement) for each statement of the DEF, with statements split into words."""
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "DIEAREA":
                    yield "DIEAREA", words
                elif words[0] == "UNITS":
                    yield "UNITS", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                yield section, statement
                statement = []


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special_layers = set()
        for section, words in sections(path):
            if section == "UNITS":
                self.units = float(words[3])
            elif section == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                self.die = [number / self.units for number in numbers[:4]]
            elif section == "COMPONENTS" and words[0] == "-":
                self.add_component(words)
            elif section == "PINS" and words[0] == "-":
                self.add_pin(words)
            elif section == "NETS" and words[0] == "-":
                self.add_net(words)
            elif section == "BLOCKAGES" and words[0] == "-":
                self.add_blockage(words)
            elif section == "SPECIALNETS":
                for index, word in enumerate(words):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                        self.special_layers.add(words[index + 1])

    def add_component(self, words):
        name, master = words[1], words[2]
        location = None
        orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
                orientation = words[index + 5]
        self.components[name] = {"master": master, "location": location, "orientation": orientation}

    def add_pin(self, words):
        name = words[1]
        layer = None
        location = None
        for index, word in enumerate(words):
            if word == "LAYER" and layer is None:
                layer = words[index + 1]
            if word in ("PLACED", "FIXED"):
                location = (float(words[index + 2]) / self.units, float(words[index + 3]) / self.units)
        self.pins[name] = {"layer": layer, "location": location}

    def add_net(self, words):
        # Connections come before the first '+'; a routed DEF follows them with wire points in parentheses.
        name = words[1]
        head = words[2:words.index("+")] if "+" in words else words[2:]
        connections = []
        for match in re.finditer(r"\( (\S+) (\S+) \)", " ".join(head)):
            connections.append((match.group(1), match.group(2)))
        self.nets[name] = connections

    def add_blockage(self, words):
        if "PLACEMENT" not in words:
            return
        numbers = [float(word) / self.units for word in words if re.match(r"^-?\d+$", word)]
        partial = "PARTIAL" in words
        self.blockages.append({"box": numbers[:4], "partial": partial})


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design.components.items():
        master = component["master"]
        if master.startswith("RM_IHPSG13_") and component["location"]:
            width, height = sizes[master]
            x, y = component["location"]
            boxes[name.split(".")[0]] = {
                "box": (x, y, x + width, y + height),
                "orientation": component["orientation"],
            }
    return boxes


def check_utilization(design, sizes, core, bars, failures):
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        width, height = sizes[component["master"]]
        if component["master"].startswith("RM_IHPSG13_"):
            macro_area += width * height
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilization {utilization:.1f} % (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    failures.check(abs(utilization - bars.utilization) <= bars.utilization_tolerance,
                   f"utilization {utilization:.1f} % is not within {bars.utilization_tolerance} of {bars.utilization} %")


def check_macros(boxes, core, bars, failures):
    members = [name for row in bars.rows for name in row.members]
    failures.check(len(boxes) == len(members), f"{len(boxes)} SRAMs placed, {len(members)} expected")
    strays = sorted(set(boxes) - set(members))
    failures.check(not strays, f"the SRAMs of {strays} are in no row")
    row_boxes = {}
    gap_low, gap_high = bars.gap_range
    for row in bars.rows:
        names = row.members
        found = [boxes[name] for name in names if name in boxes]
        failures.check(len(found) == len(names), f"row {row.name} lacks some of {names}")
        for name in names:
            if name in boxes:
                failures.check(boxes[name]["orientation"] == row.def_orientation,
                               f"{name} is {boxes[name]['orientation']}, row {row.name} wants {row.def_orientation}")
        lefts = [boxes[name]["box"][0] for name in names if name in boxes]
        failures.check(lefts == sorted(lefts), f"row {row.name} is not ordered west to east as {names}")
        for first, second in zip(names, names[1:]):
            if first in boxes and second in boxes:
                gap = boxes[second]["box"][0] - boxes[first]["box"][2]
                failures.check(gap_low <= gap <= gap_high + 0.01,
                               f"gap {first} to {second} is {gap:.2f} um, outside {bars.gap_range}")
        row_boxes[row.name] = [boxes[name]["box"] for name in names if name in boxes]
        if found:
            if row.alignment == "west":
                edge, wanted = min(box[0] for box in row_boxes[row.name]), core[0] + bars.west_channel
            else:
                edge, wanted = max(box[2] for box in row_boxes[row.name]), core[2] - bars.east_channel
            failures.check(abs(edge - wanted) <= TOLERANCE,
                           f"row {row.name}'s {row.alignment} end is at x {edge:.2f} um, not at the {row.alignment} "
                           f"channel's edge ({wanted:.2f} um)")
    for box in boxes.values():
        x1, y1, x2, y2 = box["box"]
        failures.check(x1 >= core[0] and y1 >= core[1] and x2 <= core[2] + 0.01 and y2 <= core[3] + 0.01,
                       f"a macro at {box['box']} leaves the core")
    if all(row_boxes.get(row.name) for row in bars.rows):
        first, last = bars.rows[0].name, bars.rows[-1].name
        top = max(box[3] for box in row_boxes[first])
        bottom = min(box[1] for box in row_boxes[last])
        failures.check(abs(top - core[3]) < 1.0, f"row {first} is not on the core's north edge")
        failures.check(abs(bottom - core[1]) < 1.0, f"row {last} is not on the core's south edge")
        middle = [min(box[1] for box in row_boxes[row.name]) for row in bars.rows]
        order = ", ".join(row.name for row in bars.rows)
        failures.check(middle == sorted(middle, reverse=True), f"rows are not {order} from north to south")
        for above, below, wanted in zip(bars.rows, bars.rows[1:], bars.spaces):
            space = min(box[1] for box in row_boxes[above.name]) - max(box[3] for box in row_boxes[below.name])
            if wanted < SEAM_MAX:
                failures.check(0.0 <= space < SEAM_MAX,
                               f"rows {above.name} and {below.name} do not abut (seam {space:.2f} um)")
            failures.check(abs(space - wanted) <= TOLERANCE,
                           f"rows {above.name} and {below.name} are {space:.2f} um apart, the settings give {wanted} um")
    return row_boxes


def covered(box, blockages, partial):
    x1, y1, x2, y2 = box
    for blockage in blockages:
        if blockage["partial"] != partial:
            continue
        bx1, by1, bx2, by2 = blockage["box"]
        if bx1 <= x1 + 0.01 and by1 <= y1 + 0.01 and bx2 >= x2 - 0.01 and by2 >= y2 - 0.01:
            return True
    return False


def check_blockages(design, row_boxes, bars, failures):
    for row, boxes in row_boxes.items():
        for first, second in zip(boxes, boxes[1:]):
            low = max(first[1], second[1])
            high = min(first[3], second[3])
            gap = (first[2], low, second[0], high)
            failures.check(covered(gap, design.blockages, False), f"no hard blockage in the gap {gap} of row {row}")
    for above, below, wanted in zip(bars.rows, bars.rows[1:], bars.spaces):
        if wanted >= SEAM_MAX or not row_boxes.get(above.name) or not row_boxes.get(below.name):
            continue
        top = max(box[3] for box in row_boxes[below.name])
        bottom = min(box[1] for box in row_boxes[above.name])
        west = max(min(box[0] for box in row_boxes[above.name]), min(box[0] for box in row_boxes[below.name]))
        if bottom > top:
            seam = (west, top, west + 1.0, bottom)
            failures.check(covered(seam, design.blockages, False),
                           f"no hard blockage in the seam of rows {above.name} and {below.name}")
    partial = [blockage for blockage in design.blockages if blockage["partial"]]
    failures.check(len(partial) > 0, "no partial blockage at any channel mouth")


def check_pins(design, bars, failures):
    die = design.die
    east_channel = bars.east_channel
    for prefixes, side, layer in PIN_SIDES:
        names = [name for name in design.pins if name.startswith(prefixes)]
        failures.check(names, f"no pins for {prefixes}")
        for name in names:
            pin = design.pins[name]
            if pin["location"] is None:
                failures.append(f"pin {name} is not placed")
                continue
            x, y = pin["location"]
            at = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                  "north": abs(y - die[3]) < 1.0, "south": abs(y - die[1]) < 1.0}[side]
            failures.check(at, f"pin {name} at ({x:.2f}, {y:.2f}) is not on the {side} edge")
            failures.check(pin["layer"] == layer, f"pin {name} is on {pin['layer']}, not {layer}")
            if side in ("north", "south"):
                failures.check(x >= die[2] - east_channel - 20.0, f"pin {name} is not at the east end of the {side} edge")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                self.pin_net[(instance, pin)] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.design.components[instance]["master"]

    def clock_port(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            inputs = [pin for pin in ("A", "CLK") if (driver[0], pin) in self.pin_net]
            if len(inputs) != 1:
                return None
            net = self.pin_net[(driver[0], inputs[0])]
        return None

    def repeater_output(self, instance, pin):
        """The output net of a buffer, delay cell or inverter driven at pin, and whether it inverts."""
        master = self.master(instance)
        # Hold repair puts delay cells on the shift paths, and they pass the chain like buffers.
        if pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return self.pin_net.get((instance, "X")), False
        if pin == "A" and master.startswith("sg13g2_inv"):
            return self.pin_net.get((instance, "Y")), True
        return None, False

    def next_scan_loads(self, net, seen, inverted=False):
        """Scan inputs and the scan output port reached from a net, through buffers and inverters.
        Those reached through an odd number of inverters are marked with a leading '!'."""
        found = []
        mark = "!" if inverted else ""
        for instance, pin in self.loads.get(net, []):
            if pin == "SCD":
                found.append(mark + instance)
                continue
            # A plain flop is a scan cell behind a 2:1 mux whose A1 takes the chain.
            if pin == "A1" and self.master(instance).startswith("sg13g2_mux2"):
                output = self.pin_net.get((instance, "X"))
                for flop, flop_pin in self.loads.get(output, []):
                    if flop_pin == "D" and self.master(flop).startswith("sg13g2_dfrbp"):
                        found.append(mark + flop)
                continue
            output, inverts = self.repeater_output(instance, pin)
            if output and instance not in seen:
                seen.add(instance)
                found.extend(self.next_scan_loads(output, seen, inverted != inverts))
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                found.append(mark + "PIN:" + pin)
        return found

    def trace(self, index):
        net = self.pin_net_of_port(f"scan_in[{index}]")
        chain = []
        seen = set()
        while net is not None:
            loads = self.next_scan_loads(net, seen)
            if any(load.startswith("!") for load in loads):
                return chain, None
            flops = [load for load in loads if not load.startswith("PIN:")]
            outputs = [load for load in loads if load.startswith("PIN:")]
            if outputs and not flops:
                return chain, outputs[0][4:]
            if len(flops) != 1:
                return chain, None
            chain.append(flops[0])
            net = self.pin_net.get((flops[0], "Q"))
        return chain, None

    def port_behind(self, net):
        """The input port that drives a net through buffers, or None."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if (driver[0], "A") not in self.pin_net or not self.master(driver[0]).startswith("sg13g2_buf"):
                return None
            net = self.pin_net[(driver[0], "A")]
        return None

    def pin_net_of_port(self, port):
        for net, connections in self.design.nets.items():
            if ("PIN", port) in connections:
                return net
        return None


def check_chains(design, failures, scan_cells=()):
    """scan_cells: (chain, flop) of plain flops that a metal-only revision has spliced into the chains."""
    netlist = Netlist(design)
    flops = [name for name, component in design.components.items() if component["master"].startswith("sg13g2_sdf")]
    flops += [flop for chain, flop in scan_cells]
    plain = [name for name, component in design.components.items()
             if re.match(r"sg13g2_dfrbpq?_\d", component["master"]) and not name.startswith("spare_")]
    failures.check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    stitched = set()
    members = {}
    for index in range(CHAINS):
        chain, output = netlist.trace(index)
        members[index] = set(chain)
        for flop in chain:
            if netlist.master(flop).startswith("sg13g2_dfrbp"):
                mux = netlist.driver.get(netlist.pin_net.get((flop, "D")))
                select = netlist.pin_net.get((mux[0], "S")) if mux else None
                failures.check(select is not None and netlist.port_behind(select) == "scan_en",
                               f"chain {index}: the mux before {flop} does not select on scan_en")
        domains = {netlist.clock_port(flop) for flop in chain}
        print(f"chain {index}: {len(chain)} flops, clocks {sorted(str(domain) for domain in domains)}")
        failures.check(output == f"scan_out[{index}]", f"chain {index} does not reach scan_out[{index}]")
        failures.check(len(domains) == 1, f"chain {index} mixes clocks {sorted(str(domain) for domain in domains)}")
        wanted = "axi_clk" if index == AXI_CHAIN else "core_clk"
        failures.check(domains == {wanted}, f"chain {index} should hold {wanted} alone")
        if chain:
            failures.check(not re.search(r"reset_sync\.stages.*\[0\]", chain[-1]),
                           f"chain {index} ends on a synchronizer's first stage")
        stitched.update(chain)
    for chain, flop in scan_cells:
        failures.check(flop in members.get(chain, ()), f"{flop} is not on chain {chain}")
    missing = [flop for flop in flops if flop not in stitched]
    failures.check(not missing, f"{len(missing)} scan flops are on no chain, such as {missing[:3]}")

    enable = netlist.pin_net_of_port("scan_en")
    largest = 0
    repeaters = 0
    inverted_enables = []
    frontier = [(enable, False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        loads = netlist.loads.get(net, [])
        largest = max(largest, len(loads))
        for instance, pin in loads:
            if pin == "SCE" and inverted:
                inverted_enables.append(instance)
            output, inverts = netlist.repeater_output(instance, pin)
            if output and instance not in seen:
                seen.add(instance)
                repeaters += 1
                frontier.append((output, inverted != inverts))
    print(f"scan_en tree: {repeaters} buffers and inverters, largest fanout {largest}")
    failures.check(largest <= SCAN_ENABLE_FANOUT, f"scan_en has no buffer tree (a net with {largest} loads)")
    failures.check(not inverted_enables,
                   f"{len(inverted_enables)} scan enables take scan_en inverted, such as {inverted_enables[:3]}")


def check_spares(design, bars, failures, used=()):
    """used: spare cells that a metal-only revision has taken; they are counted apart and not held to the
    ties and open outputs of an unused spare."""
    netlist = Netlist(design)
    used = set(used)
    used_by_group = defaultdict(int)
    pitch_x = bars.pitch_x
    pitch_y = bars.pitch_y
    start_x, step_x, columns = bars.grid_x
    start_y, step_y, lines = bars.grid_y
    groups = defaultdict(list)
    for name, component in design.components.items():
        match = re.match(r"spare_(\d+)_(\d+)_", name)
        if match:
            groups[(int(match.group(1)), int(match.group(2)))].append(name)
    failures.check(len(groups) >= bars.spare_groups_min,
                   f"{len(groups)} spare groups, fewer than {bars.spare_groups_min}")

    # MIX, TIES, OPEN OUTPUTS AND GRID PLACE
    for (line, column), names in sorted(groups.items()):
        label = f"spare group {line}_{column}"
        failures.check(line < lines and column < columns,
                       f"{label} lies off the grid of {lines} lines by {columns} columns")
        mix = defaultdict(int)
        ties = {name for name in names if design.components[name]["master"] == "sg13g2_tielo"}
        for name in names:
            master = design.components[name]["master"]
            if name in ties:
                continue
            mix[master] += 1
            if name in used:
                used_by_group[(line, column)] += 1
                for pin in ("X", "Y", "Q"):
                    net = netlist.pin_net.get((name, pin))
                    if pin in ("X", "Y", "Q") and (name, pin) in netlist.pin_net:
                        failures.check(bool(netlist.loads.get(net)), f"{label}: used {name}/{pin} drives nothing")
                if master == "sg13g2_dfrbp_1":
                    failures.check(netlist.clock_port(name) == "core_clk", f"{label}: the spare flop is not on core_clk")
                continue
            for pin in SPARE_GROUP.get(master, (0, []))[1]:
                net = netlist.pin_net.get((name, pin))
                driver = netlist.driver.get(net)
                failures.check(driver is not None and driver[0] in ties, f"{label}: {name}/{pin} is not tied low")
            for pin in ("X", "Y", "Q", "Q_N"):
                net = netlist.pin_net.get((name, pin))
                failures.check(net is None or not netlist.loads.get(net), f"{label}: {name}/{pin} drives a load")
            if master == "sg13g2_dfrbp_1":
                failures.check(netlist.clock_port(name) == "core_clk", f"{label}: the spare flop is not on core_clk")
            x, y = design.components[name]["location"]
            grid_x = start_x + column * step_x
            grid_y = start_y + line * step_y
            failures.check(abs(x - grid_x) <= step_x / 4 and abs(y - grid_y) <= step_y / 4,
                           f"{label}: {name} at ({x:.1f}, {y:.1f}) is far from its grid point")
        failures.check(dict(mix) == {master: count for master, (count, pins) in SPARE_GROUP.items()},
                       f"{label} holds {dict(mix)}")
        failures.check(all(any(driver[0] == tie for driver in netlist.driver.values()) for tie in ties),
                       f"{label}: a tie cell drives nothing")

    # REACH
    # Every register of the design must have a spare group within one grid pitch in each direction.
    centres = []
    for names in groups.values():
        points = [design.components[name]["location"] for name in names]
        centres.append((sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)))
    farthest = 0.0
    for name, component in design.components.items():
        if component["master"].startswith("sg13g2_sdf") and centres:
            x, y = component["location"]
            nearest = min(max(abs(x - cx) / pitch_x, abs(y - cy) / pitch_y) for cx, cy in centres)
            farthest = max(farthest, nearest)
    spares = sum(len(names) for names in groups.values())
    print(f"spare cells: {len(groups)} groups, {spares} cells with their ties, farthest register {farthest:.2f} pitches away")
    missing = sorted(used - {name for names in groups.values() for name in names})
    failures.check(not missing, f"used spares that are no spares: {missing[:3]}")
    if used:
        per_cell = sum(count for count, pins in SPARE_GROUP.values())
        print(f"spare cells used: {len(used)}; " + ", ".join(
            f"group {line}_{column} {count} used, {per_cell - count} left"
            for (line, column), count in sorted(used_by_group.items())))
    failures.check(centres and farthest <= 1.0, f"a register lies {farthest:.2f} grid pitches from the nearest spare group")


def check_layers(design, settings, failures):
    failures.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                   f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    failures.check("TopMetal2" not in design.special_layers, "the power grid uses TopMetal2")
    pin_layers = {pin["layer"] for pin in design.pins.values()}
    failures.check("TopMetal2" not in pin_layers, "a pin lies on TopMetal2")


def plant(fault, placed):
    """Put one known fault into the placed design, to see the check fail."""
    if fault == "orientation":
        placed.components["vit.u_macro"]["orientation"] = "N"
    elif fault == "pin":
        pin = placed.pins["msc_valid"]
        pin["location"] = (0.0, pin["location"][1])
    elif fault == "chain":
        for net, connections in placed.nets.items():
            if ("PIN", "scan_out[3]") in connections:
                connections.remove(("PIN", "scan_out[3]"))
    elif fault in ("inverter", "enable"):
        pin = "SCD" if fault == "inverter" else "SCE"
        flop = next(name for name, component in placed.components.items()
                    if component["master"].startswith("sg13g2_sdf"))
        for net, connections in placed.nets.items():
            if (flop, pin) in connections:
                connections.remove((flop, pin))
                connections.append(("planted_inverter", "A"))
        placed.components["planted_inverter"] = {"master": "sg13g2_inv_1", "location": None, "orientation": None}
        placed.nets["planted_net"] = [("planted_inverter", "Y"), (flop, pin)]
    elif fault == "blockage":
        placed.blockages = [blockage for blockage in placed.blockages if blockage["partial"]]
    elif fault == "scan-mux":
        # The mux before a spliced flop selects on a tie net in place of scan_en.
        mux = next(name for name in placed.components if re.match(r"spare_\d+_\d+_mux2_2", name)
                   and any((name, "A1") in connections and len(connections) > 1 and not any(
                       pin in ("L_LO", "L_HI") for instance, pin in connections)
                       for connections in placed.nets.values()))
        for net, connections in placed.nets.items():
            if (mux, "S") in connections:
                connections.remove((mux, "S"))
        placed.nets.setdefault("planted_tie", []).extend([("planted_tie_cell", "L_LO"), (mux, "S")])
        placed.components["planted_tie_cell"] = {"master": "sg13g2_tielo", "location": None, "orientation": None}
    elif fault == "spare":
        name = next(name for name in placed.components if re.match(r"spare_\d+_\d+_nand2_2", name))
        for net, connections in placed.nets.items():
            if (name, "B") in connections:
                connections.remove((name, "B"))


def main():
    parser = argparse.ArgumentParser()
    add_arguments(parser)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--plant", choices=["orientation", "pin", "chain", "inverter", "enable", "blockage", "spare",
                                                "scan-mux"])
    parser.add_argument("--used-spares", help="patch table of a metal-only revision: its spare cells count as used")
    parser.add_argument("--scan-cells", help="lines of 'chain flop' that a metal-only revision spliced into the chains")
    arguments = parser.parse_args()

    # OUTLINE AND BARS
    # Both DEFs must have the die and core of the settings, and every bar is read, before any judging.
    settings = load(arguments, LABEL)
    check_outline(settings, arguments.floorplan, LABEL)
    core = check_outline(settings, arguments.placed, LABEL).core
    try:
        bars = Bars(settings, core)
    except SettingsError as error:
        stop(LABEL, error)

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = read_lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef")] +
                           [os.path.join(sram, name) for name in sorted(os.listdir(sram))])
    failures = Failures()

    floorplan = Design(arguments.floorplan)
    check_utilization(floorplan, sizes, core, bars, failures)

    placed = Design(arguments.placed)
    if arguments.plant:
        plant(arguments.plant, placed)
    boxes = macro_boxes(placed, sizes)
    row_boxes = check_macros(boxes, core, bars, failures)
    check_blockages(placed, row_boxes, bars, failures)
    check_pins(placed, bars, failures)
    used = set()
    if arguments.used_spares:
        with open(arguments.used_spares) as handle:
            used = {line.split("\t")[0] for line in handle if line.startswith("spare_")}
    scan_cells = []
    if arguments.scan_cells:
        with open(arguments.scan_cells) as handle:
            scan_cells = [(int(line.split()[0]), line.split()[1]) for line in handle if line.strip()]
    check_chains(placed, failures, scan_cells)
    check_spares(placed, bars, failures, used)
    check_layers(placed, settings, failures)

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        sys.exit(1)
    print("floorplan and scan checks passed")


if __name__ == "__main__":
    main()
