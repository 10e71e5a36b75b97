#!/usr/bin/env python3
import argparse
import re
import sys

FIGURES = {"input": ("setup", "hold"), "output": ("late", "early")}


def fail(message):
    print(f"VIEWS COMPARE FAIL: {message}")
    sys.exit(1)


def read_ports(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"{path}: no module header")
    body = text[header.end():text.find("endmodule", header.end())]
    declarations = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        declarations.append((match[1], (match[2] or "").strip(), match[3]))
    if not declarations:
        fail(f"{path}: no port declarations")
    return header[1], declarations


def write_wrapper(arguments):
    cell, declarations = read_ports(arguments.netlist)
    names = [name for _, _, name in declarations]
    lines = [f"module {arguments.name} ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {cell} u_block (\n    {connections});", "endmodule", ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))


def read_figures(path):
    figures = {}
    missing = []
    try:
        handle = open(path)
    except OSError as error:
        fail(error)
    with handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["figure"] and len(words) >= 4:
                try:
                    figures[(words[1], words[2])] = float(words[3])
                except ValueError:
                    fail(f"{path}: unreadable figure: {line.strip()}")
            elif words[:1] == ["missing"]:
                missing.append(line.strip())
    return figures, missing


def compare(arguments):
    _, declarations = read_ports(arguments.netlist)
    directions = {name: direction for direction, _, name in declarations}
    pairs = arguments.ports.split()
    expected = [(clock, ("period",)) for clock in sorted(set(pairs[1::2]))]
    for port in pairs[0::2]:
        direction = directions.get(re.sub(r"\[\d+\]$", "", port))
        expected.append((port, FIGURES.get(direction, ())))
    problems = [f"{port} is no input or output of the netlist" for port, figures in expected if not figures]
    rows = []
    for corner, block_path, model_path in arguments.run:
        block, block_missing = read_figures(block_path)
        model, model_missing = read_figures(model_path)
        problems += [f"{corner} block {line}" for line in block_missing]
        problems += [f"{corner} model {line}" for line in model_missing]
        for port, figures in expected:
            for figure in figures:
                key = (port, figure)
                if key not in block or key not in model:
                    problems.append(f"{corner} {port} {figure}: figure missing")
                    rows.append((corner, port, figure, block.get(key), model.get(key), None, "MISSING"))
                    continue
                difference = model[key] - block[key]
                verdict = "ok" if abs(difference) * 1000 <= arguments.tolerance_ps else "FAIL"
                if verdict == "FAIL":
                    problems.append(f"{corner} {port} {figure}: model {model[key]:.4f} ns, block {block[key]:.4f} ns")
                rows.append((corner, port, figure, block[key], model[key], difference, verdict))

    print(f"{'corner':<7}{'port':<18}{'figure':<8}{'block ns':>10}{'model ns':>10}{'diff ps':>9}  verdict")
    for corner, port, figure, block_value, model_value, difference, verdict in rows:
        block_text = "-" if block_value is None else f"{block_value:.4f}"
        model_text = "-" if model_value is None else f"{model_value:.4f}"
        difference_text = "-" if difference is None else f"{difference * 1000:+.1f}"
        print(f"{corner:<7}{port:<18}{figure:<8}{block_text:>10}{model_text:>10}{difference_text:>9}  {verdict}")
    print(f"tolerance {arguments.tolerance_ps:g} ps")
    if not rows:
        fail("nothing compared")
    if problems:
        for problem in problems:
            print(f"VIEWS COMPARE FAIL: {problem}")
        sys.exit(1)
    print("views compare passed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--name", required=True)
    wrapper.add_argument("--output", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--netlist", required=True)
    check.add_argument("--ports", required=True, help="pairs of port and clock, as one argument")
    check.add_argument("--run", nargs=3, action="append", required=True, metavar=("CORNER", "BLOCK", "MODEL"))
    check.add_argument("--tolerance-ps", type=float, default=10.0)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
