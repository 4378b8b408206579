#!/usr/bin/env python3
"""Compares a pin order file with the order that the interface document specifies."""
import csv
import re
import sys

EDGES = ("south", "north", "west", "east")
RANGE = re.compile(r"``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``")
SINGLE = re.compile(r"``([\w\[\]]+)``")
HEADING = re.compile(r"\n([^\n]+)\n([-=~^])\2+\n")


def specified_order(path):
    """Pins by edge from the table of section Pin order, ahead of its subsections."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nPin order\n---")
    if start < 0:
        raise ValueError(f"{path} has no section Pin order")
    following = HEADING.search(text, text.find("\n", start + 1) + 1)
    section = text[start:following.start() if following else len(text)]
    if section.count(".. list-table::") != 1:
        raise ValueError(f"Pin order holds {section.count('.. list-table::')} tables ahead of its subsections, not 1")
    table = section[section.find(".. list-table::"):]
    after = re.search(r"\n\n(?=\S)", table)
    table = table[:after.start()] if after else table
    rows = re.split(r"\n   \* - ", table)[1:]
    if not rows or [" ".join(cell.split()) for cell in re.split(r"\n     - ", rows[0])] != ["edge", "group", "pins in order"]:
        raise ValueError("the Pin order table lacks its header row (edge, group, pins in order)")
    order = {edge: [] for edge in EDGES}
    for row in rows[1:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"\n     - ", row.rstrip())]
        if len(cells) != 3 or cells[0] not in EDGES:
            raise ValueError(f"unread row in Pin order: {cells}")
        for item in cells[2].split(", "):
            wide = RANGE.fullmatch(item)
            single = SINGLE.fullmatch(item)
            if wide:
                name, low, other, high = wide.groups()
                if other != name or int(high) < int(low):
                    raise ValueError(f"bad range {item}")
                order[cells[0]] += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            elif single:
                order[cells[0]].append(single.group(1))
            else:
                raise ValueError(f"unread entry '{item}' in Pin order")
    names = [name for pins in order.values() for name in pins]
    if len(names) != len(set(names)):
        raise ValueError("the Pin order table names a pin twice")
    return order


def listed_order(path):
    order = {edge: [] for edge in EDGES}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if row["edge"] not in order:
            raise ValueError(f"unknown edge {row['edge']} for {row['pin']}")
        order[row["edge"]].append((int(row["order"]), row["pin"]))
    return {edge: [pin for _, pin in sorted(pins)] for edge, pins in order.items()}


def main():
    if len(sys.argv) != 3:
        print("usage: check_pin_order.py INTERFACE_RST PIN_ORDER_CSV")
        return 1
    try:
        wanted = specified_order(sys.argv[1])
        found = listed_order(sys.argv[2])
    except (OSError, ValueError, KeyError) as error:
        print(f"pin order: cannot compare: {error}")
        return 1
    misses = 0
    for edge in EDGES:
        if found[edge] == wanted[edge]:
            print(f"pin order: {edge} {len(found[edge])} pins as specified")
            continue
        misses += 1
        for index, (have, want) in enumerate(zip(found[edge], wanted[edge])):
            if have != want:
                print(f"pin order MISS: {edge} place {index + 1} holds {have}, specified {want}")
                break
        if len(found[edge]) != len(wanted[edge]):
            print(f"pin order MISS: {edge} has {len(found[edge])} pins, specified {len(wanted[edge])}")
    if sum(len(pins) for pins in wanted.values()) == 0:
        print("pin order MISS: the specification lists no pins")
        misses += 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
