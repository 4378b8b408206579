#!/usr/bin/env python3
"""Compare the trial column's interface slacks from the block's model with flat timing."""

import argparse
import re
import sys

# The block's own model check holds each arc within 2 ps of flat timing on the
# table's index points. At the top the model is read between index points, at the
# slews and loads of the top's wires, and the boundary net sees the block's input
# as a pin capacitance, so 3 ps more is allowed. 5 ps stays under the 8 ps hold
# uncertainty of every clock.
TOLERANCE_PS = 5.0

LINE = re.compile(r"port (\S+) (\S+:(?:in|out)) setup (\S+) (\S+) hold (\S+) (\S+)")
END = re.compile(r"end (model|flat) (\S+) (\d+) ports")
FAULT = re.compile(r"fault (.+)")


def read_table(path, side):
    ports = {}
    faults = []
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = LINE.fullmatch(line)
            if match:
                name, group, setup, setup_register, hold, hold_register = match.groups()
                ports[name] = (group, setup, setup_register, hold, hold_register)
                continue
            match = FAULT.fullmatch(line)
            if match:
                faults.append(f"{side}: {match.group(1)}")
                continue
            match = END.fullmatch(line)
            if match and match.group(1) == side and ended is None:
                ended = (match.group(2), int(match.group(3)))
                continue
            faults.append(f"{path}:{number}: cannot read '{line}'")
    if ended is None:
        faults.append(f"{path}: no end line for the {side} side")
    elif ended[1] != len(ports):
        faults.append(f"{path}: end line counts {ended[1]} ports, the table has {len(ports)}")
    return ports, ended, faults


def value(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("flat")
    args = parser.parse_args()

    model, model_end, faults = read_table(args.model, "model")
    flat, flat_end, flat_faults = read_table(args.flat, "flat")
    faults += flat_faults
    corner = model_end[0] if model_end else "?"
    if model_end and flat_end and model_end[0] != flat_end[0]:
        faults.append(f"corners differ: model {model_end[0]}, flat {flat_end[0]}")
    if not model or not flat:
        faults.append("no ports compared")

    for name in sorted(set(model) ^ set(flat)):
        faults.append(f"port {name} is timed on the {'model' if name in model else 'flat'} side only")

    groups = {}
    largest = (0.0, None)
    misses = 0
    for name in sorted(set(model) & set(flat)):
        model_group, *model_fields = model[name]
        flat_group, *flat_fields = flat[name]
        if model_group != flat_group:
            faults.append(f"port {name} is in {model_group} on the model side, {flat_group} flat")
            continue
        for check, index in (("setup", 0), ("hold", 2)):
            model_slack = value(model_fields[index])
            flat_slack = value(flat_fields[index])
            if model_slack is None or flat_slack is None:
                faults.append(f"port {name} {check}: no path (model {model_fields[index]}, flat {flat_fields[index]})")
                continue
            if model_fields[index + 1] != flat_fields[index + 1]:
                faults.append(f"port {name} {check}: top register {model_fields[index + 1]} on the model side, "
                              f"{flat_fields[index + 1]} flat")
            difference = model_slack - flat_slack
            if abs(difference) > abs(largest[0]):
                largest = (difference, f"{name} {check}")
            if abs(difference) > TOLERANCE_PS:
                misses += 1
                print(f"top trial: MISS {corner} {name} {check}: model {model_slack:+.2f} ps, "
                      f"flat {flat_slack:+.2f} ps, difference {difference:+.2f} ps")
            worst = groups.setdefault((model_group, check), [None, None, 0])
            if worst[0] is None or model_slack < worst[0]:
                worst[0] = model_slack
            if worst[1] is None or flat_slack < worst[1]:
                worst[1] = flat_slack
            worst[2] += 1

    for (group, check), (model_worst, flat_worst, count) in sorted(groups.items()):
        print(f"top trial: {corner} {group:14s} {check:5s} {count:3d} ports, worst model {model_worst:+8.2f} ps, "
              f"flat {flat_worst:+8.2f} ps, difference {model_worst - flat_worst:+.2f} ps")
    for fault in faults:
        print(f"top trial: FAULT {fault}")
    print(f"top trial: {corner} largest difference {largest[0]:+.2f} ps ({largest[1]}), tolerance {TOLERANCE_PS} ps")
    if faults or misses:
        print(f"top trial: FAIL {corner}, {misses} over the tolerance, {len(faults)} faults")
        sys.exit(1)
    print(f"top trial: PASS {corner}, {len(model)} ports")


if __name__ == "__main__":
    main()
