#!/usr/bin/env python3
"""Pin order file for the hand-off, from a placed DEF."""
import csv
import re
import sys

EDGES = ("south", "east", "north", "west")
PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*?);", re.M | re.S)


def main():
    if len(sys.argv) != 3:
        print("usage: pin_order.py DEF OUT_CSV")
        return 1
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        print(f"pins: {error}")
        return 1
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not units or not die or start < 0 or end < 0:
        print(f"pins: {sys.argv[1]} lacks units, die area or a PINS section")
        return 1
    units = int(units.group(1))
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())
    declared = int(re.match(r"\s*PINS (\d+)", text[start:]).group(1))

    pins = []
    misses = []
    seen = 0
    for name, net, body in PIN.findall(text[start:end]):
        seen += 1
        if "+ SPECIAL" in body:
            continue
        name = name.replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        if not layer or not place:
            misses.append(f"{name} is not placed")
            continue
        dx1, dy1, dx2, dy2 = (int(value) for value in layer.groups()[1:])
        x = int(place.group(1)) + (dx1 + dx2) / 2
        y = int(place.group(2)) + (dy1 + dy2) / 2
        distances = {"south": y - y_low, "north": y_high - y, "west": x - x_low, "east": x_high - x}
        edge = min(distances, key=distances.get)
        if distances[edge] > units:
            misses.append(f"{name} at ({x / units:.3f}, {y / units:.3f}) is not on an edge")
            continue
        along = x if edge in ("south", "north") else y
        pins.append((EDGES.index(edge), along, name, edge, layer.group(1), x / units, y / units,
                     direction.group(1).lower() if direction else "-"))
    if seen != declared:
        misses.append(f"{seen} pins read, the section declares {declared}")
    if not pins:
        misses.append("no signal pins")

    pins.sort()
    positions = {}
    for _, along, name, edge, layer, _, _, _ in pins:
        key = (edge, layer, along)
        if key in positions:
            misses.append(f"{name} and {positions[key]} share one place on the {edge} edge")
        positions[key] = name
    with open(sys.argv[2], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "order", "pin", "layer", "x_um", "y_um", "direction"])
        order = {}
        for _, _, name, edge, layer, x, y, direction in pins:
            order[edge] = order.get(edge, 0) + 1
            writer.writerow([edge, order[edge], name, layer, f"{x:.3f}", f"{y:.3f}", direction])
    summary = ", ".join(f"{edge} {sum(1 for pin in pins if pin[3] == edge)}" for edge in EDGES)
    print(f"pins: {len(pins)} signal pins ({summary}), south and north west to east, east and west south to north")
    for miss in misses:
        print(f"pins MISS: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
