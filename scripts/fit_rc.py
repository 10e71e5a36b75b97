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

# Least wire on a layer, in um, and least via count, for a value to be fitted at all
LEAST_LENGTH = 1000.0
LEAST_VIAS = 100

# Bounds of a mean wire in fF/um and ohm/um, to catch a SPEF whose units are off
PLAUSIBLE_CAPACITANCE = (0.05, 0.5)
PLAUSIBLE_RESISTANCE = (0.05, 5.0)


def fail(message):
    sys.exit(f"fit_rc: {message}")


def read_wires(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = set(["net", "kind"] + METALS + CUTS) - set(reader.fieldnames or [])
        if missing:
            fail(f"{path} lacks columns {sorted(missing)}")
        rows = list(reader)
    if not rows:
        fail(f"{path} holds no nets")
    names = [row["net"].replace("\\", "") for row in rows]
    lengths = np.array([[float(row[metal]) for metal in METALS] for row in rows])
    vias = np.array([[float(row[cut]) for cut in CUTS] for row in rows])
    kinds = np.array([row["kind"] for row in rows])
    return names, lengths, vias, kinds


def read_spef(path):
    """Each net's total capacitance in fF and the sum of its resistors in ohm."""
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
            if key in ("*C_UNIT", "*R_UNIT"):
                scale, unit = float(words[1]), words[2].upper()
                table = FARADS if key == "*C_UNIT" else OHMS
                if unit not in table or scale <= 0:
                    fail(f"{path}:{number}: unit '{' '.join(words[1:])}' is not understood")
                units[key] = scale * table[unit]
            elif key == "*D_NET":
                if len(units) < 2:
                    fail(f"{path}:{number}: a net comes before *C_UNIT and *R_UNIT")
                if net is not None:
                    fail(f"{path}:{number}: a net starts before the last one ended")
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in nets:
                    fail(f"{path}:{number}: net {name} has two sections")
                net = name
                nets[name] = [float(words[2]) * units["*C_UNIT"] * 1e15, 0.0]
                section = None
            elif key == "*END":
                if net is None:
                    fail(f"{path}:{number}: *END outside a net")
                net = section = None
            elif key in ("*NAME_MAP", "*RES"):
                section = key
            elif key.startswith("*") and not key[1:].isdigit():
                section = None
            elif section == "*NAME_MAP":
                names[key] = words[1]
            elif section == "*RES":
                if len(words) != 4:
                    fail(f"{path}:{number}: resistor line not understood: {line.strip()}")
                nets[net][1] += float(words[3]) * units["*R_UNIT"]
    if net is not None:
        fail(f"{path}: net {net} has no *END")
    if not nets:
        fail(f"{path} holds no nets")
    return units, nets


def nnls(matrix, target):
    """Lawson and Hanson's active set, on columns scaled to unit length."""
    norms = np.linalg.norm(matrix, axis=0)
    norms[norms == 0] = 1.0
    scaled = matrix / norms
    free = np.zeros(scaled.shape[1], dtype=bool)
    solution = np.zeros(scaled.shape[1])
    gradient = scaled.T @ (target - scaled @ solution)
    tolerance = 1e-10 * np.abs(gradient).max()
    for _ in range(3 * scaled.shape[1]):
        if free.all() or gradient[~free].max() <= tolerance:
            break
        free[np.argmax(np.where(free, -np.inf, gradient))] = True
        while True:
            trial = np.zeros_like(solution)
            trial[free] = np.linalg.lstsq(scaled[:, free], target, rcond=None)[0]
            if (trial[free] > 0).all():
                break
            shrinking = free & (trial <= 0)
            step = np.min(solution[shrinking] / (solution[shrinking] - trial[shrinking]))
            solution += step * (trial - solution)
            free &= solution > tolerance
        solution = trial
        gradient = scaled.T @ (target - scaled @ solution)
    return solution / norms


def quality(predicted, actual):
    residual = actual - predicted
    r_squared = 1 - (residual @ residual) / ((actual - actual.mean()) @ (actual - actual.mean()))
    relative = np.abs(residual) / actual
    return r_squared, np.median(relative), np.percentile(relative, 90)


def platform_values(path):
    """Layer, via and wire values from a platform's set_layer_rc and set_wire_rc lines, in ohm and fF."""
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = {word: following for word, following in zip(words[1:], words[2:] + [""]) if word.startswith("-")}
        name = options.get("-layer") or options.get("-via") or ("clock" if "-clock" in options else "signal")
        values[name] = tuple(float(options.get(key) or "nan") * 1e3 for key in ("-resistance", "-capacitance"))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wires", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    names, lengths, vias, kinds = read_wires(arguments.wires)
    platform = platform_values(arguments.platform)
    fitted_metals = [index for index, metal in enumerate(METALS) if lengths[:, index].sum() >= LEAST_LENGTH]
    fitted_cuts = [index for index, cut in enumerate(CUTS) if vias[:, index].sum() >= LEAST_VIAS]
    for index, metal in enumerate(METALS):
        if index not in fitted_metals:
            print(f"{metal}: {lengths[:, index].sum():.0f} um of wire, too little to fit, the platform's value stands")

    # FIT BY CORNER
    lines = []
    for corner, spef in (("slow", arguments.slow), ("fast", arguments.fast)):
        units, nets = read_spef(spef)
        absent = [name for name in names if name not in nets]
        if absent:
            fail(f"{spef}: no section for {len(absent)} of the wired nets, among them {absent[:3]}")
        capacitance = np.array([nets[name][0] for name in names])
        resistance = np.array([nets[name][1] for name in names])
        wired = (capacitance > 0) & (resistance > 0)
        if wired.sum() < 0.99 * len(names):
            fail(f"{spef}: only {wired.sum()} of {len(names)} wired nets carry capacitance and resistance")

        c_matrix = lengths[wired][:, fitted_metals]
        r_matrix = np.hstack([lengths[wired][:, fitted_metals], vias[wired][:, fitted_cuts]])
        c_values = nnls(c_matrix, capacitance[wired])
        r_values = nnls(r_matrix, resistance[wired])
        c_quality = quality(c_matrix @ c_values, capacitance[wired])
        r_quality = quality(r_matrix @ r_values, resistance[wired])
        print(f"\n{corner} corner, {Path(spef).name}: C_UNIT {units['*C_UNIT'] * 1e12:g} pF, "
              f"R_UNIT {units['*R_UNIT']:g} ohm, {wired.sum()} nets")
        print("capacitance R^2 %.4f, relative error median %.3f, 90th percentile %.3f" % c_quality)
        print("resistance  R^2 %.4f, relative error median %.3f, 90th percentile %.3f" % r_quality)
        print(f"{'layer':10} {'fF/um':>8} {'platform':>9} {'ohm/um':>8} {'platform':>9}")

        for column, index in enumerate(fitted_metals):
            metal = METALS[index]
            platform_r, platform_c = platform.get(metal, (float("nan"), float("nan")))
            print(f"{metal:10} {c_values[column]:8.4f} {platform_c:9.4f} {r_values[column]:8.3f} {platform_r:9.3f}")
            lines.append(f"set_layer_rc -corner {corner} -layer {metal} -resistance {r_values[column] / 1e3:.4e} "
                         f"-capacitance {c_values[column] / 1e3:.4e}")
        print(f"{'via':10} {'ohm':>8} {'platform':>9}")
        for column, index in enumerate(fitted_cuts):
            cut = CUTS[index]
            value = r_values[len(fitted_metals) + column]
            print(f"{cut:10} {value:8.2f} {platform.get(cut, (float('nan'),))[0]:9.2f}")
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {value / 1e3:.4e}")

        # Each kind of net gets its layers' values weighted by its routed length. Vias are left out of the
        # resistance, because a net pays for them once: spread over its length, they made long nets about
        # seven times too resistive.
        for kind in ("signal", "clock"):
            chosen = wired & (kinds == kind)
            if not chosen.any():
                fail(f"{arguments.wires} holds no {kind} nets")
            share = lengths[chosen][:, fitted_metals].sum(axis=0) / lengths[chosen].sum()
            wire_c = share @ c_values
            wire_r = share @ r_values[:len(fitted_metals)]
            if not PLAUSIBLE_CAPACITANCE[0] <= wire_c <= PLAUSIBLE_CAPACITANCE[1]:
                fail(f"{spef}: {kind} wire of {wire_c:.4g} fF/um is implausible, see its *C_UNIT")
            if not PLAUSIBLE_RESISTANCE[0] <= wire_r <= PLAUSIBLE_RESISTANCE[1]:
                fail(f"{spef}: {kind} wire of {wire_r:.4g} ohm/um is implausible, see its *R_UNIT")
            platform_r, platform_c = platform.get(kind, (float("nan"), float("nan")))
            print(f"{kind} wire: {wire_c:.4f} fF/um (platform {platform_c:.4f}), {wire_r:.3f} ohm/um (platform {platform_r:.3f})")
            lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {wire_r / 1e3:.4e} -capacitance {wire_c / 1e3:.4e}")

    sources = ", ".join(Path(path).name for path in (arguments.slow, arguments.fast, arguments.wires))
    header = f"# Generated by scripts/fit_rc.py from {sources}; resistance in kohm and capacitance in pF, per um"
    Path(arguments.output).write_text("\n".join([header] + lines) + "\n")
    print(f"\n{arguments.output}: {len(lines)} commands")


if __name__ == "__main__":
    main()
