#!/usr/bin/env python3
"""Sum up the hop tables of the trial column and derive the skew between blocks that the hops allow."""

import argparse
import re
import sys

# Three abutted edges, each passing the ring (valid and 8 data bits) in func
# mode and the 16 chains in shift mode
EXPECTED_HOPS = {"func": 3 * 9, "shift": 3 * 16}

# Slacks are written to 0.01 ps, so a slack at the stated skew may differ from
# the routed slack less the skew by two roundings
ROUNDING_PS = 0.02

HOP = re.compile(r"(routed|stated) hop (\S+) (\S+) (\S+) (\S+) setup (\S+) hold (\S+) from (\S+) skew (\S+)")
LOCKUP = re.compile(r"lockup (\S+) (\S+) gain (\S+)")
END = re.compile(r"end (func|shift) (\S+) (\d+) hops skew (\S+)")
FAULT = re.compile(r"fault (.+)")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_table(path):
    rows = {"routed": {}, "stated": {}}
    gains = {}
    faults = []
    ended = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = HOP.fullmatch(line)
            if match:
                stage, pin, output, launch_clock, capture_clock, setup, hold, start, skew = match.groups()
                values = [number(setup), number(hold), number(skew)]
                if None in values:
                    faults.append(f"{path}:{line_number}: no slack or skew in '{line}'")
                    continue
                rows[stage][pin] = dict(output=output, clocks=(launch_clock, capture_clock), setup=values[0],
                                        hold=values[1], skew=values[2], start=start)
                continue
            match = LOCKUP.fullmatch(line)
            if match and number(match.group(3)) is not None:
                gains[match.group(1)] = number(match.group(3))
                continue
            match = FAULT.fullmatch(line)
            if match:
                faults.append(f"{path}: {match.group(1)}")
                continue
            match = END.fullmatch(line)
            if match and ended is None and number(match.group(4)) is not None:
                ended = (match.group(1), match.group(2), int(match.group(3)), number(match.group(4)))
                continue
            faults.append(f"{path}:{line_number}: cannot read '{line}'")
    if ended is None:
        faults.append(f"{path}: no end line")
    return rows, gains, ended, faults


def narrow(window, early, late):
    """Keep the latest early limit and the earliest late limit, each with the check that sets it."""
    if window[0] is None or early[0] > window[0][0]:
        window[0] = early
    if window[1] is None or late[0] < window[1][0]:
        window[1] = late


def edge_of(pin, output):
    return f"{output.split('/')[0]}>{pin.split('/')[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="hop tables, one a mode and corner")
    args = parser.parse_args()

    faults = []
    misses = []
    windows = {}
    stated_skews = set()
    for path in args.tables:
        rows, gains, ended, table_faults = read_table(path)
        faults += table_faults
        if ended is None:
            continue
        mode, corner, count, stated_skew = ended
        stated_skews.add(stated_skew)
        routed, stated = rows["routed"], rows["stated"]
        if count != EXPECTED_HOPS[mode] or len(routed) != count or set(stated) != set(routed):
            faults.append(f"{path}: {len(routed)} routed and {len(stated)} stated hops, "
                          f"end line {count}, expected {EXPECTED_HOPS[mode]}")
        if mode == "shift" and set(gains) != set(routed):
            faults.append(f"{path}: lockup gains for {len(gains)} of {len(routed)} hops")

        # Worst slacks by edge, and the window of skew that each hop allows
        edges = {}
        for pin, row in routed.items():
            edge = edge_of(pin, row["output"])
            worst = edges.setdefault(edge, dict(hops=0, setup=None, hold=None, skews=[], stated_setup=None,
                                                stated_hold=None, open_hold=None))
            worst["hops"] += 1
            worst["skews"].append(row["skew"])
            for key in ("setup", "hold"):
                if worst[key] is None or row[key] < worst[key]:
                    worst[key] = row[key]
                if row[key] < 0:
                    misses.append(f"{mode} {corner} {pin} {key} {row[key]:+.2f} ps as routed")
            where = f"{corner} {pin}"
            early = (row["skew"] - row["setup"], f"setup at {where}")
            late = (row["skew"] + row["hold"], f"hold at {where}")
            narrow(windows.setdefault((mode, "with"), [None, None]), early, late)
            if pin in gains:
                open_hold = row["hold"] - gains[pin]
                if worst["open_hold"] is None or open_hold < worst["open_hold"]:
                    worst["open_hold"] = open_hold
                late = (row["skew"] + open_hold, f"hold at {where}")
                narrow(windows.setdefault((mode, "without"), [None, None]), early, late)
            other = stated.get(pin)
            if other is None:
                continue
            for key in ("setup", "hold"):
                if abs(other[key] - (row[key] - stated_skew)) > ROUNDING_PS:
                    faults.append(f"{path}: {pin} {key} is {other[key]:+.2f} ps at the stated skew, "
                                  f"not {row[key]:+.2f} less {stated_skew:g} ps")
                if other[key] < 0:
                    misses.append(f"{mode} {corner} {pin} {key} {other[key]:+.2f} ps at the stated skew of {stated_skew:g} ps")
                stated_key = f"stated_{key}"
                if worst[stated_key] is None or other[key] < worst[stated_key]:
                    worst[stated_key] = other[key]

        for edge, worst in sorted(edges.items()):
            open_text = "" if worst["open_hold"] is None else f", hold without lockup {worst['open_hold']:+.2f}"
            print(f"top trial: {mode:5s} {corner} {edge} {worst['hops']:2d} hops, setup {worst['setup']:+8.2f}, "
                  f"hold {worst['hold']:+8.2f}{open_text}, skew {min(worst['skews']):+.2f} to {max(worst['skews']):+.2f}; "
                  f"at {stated_skew:g} ps setup {worst['stated_setup']:+8.2f}, hold {worst['stated_hold']:+8.2f} ps")

    if len(stated_skews) > 1:
        faults.append(f"the tables state different skews: {sorted(stated_skews)}")
    names = {("func", "with"): "ring hops", ("shift", "with"): "scan hops with lockup latches",
             ("shift", "without"): "scan hops without lockup latches"}
    for key, (early, late) in sorted(windows.items()):
        print(f"top trial: {names[key]} allow the capturing block's clock pin from {early[0]:+.2f} ps ({early[1]}) "
              f"to {late[0]:+.2f} ps ({late[1]}) of the launching block's")
    for miss in misses:
        print(f"top trial: MISS {miss}")
    for fault in faults:
        print(f"top trial: FAULT {fault}")
    if not windows:
        faults.append("no hops read")
    if misses or faults:
        print(f"top trial: FAIL hops, {len(misses)} misses, {len(faults)} faults")
        sys.exit(1)
    print(f"top trial: PASS hops, {len(args.tables)} tables, stated skew {stated_skews.pop():g} ps between blocks")


if __name__ == "__main__":
    main()
