#!/usr/bin/env python3
"""Compares two netlists of the same design on random words: every register's next state,
every macro input and every output port but the scan outputs.

Both netlists get the same values on every register output, macro output and input port,
65,536 words at a time, so this is a simulation and not a proof. It stands in where the
sign-off equivalence check leaves registers undecided.
"""
import argparse
import sys

from patch_netlist import Library, Netlist, Simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    reference = Simulation(Netlist(args.reference), library)
    netlist = Simulation(Netlist(args.netlist), library)
    expected = reference.register_inputs()
    found = netlist.register_inputs()

    misses = []
    for key in sorted(set(expected) | set(found), key=repr):
        if key not in found:
            misses.append(f"{key} is missing")
        elif key not in expected:
            misses.append(f"{key} is extra")
        elif reference.value(expected[key][1]) != netlist.value(found[key][1]):
            misses.append(f"{key} differs")
    for miss in misses[:20]:
        print(f"next states: MISS {miss}")
    if misses:
        print(f"next states: FAIL {len(misses)} of {len(expected)} points differ")
        sys.exit(1)
    print(f"next states: PASS all {len(expected)} register, macro and port points agree on 65,536 random words")


if __name__ == "__main__":
    main()
