#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"spare_\d+_\d+_")
PHYSICAL = re.compile(r"sg13g2_(decap|fill|antenna)")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
MACRO = re.compile(r"RM_IHPSG13_")
CLOCK_PINS = {"CLK", "A_CLK"}
ROOTS = ("core_clk", "axi_clk")
GROUPS = ["free registers", "gated registers", "clock tree", "SRAM macros", "logic", "spare cells",
          "decap/fill/antenna/tie"]


class InputError(Exception):
    pass


def open_input(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return open(path)


def unescape(name):
    return name.replace("\\", "")


# LEF PIN DIRECTIONS
def read_lef(paths):
    outputs = {}
    for path in paths:
        master = pin = None
        with open_input(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    if words[1] == "OUTPUT":
                        outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    if not outputs:
        raise InputError("no MACRO in the LEF files")
    return outputs


def default_lefs():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    return ([os.path.join(flow, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
            + sorted(glob.glob(os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef"))))


# DEF
def read_def(path):
    masters = {}
    port_direction = {}
    nets = {}
    section = None
    statement = None
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            head = text.split(None, 1)[0]
            if section is None:
                if head in ("COMPONENTS", "PINS", "NETS"):
                    section = head
                elif head == "SPECIALNETS":
                    section = "skip"
                continue
            if head == "END":
                section = None
                statement = None
                continue
            if section == "skip":
                continue

            if section == "COMPONENTS":
                if head == "-":
                    words = text.split()
                    if len(words) < 3:
                        raise InputError(f"{path}:{number}: unparsed component line: {text}")
                    masters[unescape(words[1])] = words[2]
                    statement = not text.endswith(";")
                elif statement and head == "+":
                    statement = not text.endswith(";")
                else:
                    raise InputError(f"{path}:{number}: unparsed component line: {text}")
                continue

            if section == "PINS":
                if head == "-":
                    statement = unescape(text.split()[1])
                match = re.search(r"\+ DIRECTION (\w+)", text)
                if match and statement:
                    port_direction[statement] = match.group(1)
                if head not in ("-", "+"):
                    raise InputError(f"{path}:{number}: unparsed pin line: {text}")
                continue

            # NETS
            # A net's connections come first, and its routing follows up to the semicolon.
            if head not in ("-", "(", "+", "NEW", ";"):
                raise InputError(f"{path}:{number}: unparsed net line: {text}")
            if head == "-":
                words = text.split()
                statement = [unescape(words[1]), [], True]
                nets[statement[0]] = statement[1]
                words = words[2:]
            elif statement is None:
                raise InputError(f"{path}:{number}: unparsed net line: {text}")
            elif statement[2] and head != "+" and head != "NEW":
                words = text.split()
            else:
                words = []
                statement[2] = False
            index = 0
            while statement[2] and index < len(words):
                word = words[index]
                if word == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        raise InputError(f"{path}:{number}: unparsed net connection: {text}")
                    statement[1].append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                elif word in ("+", ";"):
                    statement[2] = False
                else:
                    raise InputError(f"{path}:{number}: unparsed net line: {text}")
            if text.endswith(";"):
                statement = None
    if not masters or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return masters, port_direction, nets


# POWER TABLE
def read_power(path):
    power = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
            power[fields[0]] = (fields[1], *values)
    if not power:
        raise InputError(f"{path}: no instance")
    return power


class Design:
    def __init__(self, def_path, power_path, outputs):
        self.masters, self.port_direction, self.nets = read_def(def_path)
        self.power = read_power(power_path)
        self.outputs = outputs
        missing = [name for name in self.masters if name not in self.power]
        extra = [name for name in self.power if name not in self.masters]
        if missing or extra:
            raise InputError(f"{power_path} and {def_path} differ: {len(missing)} instances without power "
                             f"(e.g. {missing[:3]}), {len(extra)} without a component (e.g. {extra[:3]})")
        for name, master in self.masters.items():
            if master not in outputs:
                raise InputError(f"{def_path}: {name} is a {master}, which no LEF file describes")
            if self.power[name][0] != master:
                raise InputError(f"{name} is a {master} in the DEF and a {self.power[name][0]} in the power table")
        self.connect()
        self.trace_clocks()
        self.classify()
        self.assign_units()
        self.share_clock()

    # CONNECTIVITY
    def connect(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.pin_net = defaultdict(dict)
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if self.port_direction.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                    continue
                if instance not in self.masters:
                    raise InputError(f"net {net} names an unknown instance {instance}")
                self.pin_net[instance][pin] = net
                if pin in self.outputs[self.masters[instance]]:
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))

    # CLOCK TREES
    # Walk forward from each root through buffers, inverters and the gates' GCLK. Every clock pin must be
    # reached this way, and nothing else may hang on a clock net.
    def trace_clocks(self):
        self.clock_cells = {}
        self.clock_sink = {}
        self.clock_children = defaultdict(list)
        self.clock_net_of = {}
        for root in ROOTS:
            nets = [net for net, (instance, pin) in self.driver.items() if instance == "PIN" and pin == root]
            if len(nets) != 1:
                raise InputError(f"clock root {root}: {len(nets)} nets")
            stack = [(nets[0], root, None)]
            while stack:
                net, parent, gate = stack.pop()
                for instance, pin in self.sinks[net]:
                    if instance == "PIN":
                        raise InputError(f"clock net {net} reaches port {pin}")
                    master = self.masters[instance]
                    if CLOCK_BUFFER.match(master) and not SPARE.match(instance):
                        out = self.pin_net[instance].get("Y") or self.pin_net[instance].get("X")
                        self.clock_cells[instance] = (root, gate)
                        self.clock_children[parent].append(instance)
                        if out:
                            stack.append((out, instance, gate))
                    elif CLOCK_GATE.match(master) and pin == "CLK":
                        if gate:
                            raise InputError(f"clock gate {instance} sits behind gate {gate}")
                        self.clock_cells[instance] = (root, instance)
                        self.clock_children[parent].append(instance)
                        stack.append((self.pin_net[instance]["GCLK"], instance, instance))
                    elif pin in CLOCK_PINS:
                        self.clock_sink[instance] = (root, gate, parent)
                        self.clock_children[parent].append(instance)
                        self.clock_net_of[instance] = net
                    else:
                        raise InputError(f"clock net {net} reaches {instance}/{pin} ({master})")
        for instance, master in self.masters.items():
            for pin in CLOCK_PINS:
                reached = instance in self.clock_sink or instance in self.clock_cells
                if pin in self.pin_net[instance] and not reached:
                    raise InputError(f"clock pin {instance}/{pin} is not reached from {' or '.join(ROOTS)}")

    # GROUPS
    def classify(self):
        self.group = {}
        self.gates = sorted(name for name, master in self.masters.items() if CLOCK_GATE.match(master))
        for instance, master in self.masters.items():
            if SPARE.match(instance):
                group = "spare cells"
            elif PHYSICAL.match(master) or TIE.match(master):
                group = "decap/fill/antenna/tie"
            elif MACRO.match(master):
                group = "SRAM macros"
            elif instance in self.clock_cells:
                group = "clock tree"
            elif instance in self.clock_sink:
                group = "gated registers" if self.clock_sink[instance][1] else "free registers"
            else:
                group = "logic"
            self.group[instance] = group

    # UNITS
    # A unit is the first level of the hierarchy, or the second where registers sit below it (the acquisition,
    # estimator and FAC units). Anonymous logic goes to the unit that its fan-out cone loads most, each fan-out
    # weighing equally at every level, or to the unit that drives it where the cone ends only at ports.
    def assign_units(self):
        wrappers = {gate.rsplit(".", 1)[0] for gate in self.gates}
        containers = set()
        for instance, group in self.group.items():
            if group.endswith("registers"):
                levels = instance.split(".")[:-1]
                if len(levels) >= 2 and levels[1].startswith("u_") and ".".join(levels[:2]) not in wrappers:
                    containers.add(".".join(levels[:2]))
        self.unit = {}
        for instance, group in self.group.items():
            if group in ("spare cells", "decap/fill/antenna/tie"):
                continue
            levels = instance.split(".")[:-1]
            if not levels:
                continue
            path = ".".join(levels[:2])
            self.unit[instance] = path if path in containers else levels[0]

        logic = [name for name, group in self.group.items() if group == "logic" and name not in self.unit]
        forward = self.cone(logic, lambda name: [sink for net in self.output_nets(name)
                                                 for sink, _ in self.sinks[net] if sink != "PIN"])
        backward = self.cone(logic, lambda name: [self.driver[net][0] for net in self.input_nets(name)
                                                  if net in self.driver and self.driver[net][0] != "PIN"])
        for name in logic:
            weights = forward[name] or backward[name]
            self.unit[name] = max(sorted(weights), key=weights.get) if weights else "(top)"

    def output_nets(self, name):
        outputs = self.outputs[self.masters[name]]
        return [net for pin, net in self.pin_net[name].items() if pin in outputs]

    def input_nets(self, name):
        outputs = self.outputs[self.masters[name]]
        return [net for pin, net in self.pin_net[name].items() if pin not in outputs]

    def cone(self, cells, neighbours):
        inside = set(cells)
        weights = {}
        visiting = set()
        for start in cells:
            if start in weights:
                continue
            stack = [(start, False)]
            while stack:
                name, ready = stack.pop()
                if name in weights or (name in visiting and not ready):
                    continue
                near = neighbours(name)
                if not ready:
                    visiting.add(name)
                    stack.append((name, True))
                    stack.extend((other, False) for other in near if other in inside and other not in weights)
                    continue
                total = defaultdict(float)
                count = 0
                for other in near:
                    if other in inside:
                        # a loop through logic counts nothing for the cell that closes it
                        share = weights.get(other, {})
                    elif other in self.unit:
                        share = {self.unit[other]: 1.0}
                    else:
                        continue
                    if share:
                        count += 1
                        for unit, value in share.items():
                            total[unit] += value
                weights[name] = {unit: value / count for unit, value in total.items()} if count else {}
        return weights

    # CLOCK SHARES
    # Each clock cell's power is split over the units of the clock pins below it.
    def share_clock(self):
        self.below = {}
        order = []
        stack = list(ROOTS)
        while stack:
            node = stack.pop()
            order.append(node)
            stack.extend(child for child in self.clock_children[node] if child in self.clock_cells)
        for node in reversed(order):
            count = defaultdict(int)
            for child in self.clock_children[node]:
                if child in self.clock_cells:
                    for unit, value in self.below[child].items():
                        count[unit] += value
                else:
                    count[self.owner(child)] += 1
            self.below[node] = count

    def owner(self, instance):
        if self.group[instance] == "spare cells":
            return "spare cells"
        return self.unit.get(instance, "(top)")

    def total(self, instance):
        return self.power[instance][4] * 1e3

    # REPORTS
    def by_unit(self):
        table = defaultdict(lambda: {column: [0, 0.0] for column in ("registers", "logic", "clock", "SRAM")})
        other = defaultdict(lambda: [0, 0.0])
        for instance, group in self.group.items():
            power = self.total(instance)
            if group == "clock tree":
                below = self.below[instance]
                sinks = sum(below.values())
                for unit, value in below.items():
                    table[unit]["clock"][0] += value / sinks
                    table[unit]["clock"][1] += power * value / sinks
                continue
            if group.endswith("registers"):
                column = "registers"
            elif group == "logic":
                column = "logic"
            elif group == "SRAM macros":
                column = "SRAM"
            else:
                other[group][0] += 1
                other[group][1] += power
                continue
            table[self.unit.get(instance, "(top)")][column][0] += 1
            table[self.unit.get(instance, "(top)")][column][1] += power
        return table, other

    def by_group(self):
        table = {group: [0, 0.0] for group in GROUPS}
        for instance, group in self.group.items():
            table[group][0] += 1
            table[group][1] += self.total(instance)
        leakage = sum(values[3] for values in self.power.values()) * 1e3
        return table, leakage

    def gate_table(self):
        rows = []
        for gate in self.gates:
            registers = sum(1 for sink in self.clock_sink.values() if sink[1] == gate)
            tree = sum(self.total(cell) for cell, (_, behind) in self.clock_cells.items() if behind == gate)
            power = sum(self.total(name) for name, sink in self.clock_sink.items() if sink[1] == gate)
            rows.append((gate, registers, power, tree))
        return rows

    def register_rows(self):
        for instance, (root, gate, _) in sorted(self.clock_sink.items()):
            if MACRO.match(self.masters[instance]):
                continue
            net = self.clock_net_of[instance]
            leaf = self.driver[net][0]
            fanout = len(self.sinks[net])
            _, internal, switching, leakage, total = self.power[instance]
            leaf_power = self.total(leaf) if leaf in self.clock_cells else 0.0
            yield (instance, self.masters[instance], self.owner(instance), register_group(instance),
                   load_kind(instance), root, gate or "", leaf, fanout, internal * 1e3, switching * 1e3,
                   leakage * 1e3, total * 1e3, leaf_power / fanout)


# Synthesis names a register with a hold branch $_DFFE_ or $_SDFFE_, and one that it writes every cycle
# $_DFF_ or $_SDFF_.
def load_kind(instance):
    match = re.search(r"\$_S?DFF(C?E)?_", instance)
    if not match:
        return "unknown"
    return "enable" if match.group(1) else "every"


def register_group(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


# TABLES
def print_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for index, row in enumerate(cells):
        print("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
        if index == 0:
            print("  ".join("-" * width for width in widths))


def unit_order(name):
    return (name.startswith("("), name == "spare cells", name)


def report(designs):
    print("POWER BY UNIT")
    print("Registers and logic are whole cells of the unit. Clock is each clock cell's power shared over the")
    print("clock pins below it, so the clock count is a share of cells. SRAM is the macro of a wrapper.")
    for label, design in designs:
        table, other = design.by_unit()
        total_mw = sum(design.total(name) for name in design.group)
        print()
        print(f"{label}: {total_mw:.2f} mW in {len(design.group)} instances")
        rows = []
        for unit in sorted(table, key=unit_order):
            entry = table[unit]
            unit_total = entry["registers"][1] + entry["logic"][1] + entry["clock"][1] + entry["SRAM"][1]
            rows.append([unit, entry["registers"][0], f"{entry['registers'][1]:.3f}", entry["logic"][0],
                         f"{entry['logic'][1]:.3f}", f"{entry['clock'][0]:.1f}", f"{entry['clock'][1]:.3f}",
                         f"{entry['SRAM'][1]:.3f}", f"{unit_total:.3f}"])
        for group, (count, power) in sorted(other.items()):
            rows.append([f"({group}, no unit)", "", "", "", "", "", "", "", f"{power:.3f}"])
        sums = [sum(float(row[column] or 0) for row in rows) for column in range(1, 9)]
        rows.append(["total", int(sums[0]), f"{sums[1]:.3f}", int(sums[2]), f"{sums[3]:.3f}", f"{sums[4]:.1f}",
                     f"{sums[5]:.3f}", f"{sums[6]:.3f}", f"{sums[7]:.3f}"])
        print_table(["unit", "regs", "regs mW", "logic", "logic mW", "clock", "clock mW", "SRAM mW", "total mW"],
                    rows)

    print()
    print("POWER BY GROUP")
    tables = [(label, *design.by_group()) for label, design in designs]
    header = ["group"]
    for label, _, _ in tables:
        header += [f"{label} cells", f"{label} mW"]
    rows = []
    for group in GROUPS:
        row = [group]
        for _, table, _ in tables:
            row += [table[group][0], f"{table[group][1]:.3f}"]
        rows.append(row)
    row = ["total"]
    for _, table, _ in tables:
        row += [sum(count for count, _ in table.values()), f"{sum(power for _, power in table.values()):.3f}"]
    rows.append(row)
    row = ["leakage (in the above)"]
    for _, _, leakage in tables:
        row += ["", f"{leakage:.3f}"]
    rows.append(row)
    print_table(header, rows)

    print()
    print("CLOCK GATES")
    print("Registers behind each gate, their power, and the power of the gate's own subtree (gate included).")
    for label, design in designs:
        print()
        print(label)
        rows = [[gate, count, f"{power:.3f}", f"{tree:.3f}"] for gate, count, power, tree in design.gate_table()]
        print_table(["gate", "registers", "registers mW", "subtree mW"], rows)


def main():
    parser = argparse.ArgumentParser(description="Power of a routed revision by unit and by group.")
    parser.add_argument("--revision", nargs=3, action="append", required=True, metavar=("LABEL", "POWER", "DEF"),
                        help="a label, sign-off's power/instances.tsv and the layout's DEF")
    parser.add_argument("--lef", action="append", help="LEF files for pin directions (default: the kit's)")
    parser.add_argument("--registers", metavar="TSV", help="also write one line per register, for the duty report")
    args = parser.parse_args()

    try:
        outputs = read_lef(args.lef or default_lefs())
        designs = [(label, Design(def_path, power_path, outputs)) for label, power_path, def_path in args.revision]
    except InputError as error:
        print(f"POWER GROUPS FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    report(designs)

    if args.registers:
        with open(args.registers, "w") as handle:
            handle.write("revision\tinstance\tcell\tunit\tgroup\tload\troot\tgate\tleaf\tleaf_fanout\tinternal_mw\t"
                         "switching_mw\tleakage_mw\ttotal_mw\tleaf_share_mw\n")
            for label, design in designs:
                for row in design.register_rows():
                    handle.write("\t".join([label] + [f"{value:.6g}" if isinstance(value, float) else str(value)
                                                      for value in row]) + "\n")


if __name__ == "__main__":
    main()
