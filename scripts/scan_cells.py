#!/usr/bin/env python3
"""Chain of each flop that a metal-only revision splices into the scan chains.

Reads the splices (flop, the chain flop it follows, the one it precedes) and finds, in the base's routed DEF,
the chain that holds the flop it follows. Prints 'chain flop', a line each, for the floorplan check and the
scan flush.
"""
import argparse
import sys

from check_floorplan import CHAINS, Design, Netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the base's routed DEF")
    parser.add_argument("--splices", required=True, help="table of flop, after and before")
    arguments = parser.parse_args()

    netlist = Netlist(Design(arguments.def_file))
    chain_of = {}
    for index in range(CHAINS):
        chain, output = netlist.trace(index)
        for flop in chain:
            chain_of[flop] = index
    with open(arguments.splices) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    placed = {}
    for flop, after, before in rows:
        # A flop that follows another spliced flop is on that flop's chain.
        chain = chain_of.get(after, placed.get(after))
        if chain is None:
            sys.exit(f"SCAN CELLS FAIL: {after} is on no chain of the base")
        placed[flop] = chain
        print(f"{chain} {flop}")


if __name__ == "__main__":
    main()
