#!/usr/bin/env python3
"""Where global routing overflows, from the router's congestion report.

Reads the report that tools/overflow_map.tcl writes (one entry per overflowing gcell edge,
with its box, capacity, usage and the nets through it) and the DEF of the same database.
Prints the edges in runs along each row of gcells, the nets through each run with the
macros that they connect, and, with --start, how many cells that are new since that DEF
stand near a run. With --nets, the named nets that cross an overflowing edge are listed. With
--keep-out, a new cell within 5 um of a run or a named net through one fails the check.
An entry that can't be read is an error, and so is a report with no entry when
--expect-overflow is given.
"""
import argparse
import re
import sys
from collections import defaultdict

ENTRY = re.compile(
    r"violation type: (?P<kind>\w+) congestion\s*\n"
    r"\s*srcs: (?P<srcs>.*)\n"
    r"\s*comment: capacity:(?P<capacity>\d+) usage:(?P<usage>\d+) congestion:(?P<over>\d+)\s*\n"
    r"\s*bbox = \((?P<x0>[\d.]+), (?P<y0>[\d.]+)\) - \((?P<x1>[\d.]+), (?P<y1>[\d.]+)\) on Layer (?P<layer>\S+)")


def read_report(path):
    text = open(path).read()
    entries = []
    for match in ENTRY.finditer(text):
        entry = match.groupdict()
        entry["nets"] = tuple(sorted(re.findall(r"net:(\S+)", entry["srcs"])))
        for key in ("x0", "y0", "x1", "y1"):
            entry[key] = float(entry[key])
        for key in ("capacity", "usage", "over"):
            entry[key] = int(entry[key])
        entries.append(entry)
    if len(entries) != text.count("violation type:"):
        sys.exit(f"overflow: FAIL {text.count('violation type:') - len(entries)} entries of {path} not read")
    return entries


def read_def(path):
    """Places of components and the driver of each net."""
    places, drivers = {}, {}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            found = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            if found:
                places[words[1].replace("\\", "")] = (words[2], int(found.group(1)) / 1000, int(found.group(2)) / 1000)
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
                drivers.setdefault(net, [])
            if net is not None:
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    drivers[net].append((instance.replace("\\", ""), pin))
    return places, drivers


def runs_of(entries):
    """Edges of one kind, one row of gcells and one set of nets that touch end to end."""
    rows = defaultdict(list)
    for entry in entries:
        rows[(entry["kind"], entry["layer"], entry["y0"], entry["y1"], entry["nets"])].append(entry)
    runs = []
    for key, row in rows.items():
        row.sort(key=lambda entry: entry["x0"])
        current = [row[0]]
        for entry in row[1:]:
            if abs(entry["x0"] - current[-1]["x1"]) < 1e-6:
                current.append(entry)
            else:
                runs.append((key, current))
                current = [entry]
        runs.append((key, current))
    return sorted(runs, key=lambda run: (run[1][0]["y0"], run[1][0]["x0"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", help="DEF of the start of an ECO: its cells count as old, the others as named")
    parser.add_argument("--nets", help="file of net names, one a line, to look for in the runs")
    parser.add_argument("--keep-out", action="store_true",
                        help="fail if a new cell or a named net is in or near an overflowing run")
    parser.add_argument("--expect-overflow", action="store_true")
    args = parser.parse_args()

    entries = read_report(args.report)
    if args.expect_overflow and not entries:
        sys.exit("overflow: FAIL the report has no overflowing edge")
    places, nets = read_def(args.def_file)
    cells = []
    if args.start:
        old = read_def(args.start)[0]
        cells = sorted(name for name, (master, _, _) in places.items()
                       if name not in old and not master.startswith(("FILLER", "DECAP", "TAPCELL")))
        if not cells:
            sys.exit(f"overflow: FAIL no cell is new since {args.start}")

    named_nets = {line.split()[0].replace("\\", "") for line in open(args.nets) if line.strip()} if args.nets else set()
    if args.nets and not named_nets:
        sys.exit(f"overflow: FAIL {args.nets} names no net")
    near_cells = 0
    crossing = set()

    print(f"overflow: {sum(entry['over'] for entry in entries)} tracks on {len(entries)} gcell edges")
    for (kind, layer, y0, y1, names), run in runs_of(entries):
        x0, x1 = run[0]["x0"], run[-1]["x1"]
        tracks = sum(entry["over"] for entry in run)
        line = (f"  {kind.lower()} x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}: {len(run)} edges, "
                f"{tracks} tracks, capacity {run[0]['capacity']}, usage {run[0]['usage']}")
        if cells:
            inside = sum(1 for cell in cells
                         if x0 - 5 <= places[cell][1] <= x1 + 5 and y0 - 5 <= places[cell][2] <= y1 + 5)
            near_cells += inside
            line += f", {inside} new cells within 5 um"
        if named_nets:
            crossing |= named_nets & set(names)
            line += f", {len(named_nets & set(names))} named nets through it"
        print(line)
        for name in names:
            pins = nets.get(name, [])
            macros = sorted({instance for instance, _ in pins if instance in places and places[instance][0].startswith("fake")})
            print(f"    net {name}: {len(pins)} pins" + (f", macro {' '.join(macros)}" if macros else "")
                  + (", named" if name in named_nets else ""))

    if cells:
        print(f"overflow: {near_cells} of {len(cells)} new cells within 5 um of an overflowing run")
    if named_nets:
        print(f"overflow: {len(crossing)} of {len(named_nets)} named nets through an overflowing edge"
              + (f": {' '.join(sorted(crossing))}" if crossing else ""))
    if args.keep_out and (near_cells or crossing):
        sys.exit("overflow: FAIL new cells or named nets stand in the overflow")
    if args.keep_out:
        print("overflow: PASS no new cell or named net in the overflow")


if __name__ == "__main__":
    main()
