#!/usr/bin/env python3
"""Static drop of the floorplan at every bump offset of the column, and the sign-off feed points."""
import argparse
import os
import re
import sys

from power_sources import read_points, sources_text

RAILS = ("VDD", "VSS")
RUN = re.compile(r"drop: run (\S+), bump offset (-?[\d.]+) um in y, die ([\d.]+) x ([\d.]+) um")
GRADE = re.compile(r"drop: grade (\S+), macros ([\d.]+) mW \(.*\), logic ([\d.]+) mW \(.*\) over \d+ taps")
FED = re.compile(r"drop: (VDD|VSS) fed from (\d+) pads, (\d+) points in (\S+)")
WORST = re.compile(r"drop: (VDD|VSS) worst ([\d.]+) mV, ([\d.]+)% of ([\d.]+) V, (?:meets|misses) the [\d.]+% limit, "
                   r"at (.+)")
FINISHED = re.compile(r"drop: run (\S+) finished")


def read_run(path, offset, grade):
    """The figures of one drop run, and what is wrong with its log."""
    if not os.path.isfile(path):
        return None, [f"{path}: no such log, so the run at {offset} um did not take place"]
    run = {"rails": {}, "sources": {}}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("drop:"):
                continue
            if match := RUN.fullmatch(line):
                run["name"] = match[1]
                run["offset"] = float(match[2])
                run["die"] = (float(match[3]), float(match[4]))
            elif match := GRADE.fullmatch(line):
                run["grade"] = match[1]
                run["power_mw"] = float(match[2]) + float(match[3])
            elif match := FED.fullmatch(line):
                if int(match[2]) == 0 or int(match[3]) == 0:
                    faults.append(f"{path}: {match[1]} has no fed pad")
                # The points are read beside the log, wherever the run wrote them
                run["sources"][match[1]] = os.path.join(os.path.dirname(path), os.path.basename(match[4]))
            elif match := WORST.fullmatch(line):
                run["rails"][match[1]] = {"mv": float(match[2]), "volts": float(match[4]), "at": match[5]}
            elif match := FINISHED.fullmatch(line):
                run["finished"] = match[1]
            else:
                faults.append(f"{path}:{number}: cannot read '{line}'")

    expected_name = f"{offset:.2f}_{grade}"
    if run.get("name") != expected_name:
        faults.append(f"{path}: no run line for {expected_name} (found {run.get('name')})")
    elif abs(run["offset"] - offset) > 0.005:
        faults.append(f"{path}: bump offset {run['offset']} um, expected {offset}")
    if run.get("grade") != grade:
        faults.append(f"{path}: grade {run.get('grade')}, expected {grade}")
    for rail in RAILS:
        if rail not in run["sources"]:
            faults.append(f"{path}: no feed line for {rail}")
        elif not os.path.isfile(run["sources"][rail]):
            faults.append(f"{path}: feed points {run['sources'][rail]} are missing")
        if rail not in run["rails"]:
            faults.append(f"{path}: no worst-drop line for {rail}")
    if run.get("finished") != expected_name:
        faults.append(f"{path}: the run did not finish")
    return run, faults


def percent(figures):
    return 0.1 * figures["mv"] / figures["volts"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the drop runs' logs (irdrop_OFFSET_GRADE.log)")
    parser.add_argument("--offsets", nargs="+", required=True, help="bump offsets in y, um")
    parser.add_argument("--grades", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply, per rail")
    parser.add_argument("--out", required=True, help="sign-off power sources file")
    args = parser.parse_args()
    offsets = [float(offset) for offset in args.offsets]

    runs = []
    faults = []
    for grade in args.grades:
        for offset in offsets:
            path = os.path.join(args.dir, f"irdrop_{offset:.2f}_{grade}.log")
            run, found = read_run(path, offset, grade)
            faults += found
            if not found:
                runs.append((offset, grade, path, run))
    dies = {run["die"] for _, _, _, run in runs}
    if len(dies) > 1:
        faults.append(f"the runs come from different floorplans (dies {sorted(dies)})")
    if faults:
        for fault in faults:
            print(f"drop offsets: FAIL {fault}")
        print(f"drop offsets: FAIL {len(faults)} fault(s) in the runs' logs, nothing written")
        return 1

    # Table
    print(f"{'offset um':>9}  {'grade':<8}  {'power mW':>8}  {'VDD %':>5}  {'VSS %':>5}  "
          f"{'VDD worst node':<44}  VSS worst node")
    misses = []
    for offset, grade, _, run in runs:
        vdd, vss = (run["rails"][rail] for rail in RAILS)
        print(f"{offset:9.2f}  {grade:<8}  {run['power_mw']:8.1f}  {percent(vdd):5.2f}  {percent(vss):5.2f}  "
              f"{vdd['at']:<44}  {vss['at']}")
        misses += [(offset, grade, rail, percent(run["rails"][rail])) for rail in RAILS
                   if percent(run["rails"][rail]) > args.limit]

    # Worst offset
    # A rail's static drop depends only on its own feeds, so each rail takes the feed points of
    # the offset where it drops most, and the two rails may come from different offsets.
    worst = {}
    for rail in RAILS:
        worst[rail] = max(runs, key=lambda entry: percent(entry[3]["rails"][rail]))
    offset, grade, _, run = max(runs, key=lambda entry: max(percent(entry[3]["rails"][rail]) for rail in RAILS))
    rail = max(RAILS, key=lambda name: percent(run["rails"][name]))
    print(f"drop offsets: worst offset {offset:.2f} um ({grade} grade, {rail} {percent(run['rails'][rail]):.2f}%)")
    for rail, (offset, grade, _, run) in worst.items():
        print(f"drop offsets: {rail} drops most at offset {offset:.2f} um ({grade} grade, "
              f"{percent(run['rails'][rail]):.2f}%, {run['rails'][rail]['mv']:.2f} mV)")

    # The feed points follow from the offset alone, so every grade must give the same ones
    for rail, (offset, _, _, _) in worst.items():
        points = {tuple(read_points(run["sources"][rail])) for run_offset, _, _, run in runs if run_offset == offset}
        if len(points) != 1:
            print(f"drop offsets: FAIL the grades' {rail} feed points at offset {offset:.2f} um differ")
            return 1

    # Sign-off feed points, written even on a miss so that sign-off judges the worst offset
    notes = [
        "Generated by scripts/drop_offsets.py (make pnr-irdrop) from the floorplan drop runs; do not edit.",
        "Points on the M9 straps under each assumed 16 um bump pad, each rail at the bump offset",
        f"where it drops most of {', '.join(f'{offset:.2f}' for offset in offsets)} um:",
    ]
    notes += [f"  {rail} at {offset:.2f} um ({percent(run['rails'][rail]):.2f}% at the {grade} grade)"
              for rail, (offset, grade, _, run) in worst.items()]
    text = sources_text(notes, [(rail, worst[rail][3]["sources"][rail]) for rail in RAILS])
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"drop offsets: wrote {args.out}")

    if misses:
        for offset, grade, rail, figure in misses:
            print(f"drop offsets: FAIL {rail} {figure:.2f}% over the {args.limit}% limit at offset {offset:.2f} um, "
                  f"{grade} grade")
        return 1
    print(f"drop offsets: PASS both rails within {args.limit}% at {len(offsets)} offsets and "
          f"{len(args.grades)} grade(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
