#!/usr/bin/env python3
"""Compare the port arcs of the block's timing model with flat timing of the layout."""
import argparse
import re
import sys

# Largest difference allowed between model and flat, in ps. The built models came
# within 0.6 ps of flat timing at SS, TT and FF, and 2 ps still catches one table
# entry moved by a few ps.
TOLERANCE_PS = 2.0

# Port groups that every corner of each mode must compare
REQUIRED_GROUPS = {
    "func": ["req_", "resp_", "tx_", "rx_data0", "rx_data1", "rx_data2", "rx_data3", "ring_in_", "ring_out_"],
    "shift": ["scan_in[", "scan_out["],
}

ARC_LINE = re.compile(
    r"arc (flat|model) (func|shift) (\w+) (\S+) (setup|hold|late|early) (rise|fall) (-?\d+\.\d+|none) (\w+) (\w+|-)$")
END_LINE = re.compile(r"end (flat|model) (func|shift) (\w+) (\d+) ports$")


def read_table(path, side):
    arcs = {}
    faults = []
    corner = None
    end = None
    try:
        handle = open(path)
    except OSError as error:
        return None, {}, [f"{path}: cannot read ({error.strerror})"]
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            arc = ARC_LINE.match(line)
            closing = END_LINE.match(line)
            if arc:
                line_side, line_mode, line_corner, port, check, edge, value, clock, other_clock = arc.groups()
            elif closing:
                line_side, line_mode, line_corner, count = closing.groups()
            else:
                faults.append(f"{path}:{number}: cannot parse '{line}'")
                continue
            if line_side != side:
                faults.append(f"{path}:{number}: a {line_side} line in the {side} table")
            # A table's corner is its mode and corner together
            line_corner = (line_mode, line_corner)
            if corner is None:
                corner = line_corner
            elif line_corner != corner:
                faults.append(f"{path}:{number}: {' '.join(line_corner)} in a table of {' '.join(corner)}")
            if closing:
                if end is not None:
                    faults.append(f"{path}:{number}: a second end line")
                end = int(count)
                continue
            if end is not None:
                faults.append(f"{path}:{number}: an arc after the end line")
            key = (port, check, edge)
            if key in arcs:
                faults.append(f"{path}:{number}: {port} {check} {edge} twice")
            arcs[key] = (None if value == "none" else float(value), clock, other_clock)
    if end is None:
        faults.append(f"{path}: no end line, so the run stopped early")
    elif end != len({port for port, _, _ in arcs}):
        faults.append(f"{path}: {end} ports at the end line, {len({port for port, _, _ in arcs})} in the table")
    if not arcs:
        faults.append(f"{path}: no arcs")
    return corner, arcs, faults


def compare(flat_path, model_path):
    flat_corner, flat, faults = read_table(flat_path, "flat")
    model_corner, model, model_faults = read_table(model_path, "model")
    faults += model_faults
    mode, corner = flat_corner or model_corner or ("?", "?")
    if flat_corner and model_corner and flat_corner != model_corner:
        faults.append(f"flat table of {' '.join(flat_corner)} against a model table of {' '.join(model_corner)}")
    # The func mode is named by its corner alone, shift by mode and corner
    if mode != "func":
        corner = f"{mode} {corner}"

    # Ports are listed one by one only when both tables hold arcs
    flat_ports = {port for port, _, _ in flat}
    model_ports = {port for port, _, _ in model}
    if flat and model:
        for port in sorted(flat_ports - model_ports):
            faults.append(f"{corner} {port}: port missing from the model")
        for port in sorted(model_ports - flat_ports):
            faults.append(f"{corner} {port}: port missing from the flat netlist")
    for group in REQUIRED_GROUPS.get(mode, [f"(ports of mode {mode})"]):
        if not any(port.startswith(group) for port in flat_ports & model_ports):
            faults.append(f"{corner}: no {group}* port compared")

    misses = []
    worst = None
    count = 0
    for key in sorted(set(flat) & set(model)):
        port, check, edge = key
        name = f"{port} {check} {edge}"
        flat_value, flat_clock, flat_other = flat[key]
        model_value, model_clock, model_other = model[key]
        if flat_value is None or model_value is None:
            missing = [side for side, value in (("flat", flat_value), ("model", model_value)) if value is None]
            faults.append(f"{corner} {name}: no path in the {' and '.join(missing)} timing")
            continue
        if flat_clock != model_clock or flat_other != flat_clock or model_other != model_clock:
            faults.append(f"{corner} {name}: clocks {flat_clock}/{flat_other} flat, {model_clock}/{model_other} model")
            continue
        difference = model_value - flat_value
        count += 1
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, name)
        if abs(difference) > TOLERANCE_PS:
            misses.append(f"model check: MISS {corner} {name}: flat {flat_value:.2f} ps, "
                          f"model {model_value:.2f} ps, difference {difference:+.2f} ps")

    passed = not misses and not faults and count > 0
    verdict = "PASS" if passed else "FAIL"
    worst_text = f"{worst[0]:+.2f} ps at {worst[1]}" if worst else "none"
    summary = (f"model check: {corner} {count} arcs, worst difference {worst_text}, "
               f"tolerance {TOLERANCE_PS:.1f} ps, {verdict}")
    return summary, misses, faults, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="flat and model table of each corner, in pairs")
    args = parser.parse_args()
    if len(args.tables) % 2:
        parser.error("tables come in pairs: flat, then model")

    failed = False
    for flat_path, model_path in zip(args.tables[0::2], args.tables[1::2]):
        summary, misses, faults, passed = compare(flat_path, model_path)
        print(summary)
        for line in misses:
            print(line)
        for line in faults:
            print(f"model check: FAULT {line}")
        failed = failed or not passed
    print(f"model check: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
