#!/usr/bin/env python3
"""Check the hand-off views of the routed block against its netlist."""
import argparse
import re
import sys

# Share of the netlist's nets that a SPEF must name. The nets left out are those
# without metal, such as unused outputs.
SPEF_NET_SHARE = 0.95

# Routing layers that the abstract must block over the die, and the supply layers,
# which must hold the supply pins and no blockage
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


def read_netlist(path, top):
    ports = {}
    wires = set()
    in_top = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                in_top = True
                continue
            if not in_top:
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            declared = re.match(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", line)
            if not declared:
                continue
            kind, high, low, name = declared.groups()
            name = name.lstrip("\\")
            if high is None:
                bits = [name]
            else:
                step = 1 if int(low) <= int(high) else -1
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            for bit in bits:
                if kind == "wire":
                    wires.add(bit)
                else:
                    ports[bit] = kind
    if not ports:
        raise ValueError(f"{path}: no ports of module {top}")
    return ports, wires


def check_lef(path, top, ports):
    faults = []
    pins = {}
    obstructed = set()
    size = None
    in_macro = False
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", top]:
                in_macro = True
                continue
            if not in_macro:
                continue
            if words[:2] == ["END", top]:
                break
            if words[0] == "SIZE":
                size = f"{words[1]} x {words[3]} um"
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": 0, "layers": set()}
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] in ("RECT", "POLYGON"):
                pins[pin]["shapes"] += 1
                pins[pin]["layers"].add(layer)
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                obstructed.add(words[1])
    if not in_macro:
        return [f"no MACRO {top}"], ""
    if size is None:
        faults.append("no SIZE")
    for port, direction in sorted(ports.items()):
        if port not in pins:
            faults.append(f"missing pin {port}")
        elif pins[port]["shapes"] == 0:
            faults.append(f"pin {port} has no shape")
        elif pins[port]["direction"] != direction:
            faults.append(f"pin {port} is {pins[port]['direction']}, netlist says {direction}")
    signal_pins = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in sorted(set(signal_pins) - set(ports)):
        faults.append(f"pin {name} is not a port of the netlist")
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and pin["shapes"])
    for use in ("POWER", "GROUND"):
        if not any(pins[name]["use"] == use for name in supplies):
            faults.append(f"no {use.lower()} pin")
    for name in supplies:
        for layer in SUPPLY_LAYERS:
            if layer not in pins[name]["layers"]:
                faults.append(f"supply pin {name} has no shape on {layer}")
    for layer in BLOCKED_LAYERS:
        if layer not in obstructed:
            faults.append(f"{layer} not blocked")
    for layer in SUPPLY_LAYERS:
        if layer in obstructed:
            faults.append(f"{layer} blocked, though it holds only supply pins")
    found = sum(1 for port in ports if port in pins)
    supply_text = ", ".join(f"{name} on {' '.join(sorted(pins[name]['layers']))}" for name in supplies)
    summary = (f"MACRO {top} {size}, {found} of {len(ports)} signal pins, "
               f"supply {supply_text}, blocked {' '.join(sorted(obstructed & set(BLOCKED_LAYERS + SUPPLY_LAYERS)))}")
    return faults, summary


def liberty_groups(path):
    """Yield the stack of open groups, each line, and whether the line opens a group."""
    stack = []
    header = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    with open(path) as handle:
        for line in handle:
            text = re.sub(r'"[^"]*"', '""', line)
            opened = header.match(line)
            if opened:
                stack.append((opened.group(1), opened.group(2)))
                yield list(stack), line, True
                text = text[text.index("{") + 1:]
            else:
                yield list(stack), line, False
            for _ in range(text.count("}")):
                if stack:
                    stack.pop()
            for _ in range(text.count("{")):
                stack.append(("", ""))


def check_liberty(path, top, ports):
    faults = []
    pins = {}
    arcs = 0
    found_cell = False
    for stack, line, opens in liberty_groups(path):
        cells = [argument for group, argument in stack if group == "cell"]
        if not cells or cells[0] != top:
            continue
        found_cell = True
        group, argument = stack[-1]
        if group == "pin" and opens:
            pins[argument] = None
        elif group == "pin":
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if direction:
                pins[argument] = direction.group(1)
        if group == "timing" and opens:
            arcs += 1
    if not found_cell:
        return [f"no cell {top}"], ""
    for port, direction in sorted(ports.items()):
        if port not in pins:
            faults.append(f"missing port {port}")
        elif pins[port] != direction:
            faults.append(f"port {port} is {pins[port]}, netlist says {direction}")
    for name in sorted(set(pins) - set(ports)):
        faults.append(f"port {name} is not in the netlist")
    if arcs == 0:
        faults.append("no timing arcs")
    found = sum(1 for port in ports if port in pins)
    return faults, f"cell {top}, {found} of {len(ports)} ports, {arcs} timing groups"


def spef_name(name):
    return name.replace("\\", "")


def check_spef(path, top, nets):
    names = {}
    design = None
    written = set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                key, value = line.split(maxsplit=1)
                names[key] = spef_name(value.strip())
            if line.startswith("*D_NET"):
                key = line.split()[1]
                written.add(names.get(key, spef_name(key)))
    faults = []
    if design != top:
        faults.append(f"design is {design}, not {top}")
    covered = written & nets
    stray = written - nets
    share = len(covered) / len(nets) if nets else 0.0
    if share < SPEF_NET_SHARE:
        faults.append(f"only {len(covered)} of {len(nets)} nets ({100 * share:.1f}%), at least "
                      f"{100 * SPEF_NET_SHARE:.0f}% needed")
    if stray:
        faults.append(f"{len(stray)} nets not in the netlist, such as {sorted(stray)[0]}")
    return faults, f"{len(written)} nets, {len(covered)} of the netlist's {len(nets)} ({100 * share:.1f}%)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="smr")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    args = parser.parse_args()

    ports, wires = read_netlist(args.netlist, args.top)
    views = [(path, check_lef, ports) for path in args.lef]
    views += [(path, check_liberty, ports) for path in args.lib]
    views += [(path, check_spef, wires | set(ports)) for path in args.spef]
    if not views:
        parser.error("name at least one view")

    failed = False
    for path, check, reference in views:
        try:
            faults, summary = check(path, args.top, reference)
        except (OSError, ValueError, IndexError) as error:
            faults, summary = [str(error)], ""
        if faults:
            failed = True
            for fault in faults[:20]:
                print(f"handoff: {path}: {fault}")
            if len(faults) > 20:
                print(f"handoff: {path}: {len(faults) - 20} more faults")
            print(f"handoff: FAIL {path} {summary}")
        else:
            print(f"handoff: PASS {path} {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
