#!/usr/bin/env python3
import argparse
import re
import sys

# Detailed routing starts only from a global route without overflow, whose setup slack lies within this
# much of the target. Hold must be met.
SETUP_FLOOR = -0.15
HOLD_FLOOR = 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    arguments = parser.parse_args()
    try:
        text = open(arguments.log).read()
    except OSError as error:
        sys.exit(f"ROUTE GATE FAIL: {error}")

    # The router reports overflow against the capacity after the layer adjustments. Edges that still have
    # free tracks (GRT-9010) are no real overflow, edges short of tracks (GRT-9038) are.
    overflow = []
    for line in text.splitlines():
        free = re.search(r"GRT-9010\].* all have free tracks", line)
        short = re.search(r"GRT-9038\] Overflow: \d+ tracks on \d+ gcell edges, (\d+) edges short", line)
        if free:
            overflow.append(0)
        elif short:
            overflow.append(int(short.group(1)))
    timing = text.split("global route timing", 1)
    setup = re.findall(r"worst slack max (-?[0-9.]+)", timing[-1]) if len(timing) == 2 else []
    hold = re.findall(r"worst slack min (-?[0-9.]+)", timing[-1]) if len(timing) == 2 else []
    tns = re.findall(r"tns max (-?[0-9.]+)", timing[-1]) if len(timing) == 2 else []
    if not overflow or not setup or not hold or not tns:
        sys.exit(f"ROUTE GATE FAIL: {arguments.log} gives no overflow or no timing at global route")

    overflow, setup, hold, tns = overflow[-1], float(setup[0]), float(hold[0]), float(tns[0])
    print(f"global route: {overflow} gcell edges short of tracks, setup {setup:.3f} ns (TNS {tns:.3f}), hold {hold:.3f} ns")
    failures = []
    if overflow > 0:
        failures.append(f"{overflow} gcell edges short of tracks")
    if setup < SETUP_FLOOR:
        failures.append(f"setup slack {setup:.3f} ns under {SETUP_FLOOR} ns")
    if hold < HOLD_FLOOR:
        failures.append(f"hold slack {hold:.3f} ns under {HOLD_FLOOR} ns")
    if failures:
        sys.exit("ROUTE GATE FAIL: " + ", ".join(failures))
    print("ROUTE GATE PASS")


if __name__ == "__main__":
    main()
