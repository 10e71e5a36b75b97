#!/usr/bin/env python3
"""Open fraction of each clock gate in sign-off's activity runs, with the flops behind it.

A gate's open fraction is the toggle rate of its GCLK pin over that of its CLK pin, in the activity that
sign-off annotates for its power check. The flops behind each gate come from the gate report of the flow
(lp/flow/gate_report.tcl).
"""
import argparse
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\.(CLK|GCLK)\)" \{(\S+) (\S+)\}$')
GATE_ROW = re.compile(r'^(\S+\.u_gate)\s+(\d+)\s+\d+(\s+-?[0-9.]+){6}\s+\S+\s+\S+$')
FREE_ROW = re.compile(r'^core_clk registers: (\d+) free, (\d+) behind (\d+) gates; axi_clk: (\d+) free')


def fail(message):
    print(f"GATE DUTY FAIL: {message}")
    sys.exit(1)


def read_activity(path):
    rates = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        if ".CLK)" not in line and ".GCLK)" not in line:
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line[:120]}")
        gate, pin, rate, _ = match.groups()
        rates.setdefault(gate, {})[pin] = float(rate)
    gates = {}
    for gate, pins in rates.items():
        if "GCLK" not in pins:
            continue
        if not pins.get("CLK"):
            fail(f"{path}: {gate} has no clock activity")
        gates[gate.replace("\\", "")] = pins["GCLK"] / pins["CLK"]
    if not gates:
        fail(f"{path}: no clock gate found")
    return gates


def read_report(path):
    flops = {}
    free = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        match = FREE_ROW.match(line)
        if match:
            free = int(match.group(1)) + int(match.group(4))
        match = GATE_ROW.match(line)
        if match:
            flops[match.group(1).replace("\\", "")] = int(match.group(2))
    if free is None or not flops:
        fail(f"{path}: no gate table")
    return flops, free


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="gate report of the layout")
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "ACTIVITY"))
    parser.add_argument("--rows", type=int, default=0, help="gate rows to print, busiest first; 0 for all")
    args = parser.parse_args()
    flops, free = read_report(args.report)
    runs = [(label, read_activity(path)) for label, path in args.run]
    for label, gates in runs:
        missing = sorted(set(flops) - set(gates))
        if missing:
            fail(f"{label}: no activity for {len(missing)} gates, first {missing[0]}")
    labels = [label for label, _ in runs]
    print(f"{'gate':64s} {'flops':>6s} " + " ".join(f"{label + ' %':>10s}" for label in labels))
    order = sorted(flops, key=lambda gate: -flops[gate] * runs[0][1][gate])
    for gate in order[:args.rows or None]:
        print(f"{gate:64s} {flops[gate]:6d} " + " ".join(f"{100 * gates[gate]:10.2f}" for _, gates in runs))
    total = sum(flops.values())
    print(f"\nflops behind a gate: {total} of {total + free} on both clocks ({100 * total / (total + free):.1f} %), "
          f"{len(flops)} gates")
    for label, gates in runs:
        clocked = sum(flops[gate] * gates[gate] for gate in flops)
        print(f"{label}: gated flops clocked in {100 * clocked / total:.2f} % of their cycles; flops clocked per "
              f"cycle {clocked + free:.0f} of {total + free}")


if __name__ == "__main__":
    main()
