#!/usr/bin/env python3
import argparse
import sys


def fail(messages):
    for message in messages:
        print(f"ABSTRACT FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    macros = {}
    pins = {}
    obstructions = []
    pin = None
    in_obstruction = False
    try:
        handle = open(path)
    except OSError as error:
        fail([error])
    with handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros[words[1]] = None
            elif words[0] == "SIZE" and macros:
                macros[list(macros)[-1]] = (words[1], words[3])
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": 0, "gate": 0.0, "diffusion": 0.0}
                pins[words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
            elif in_obstruction and words[0] == "LAYER":
                obstructions.append(words[1])
            elif pin is not None:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    pin["shapes"] += 1
                elif words[0] == "ANTENNAGATEAREA":
                    pin["gate"] += float(words[1])
                elif words[0] == "ANTENNADIFFAREA":
                    pin["diffusion"] += float(words[1])
    return macros, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ports", required=True, help="lines of name, direction, signal type and cell pins")
    parser.add_argument("--cell", required=True)
    arguments = parser.parse_args()

    ports = {}
    try:
        with open(arguments.ports) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 4 and words[3].isdigit():
                    ports[words[0]] = (words[1], words[2], int(words[3]))
    except OSError as error:
        fail([error])
    if not ports:
        fail([f"no ports in {arguments.ports}"])

    macros, pins, obstructions = read_lef(arguments.lef)
    problems = []
    if list(macros) != [arguments.cell]:
        problems.append(f"macros {list(macros)}, expected {arguments.cell} alone")
    elif macros[arguments.cell] is None:
        problems.append("no SIZE")
    if not obstructions:
        problems.append("no obstruction")

    inputs = outputs = gates = diffusions = supplies = 0
    unconnected = []
    for name, (direction, signal_type, cell_pins) in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            problems.append(f"{name}: no pin")
            continue
        if pin["direction"] != direction:
            problems.append(f"{name}: direction {pin['direction']}, database {direction}")
        if pin["shapes"] == 0:
            problems.append(f"{name}: no shape")
        if signal_type in ("POWER", "GROUND"):
            supplies += 1
            if pin["use"] != signal_type:
                problems.append(f"{name}: use {pin['use']}, database {signal_type}")
        elif cell_pins == 0:
            unconnected.append(name)
            if pin["gate"] > 0:
                problems.append(f"{name}: antenna gate area on a port that reaches no cell")
        elif direction == "INPUT":
            inputs += 1
            gates += pin["gate"] > 0
            if pin["gate"] == 0:
                problems.append(f"{name}: input without antenna gate area")
        elif direction == "OUTPUT":
            outputs += 1
            diffusions += pin["diffusion"] > 0
            if pin["diffusion"] == 0:
                problems.append(f"{name}: output without antenna diffusion area")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"{name}: pin without a port in the database")

    width, height = macros.get(arguments.cell) or ("?", "?")
    print(f"abstract {arguments.cell}: {width} x {height} um, {len(pins)} pins ({supplies} supply), "
          f"obstructions on {' '.join(obstructions) or 'no layer'}")
    print(f"antenna gate area on {gates} of {inputs} connected inputs, diffusion area on {diffusions} of {outputs} "
          f"connected outputs")
    if unconnected:
        print(f"{len(unconnected)} ports reach no cell: {' '.join(unconnected)}")
    if problems:
        fail(problems)
    print("abstract check passed")


if __name__ == "__main__":
    main()
