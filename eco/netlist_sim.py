"""Gate-level netlists and their simulation on random words, for the ECO scripts.

Flops and macros are leaves: each output gets a drawn word, keyed by the register's name, so
two netlists of one design draw the same values for the same registers. Gates are
evaluated from their Liberty functions, many cycles at once as bits of one integer.
"""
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


