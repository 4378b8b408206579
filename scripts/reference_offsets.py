#!/usr/bin/env python3
"""Port-budget reference registers of the flow's stages against sign-off's."""

import argparse
import pathlib
import re
import sys

BOUND_PS = 1.0
BOUND_CLOCKS = ("core_clk", "ring_clk")
ROUTED_CORNERS = ("ss", "tt", "ff")
LINE = re.compile(r"^reference: (\S+) (\S+) (\S+) (\S+) (-?\d+\.\d+)$")


def signoff_references(timing_dir):
    found = {}
    for corner_dir in sorted(pathlib.Path(timing_dir).iterdir()):
        table = corner_dir / "sta.tsv"
        if not table.is_file():
            continue
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "reference":
                continue
            if len(fields) != 4:
                sys.exit(f"reference offsets: FAIL unparsed line in {table}: {line}")
            clock, pin, arrival = fields[1], fields[2], float(fields[3]) * 1000.0
            found[(clock, corner_dir.name.lower())] = (pin, arrival)
    if not found:
        sys.exit(f"reference offsets: FAIL no reference rows under {timing_dir}")
    return found


def stage_references(log):
    found = {}
    for line in pathlib.Path(log).read_text(errors="replace").splitlines():
        if not line.startswith("reference:"):
            continue
        match = LINE.match(line.strip())
        if not match:
            sys.exit(f"reference offsets: FAIL unparsed line in {log}: {line}")
        mode, clock, corner, pin, arrival = match.groups()
        if mode == "func":
            found[(clock, corner)] = (pin, float(arrival))
    if not found:
        sys.exit(f"reference offsets: FAIL {log} reports no func reference register")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_timing", help="sign-off's timing folder of the func mode")
    parser.add_argument("--placed", action="append", default=[], metavar="LOG",
                        help="log of a stage before routing, reported without a bound")
    parser.add_argument("--routed", action="append", default=[], metavar="LOG",
                        help="log of a routed stage, held to the bound")
    parser.add_argument("--table", help="CSV written with every row")
    arguments = parser.parse_args()

    signoff = signoff_references(arguments.signoff_timing)
    rows = []
    misses = []
    routed_seen = set()
    for kind, logs in (("placed", arguments.placed), ("routed", arguments.routed)):
        for log in logs:
            stage = pathlib.Path(log).stem
            for (clock, corner), (pin, arrival) in sorted(stage_references(log).items()):
                if (clock, corner) not in signoff:
                    misses.append(f"{stage} {clock} {corner}: sign-off names no register")
                    continue
                signoff_pin, signoff_arrival = signoff[(clock, corner)]
                offset = arrival - signoff_arrival
                rows.append((stage, kind, clock, corner, pin, arrival, signoff_pin, signoff_arrival, offset))
                if kind == "routed":
                    routed_seen.add((clock, corner))
                    if clock in BOUND_CLOCKS and abs(offset) > BOUND_PS:
                        misses.append(f"{stage} {clock} {corner}: {offset:+.2f} ps from sign-off's "
                                      f"(at most {BOUND_PS} ps)")
    if arguments.routed:
        for clock in BOUND_CLOCKS:
            for corner in ROUTED_CORNERS:
                if (clock, corner) not in routed_seen:
                    misses.append(f"no routed stage reports {clock} at {corner}")

    print(f"{'stage':<16} {'clock':<9} {'corner':<6} {'offset ps':>9}  register (sign-off's if other)")
    for stage, kind, clock, corner, pin, arrival, signoff_pin, signoff_arrival, offset in rows:
        other = "" if pin == signoff_pin else f"  ({signoff_pin})"
        bound = "" if kind == "routed" and clock in BOUND_CLOCKS else " *"
        print(f"{stage:<16} {clock:<9} {corner:<6} {offset:+9.2f}{bound} {pin}{other}")
    print("* not bounded")
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("stage,kind,clock,corner,register,arrival_ps,signoff_register,signoff_arrival_ps,offset_ps\n")
            for row in rows:
                table.write(",".join(f"{value:.2f}" if isinstance(value, float) else value for value in row) + "\n")
    for miss in misses:
        print(f"reference offsets: MISS {miss}")
    if misses:
        sys.exit(1)
    print("reference offsets: every routed stage within "
          f"{BOUND_PS} ps of sign-off's for {' and '.join(BOUND_CLOCKS)}")


if __name__ == "__main__":
    main()
