#!/usr/bin/env python3
"""Functional patch of the routed database from the resynthesized netlist.

The routed database's netlist and the new synthesized netlist are simulated together on
random words, with every register output, macro output and input port given the same
values in both. A register whose next state differs, or that only the new netlist has, is
changed. Its fan-in cone in the new netlist is then walked back until it meets a net whose
value equals that of a net of the routed netlist. The gates above those cut points are the
patch. Nets are matched by value, not by name, because the repair after synthesis rebuilt
some gates under their old names. The patch is written as a Tcl script of database edits,
with a report.
"""
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

# Simulation width, and how often a value must be 0 and 1 before two nets may be matched:
# rare values, such as a decode of one address or a counter at its end, are never matched
# on simulation alone, so their logic is copied.
WORDS = 1 << 16
MASK = (1 << WORDS) - 1
BALANCE = 64

FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# Gate-level Verilog, as synthesis and the router write it
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]")
    for match in token.finditer(text):
        yield match.group(0)


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}        # port bit -> direction
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin: [bits, msb first]})
        self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        tokens = list(tokenize(opener(path, "rt").read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek():
            return tokens[position]

        while take() != "module":
            pass
        take()
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                names = [take()]
                while peek() == ",":
                    take()
                    names.append(take())
                take()
                for name in names:
                    name = bit_name(name)
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    if word != "wire":
                        if msb is None:
                            self.ports[name] = word
                        else:
                            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                                self.ports[f"{name}[{index}]"] = word
                continue
            if word == "assign":
                left = self.expression(take, peek)
                take()
                right = self.expression(take, peek)
                take()
                for index, (target, source) in enumerate(zip(left, right)):
                    self.instances[f"assign_{len(self.instances)}"] = ("assign", {"A": [source], "Y": [target]})
                continue
            cell = word
            name = bit_name(take())
            take()
            pins = {}
            while peek() != ")":
                if peek() == ",":
                    take()
                    continue
                take()
                pin = take()
                take()
                if peek() == ")":
                    pins[pin] = []
                else:
                    pins[pin] = self.expression(take, peek)
                take()
            take()
            take()
            self.instances[name] = (cell, pins)

    def expression(self, take, peek):
        word = take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression(take, peek)
                if take() == "}":
                    return bits
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = bit_name(word)
        if peek() == "[":
            take()
            msb = int(take())
            if peek() == ":":
                take()
                lsb = int(take())
                take()
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            take()
            return [f"{name}[{msb}]"]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


# Liberty functions
class Library:
    def __init__(self, paths):
        self.functions = {}    # cell -> {output pin: python expression}
        self.inputs = {}       # cell -> [input pins]
        self.sequential = set()
        self.areas = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            body = self.block(text, cell_match.end() - 1)
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                self.sequential.add(cell)
            area = re.search(r"\n\s*area\s*:\s*([\d.]+)", body)
            if area:
                self.areas[cell] = float(area.group(1))
            functions = {}
            inputs = []
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = self.block(body, pin_match.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin_match.group(1))
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output" and function:
                    functions[pin_match.group(1)] = function.group(1)
            self.functions[cell] = functions
            self.inputs[cell] = inputs

    @staticmethod
    def block(text, start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start:index + 1]
        raise ValueError("unbalanced Liberty group")


def compile_function(text):
    """Liberty's !, ', ^, * (or a space) and + in falling precedence, as Python on words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'^*+&|01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        word = take()
        if word == "!":
            return f"(MASK ^ {primary()})"
        if word == "(":
            inner = disjunction()
            take()
            value = f"({inner})"
        elif word == "0":
            value = "0"
        elif word == "1":
            value = "MASK"
        else:
            value = f"v[{word!r}]"
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    source = disjunction()
    return eval(f"lambda v, MASK: {source}")


def leaf_key(netlist, instance, pin, index):
    cell = netlist.instances[instance][0]
    if cell.startswith(("DFF", "SDF")):
        return ("register", FLOP_SUFFIX.sub("", instance), "Q")
    return ("leaf", FLOP_SUFFIX.sub("", instance), pin, index)


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WORDS)


class Simulation:
    """Values of every net bit, with flops given the value of Q (QN is its inverse)."""

    def __init__(self, netlist, library, overrides=None):
        self.netlist = netlist
        self.library = library
        # Leaf values given by the caller in place of the drawn ones, by leaf key
        self.overrides = overrides or {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.compiled = {}
        for name, (cell, pins) in netlist.instances.items():
            outputs = self.outputs(cell)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if pin in outputs:
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        self.values = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.values[port] = leaf_value(("port", port))
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK

    def outputs(self, cell):
        if cell == "assign":
            return {"Y"}
        if cell in self.library.functions:
            outputs = set(self.library.functions[cell])
            if cell in self.library.sequential:
                outputs |= {"QN", "Q", "GCLK"}
            return outputs
        return {"rd_out", "rdata_out"}

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin, index = self.driver[current]
            cell, pins = self.netlist.instances[name]
            if cell == "assign":
                source = pins["A"][0]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
                stack.pop()
                continue
            if cell not in self.library.functions or cell in self.library.sequential:
                key = leaf_key(self.netlist, name, pin, index)
                value = self.overrides[key] if key in self.overrides else leaf_value(key)
                self.values[current] = value ^ MASK if pin == "QN" else value
                stack.pop()
                continue
            inputs = {input_pin: pins[input_pin][0] for input_pin in self.library.inputs[cell] if input_pin in pins}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.library.functions[cell][pin])
            self.values[current] = self.compiled[key]({p: self.values[n] for p, n in inputs.items()}, MASK) & MASK
            stack.pop()
        return self.values[bit]

    def register_inputs(self):
        """Next-state values: each flop's D, and each macro input pin."""
        found = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if cell.startswith(("DFF", "SDF")):
                found[("register", FLOP_SUFFIX.sub("", name))] = (name, pins["D"][0])
            elif cell not in self.library.functions and cell != "assign":
                for pin, bits in pins.items():
                    if pin in ("rd_out", "rdata_out"):
                        continue
                    for index, bit in enumerate(bits):
                        found[("macro", name, pin, index)] = (name, bit)
        # Scan outputs are tied low in the RTL and driven by the chains in the layout
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found[("port", port)] = (None, port)
        return found


def balanced(value):
    ones = bin(value).count("1")
    return BALANCE <= ones <= WORDS - BALANCE


def odb_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    new = Netlist(args.new)
    layout = Netlist(args.layout)
    old = layout
    old_sim = Simulation(old, library)
    new_sim = Simulation(new, library)

    # Changed and new next states
    old_inputs = old_sim.register_inputs()
    new_inputs = new_sim.register_inputs()
    changed = []
    for key, (name, bit) in sorted(new_inputs.items(), key=lambda item: repr(item[0])):
        if key not in old_inputs:
            if key[0] != "register":
                sys.exit(f"patch: {key} is new and not a register")
            changed.append((name, bit, "new"))
            continue
        if new_sim.value(bit) != old_sim.value(old_inputs[key][1]):
            if key[0] != "register":
                sys.exit(f"patch: {key} changes, and only registers may")
            changed.append((name, bit, "changed"))
    removed = sorted(set(key for key in old_inputs if key[0] == "register") - set(new_inputs))
    if removed:
        sys.exit(f"patch: registers removed {removed}")

    # Nets of the routed database by value. Where several carry one value, such as a
    # signal and its buffered copies, the patch takes the one with the fewest loads, so that
    # its new loads slow no busy net.
    by_value = {}
    for bit, (name, pin, index) in old_sim.driver.items():
        cell = old.instances[name][0]
        if cell not in library.functions or cell in library.sequential or cell == "assign":
            continue
        value = old_sim.value(bit)
        if not balanced(value):
            continue
        loads = len(old_sim.loads[bit])
        if value not in by_value or loads < by_value[value][2]:
            by_value[value] = (name, pin, loads)

    # Registers of the routed database by name
    layout_registers = {}
    for name, (cell, pins) in layout.instances.items():
        if cell.startswith(("DFF", "SDF")):
            layout_registers[FLOP_SUFFIX.sub("", name)] = name

    # Cone walk from each changed next state
    gates = {}          # new gate -> cell
    cut = {}            # new net -> ("pin", instance, pin) of the database, or ("port", name)
    new_flops = [name for name, _, kind in changed if kind == "new"]
    for name in new_flops:
        cut[new.instances[name][1]["QN"][0]] = ("new", name, "QN")

    def source_of(bit):
        if bit in cut:
            return
        if bit in ("1'b0", "1'b1"):
            cut[bit] = ("constant", bit)
            return
        if bit in new.ports:
            cut[bit] = ("port", bit)
            return
        name, pin, index = new_sim.driver[bit]
        cell = new.instances[name][0]
        if cell.startswith("DFF"):
            base = FLOP_SUFFIX.sub("", name)
            if base in layout_registers:
                cut[bit] = ("pin", layout_registers[base], pin)
                return
            if name in new_flops:
                cut[bit] = ("new", name, pin)
                return
            sys.exit(f"patch: register {name} is not in the routed database")
        if cell not in library.functions or cell in library.sequential:
            if name in layout.instances:
                cut[bit] = ("pin", name, pin)
                return
            sys.exit(f"patch: {name} ({cell}) is not in the routed database")
        value = new_sim.value(bit)
        if value in by_value:
            cut[bit] = ("pin",) + by_value[value][:2]
            return
        gates[name] = cell
        for input_pin in library.inputs[cell]:
            if input_pin in new.instances[name][1]:
                source_of(new.instances[name][1][input_pin][0])

    sys.setrecursionlimit(100000)
    for name, bit, kind in changed:
        source_of(bit)

    # Database edits
    lines = ["# Generated by eco/patch_netlist.py from the synthesized netlists; do not edit", ""]
    net_names = {}

    def net_ref(bit):
        if bit in cut:
            kind = cut[bit][0]
            if kind == "pin":
                return f"[eco_pin_net {odb_name(cut[bit][1])} {cut[bit][2]}]"
            if kind == "port":
                return f"[eco_port_net {{{cut[bit][1]}}}]"
            if kind == "constant":
                return f"[eco_constant_net {cut[bit][1][-1]}]"
        if bit not in net_names:
            net_names[bit] = f"eco_net_{len(net_names)}"
        return f"[eco_new_net {net_names[bit]}]"

    lines.append("# new registers")
    for name in new_flops:
        cell, pins = new.instances[name]
        lines.append(f"eco_add_flop {odb_name(name)} {cell} {pins['CLK'][0]} {net_ref(pins['D'][0])} {net_ref(pins['QN'][0])}")
    lines.append("")
    lines.append("# gates of the changed cones")
    for name in sorted(gates):
        cell, pins = new.instances[name]
        connections = []
        for pin in library.inputs[cell] + sorted(library.functions[cell]):
            if pin in pins and pins[pin]:
                connections.append(f"{pin} {net_ref(pins[pin][0])}")
        lines.append(f"eco_add_gate {odb_name('eco_' + name.strip('_'))} {cell} " + " ".join(connections))
    lines.append("")
    lines.append("# changed next states")
    for name, bit, kind in changed:
        if kind == "changed":
            base = FLOP_SUFFIX.sub("", name)
            lines.append(f"eco_set_d {odb_name(layout_registers[base])} {net_ref(bit)}")
    lines.append("")
    open(args.tcl, "w").write("\n".join(lines))

    area = sum(library.areas.get(cell, 0.0) for cell in gates.values())
    flop_area = sum(library.areas.get(new.instances[name][0], 0.0) for name in new_flops)
    with open(args.report, "w") as report:
        report.write(f"patch: {len([c for c in changed if c[2] == 'changed'])} registers changed, {len(new_flops)} new\n")
        for name, bit, kind in changed:
            report.write(f"  {kind:8s} {name}\n")
        report.write(f"patch: {len(gates)} gates and {len(new_flops)} flops to add ({area + flop_area:.1f} um2 before scan)\n")
        cells = defaultdict(int)
        for cell in gates.values():
            cells[cell] += 1
        for cell, count in sorted(cells.items()):
            report.write(f"  {count:4d} {cell}\n")
        report.write(f"patch: {sum(1 for c in cut.values() if c[0] == 'pin')} cut points on nets of the routed database\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
