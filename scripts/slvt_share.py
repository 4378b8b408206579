#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""
import re
import sys

LIMIT = 0.32
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py NETLIST")
        return 1
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        print(f"slvt: {error}")
        return 1
    counts = {"R": 0, "L": 0, "SL": 0}
    for master, flavour in CELL.findall(text):
        if master.startswith(PHYSICAL):
            continue
        counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt: no ASAP7 standard cells in {sys.argv[1]}")
        return 1
    share = counts["SL"] / total
    print(f"slvt: {total} standard cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    print(f"slvt: SLVT share {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    if share > LIMIT:
        print("slvt: MISSED")
        return 1
    print("slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
