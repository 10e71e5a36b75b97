#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

DUTY_BINS = [("below 5%", lambda duty: duty < 0.05), ("below 20%", lambda duty: duty < 0.20),
             ("above 50%", lambda duty: duty > 0.50)]
FINE_MINIMUM = 8
FINE_LIMIT = 0.20
EVERY_CYCLE = 0.95
TOP = 40


class InputError(Exception):
    pass


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None


# REGISTERS
def read_registers(path, revision):
    groups = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            row = dict(zip(header, fields))
            if row["revision"] != revision or row["unit"] == "spare cells":
                continue
            group = groups.setdefault(row["group"], {"unit": row["unit"], "root": row["root"], "gates": set(),
                                                    "loads": set(), "flops": [], "internal": 0.0, "total": 0.0,
                                                    "leaf": 0.0})
            group["flops"].append(row["instance"])
            group["loads"].add(row["load"])
            group["gates"].add(row["gate"])
            group["internal"] += float(row["internal_mw"])
            group["total"] += float(row["total_mw"])
            group["leaf"] += float(row["leaf_share_mw"])
    if not groups:
        raise InputError(f"{path}: no register of revision {revision}")
    return groups


# ACTIVITY ANNOTATION
def read_activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def read_window(path):
    window = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"\s*(\w+)\s*=\s*([-\d.]+)\s*", line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            window[match.group(1)] = float(match.group(2))
    if "from_ns" not in window or "to_ns" not in window:
        raise InputError(f"{path}: no from_ns or to_ns")
    return window["from_ns"], window["to_ns"]


# VCD
# A register changes at most once a cycle, right after its edge, so a group loads a new value in exactly the
# time steps at which one of its variables ends with a value other than the one it had before.
class Variable:
    def __init__(self, group, element, declared, width):
        self.group = group
        self.element = element
        left, right = (int(value) for value in declared.strip("[]").split(":")) if declared else (width - 1, 0)
        self.lowest = min(left, right)
        self.highest = max(left, right)
        self.ascending = left < right

    def index(self, position):
        return self.highest - position if self.ascending else self.lowest + position


def read_vcd(path, groups, units, scope, clock, gates, slices, window, counters=()):
    wanted = defaultdict(list)
    for group in groups:
        where, base = group.rsplit(".", 1) if "." in group else ("", group)
        wanted[(scope + "." + where).rstrip("."), base].append(group)
    gate_clocks = {f"{scope}.{gate.rsplit('.', 1)[0]}.gated_clk": gate for gate in gates}

    variables = defaultdict(list)
    watched = {}
    clock_id = None
    scale = None
    stack = []
    handle = open_input(path)
    number = 0
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(handle).strip()
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise InputError(f"{path}:{number}: unparsed timescale: {line.rstrip()}")
            units_ns = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}
            scale = int(match.group(1)) * units_ns[match.group(2)]
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            if len(words) < 6:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            width, code, name = int(words[2]), words[3], words[4]
            where = ".".join(stack)
            full = where + "." + name
            if full == clock:
                clock_id = code
            if full in gate_clocks:
                watched[code] = gate_clocks[full]
            declared = words[5] if words[5].startswith("[") else None
            match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", name)
            element = tuple(int(index) for index in re.findall(r"\d+", match.group(2)))
            for group in wanted.get((where, match.group(1)), []):
                variables[code].append(Variable(group, element, declared, width))
        elif words[0] == "$enddefinitions":
            break
    if clock_id is None or scale is None:
        raise InputError(f"{path}: no timescale or no variable {clock}")
    start, end = (value / scale for value in window) if window else (-1, float("inf"))

    settled = {}
    latest = {}
    level = {}
    loads = defaultdict(int)
    unit_loads = defaultdict(int)
    slice_loads = defaultdict(int)
    edges = defaultdict(int)
    cycles = 0
    time = 0
    for number, line in enumerate(handle, number + 1):
        head = line[:1]
        if head == "#":
            if start < time <= end:
                changed = set()
                changed_slices = set()
                for code, value in latest.items():
                    before = settled.get(code)
                    if before is None or before == value:
                        continue
                    for variable in variables[code]:
                        changed.add(variable.group)
                        width = slices.get(variable.group)
                        if not width or variable.element:
                            continue
                        rest = to_int(before) ^ to_int(value)
                        while rest:
                            position = (rest & -rest).bit_length() - 1
                            changed_slices.add((variable.group, variable.index(position) // width))
                            rest &= rest - 1
                for group in changed:
                    loads[group] += 1
                for unit in {units[group] for group in changed if group not in counters}:
                    unit_loads[unit] += 1
                for key in changed_slices:
                    slice_loads[key] += 1
            settled.update(latest)
            latest = {}
            time = int(line[1:])
            continue
        if head in ("0", "1", "x", "z", "X", "Z"):
            code = line[1:].strip()
            value = head
        elif head in ("b", "B"):
            words = line[1:].split()
            if len(words) != 2:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            value, code = words
        elif head in ("r", "R", "$", "") or not line.strip():
            continue
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
        if code == clock_id or code in watched:
            if value == "1" and level.get(code) == "0" and start < time <= end:
                if code == clock_id:
                    cycles += 1
                if code in watched:
                    edges[watched[code]] += 1
            level[code] = value
        if code in variables:
            latest[code] = value
    handle.close()
    if not cycles:
        raise InputError(f"{path}: no rising edge of {clock} in the window")
    found = {variable.group for entries in variables.values() for variable in entries}
    return {"cycles": cycles, "loads": loads, "unit_loads": unit_loads, "slice_loads": slice_loads,
            "gate_edges": edges, "found": found}


def to_int(value):
    return int(value.translate(str.maketrans("xzXZ", "0000")), 2)


# RTL WRITE COUNTS
# Line coverage counts how often each block of an always_ff ran. The innermost block around an assignment
# to a register counts the cycles in which the register was written, its reset included. Generate loops
# share one counter per source line, so a group inside one is given the mean over its copies.
def read_coverage(path):
    points = defaultdict(list)
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            match = re.fullmatch(r"C '(.*)' (\d+)", line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
            if fields.get("t") not in ("line", "branch") or fields.get("o", "").startswith("cond"):
                continue
            if "S" not in fields:
                continue
            lines = set()
            for part in fields["S"].split(","):
                first, _, last = part.partition("-")
                lines.update(range(int(first), int(last or first) + 1))
            points[fields["h"]].append((fields["f"], frozenset(lines), int(match.group(2))))
    if not points:
        raise InputError(f"{path}: no line coverage")
    return points


def write_counts(groups, points, scope):
    sources = {}
    counts = {}
    for name in groups:
        levels = name.split(".")
        base = levels.pop()
        depth = len(levels)
        while depth and f"{scope}.{'.'.join(levels[:depth])}" not in points:
            depth -= 1
        instance = f"{scope}.{'.'.join(levels[:depth])}".rstrip(".")
        if instance not in points:
            continue
        path = points[instance][0][0]
        if path not in sources:
            with open_input(path) as handle:
                sources[path] = handle.read().split("\n")
        index = r"\s*(?:\[(?:[^\[\]]|\[[^\]]*\])*\]\s*)*"
        pattern = re.compile(r"^\s*(?:\w+\s*:\s*)?(?:(?:else|begin)\s+)*(?:if\s*\(.*\)\s*)?(?:"
                             + re.escape(base) + index + r"|\{[^}]*\b" + re.escape(base) + r"\b[^}]*\}\s*)<=")
        chosen = set()
        for number, text in enumerate(sources[path], 1):
            if not pattern.match(text):
                continue
            around = [point for point in points[instance] if number in point[1]]
            if not around:
                chosen = None
                break
            chosen.add(min(around, key=lambda point: len(point[1])))
        if chosen:
            copies = re.sub(r"\[\d+\]", "[]", ".".join(levels[depth:]))
            counts[name] = (sum(point[2] for point in chosen), (instance, copies, base))
    shared = defaultdict(int)
    for _, key in counts.values():
        shared[key] += 1
    return {name: (count / shared[key], shared[key] > 1) for name, (count, key) in counts.items()}


# TABLES
def print_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    for index, row in enumerate(cells):
        print("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
        if index == 0:
            print("  ".join("-" * width for width in widths))


def percent(value):
    return "" if value is None else f"{100 * value:.2f}"


def short_gate(gate):
    return ".".join(gate.split(".")[-3:-1]) if gate else ""


# CLOCK FRACTIONS
# A group's clock runs in a fraction of the core cycles: 1 on the free core clock, 0.5 on the AXI clock, and
# the gate's open fraction behind a gate. A fine gate brings that down to the load duty.
def clock_fraction(group, rates, period_ns, gate_edges, cycles):
    if group["root"] == "axi_clk":
        return 0.5
    gate = next(iter(group["gates"]))
    if not gate:
        return 1.0
    if gate_edges is not None:
        return gate_edges.get(gate, 0) / cycles
    edges = [rates[flop + ".CLK"] / 2 * period_ns * 1e-9 for flop in group["flops"] if flop + ".CLK" in rates]
    if not edges:
        raise InputError(f"no clock activity for the registers of {gate}")
    return sum(edges) / len(edges)


def fine_saving(power, duty, fraction, gate_mw):
    if fraction <= 0:
        return 0.0
    return power * max(fraction - duty, 0.0) / fraction - gate_mw


def measure(name, run, counts):
    cycles = run["cycles"]
    changes = run["loads"][name] / cycles
    if name in counts:
        count, shared = counts[name]
        return changes, min(count / cycles, 1.0), "~" if shared else ""
    return changes, changes, "vc"


def main():
    parser = argparse.ArgumentParser(description="Load duty of register groups from RTL simulation.")
    parser.add_argument("--registers", required=True, help="register table written by power_groups.py")
    parser.add_argument("--revision", default="eco")
    parser.add_argument("--workload", nargs=2, required=True, metavar=("VCD", "COVERAGE"),
                        help="VCD and line coverage of the workload run")
    parser.add_argument("--idle", nargs=2, metavar=("VCD", "COVERAGE"), help="the same for the idle run")
    parser.add_argument("--idle-window", help="the idle case's window.toml (from_ns, to_ns)")
    parser.add_argument("--activity", required=True, help="sign-off's activity annotation of the workload run")
    parser.add_argument("--period", type=float, default=8.474, help="core period of the power run (ns)")
    parser.add_argument("--scope", default="sardinia_fac_tb.dut")
    parser.add_argument("--clock", default="sardinia_fac_tb.core_clk")
    parser.add_argument("--gate-mw", type=float, default=0.0026, help="power of one gate cell on the free clock")
    parser.add_argument("--slice", action="append", default=[], metavar="GROUP=BITS",
                        help="also gate GROUP in banks of BITS flops")
    parser.add_argument("--counter", action="append", default=[], metavar="GROUP",
                        help="a free-running group whose changes do not keep its unit's coarse gate open")
    args = parser.parse_args()

    try:
        slices = {}
        for entry in args.slice:
            group, _, width = entry.partition("=")
            if not width.isdigit():
                raise InputError(f"--slice {entry}: expected GROUP=BITS")
            slices[group] = int(width)
        groups = read_registers(args.registers, args.revision)
        units = {name: group["unit"] for name, group in groups.items()}
        gates = sorted({gate for group in groups.values() for gate in group["gates"] if gate})
        rates = read_activity(args.activity)
        runs = {}
        window = None
        for label, files in [("workload", args.workload), ("idle", args.idle)]:
            if not files:
                continue
            if label == "idle" and args.idle_window:
                window = read_window(args.idle_window)
            runs[label] = read_vcd(files[0], groups, units, args.scope, args.clock, gates, slices, window,
                                   set(args.counter))
            runs[label]["counts"] = write_counts(groups, read_coverage(files[1]), args.scope)
            missing = sorted(set(groups) - runs[label]["found"])
            if missing:
                raise InputError(f"{len(missing)} register groups have no variable in {files[0]}: "
                                 f"{', '.join(missing[:10])}")
    except InputError as error:
        print(f"LOAD DUTY FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    # DUTY PER GROUP
    workload = runs["workload"]
    idle = runs.get("idle")
    for name, group in groups.items():
        group["load"] = group["loads"].pop() if len(group["loads"]) == 1 else "mixed"
        gate = next(iter(group["gates"]))
        group["clock"] = "axi" if group["root"] == "axi_clk" else (short_gate(gate) or "free")
        group["bound"] = max(rates.get(flop + ".Q", 0.0) for flop in group["flops"]) * args.period * 1e-9
        group["clocked"] = group["internal"] + group["leaf"]
        for label, run in runs.items():
            group[label + "_change"], group[label], group[label + "_source"] = measure(name, run, run["counts"])
            group[label + "_fraction"] = clock_fraction(group, rates, args.period,
                                                        None if label == "workload" else run["gate_edges"],
                                                        run["cycles"])

    print(f"LOAD DUTY ({args.revision}, {len(groups)} register groups, "
          f"{sum(len(group['flops']) for group in groups.values())} flops)")
    for label, run in runs.items():
        exact = sum(1 for name in groups if name in run["counts"] and not run["counts"][name][1])
        shared = sum(1 for name in groups if name in run["counts"] and run["counts"][name][1])
        print(f"{label}: {run['cycles']} core cycles; write duty from line coverage for {exact} groups, "
              f"a mean over generate copies for {shared}, value changes only for {len(groups) - exact - shared}")
    print()
    print(f"TOP {TOP} GROUPS BY REGISTER POWER")
    print("clocked: the flops' internal power, almost all of it at the clock pin, and their share of the leaf")
    print("buffers. clk: cycles in which the group's clock runs. bound: the busiest Q in sign-off's annotation.")
    print("change: cycles in which the group's value changes. write: cycles in which the RTL writes the group")
    print("(~ a mean over generate copies, vc where only value changes were counted). All per core cycle.")
    rows = []
    ranked = sorted(groups, key=lambda name: -groups[name]["total"])
    for name in ranked[:TOP]:
        group = groups[name]
        row = [name, len(group["flops"]), group["clock"], group["load"], f"{group['total']:.3f}",
               f"{group['clocked']:.3f}", percent(group["workload_fraction"]), percent(group["bound"]),
               percent(group["workload_change"]), percent(group["workload"]) + group["workload_source"]]
        if idle:
            row += [percent(group["idle_change"]), percent(group["idle"]) + group["idle_source"]]
        rows.append(row)
    header = ["group", "flops", "clock", "load", "regs mW", "clocked mW", "clk %", "bound %", "change %", "write %"]
    if idle:
        header += ["idle change %", "idle write %"]
    print_table(header, rows)

    print()
    print("REGISTER POWER BY DUTY (write duty, or value changes where marked vc)")
    print("The power is the groups' power in the workload's power run in every column, for the idle run too.")
    rows = []
    for label, test in DUTY_BINS:
        row = [label]
        for run in runs:
            chosen = [group for group in groups.values() if test(group[run])]
            row += [len(chosen), sum(len(group["flops"]) for group in chosen),
                    f"{sum(group['total'] for group in chosen):.3f}",
                    f"{sum(group['total'] for group in groups.values() if test(group[run + '_change'])):.3f}"]
        rows.append(row)
    row = ["all"]
    for _ in runs:
        row += [len(groups), sum(len(group["flops"]) for group in groups.values()),
                f"{sum(group['total'] for group in groups.values()):.3f}", ""]
    rows.append(row)
    header = ["duty"]
    for run in runs:
        header += [f"{run} groups", f"{run} flops", f"{run} regs mW", f"{run} by change mW"]
    print_table(header, rows)

    # FINE GATES
    print()
    print(f"FINE GATES: banks of {FINE_MINIMUM} or more flops with a write duty below {100 * FINE_LIMIT:.0f}% "
          "(where marked vc, a hold branch and a value-change duty below it)")
    print(f"saving = clocked x (1 - duty / clk) - {args.gate_mw} mW a gate")
    for run_label, run in runs.items():
        rows = []
        total = 0.0
        for name in ranked:
            group = groups[name]
            fraction = group[run_label + "_fraction"]
            clocked = group["clocked"] * fraction / group["workload_fraction"] if group["workload_fraction"] else 0.0
            if len(group["flops"]) < FINE_MINIMUM:
                continue
            if group[run_label + "_source"] == "vc" and group["load"] != "enable":
                continue
            if name in slices:
                width = slices[name]
                count = (len(group["flops"]) + width - 1) // width
                busiest = max(run["slice_loads"][name, index] for index in range(count)) / run["cycles"]
                saving = sum(fine_saving(clocked * min(width, len(group["flops"]) - index * width)
                                         / len(group["flops"]),
                                         run["slice_loads"][name, index] / run["cycles"], fraction, args.gate_mw)
                             for index in range(count))
                label = f"{name} ({count} banks of {width}, busiest bank)"
                duty, source = busiest, "vc"
            else:
                duty, source = group[run_label], group[run_label + "_source"]
                if duty >= FINE_LIMIT:
                    continue
                saving = fine_saving(clocked, duty, fraction, args.gate_mw)
                label = name
            if saving > 0:
                rows.append([label, len(group["flops"]), group["clock"], f"{clocked:.3f}", percent(fraction),
                             percent(duty) + source, f"{saving:.3f}"])
                total += saving
        print()
        print(f"{run_label}: {len(rows)} banks, {total:.3f} mW")
        print_table(["bank", "flops", "clock", "clocked mW", "clk %", "duty %", "saving mW"], rows)

    # WRITTEN EVERY CYCLE
    print()
    print(f"WRITTEN IN EVERY CYCLE THAT THEIR CLOCK RUNS, VALUE CHANGES BELOW {100 * FINE_LIMIT:.0f}% "
          f"({FINE_MINIMUM} or more flops)")
    print("These have no load condition. A gate would need the stream's valid, where no port can see the difference.")
    for run_label in runs:
        chosen = []
        for name in ranked:
            group = groups[name]
            fraction = group[run_label + "_fraction"]
            if len(group["flops"]) < FINE_MINIMUM or fraction <= 0 or group[run_label + "_source"] == "vc":
                continue
            if group[run_label] >= EVERY_CYCLE * fraction and group[run_label + "_change"] < FINE_LIMIT:
                chosen.append((name, group["clocked"] * fraction / group["workload_fraction"]))
        print()
        print(f"{run_label}: {len(chosen)} groups, {sum(len(groups[name]['flops']) for name, _ in chosen)} flops, "
              f"{sum(clocked for _, clocked in chosen):.3f} mW clocked; the largest:")
        print_table(["group", "flops", "clock", "clocked mW", "change %"],
                    [[name, len(groups[name]["flops"]), groups[name]["clock"], f"{clocked:.3f}",
                      percent(groups[name][run_label + "_change"])] for name, clocked in chosen[:12]])

    # COARSE GATES IN IDLE
    if idle:
        print()
        print("COARSE GATES IN IDLE: one gate a unit over its free registers, open in the cycles in which any")
        print("register of the unit changes value (a lower bound of the cycles with something in flight)")
        if args.counter:
            print(f"Changes of {', '.join(args.counter)} are left out of its unit's duty.")
        rows = []
        total = 0.0
        by_unit = defaultdict(list)
        for group in groups.values():
            by_unit[group["unit"]].append(group)
        for unit in sorted(by_unit):
            duty = idle["unit_loads"][unit] / idle["cycles"]
            free = [group for group in by_unit[unit] if group["clock"] in ("free", "axi")]
            clocked = sum(group["clocked"] for group in free)
            written = max((group["idle"] for group in by_unit[unit] if group["load"] == "enable"), default=0.0)
            saving = sum(fine_saving(group["clocked"], duty, group["idle_fraction"], 0.0) for group in free)
            saving = max(saving - args.gate_mw * len({group["clock"] for group in free}), 0.0)
            gated = sum(group["clocked"] * group["idle_fraction"] / group["workload_fraction"]
                        for group in by_unit[unit] if group not in free and group["workload_fraction"])
            rows.append([unit, sum(len(group["flops"]) for group in free), f"{clocked:.3f}", percent(duty),
                         percent(written), f"{saving:.3f}", f"{gated:.3f}"])
            total += saving
        print_table(["unit", "free flops", "clocked mW", "idle change %", "busiest write %", "saving mW",
                     "gated now mW"], rows)
        print(f"total {total:.3f} mW")


if __name__ == "__main__":
    main()
