#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

import numpy as np

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
FARADS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}
OHMS = {"OHM": 1.0, "KOHM": 1e3}
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}

# Share by which a net's total may differ from the sum of its capacitors
TOTAL_TOLERANCE = 0.01


def fail(message):
    sys.exit(f"compare_extraction: {message}")


def to_number(word, where, line):
    try:
        return float(word)
    except ValueError:
        fail(f"{where}: '{word}' is not a number: {line.strip()}")


def read_spef(path):
    """Each net's total, ground and coupling capacitance in fF and the sum of its resistors in ohm."""
    if not Path(path).is_file():
        fail(f"no SPEF {path}")
    units = {}
    names = {}
    nets = {}
    net = section = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            where = f"{path}:{number}"

            # HEADER AND NAME MAP
            if key in HEADER_KEYS:
                if key in ("*C_UNIT", "*R_UNIT"):
                    table = FARADS if key == "*C_UNIT" else OHMS
                    if len(words) != 3 or words[2].upper() not in table or to_number(words[1], where, line) <= 0:
                        fail(f"{where}: unit not understood: {line.strip()}")
                    units[key] = to_number(words[1], where, line) * table[words[2].upper()]
                continue
            if key in ("*NAME_MAP", "*PORTS"):
                section = key
                continue
            if section == "*NAME_MAP" and net is None and len(words) == 2 and key[1:].isdigit():
                names[key] = words[1].replace("\\", "")
                continue
            if section == "*PORTS" and net is None and len(words) == 2 and not key.startswith("*"):
                continue

            # NETS
            if key == "*D_NET":
                if len(units) < 2:
                    fail(f"{where}: a net comes before *C_UNIT and *R_UNIT")
                if net is not None:
                    fail(f"{where}: a net starts before net {net} ended")
                if len(words) != 3:
                    fail(f"{where}: net line not understood: {line.strip()}")
                net = names.get(words[1], words[1].replace("\\", ""))
                if net in nets:
                    fail(f"{where}: net {net} has two sections")
                nets[net] = {"total": to_number(words[2], where, line) * units["*C_UNIT"] * 1e15,
                             "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                section = None
            elif net is None:
                fail(f"{where}: line outside a net not understood: {line.strip()}")
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = section = None
            elif section == "*CONN" and key in ("*P", "*I"):
                continue
            elif section == "*CAP" and len(words) == 3:
                nets[net]["ground"] += to_number(words[2], where, line) * units["*C_UNIT"] * 1e15
            elif section == "*CAP" and len(words) == 4:
                nets[net]["coupling"] += to_number(words[3], where, line) * units["*C_UNIT"] * 1e15
            elif section == "*RES" and len(words) == 4:
                nets[net]["resistance"] += to_number(words[3], where, line) * units["*R_UNIT"]
            else:
                fail(f"{where}: line in net {net} not understood: {line.strip()}")
    if net is not None:
        fail(f"{path}: net {net} has no *END, the file is cut short")
    if not nets:
        fail(f"{path} holds no nets")
    for name, values in nets.items():
        parts = values["ground"] + values["coupling"]
        if abs(parts - values["total"]) > TOTAL_TOLERANCE * max(values["total"], 1e-3):
            fail(f"{path}: net {name} totals {values['total']:.5g} fF, its capacitors {parts:.5g} fF")
    return units, nets


def read_wires(path):
    if not Path(path).is_file():
        fail(f"no wire table {path}")
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = set(["net"] + METALS + CUTS) - set(reader.fieldnames or [])
        if missing:
            fail(f"{path} lacks columns {sorted(missing)}")
        rows = list(reader)
    if not rows:
        fail(f"{path} holds no nets")
    names = [row["net"].replace("\\", "") for row in rows]
    try:
        lengths = np.array([[float(row[metal]) for metal in METALS] for row in rows])
        vias = np.array([[float(row[cut]) for cut in CUTS] for row in rows])
    except (TypeError, ValueError) as error:
        fail(f"{path}: a length or via count is not a number ({error})")
    return names, lengths, vias


def fit(matrix, target):
    """Least squares on the layers that carry wire; a layer without any gets nan."""
    used = matrix.sum(axis=0) > 0
    if not used.any():
        fail("the wire table has no wire on any layer")
    values = np.full(matrix.shape[1], np.nan)
    values[used] = np.linalg.lstsq(matrix[:, used], target, rcond=None)[0]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the same layout and corner")
    parser.add_argument("--wires", required=True, help="net lengths by layer, from s125/flow/wire_dump.tcl")
    arguments = parser.parse_args()

    names, lengths, vias = read_wires(arguments.wires)
    flow_units, flow = read_spef(arguments.flow)
    signoff_units, signoff = read_spef(arguments.signoff)
    for label, nets in (("flow", flow), ("sign-off", signoff)):
        absent = [name for name in names if name not in nets]
        if absent:
            fail(f"the {label} SPEF has no section for {len(absent)} wired nets, among them {absent[:3]}")
    print(f"flow {Path(arguments.flow).name}: {len(flow)} nets, C_UNIT {flow_units['*C_UNIT'] * 1e12:g} pF")
    print(f"sign-off {Path(arguments.signoff).name}: {len(signoff)} nets, "
          f"C_UNIT {signoff_units['*C_UNIT'] * 1e12:g} pF")
    print(f"{len(names)} wired nets compared, {len(set(flow) - set(signoff))} nets only in the flow's, "
          f"{len(set(signoff) - set(flow))} only in sign-off's")

    # TOTALS
    quantities = ("total", "ground", "coupling", "resistance")
    table = {quantity: (np.array([flow[name][quantity] for name in names]),
                        np.array([signoff[name][quantity] for name in names])) for quantity in quantities}
    print(f"\n{'sum':12} {'flow':>12} {'sign-off':>12} {'ratio':>7} {'median net':>11}")
    for quantity in quantities:
        flow_values, signoff_values = table[quantity]
        unit = "ohm" if quantity == "resistance" else "fF"
        both = signoff_values > 0
        median = np.median(flow_values[both] / signoff_values[both]) if both.any() else float("nan")
        print(f"{quantity + ' ' + unit:12} {flow_values.sum():12.1f} {signoff_values.sum():12.1f} "
              f"{flow_values.sum() / signoff_values.sum():7.4f} {median:11.4f}")

    # LAYERS
    # Each quantity is fitted net by net against the net's length on each metal, for both SPEFs and for their
    # difference. A layer's share is its fitted difference times all wire on it.
    layer_length = lengths.sum(axis=0)
    for quantity in ("ground", "coupling", "total"):
        flow_values, signoff_values = table[quantity]
        flow_fit = fit(lengths, flow_values)
        signoff_fit = fit(lengths, signoff_values)
        difference_fit = fit(lengths, flow_values - signoff_values)
        difference = (flow_values - signoff_values).sum()
        print(f"\n{quantity} capacitance, fF/um, difference {difference:.1f} fF")
        print(f"{'layer':10} {'um':>10} {'flow':>8} {'sign-off':>9} {'ratio':>7} {'diff fF':>9} {'share':>7}")
        for index, metal in enumerate(METALS):
            if layer_length[index] == 0:
                print(f"{metal:10} no wire")
                continue
            attributed = difference_fit[index] * layer_length[index]
            ratio = flow_fit[index] / signoff_fit[index] if signoff_fit[index] != 0 else float("nan")
            print(f"{metal:10} {layer_length[index]:10.0f} {flow_fit[index]:8.4f} {signoff_fit[index]:9.4f} "
                  f"{ratio:7.3f} {attributed:9.1f} {attributed / difference:7.1%}")

    matrix = np.hstack([lengths, vias])
    flow_values, signoff_values = table["resistance"]
    flow_fit = fit(matrix, flow_values)
    signoff_fit = fit(matrix, signoff_values)
    print("\nresistance, ohm/um and ohm a via")
    print(f"{'layer':10} {'flow':>8} {'sign-off':>9} {'ratio':>7}")
    for index, layer in enumerate(METALS + CUTS):
        if np.isnan(flow_fit[index]):
            print(f"{layer:10} no wire")
            continue
        ratio = flow_fit[index] / signoff_fit[index] if signoff_fit[index] != 0 else float("nan")
        print(f"{layer:10} {flow_fit[index]:8.4f} {signoff_fit[index]:9.4f} {ratio:7.3f}")


if __name__ == "__main__":
    main()
