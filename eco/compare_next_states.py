#!/usr/bin/env python3
"""Compares two netlists of the same design on random words: every register's next state,
every macro input and every output port but the scan outputs.

Both netlists get the same values on every register output, macro output and input port,
65,536 words at a time, so this is a simulation and not a proof. It stands in where the
sign-off equivalence check leaves registers undecided.

Two passes run. In the first every value is drawn. Drawn frames almost never carry a good
CRC (one word in 65,536), so in the second the CRC field of the received frame register
(u_align.rx_frame[255:240]) is set to the CRC of the drawn body in every other word, and the
decisions that need a good CRC are compared as well. That pass checks itself: in the
reference netlist, the next state of u_rxchk.count_crc_error must be 0 in every word with a
good CRC and 1 in some of the others.
"""
import argparse
import sys

from patch_netlist import MASK, Library, Netlist, Simulation, leaf_value

FRAME = "u_align.rx_frame"
CRC_ERROR = ("register", "u_rxchk.count_crc_error")


def frame_key(bit):
    return ("register", f"{FRAME}[{bit}]", "Q")


def good_crc_fields(polynomial):
    """Leaf values of the CRC field: the CRC of the drawn body (CRC-16 0x1021, start 0xFFFF,
    body bit 239 first) in the words of a drawn selection, the drawn field elsewhere."""
    body = [leaf_value(frame_key(i)) for i in range(240)]
    crc = [MASK] * 16
    for i in range(239, -1, -1):
        feedback = crc[15] ^ body[i]
        crc = [0] + crc[:15]
        for tap in range(16):
            if polynomial >> tap & 1:
                crc[tap] ^= feedback
    selected = leaf_value(("good crc words",))
    overrides = {}
    for j in range(16):
        drawn = leaf_value(frame_key(240 + j))
        overrides[frame_key(240 + j)] = (crc[j] & selected) | (drawn & ~selected & MASK)
    return overrides, selected


def compare(reference, netlist):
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
    return expected, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--polynomial", type=lambda text: int(text, 0), default=0x1021,
                        help="the frame CRC's polynomial; another value is the check's bad input")
    args = parser.parse_args()

    library = Library(args.liberty)
    reference_netlist = Netlist(args.reference)
    netlist_netlist = Netlist(args.netlist)
    failed = False

    reference = Simulation(reference_netlist, library)
    points, misses = compare(reference, Simulation(netlist_netlist, library))
    for miss in misses[:20]:
        print(f"next states: MISS drawn words: {miss}")
    failed |= bool(misses)
    print(f"next states: drawn words: {len(points) - len(misses)} of {len(points)} points agree")

    overrides, selected = good_crc_fields(args.polynomial)
    reference = Simulation(reference_netlist, library, overrides)
    points, misses = compare(reference, Simulation(netlist_netlist, library, overrides))
    for miss in misses[:20]:
        print(f"next states: MISS good-CRC words: {miss}")
    failed |= bool(misses)
    print(f"next states: good-CRC words: {len(points) - len(misses)} of {len(points)} points agree")
    if CRC_ERROR not in points:
        print(f"next states: FAIL {CRC_ERROR[1]} is not in the reference, so the good-CRC pass can't be judged")
        sys.exit(1)
    crc_error = reference.value(points[CRC_ERROR][1])
    if crc_error & selected or not crc_error & ~selected & MASK:
        print("next states: FAIL the good-CRC words do not read as good CRC in the reference")
        sys.exit(1)
    print(f"next states: {bin(selected).count('1')} words with a good CRC, in which the reference counts no CRC error")

    if failed:
        print("next states: FAIL")
        sys.exit(1)
    print("next states: PASS every register, macro and port point agrees in both passes of 65,536 words")


if __name__ == "__main__":
    main()
