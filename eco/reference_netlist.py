#!/usr/bin/env python3
"""Equivalence reference of release 2.1, made from the 2.0 synthesis and the patched one."""
import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict

# Simulation width in words. Each pass draws the leaves with another bias, because a
# change in a counter's upper bits shows only where the bits below it are all ones.
WORDS = 1 << 16
MASK = (1 << WORDS) - 1
BIASES = ("even", "ones", "zeros")

PREFIX = "patched_"
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BRACE = re.compile(r"[{}]")
TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]", re.S)


def register_name(instance):
    name = instance[1:] if instance.startswith("\\") else instance
    return FLOP_SUFFIX.sub("", name)


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


# Liberty

class Library:
    def __init__(self, paths):
        self.functions = {}     # cell -> {output pin: function text}
        self.directions = {}    # cell -> {pin: input or output}
        self.flops = set()
        self.clock_gates = set()
        self.clock_pins = defaultdict(set)
        for path in paths:
            self.read(path)

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            body = self.group(text, cell_match.end() - 1)
            if re.search(r"\n\s*(ff|ff_bank|latch|statetable)\s*\(", body) and "clock_gating_integrated_cell" not in body:
                self.flops.add(cell)
            if "clock_gating_integrated_cell" in body:
                self.clock_gates.add(cell)
            functions = {}
            directions = {}
            for pin_match in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                pin_body = self.group(body, pin_match.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                directions[pin] = direction.group(1)
                if re.search(r"\n\s*clock\s*:\s*true", pin_body):
                    self.clock_pins[cell].add(pin)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output" and function:
                    functions[pin] = function.group(1)
            self.directions[cell] = directions
            if cell not in self.flops and cell not in self.clock_gates and functions:
                self.functions[cell] = functions

    @staticmethod
    def group(text, start):
        depth = 0
        for brace in BRACE.finditer(text, start):
            depth += 1 if brace.group(0) == "{" else -1
            if depth == 0:
                return text[start:brace.end()]
        raise ValueError("unbalanced Liberty group")

    def inputs(self, cell):
        return [pin for pin, direction in self.directions[cell].items() if direction == "input"]

    def outputs(self, cell):
        return [pin for pin, direction in self.directions[cell].items() if direction == "output"]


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
            value = f"({disjunction()})"
            take()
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

    return eval(f"lambda v, MASK: {disjunction()}")


# Gate-level Verilog as synthesis writes it, with the place of every statement

class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}          # pin -> [bits, msb first]
        self.pin_spans = {}     # pin -> (start, end) of its expression


class Netlist:
    def __init__(self, path):
        self.path = path
        opener = gzip.open if path.endswith(".gz") else open
        self.text = opener(path, "rt").read()
        self.ports = {}         # port bit -> direction
        self.widths = {}        # bus name -> (msb, lsb)
        self.wire_lines = {}    # scalar wire -> (start, end) of its declaration
        self.instances = {}
        self.end_position = None
        self.tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(self.text)
                       if not m.group(0).startswith("/")]
        self.position = 0
        self.parse()

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1][0]

    def peek(self):
        return self.tokens[self.position][0]

    def parse(self):
        while self.take() != "module":
            pass
        self.take()
        while self.take() != ";":
            pass
        while True:
            start = self.tokens[self.position][1]
            word = self.take()
            if word == "endmodule":
                self.end_position = start
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word, start)
                continue
            if word == "assign":
                sys.exit(f"reference: {self.path} holds an assign, which this script does not read")
            name = self.take()
            instance = Instance(word, name, start, None)
            self.take()
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                self.take()
                pin = self.take()
                self.take()
                expression_start = self.tokens[self.position][1]
                instance.pins[pin] = [] if self.peek() == ")" else self.expression()
                instance.pin_spans[pin] = (expression_start, self.tokens[self.position][1])
                self.take()
            self.take()
            instance.end = self.tokens[self.position][2]
            self.take()
            self.instances[name] = instance

    def declaration(self, word, start):
        msb = lsb = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take()
            lsb = int(self.take())
            self.take()
        names = [self.take()]
        while self.peek() == ",":
            self.take()
            names.append(self.take())
        end = self.tokens[self.position][2]
        self.take()
        for name in names:
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if word == "wire":
                if msb is None and len(names) == 1:
                    self.wire_lines[name] = (start, end)
            elif msb is None:
                self.ports[name] = word
            else:
                for index in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.ports[f"{name}[{index}]"] = word

    def expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take()
                step = -1 if msb >= lsb else 1
                return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
            self.take()
            return [f"{word}[{msb}]"]
        if word in self.widths:
            msb, lsb = self.widths[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{index}]" for index in range(msb, lsb + step, step)]
        return [word]


# Simulation with equal register outputs, box outputs and inputs in every netlist

def leaf_value(key, bias):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    draw = random.Random(seed)
    value = draw.getrandbits(WORDS)
    for _ in range(3):
        if bias == "ones":
            value |= draw.getrandbits(WORDS)
        elif bias == "zeros":
            value &= draw.getrandbits(WORDS)
    return value


class Simulation:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.compiled = {}
        for name, instance in netlist.instances.items():
            if instance.cell not in library.directions:
                sys.exit(f"reference: no Liberty for {instance.cell} ({name})")
            outputs = set(library.outputs(instance.cell))
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    if pin in outputs:
                        if bit in self.driver:
                            sys.exit(f"reference: {bit} has several drivers in {netlist.path}")
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        self.start("even")

    def start(self, bias):
        self.bias = bias
        self.values = {"1'b0": 0, "1'b1": MASK}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.values[port] = leaf_value(("port", port), bias)

    def kind(self, cell):
        if cell in self.library.flops:
            return "flop"
        if cell in self.library.functions:
            return "gate"
        return "box"

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                sys.exit(f"reference: {current} has no driver in {self.netlist.path}")
            name, pin, index = self.driver[current]
            instance = self.netlist.instances[name]
            kind = self.kind(instance.cell)
            if kind == "flop":
                state = leaf_value(("register", register_name(name)), self.bias)
                self.values[current] = state ^ MASK if pin.endswith("N") else state
                stack.pop()
                continue
            if kind == "box":
                self.values[current] = leaf_value(("box", name, pin, index), self.bias)
                stack.pop()
                continue
            inputs = {input_pin: instance.pins[input_pin][0] for input_pin in self.library.inputs(instance.cell)
                      if input_pin in instance.pins}
            missing = [net for net in inputs.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (instance.cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.library.functions[instance.cell][pin])
            self.values[current] = self.compiled[key]({p: self.values[n] for p, n in inputs.items()}, MASK) & MASK
            stack.pop()
        return self.values[bit]

    def points(self):
        """Every register input pin, box input bit and output port but the scan outputs."""
        found = {}
        for name, instance in self.netlist.instances.items():
            kind = self.kind(instance.cell)
            if kind == "gate":
                continue
            inputs = self.library.inputs(instance.cell)
            for pin, bits in instance.pins.items():
                if pin not in inputs:
                    continue
                for index, bit in enumerate(bits):
                    if kind == "flop":
                        found[("register", register_name(name), pin)] = bit
                    else:
                        found[("box", name, pin, index)] = bit
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found[("port", port)] = port
        return found


# Reference

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="2.0 synthesized netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = Library(args.liberty)
    base = Netlist(args.base)
    patched = Netlist(args.patched)
    base_sim = Simulation(base, library)
    patched_sim = Simulation(patched, library)

    # Changed and new registers
    base_points = base_sim.points()
    patched_points = patched_sim.points()
    base_flops = {register_name(name): name for name, instance in base.instances.items()
                  if base_sim.kind(instance.cell) == "flop"}
    patched_flops = {register_name(name): name for name, instance in patched.instances.items()
                     if patched_sim.kind(instance.cell) == "flop"}
    removed = sorted(set(base_flops) - set(patched_flops))
    if removed:
        sys.exit(f"reference: registers that the patched synthesis lacks: {removed[:8]}")
    new_registers = sorted(set(patched_flops) - set(base_flops))
    changed_pins = defaultdict(list)
    found_by = Counter()
    how = {}
    for bias in BIASES:
        base_sim.start(bias)
        patched_sim.start(bias)
        for key, bit in sorted(patched_points.items()):
            if key[0] == "register" and key[1] in new_registers:
                continue
            if key not in base_points:
                sys.exit(f"reference: {key} is new and not on a new register")
            if key[0] == "register" and key[2] in changed_pins[key[1]]:
                continue
            if patched_sim.value(bit) == base_sim.value(base_points[key]):
                continue
            if key[0] != "register":
                sys.exit(f"reference: {key} changes, and only registers may")
            instance = patched.instances[patched_flops[key[1]]]
            if key[2] in library.clock_pins[instance.cell]:
                sys.exit(f"reference: the clock of {key[1]} changes")
            changed_pins[key[1]].append(key[2])
            found_by[bias] += 1
            how.setdefault(key[1], f"differs in the {bias} pass")

    # A register that reads a new register through gates alone is taken as changed, even
    # where no drawn word shows it. An upper counter bit changes only when every bit below
    # it is 1, and with a rarely decoded event no drawn word may have both.
    readers = reading_new_registers(patched, patched_sim, library, [patched_flops[name] for name in new_registers])
    for register, pin in sorted(readers):
        if register in new_registers or pin in changed_pins[register]:
            continue
        changed_pins[register].append(pin)
        found_by["reads a new register"] += 1
        how.setdefault(register, "reads a new register")
    changed_pins = {register: pins for register, pins in changed_pins.items() if pins}
    for key in base_points:
        if key not in patched_points:
            sys.exit(f"reference: {key} is not in the patched synthesis")

    # Names already taken in the 2.0 netlist
    taken = set(base.instances) | set(base.widths) | set(base.ports) | set(base.wire_lines)
    for instance in base.instances.values():
        for bits in instance.pins.values():
            taken.update(bit.split("[")[0] for bit in bits)

    def fresh(name):
        plain = name[1:] if name.startswith("\\") else name
        candidate = (PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", plain)).replace("__", "_", 1)
        suffix = 0
        while (candidate if not suffix else f"{candidate}_{suffix}") in taken:
            suffix += 1
        candidate = candidate if not suffix else f"{candidate}_{suffix}"
        taken.add(candidate)
        return candidate

    # Tie nets of the 2.0 netlist by their constant
    tie_nets = {}
    for name, instance in base.instances.items():
        functions = library.functions.get(instance.cell, {})
        if not library.inputs(instance.cell) and functions:
            for pin, function in functions.items():
                tie_nets.setdefault(function.strip(), instance.pins[pin][0])

    # Cone copy: a net of the patched netlist becomes a net of the reference, joined to
    # the 2.0 netlist at register outputs, ports, clock gates, macros and ties
    joined = {}
    joins = Counter()
    copied = {}             # patched gate -> (reference name, {pin: reference net})
    new_nets = []
    added_flops = {}        # register -> reference instance name

    def join(bit):
        if bit in joined:
            return joined[bit]
        if bit in ("1'b0", "1'b1"):
            joined[bit] = bit
            joins["constant"] += 1
            return bit
        if patched.ports.get(bit) == "input":
            if base.ports.get(bit) != "input":
                sys.exit(f"reference: input {bit} is not in the 2.0 netlist")
            joined[bit] = bit
            joins["port"] += 1
            return bit
        if bit not in patched_sim.driver:
            sys.exit(f"reference: {bit} has no driver in the patched netlist")
        name, pin, index = patched_sim.driver[bit]
        instance = patched.instances[name]
        kind = patched_sim.kind(instance.cell)
        if kind == "flop":
            register = register_name(name)
            if register in base_flops:
                base_instance = base.instances[base_flops[register]]
                if pin not in base_instance.pins:
                    sys.exit(f"reference: {register} has no pin {pin} in the 2.0 netlist")
                joined[bit] = base_instance.pins[pin][index]
                joins["register"] += 1
            else:
                joined[bit] = flop_net(register, pin)
            return joined[bit]
        if kind == "box":
            base_instance = base.instances.get(name)
            if base_instance is None or base_instance.cell != instance.cell:
                sys.exit(f"reference: {name} ({instance.cell}) is not in the 2.0 netlist")
            joined[bit] = base_instance.pins[pin][index]
            joins["clock gate" if instance.cell in library.clock_gates else "macro"] += 1
            return joined[bit]
        function = library.functions[instance.cell].get(pin, "").strip()
        if not library.inputs(instance.cell) and function in tie_nets:
            joined[bit] = tie_nets[function]
            joins["tie"] += 1
            return joined[bit]
        copy_gate(name)
        return joined[bit]

    def copy_gate(name):
        instance = patched.instances[name]
        outputs = library.outputs(instance.cell)
        connections = {}
        for pin in outputs:
            if pin in instance.pins and instance.pins[pin]:
                net = fresh(instance.pins[pin][0])
                new_nets.append(net)
                joined[instance.pins[pin][0]] = net
                connections[pin] = net
        copied[name] = (fresh(name), connections)
        for pin in library.inputs(instance.cell):
            if pin in instance.pins and instance.pins[pin]:
                connections[pin] = join(instance.pins[pin][0])

    flop_nets = {}

    def flop_net(register, pin):
        if (register, pin) not in flop_nets:
            flop_nets[(register, pin)] = fresh(f"{register}_{pin}")
            new_nets.append(flop_nets[(register, pin)])
        return flop_nets[(register, pin)]

    # Cones of the changed pins, then the new registers
    cones = {}
    rewired = {}            # (2.0 flop, pin) -> reference net
    for register in sorted(changed_pins):
        for pin in changed_pins[register]:
            bit = patched.instances[patched_flops[register]].pins[pin][0]
            rewired[(base_flops[register], pin)] = join(bit)
        cones[register] = len(fan_in(patched, patched_sim, library,
                                     [patched.instances[patched_flops[register]].pins[pin][0] for pin in changed_pins[register]]))
    new_flop_pins = {}
    for register in new_registers:
        instance = patched.instances[patched_flops[register]]
        pins = {}
        for pin in library.outputs(instance.cell):
            if pin in instance.pins and instance.pins[pin]:
                pins[pin] = flop_net(register, pin)
                joined[instance.pins[pin][0]] = pins[pin]
        new_flop_pins[register] = pins
    for register in new_registers:
        instance = patched.instances[patched_flops[register]]
        inputs = [pin for pin in library.inputs(instance.cell) if pin in instance.pins]
        for pin in inputs:
            new_flop_pins[register][pin] = join(instance.pins[pin][0])
        added_flops[register] = patched_flops[register]
        cones[register] = len(fan_in(patched, patched_sim, library,
                                     [instance.pins[pin][0] for pin in inputs if pin not in library.clock_pins[instance.cell]]))

    # Sweep of the 2.0 gates that drive nothing once the changed pins are rewired
    loads = {bit: len(found) for bit, found in base_sim.loads.items()}
    for (flop, pin) in rewired:
        loads[base.instances[flop].pins[pin][0]] -= 1
    port_bits = set(base.ports)
    swept = set()
    waiting = [base.instances[flop].pins[pin][0] for (flop, pin) in rewired]
    while waiting:
        bit = waiting.pop()
        if loads.get(bit, 0) > 0 or bit in port_bits or bit not in base_sim.driver:
            continue
        name = base_sim.driver[bit][0]
        instance = base.instances[name]
        if name in swept or base_sim.kind(instance.cell) != "gate" or not library.inputs(instance.cell):
            continue
        outputs = library.outputs(instance.cell)
        if any(loads.get(net, 0) > 0 or net in port_bits
               for pin in outputs for net in instance.pins.get(pin, [])):
            continue
        swept.add(name)
        for pin in library.inputs(instance.cell):
            for net in instance.pins.get(pin, []):
                loads[net] -= 1
                waiting.append(net)
    swept_nets = set()
    for name in swept:
        instance = base.instances[name]
        for pin in library.outputs(instance.cell):
            swept_nets.update(instance.pins.get(pin, []))

    # The reference's text: the 2.0 netlist with its edits, and the copies before endmodule
    edits = []
    for name in swept:
        instance = base.instances[name]
        edits.append((line_start(base.text, instance.start), line_end(base.text, instance.end), ""))
    for net, (start, end) in base.wire_lines.items():
        if net in swept_nets and loads.get(net, 0) == 0:
            edits.append((line_start(base.text, start), line_end(base.text, end), ""))
    for (flop, pin), net in rewired.items():
        start, end = base.instances[flop].pin_spans[pin]
        edits.append((start, end, verilog_name(net)))
    first = min(instance.start for instance in base.instances.values())
    edits.append((line_start(base.text, first), line_start(base.text, first),
                  "".join(f"  wire {net};\n" for net in new_nets)))
    lines = []
    for register, name in added_flops.items():
        lines += instance_text(patched.instances[name].cell, name, new_flop_pins[register], library)
    for name in sorted(copied):
        reference_name, connections = copied[name]
        lines += instance_text(patched.instances[name].cell, reference_name, connections, library)
    edits.append((base.end_position, base.end_position, "\n".join(lines) + "\n"))
    edits.sort()
    pieces = [f"/* generated by eco/reference_netlist.py from {args.base} and {args.patched} */\n"]
    position = 0
    for start, end, replacement in edits:
        if start < position:
            sys.exit("reference: overlapping edits")
        pieces.append(base.text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(base.text[position:])
    open(args.out, "w").write("".join(pieces))

    # Self-check: the reference agrees with the patched synthesis at every point, and
    # no copied gate lies in the cone of a point that the patch leaves as it was
    reference = Netlist(args.out)
    reference_sim = Simulation(reference, library)
    reference_points = reference_sim.points()
    disagree = [key for key in patched_points if key not in reference_points]
    disagree += [key for key in reference_points if key not in patched_points]
    for bias in BIASES:
        reference_sim.start(bias)
        patched_sim.start(bias)
        disagree += [key for key in patched_points if key in reference_points and key not in disagree
                     and reference_sim.value(reference_points[key]) != patched_sim.value(patched_points[key])]
    kept = [key for key in base_points if key[0] != "register" or key[2] not in changed_pins.get(key[1], [])]
    moved = [key for key in kept if reference_points.get(key) != base_points[key]]
    kept_cone = fan_in(reference, reference_sim, library, [reference_points[key] for key in kept if key in reference_points])
    base_cone = fan_in(base, base_sim, library, [base_points[key] for key in kept])
    foreign = sorted(kept_cone - base_cone)
    for name in kept_cone & base_cone:
        if reference.instances[name].pins != base.instances[name].pins:
            foreign.append(name)

    # Report
    gate_cells = Counter(patched.instances[name].cell for name in copied)
    swept_cells = Counter(base.instances[name].cell for name in swept)
    groups = defaultdict(list)
    for register in cones:
        groups[re.sub(r"\[\d+\]$", "", register)].append(register)
    report = []
    report.append(f"2.0 netlist: {args.base} ({len(base.instances)} instances, {len(base_flops)} registers)")
    report.append(f"patched netlist: {args.patched} ({len(patched.instances)} instances, {len(patched_flops)} registers)")
    report.append(f"simulation: {len(BIASES)} passes of {WORDS} random words ({', '.join(BIASES)}), "
                  "equal register outputs, macro and clock gate outputs and inputs")
    report.append(f"points compared: {len(patched_points)} (register inputs, macro and clock gate inputs, output ports but scan_out)")
    report.append(f"changed registers: {len(changed_pins)}, new registers: {len(new_registers)}; changed pins found by pass: "
                  + ", ".join(f"{way} {found_by[way]}" for way in BIASES + ("reads a new register",)))
    report.append("cones by register group (gates of the patched netlist back to register outputs, ports, macros, clock gates and ties):")
    for group in sorted(groups):
        sizes = [cones[register] for register in groups[group]]
        state = "new" if groups[group][0] in new_registers else "changed"
        report.append(f"  {group}: {len(sizes)} {state}, cone {min(sizes)} to {max(sizes)} gates")
    report.append(f"gates copied: {len(copied)} (shared between cones counted once)")
    for cell, count in sorted(gate_cells.items()):
        report.append(f"  {count:5d} {cell}")
    report.append(f"flops added: {len(added_flops)} ({', '.join(sorted(added_flops))})")
    report.append("joins to the 2.0 netlist by name: " + ", ".join(f"{count} {kind}" for kind, count in sorted(joins.items())))
    report.append(f"register pins rewired: {len(rewired)}")
    report.append(f"2.0 gates swept (driving nothing after the rewiring): {len(swept)}")
    for cell, count in sorted(swept_cells.items()):
        report.append(f"  {count:5d} {cell}")
    report.append(f"reference: {len(reference.instances)} instances")
    report.append(f"points left as they were: {len(kept)}, on another net than in the 2.0 netlist: {len(moved)}")
    report.append(f"gates in their cones: {len(kept_cone)}, copied or changed among them: {len(foreign)}")
    report.append(f"points where the reference and the patched netlist disagree: {len(disagree)}")
    summary = len(report)
    report.append("changed registers:")
    for register in sorted(cones):
        state = "new" if register in new_registers else f"changed {','.join(changed_pins[register])} ({how[register]})"
        report.append(f"  {register} {state}, cone {cones[register]} gates")
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(line for line in report[:summary] if not line.startswith("    ")))
    if disagree or moved or foreign:
        for key in (disagree + moved + foreign)[:10]:
            print(f"reference: MISS {key}")
        sys.exit(1)


def reading_new_registers(netlist, simulation, library, flops):
    """Register input pins that a new register's output reaches through gates alone."""
    waiting = [bit for flop in flops for pin in library.outputs(netlist.instances[flop].cell)
               for bit in netlist.instances[flop].pins.get(pin, [])]
    seen = set(waiting)
    found = set()
    while waiting:
        bit = waiting.pop()
        for name, pin, index in simulation.loads.get(bit, []):
            instance = netlist.instances[name]
            kind = simulation.kind(instance.cell)
            if kind == "flop":
                found.add((register_name(name), pin))
                continue
            if kind != "gate":
                continue
            for output in library.outputs(instance.cell):
                for net in instance.pins.get(output, []):
                    if net not in seen:
                        seen.add(net)
                        waiting.append(net)
    return found


def fan_in(netlist, simulation, library, bits):
    """Gates in the fan-in of the bits, back to registers, ports, macros, clock gates and ties."""
    seen = set()
    waiting = list(bits)
    while waiting:
        bit = waiting.pop()
        if bit not in simulation.driver:
            continue
        name = simulation.driver[bit][0]
        instance = netlist.instances[name]
        if name in seen or simulation.kind(instance.cell) != "gate" or not library.inputs(instance.cell):
            continue
        seen.add(name)
        for pin in library.inputs(instance.cell):
            waiting.extend(instance.pins.get(pin, []))
    return seen


def instance_text(cell, name, connections, library):
    order = library.outputs(cell) + library.inputs(cell)
    pins = [pin for pin in order if pin in connections] + sorted(set(connections) - set(order))
    lines = [f"  {cell} {verilog_name(name)} ("]
    lines += [f"    .{pin}({verilog_name(connections[pin])})" + ("," if index < len(pins) - 1 else "")
              for index, pin in enumerate(pins)]
    lines.append("  );")
    return lines


def line_start(text, position):
    return text.rfind("\n", 0, position) + 1


def line_end(text, position):
    end = text.find("\n", position)
    return len(text) if end < 0 else end + 1


if __name__ == "__main__":
    main()
