#!/usr/bin/env python3
"""Splice the wiring of a patch's nets, routed in a scratch session, into the patched DEF.

Nets routed whole take the scratch session's entry, which must list the same pins. A tapped net keeps its
entry and its wires, and gains the tap's wires; the tap's pin exists only in the scratch session. Every
other line of the patched DEF is copied as it is.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+) (.*?);\n", re.M | re.S)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def nets_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"SPLICE FAIL: {path} has no NETS section")
    return start, end


def entries(text, path):
    start, end = nets_section(text, path)
    found = {}
    for match in ENTRY.finditer(text, start, end + 1):
        found[match.group(1)] = match
    return found


def split_entry(body):
    """Connections and the routing of a net entry; the routing starts at '+ ROUTED'."""
    head, routed, rest = body.partition("+ ROUTED ")
    connections = CONNECTION.findall(head.split("+ USE")[0])
    return connections, head, (routed + rest) if routed else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="patched DEF, the patch's nets without new wires")
    parser.add_argument("--routed", required=True, help="DEF of the scratch routing session")
    parser.add_argument("--whole", required=True, help="nets routed whole, one a line")
    parser.add_argument("--taps", required=True, help="tapped nets: net, instance, pin, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    whole = [line.strip() for line in open(args.whole) if line.strip()]
    taps = {}
    for line in open(args.taps):
        if line.strip():
            net, instance, pin = line.split()
            taps.setdefault(net, set()).add((instance, pin))

    old = entries(patched, args.patched)
    new = entries(routed, args.routed)
    replacements = {}
    failures = []
    for net in whole:
        if net not in old or net not in new:
            failures.append(f"{net} is missing from {'the patched' if net not in old else 'the routed'} DEF")
            continue
        old_pins, _, _ = split_entry(old[net].group(2))
        new_pins, _, wiring = split_entry(new[net].group(2))
        if sorted(old_pins) != sorted(new_pins):
            failures.append(f"{net}: the routed entry has other pins")
            continue
        if len(old_pins) > 1 and not wiring:
            failures.append(f"{net} has no wiring in the routed DEF")
            continue
        replacements[net] = new[net].group(0)
    for net, pins in sorted(taps.items()):
        if net not in old or net not in new:
            failures.append(f"tap {net} is missing from {'the patched' if net not in old else 'the routed'} DEF")
            continue
        _, head, wiring = split_entry(old[net].group(2))
        tap_pins, _, tap_wiring = split_entry(new[net].group(2))
        wanted = {(instance, pin) for instance, pin in pins} | {("PIN", f"a1_tap_{net}")}
        if set(tap_pins) != wanted:
            failures.append(f"tap {net}: the routed entry joins {sorted(tap_pins)}, not {sorted(wanted)}")
            continue
        if not wiring or not tap_wiring:
            failures.append(f"tap {net}: no wiring to join")
            continue
        tap_segments = tap_wiring.replace("+ ROUTED ", "NEW ", 1).rstrip()
        replacements[net] = f"    - {net} {head}{wiring.rstrip()}\n      {tap_segments} ;\n"
    if failures:
        for failure in failures:
            print(f"SPLICE FAIL: {failure}")
        sys.exit(1)

    pieces = []
    position = 0
    for match in sorted((old[net] for net in replacements), key=lambda item: item.start()):
        pieces.append(patched[position:match.start()])
        pieces.append(replacements[match.group(1)])
        position = match.end()
    pieces.append(patched[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"spliced {len(whole)} nets routed whole and {len(taps)} tapped nets into {args.out}")


if __name__ == "__main__":
    main()
