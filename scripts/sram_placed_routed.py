#!/usr/bin/env python3
"""Placed and routed slack into and out of each SRAM, side by side, from measure-sram's tables."""
import csv
import sys


def read(path):
    rows = {}
    for row in csv.DictReader(open(path)):
        rows.setdefault(row["sram"], row)
    if not rows:
        sys.exit(f"sram: FAIL no rows in {path}")
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_placed_routed.py PLACED.csv ROUTED.csv")
    placed = read(sys.argv[1])
    routed = read(sys.argv[2])
    if set(placed) != set(routed):
        sys.exit(f"sram: FAIL the tables name other SRAMs: {sorted(set(placed) ^ set(routed))}")
    print(f"{'sram':36s} {'into placed':>11s} {'into routed':>11s} {'out placed':>10s} {'out routed':>10s} "
          f"{'lead routed':>11s}")
    for sram in sorted(placed):
        p, r = placed[sram], routed[sram]
        print(f"{sram:36s} {p['setup_into_ps']:>11s} {r['setup_into_ps']:>11s} {p['setup_from_ps']:>10s} "
              f"{r['setup_from_ps']:>10s} {float(r['offset_ps']):>11.1f}")


if __name__ == "__main__":
    main()
