#!/usr/bin/env python3
"""Check the spare groups of a placed or routed DEF.

Every group must hold the eight kinds of cell, the spare cells must make 1.5% to 3% of
the other cells, and every register must lie within the reach of a group's centre
(Euclidean, from the register's centre to the mean of the group's cell centres). Each
spare input is tied, except the flop's clock pin, which must reach the clock port
through the tree. No spare output may drive anything.
"""
import argparse
import math
import sys
from collections import defaultdict

from spare_map import read_def, read_lef, spare_group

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
REGISTERS = ("SDF", "DFF")
TIES = ("CORE TIEHIGH", "CORE TIELOW")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--reach", type=float, default=25.0, help="um from a register to a group centre")
    parser.add_argument("--clock", default="core_clk", help="port that the spare flops' clock pins reach")
    parser.add_argument("--share", type=float, nargs=2, default=(1.5, 3.0), help="percent of the other cells")
    args = parser.parse_args()

    faults = []
    masters = read_lef(args.lef)
    units, components, nets = read_def(args.def_path)
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        print(f"spares: FAIL masters in no LEF given: {len(unknown)}, such as {unknown[0]}")
        sys.exit(1)

    # Groups, registers and the cells that the share counts against
    groups = defaultdict(list)
    registers = []
    others = 0
    for name, component in components.items():
        master = masters[component["master"]]
        group = spare_group(name)
        if group is not None:
            groups[group].append(name)
            continue
        if master["class"] == "CORE" or master["class"] in TIES:
            others += 1
        if component["master"].startswith(REGISTERS):
            registers.append(name)
    unplaced = [name for group in groups.values() for name in group if components[name]["x"] is None]
    unplaced += [name for name in registers if components[name]["x"] is None]
    if unplaced:
        print(f"spares: FAIL unplaced spare cells or registers: {len(unplaced)}, such as {unplaced[0]}")
        sys.exit(1)
    if not groups:
        print(f"spares: FAIL no spare groups in {args.def_path}")
        sys.exit(1)

    # Kinds
    spare_cells = []
    for group, names in sorted(groups.items()):
        kinds = set()
        for name in names:
            master = components[name]["master"]
            if masters[master]["class"] in TIES:
                continue
            kind = kind_of(master)
            if kind is None:
                faults.append(f"{name} ({master}) is of no spare kind")
                continue
            kinds.add(kind)
            spare_cells.append(name)
        missing = [kind for kind, prefixes in KINDS if kind not in kinds]
        if missing:
            faults.append(f"group {group} lacks {', '.join(missing)}")

    # Share
    share = 100.0 * len(spare_cells) / others if others else 0.0
    low, high = args.share
    if not low <= share <= high:
        faults.append(f"{len(spare_cells)} spare cells are {share:.2f}% of {others} cells, outside {low}% to {high}%")

    # Reach
    centers = {}
    for group, names in groups.items():
        points = [center(components[name], masters) for name in names]
        centers[group] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    farthest = 0.0
    farthest_name = None
    beyond = 0
    for name in registers:
        x, y = center(components[name], masters)
        distance = min(math.hypot(x - group_x, y - group_y) for group_x, group_y in centers.values())
        if distance > args.reach:
            beyond += 1
        if distance > farthest:
            farthest, farthest_name = distance, name
    if beyond:
        faults.append(f"registers farther than {args.reach} um from a group: {beyond}, "
                      f"the farthest {farthest_name} at {farthest:.1f} um")

    # Connections
    pin_net = {}
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                continue
            component = components.get(instance)
            if component is None:
                faults.append(f"net {net} names {instance}, which is no component")
                continue
            if masters[component["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (instance, pin)
    ports = {net: pin for net, pins in nets.items() for instance, pin in pins if instance == "PIN"}

    def reaches_clock(net):
        for depth in range(64):
            if ports.get(net) == args.clock:
                return True
            if net not in drivers:
                return False
            instance, pin = drivers[net]
            pins = masters[components[instance]["master"]]["pins"]
            inputs = [name for name, entry in pins.items()
                      if entry["direction"] == "INPUT" and entry["use"] in ("SIGNAL", "CLOCK")]
            clocks = [name for name in inputs if pins[name]["use"] == "CLOCK"]
            source = clocks if clocks else inputs
            if len(source) != 1 or (instance, source[0]) not in pin_net:
                return False
            net = pin_net[(instance, source[0])]
        return False

    untied = []
    driving = []
    for name in spare_cells:
        pins = masters[components[name]["master"]]["pins"]
        for pin, entry in pins.items():
            if entry["use"] not in ("SIGNAL", "CLOCK"):
                continue
            net = pin_net.get((name, pin))
            if entry["direction"] == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    driving.append(f"{name}/{pin}")
            elif entry["use"] == "CLOCK":
                if net is None or not reaches_clock(net):
                    untied.append(f"{name}/{pin} (not on {args.clock})")
            else:
                driver = drivers.get(net) if net is not None else None
                if driver is None or masters[components[driver[0]]["master"]]["class"] not in TIES:
                    untied.append(f"{name}/{pin}")
    if untied:
        faults.append(f"untied spare inputs: {len(untied)}, such as {untied[0]}")
    if driving:
        faults.append(f"connected spare outputs: {len(driving)}, such as {driving[0]}")

    for fault in faults:
        print(f"spares: FAIL {fault}")
    print(f"spares: {len(groups)} groups, {len(spare_cells)} cells, {share:.2f}% of {others} cells, "
          f"farthest register {farthest:.1f} um from a group centre ({farthest_name})")
    if faults:
        sys.exit(1)
    print("spares: PASS")


if __name__ == "__main__":
    main()
