#!/usr/bin/env python3
"""Check the spare groups of a placed or routed DEF.

Every group must hold the eight kinds of cell, the spare cells must make 1.5% to 3% of
the other cells, and every register must lie within the reach of a group's centre
(Euclidean, from the register's centre to the mean of the group's cell centres).

A spare whose output drives a net is used, and the others are free. Each input of a
used spare must be driven, by a cell output, a tie or an input port, and its output must
be the only driver of its net. Each input of a free spare stays on its own group's tie,
except the flop's clock pin, which must reach the clock port through the tree, and its
output drives nothing. A used list, when given, must name exactly the used spares.
"""
import argparse
import math
import sys
from collections import Counter, defaultdict

from spare_map import (KINDS, TIES, center, def_statements, disagreements, kind_of, read_def, read_lef,
                       read_used, spare_group, spare_use)

REGISTERS = ("SDF", "DFF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--reach", type=float, default=25.0, help="um from a register to a group centre")
    parser.add_argument("--clock", default="core_clk", help="port that the spare flops' clock pins reach")
    parser.add_argument("--share", type=float, nargs=2, default=(1.5, 3.0), help="percent of the other cells")
    parser.add_argument("--used", help="list of the used spare instances, one a line")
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
    all_drivers = []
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
                all_drivers.append(net)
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

    # Used and free spares
    use = spare_use(components, nets, masters)
    if args.used:
        faults += disagreements(use, read_used(args.used))
    input_ports = set()
    for words in def_statements(args.def_path, "PINS"):
        if words[0] == "-" and "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "INPUT":
            input_ports.add(words[1])
    output_count = Counter(all_drivers)
    ties_of = {}
    for group, names in groups.items():
        for name in names:
            if masters[components[name]["master"]]["class"] in TIES:
                ties_of.setdefault(group, set()).add(name)

    untied = []
    driving = []
    undriven = []
    idle = []
    shared = []
    for name in spare_cells:
        pins = masters[components[name]["master"]]["pins"]
        used = use[name] == "used"
        outputs = []
        tied = True
        for pin, entry in pins.items():
            if entry["use"] not in ("SIGNAL", "CLOCK"):
                continue
            net = pin_net.get((name, pin))
            driver = drivers.get(net) if net is not None else None
            if entry["direction"] == "OUTPUT":
                outputs.append(f"{name}/{pin}")
                if used and net is not None and output_count[net] > 1:
                    shared.append(f"{name}/{pin}")
                elif used and (net is None or len(nets[net]) < 2):
                    idle.append(f"{name}/{pin}")
            elif used:
                if driver is None and ports.get(net) not in input_ports:
                    undriven.append(f"{name}/{pin}")
                elif entry["use"] != "CLOCK" and (driver is None or driver[0] not in ties_of.get(spare_group(name), ())):
                    tied = False
            elif entry["use"] == "CLOCK":
                if net is None or not reaches_clock(net):
                    untied.append(f"{name}/{pin} (not on {args.clock})")
            elif driver is None or driver[0] not in ties_of.get(spare_group(name), ()):
                untied.append(f"{name}/{pin}")

        # Without a used list, a spare that drives a net from its group's tie alone is
        # taken for a stray connection rather than a use, as on a layout without changes.
        if used and tied and not args.used:
            driving += [output for output in outputs if output not in idle]
    if untied:
        faults.append(f"untied spare inputs: {len(untied)}, such as {untied[0]}")
    if driving:
        faults.append(f"connected spare outputs: {len(driving)}, such as {driving[0]}")
    if undriven:
        faults.append(f"undriven inputs of used spares: {len(undriven)}, such as {undriven[0]}")
    if idle:
        faults.append(f"used spares that drive nothing: {len(idle)}, such as {idle[0]}")
    if shared:
        faults.append(f"used spares that share their net with another driver: {len(shared)}, such as {shared[0]}")

    for fault in faults:
        print(f"spares: FAIL {fault}")
    used_kinds = Counter(kind_of(components[name]["master"]) for name in spare_cells if use[name] == "used")
    print(f"spares: {len(groups)} groups, {len(spare_cells)} cells, {share:.2f}% of {others} cells, "
          f"farthest register {farthest:.1f} um from a group centre ({farthest_name})")
    used_count = sum(used_kinds.values())
    print(f"spares: {used_count} used, {len(spare_cells) - used_count} free"
          + "".join(f", {used_kinds[kind]} {kind}" for kind, prefixes in KINDS if used_kinds[kind])
          + (f", checked against the used list {args.used}" if args.used else ", with no used list"))
    if faults:
        sys.exit(1)
    print("spares: PASS")


if __name__ == "__main__":
    main()
