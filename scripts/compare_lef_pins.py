#!/usr/bin/env python3
"""Compares the pins of two abstracts: names, direction, use, layers and shapes.

An ECO keeps the block's pins, so the abstract of the ECO layout must have exactly the
pins of the release it changes.
"""
import sys


def read_pins(path):
    pins = {}
    name = None
    lines = []
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            name = words[1]
            lines = []
            continue
        if name and words == ["END", name]:
            pins[name] = lines
            name = None
            continue
        if name:
            lines.append(" ".join(words))
    if not pins:
        raise SystemExit(f"lef pins: FAIL no PIN in {path}")
    return pins


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_lef_pins.py BEFORE.lef AFTER.lef")
    before = read_pins(sys.argv[1])
    after = read_pins(sys.argv[2])
    misses = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            misses.append(f"pin {name} is missing")
        elif name not in before:
            misses.append(f"pin {name} is new")
        elif before[name] != after[name]:
            changed = next(a for a, b in zip(before[name] + [""], after[name] + [""]) if a != b)
            misses.append(f"pin {name} differs at '{changed}'")
    for miss in misses:
        print(f"lef pins: MISS {miss}")
    if misses:
        print(f"lef pins: FAIL {len(misses)} of {len(before)} pins differ")
        sys.exit(1)
    print(f"lef pins: PASS all {len(before)} pins equal in name, direction, use, layer and shape")


if __name__ == "__main__":
    main()
