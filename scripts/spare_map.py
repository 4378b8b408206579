#!/usr/bin/env python3
"""Map of the spare cells in a DEF, with each cell's use, and the used and free counts."""
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_\w+$")
PLACED = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")

# The kit has no 2:1 multiplexer, so an AO22 stands for it. Each master takes the first
# kind that it matches.
KINDS = [
    ("NAND", ("NAND",)),
    ("NOR", ("NOR",)),
    ("inverter", ("INV",)),
    ("XOR", ("XOR", "XNOR")),
    ("multiplexer", ("AO22x",)),
    ("AND-OR", ("AO",)),
    ("buffer", ("BUF",)),
    ("scan flop", ("SDF",)),
]
TIES = ("CORE TIEHIGH", "CORE TIELOW")


def read_lef(paths):
    """Size, class and pins (direction, use) of each master."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[1] in masters:
                    master = None
    return masters


def def_statements(path, section):
    """Statements of one DEF section, each joined onto one line."""
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section and len(words) > 1
            continue
        if words[0] == "END" and words[1:2] == [section]:
            return
        statement += words
        if statement[-1] == ";" or statement[-1].endswith(";"):
            yield statement
            statement = []
    if not inside:
        raise ValueError(f"no {section} section in {path}")
    raise ValueError(f"{section} section of {path} does not end")


def read_def(path):
    """Units, components and the connections of each net."""
    units = None
    for line in open(path):
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
            break
    if units is None:
        raise ValueError(f"no UNITS in {path}")
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "x": None, "y": None, "orient": None}
        placed = PLACED.search(" ".join(words))
        if placed:
            component["x"] = int(placed.group(1)) / units
            component["y"] = int(placed.group(2)) / units
            component["orient"] = placed.group(3)
        components[words[1]] = component
    nets = {}
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            continue
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = pins
    return units, components, nets


def spare_group(name):
    found = SPARE.match(name.replace("\\", ""))
    return found.group(1) if found else None


def kind_of(master):
    for kind, prefixes in KINDS:
        if master.startswith(prefixes):
            return kind
    return None


def center(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def spare_use(components, nets, masters):
    """Use of every spare cell: tie, used (its output drives a net) or free."""
    pin_net = {(instance, pin): net for net, pins in nets.items() for instance, pin in pins}
    use = {}
    for name, component in components.items():
        if spare_group(name) is None:
            continue
        master = masters[component["master"]]
        if master["class"] in TIES:
            use[name] = "tie"
            continue
        use[name] = "free"
        for pin, entry in master["pins"].items():
            net = pin_net.get((name, pin))
            if entry["direction"] == "OUTPUT" and net is not None and len(nets[net]) > 1:
                use[name] = "used"
    return use


def read_used(path):
    """Instance names of a used list, one a line."""
    names = set()
    for line in open(path):
        name = line.split("#")[0].strip()
        if name:
            names.add(name)
    return names


def disagreements(use, listed):
    """Where a used list and the layout's connections disagree."""
    faults = []
    strangers = sorted(name for name in listed if use.get(name) not in ("used", "free"))
    if strangers:
        faults.append(f"used list names {len(strangers)} instances that are no spare gate or flop, "
                      f"such as {strangers[0]}")
    idle = sorted(name for name in listed if use.get(name) == "free")
    if idle:
        faults.append(f"used list names {len(idle)} spares that drive nothing, such as {idle[0]}")
    unlisted = sorted(name for name, state in use.items() if state == "used" and name not in listed)
    if unlisted:
        faults.append(f"{len(unlisted)} spares drive a net but are not in the used list, such as {unlisted[0]}")
    return faults


def die_area(path, units):
    for line in open(path):
        found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            return [int(value) / units for value in found.groups()]
    raise ValueError(f"no DIEAREA in {path}")


def region_of(x, y, die):
    """Compass region of a point: the die in thirds across and halves up."""
    x0, y0, x1, y1 = die
    column = min(2, int(3 * (x - x0) / (x1 - x0)))
    row = "south" if y < (y0 + y1) / 2 else "north"
    return row + ("-west", "-centre", "-east")[column]


def summary_tables(rows, die, masters, components):
    """Used and free counts by kind, by region and by group, as plain text."""
    kinds = [kind for kind, prefixes in KINDS]
    regions = [row + side for row in ("north", "south") for side in ("-west", "-centre", "-east")]
    by_kind = defaultdict(Counter)
    by_region = defaultdict(Counter)
    groups = defaultdict(list)
    for name, master, kind, x, y, orient, group, use in rows:
        groups[group].append(name)
    group_region = {}
    for group, names in groups.items():
        points = [center(components[name], masters) for name in names]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        group_region[group] = (region_of(x, y, die), x, y)
    for name, master, kind, x, y, orient, group, use in rows:
        if use == "tie":
            continue
        by_kind[kind][use] += 1
        if use == "free":
            by_region[group_region[group][0]][kind] += 1

    lines = ["Spare cells by kind", ""]
    lines.append(f"{'kind':<12} {'used':>5} {'free':>5}")
    for kind in kinds:
        lines.append(f"{kind:<12} {by_kind[kind]['used']:>5} {by_kind[kind]['free']:>5}")
    lines.append(f"{'all':<12} {sum(c['used'] for c in by_kind.values()):>5} "
                 f"{sum(c['free'] for c in by_kind.values()):>5}")

    x0, y0, x1, y1 = die
    lines += ["", f"Free spare cells by region (the die of {x1 - x0:.2f} x {y1 - y0:.2f} um in thirds across "
              "and halves up)", ""]
    lines.append(f"{'kind':<12} " + " ".join(f"{region:>12}" for region in regions))
    for kind in kinds:
        lines.append(f"{kind:<12} " + " ".join(f"{by_region[region][kind]:>12}" for region in regions))
    group_count = Counter(region for region, x, y in group_region.values())
    lines.append(f"{'groups':<12} " + " ".join(f"{group_count[region]:>12}" for region in regions))

    lines += ["", "Spare groups (centre in um)", ""]
    lines.append(f"{'group':<6} {'x':>8} {'y':>8} {'region':<12} {'used':>4} {'free':>4}  used cells")
    for group in sorted(groups, key=int):
        region, x, y = group_region[group]
        uses = [row for row in rows if row[6] == group and row[7] != "tie"]
        used = [row[0] for row in uses if row[7] == "used"]
        lines.append(f"{group:<6} {x:>8.2f} {y:>8.2f} {region:<12} {len(used):>4} {len(uses) - len(used):>4}  "
                     + (" ".join(used) if used else "-"))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--used", help="list of the used spare instances, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", help="text file for the used and free counts")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    units, components, nets = read_def(args.def_path)
    die = die_area(args.def_path, units)
    unknown = sorted({components[name]["master"] for name in components if spare_group(name) is not None}
                     - set(masters))
    if unknown:
        sys.exit(f"spares: FAIL spare masters in no LEF given: {len(unknown)}, such as {unknown[0]}")
    use = spare_use(components, nets, masters)

    # The used list and the connections must agree
    if args.used:
        faults = disagreements(use, read_used(args.used))
        if faults:
            for fault in faults:
                print(f"spares: FAIL {fault}")
            sys.exit(1)

    rows = []
    for name, state in use.items():
        component = components[name]
        if component["x"] is None:
            sys.exit(f"spares: FAIL {name} is not placed in {args.def_path}")
        kind = "tie" if state == "tie" else kind_of(component["master"])
        if kind is None:
            sys.exit(f"spares: FAIL {name} ({component['master']}) is of no spare kind")
        rows.append([name, component["master"], kind, f"{component['x']:.3f}", f"{component['y']:.3f}",
                     component["orient"], spare_group(name), state])
    if not rows:
        sys.exit(f"spares: FAIL no spare cells in {args.def_path}")
    rows.sort(key=lambda row: (int(row[6]), row[0]))

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/spare_map.py from {os.path.basename(args.def_path)}; "
                     "places are the cells' lower-left corners in um.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "kind", "x_um", "y_um", "orientation", "group", "use"])
        writer.writerows(rows)
    tables = summary_tables(rows, die, masters, components)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(f"Generated by scripts/spare_map.py from {os.path.basename(args.def_path)}.\n\n")
            handle.write(tables)
    print(tables, end="")
    groups = len({row[6] for row in rows})
    used = sum(1 for row in rows if row[7] == "used")
    free = sum(1 for row in rows if row[7] == "free")
    print(f"spares: map of {len(rows)} cells in {groups} groups written to {args.out}, {used} used and {free} free"
          + (f", checked against the used list {args.used}" if args.used else ", with no used list"))


if __name__ == "__main__":
    main()
