#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

CELLS = ("sg13g2_decap_4", "sg13g2_decap_8")

# Corner name, model section, supply in V, temperature in C
CORNERS = (
    ("typical", "mos_tt", 1.20, 25.0),
    ("slow", "mos_ss", 1.08, 125.0),
    ("fast", "mos_ff", 1.32, -40.0),
)

AC_AMPLITUDE = 1.0
FREQUENCIES = (1e6, 1e7, 1e8)
REPORTED_FREQUENCY = 1e8
FREQUENCY_TOLERANCE = 0.03
RAMP_TIME = 100e-9
LEAKAGE_CHARGE_LIMIT = 0.01

RESULT_LINE = re.compile(r"^(\w+)\s*=\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*$")


def fail(message):
    print(f"DECAP FAIL: {message}")
    sys.exit(1)


# PDK FILES

def kit_paths(pdk_root):
    kit = os.path.join(pdk_root, "ihp-sg13g2")
    paths = {
        "spiceinit": os.path.join(kit, "libs.tech", "ngspice", ".spiceinit"),
        "models": os.path.join(kit, "libs.tech", "ngspice", "models", "cornerMOSlv.lib"),
        "cells": os.path.join(kit, "libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice"),
        "lef": os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            fail(f"missing PDK file {path}")
    return paths


def read_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                try:
                    sizes[macro] = float(words[1]) * float(words[3])
                except ValueError:
                    fail(f"{path}: unreadable SIZE of {macro}")
    return sizes


# DECK

def write_deck(folder, paths, cell, section, volts, temperature):
    lines = [
        f"* {cell} supply capacitance, {section}, {volts} V, {temperature} C",
        f".lib {paths['models']} {section}",
        f".include {paths['cells']}",
        f".temp {temperature}",
        f"xcell vdd 0 {cell}",
        f"vsupply vdd 0 dc {volts} ac {AC_AMPLITUDE} pwl(0 0 {RAMP_TIME} {volts})",
        ".control",
        "op",
        "let leakage = -i(vsupply)",
        "print leakage",
    ]

    # AC capacitance
    for index, frequency in enumerate(FREQUENCIES):
        lines += [
            f"ac lin 1 {frequency} {frequency}",
            f"let cap_{index} = real(-imag(i(vsupply)) / (2 * pi * frequency * {AC_AMPLITUDE}))",
            f"print cap_{index}",
        ]

    # Charge from ramp
    lines += [
        f"tran {RAMP_TIME / 1000} {RAMP_TIME}",
        f"meas tran supply_charge integ i(vsupply) from=0 to={RAMP_TIME}",
        "let charge = -supply_charge",
        "print charge",
        ".endc",
        ".end",
    ]

    deck = os.path.join(folder, f"{cell}_{section}.cir")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return deck


# SIMULATION

def simulate(folder, deck, environment):
    label = os.path.basename(deck)
    try:
        run = subprocess.run(["ngspice", "-b", deck], cwd=folder, env=environment,
                             capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        fail(f"{label}: ngspice timed out")

    errors = [line.strip() for line in (run.stdout + run.stderr).splitlines()
              if line.lstrip().lower().startswith("error")]
    if run.returncode != 0 or errors:
        detail = "; ".join(errors[:4]) or f"exit code {run.returncode}"
        fail(f"{label}: ngspice failed: {detail}")

    values = {}
    for line in run.stdout.splitlines():
        match = RESULT_LINE.match(line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))

    names = ["leakage", "charge"] + [f"cap_{index}" for index in range(len(FREQUENCIES))]
    for name in names:
        if name not in values:
            fail(f"{label}: no value for {name} in ngspice output")
        if not values[name] > 0:
            fail(f"{label}: {name} is {values[name]:g}, expected a positive value")
    return values


# RESULTS

def evaluate(label, values, volts):
    capacitances = [values[f"cap_{index}"] for index in range(len(FREQUENCIES))]
    reported = capacitances[FREQUENCIES.index(REPORTED_FREQUENCY)]
    spread = (max(capacitances) - min(capacitances)) / reported
    if spread > FREQUENCY_TOLERANCE:
        listing = ", ".join(f"{c * 1e15:.3f} fF" for c in capacitances)
        fail(f"{label}: AC capacitance varies by {spread:.1%} over frequency ({listing})")

    # The ramp integral also collects gate leakage, so stop if that could shift the charge by more than 1 %.
    if values["leakage"] * RAMP_TIME > LEAKAGE_CHARGE_LIMIT * values["charge"]:
        fail(f"{label}: leakage charge over the ramp exceeds {LEAKAGE_CHARGE_LIMIT:.0%} of the supply charge")

    return {
        "ac": reported,
        "charge": values["charge"] / volts,
        "current": values["leakage"],
        "power": values["leakage"] * volts,
    }


def main():
    parser = argparse.ArgumentParser(description="Supply capacitance and leakage of decap cells with ngspice.")
    parser.add_argument("--cell", action="append", help="cell name, can be repeated (default: both decap cells)")
    parser.add_argument("--corner", action="append", choices=[corner[0] for corner in CORNERS],
                        help="corner, can be repeated (default: all)")
    arguments = parser.parse_args()
    cells = arguments.cell or list(CELLS)
    corners = [corner for corner in CORNERS if not arguments.corner or corner[0] in arguments.corner]

    if shutil.which("ngspice") is None:
        fail("ngspice not found on PATH")

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    paths = kit_paths(pdk_root)
    sizes = read_sizes(paths["lef"])
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=pdk_root)

    rows = []
    with tempfile.TemporaryDirectory(prefix="decap_") as folder:
        # ngspice reads .spiceinit from its working folder, which loads the OSDI models and sets the search path.
        shutil.copy(paths["spiceinit"], os.path.join(folder, ".spiceinit"))

        for cell in cells:
            for name, section, volts, temperature in corners:
                deck = write_deck(folder, paths, cell, section, volts, temperature)
                values = simulate(folder, deck, environment)
                result = evaluate(f"{cell} {name}", values, volts)
                if cell not in sizes or not sizes[cell] > 0:
                    fail(f"no SIZE for {cell} in {paths['lef']}")
                rows.append((cell, name, volts, temperature, result, sizes[cell]))

    # Table
    print(f"{'cell':<16} {'corner':<8} {'V':>5} {'T/C':>5} {'C_ac/fF':>8} {'C_q/fF':>8} "
          f"{'I_leak/nA':>10} {'P_leak/nW':>10} {'area/um2':>9} {'C_ac/area':>10}")
    for cell, name, volts, temperature, result, area in rows:
        print(f"{cell:<16} {name:<8} {volts:5.2f} {temperature:5.0f} {result['ac'] * 1e15:8.2f} "
              f"{result['charge'] * 1e15:8.2f} {result['current'] * 1e9:10.3f} {result['power'] * 1e9:10.3f} "
              f"{area:9.4f} {result['ac'] * 1e15 / area:10.3f}")
    print(f"C_ac at {REPORTED_FREQUENCY / 1e6:.0f} MHz, within {FREQUENCY_TOLERANCE:.0%} from "
          f"{FREQUENCIES[0] / 1e6:.0f} MHz; C_q is Q/V for a {RAMP_TIME * 1e9:.0f} ns ramp of VDD from 0 V; "
          "C_ac/area in fF/um2.")


if __name__ == "__main__":
    main()
