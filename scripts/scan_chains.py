#!/usr/bin/env python3
"""Scan chains traced in a gate-level netlist, and checked against a shift simulation."""
import json
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)x")
OPEN_LOW = re.compile(r"^DLLx")
SCAN_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
MAX_DEPTH = 12

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},.;=:])
  | (?P<other>.)
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire"}


class ParseError(ValueError):
    pass


class Tokens:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.items = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                self.position = len(self.items)
                self.items.append((kind, match.group(), match.start()))
                self.fail(f"character '{match.group()}'")
            self.items.append((kind, match.group(), match.start()))
        self.position = 0

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, what):
        if self.position < len(self.items):
            offset = self.items[self.position][2]
            end = self.text.find("\n", offset)
            snippet = self.text[offset:end if end >= 0 else None].strip()[:60]
            raise ParseError(f"{self.path} line {self.line(offset)}: unparsed netlist construct, {what}: {snippet}")
        raise ParseError(f"{self.path}: unparsed netlist construct at the end, {what}")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None, len(self.text))

    def take(self, expected=None):
        kind, value, _ = self.peek()
        if kind is None:
            self.fail("unexpected end of file")
        if expected is not None and value != expected:
            self.fail(f"'{expected}' expected")
        self.position += 1
        return kind, value

    def identifier(self):
        kind, value, _ = self.peek()
        if kind not in ("name", "escaped"):
            self.fail("a name expected")
        self.position += 1
        return value

    def number(self):
        kind, value, _ = self.peek()
        if kind != "number":
            self.fail("a number expected")
        self.position += 1
        return int(value)


def parse_reference(tokens):
    """A net, a bit of one or a constant, as one or more bit names."""
    kind, value, _ = tokens.peek()
    if kind == "constant":
        tokens.take()
        return [f"const:{value}"]
    if value == "{":
        tokens.take()
        bits = parse_reference(tokens)
        while tokens.peek()[1] == ",":
            tokens.take()
            bits += parse_reference(tokens)
        tokens.take("}")
        return bits
    name = tokens.identifier()
    if tokens.peek()[1] != "[":
        return [name]
    tokens.take("[")
    high = tokens.number()
    if tokens.peek()[1] == ":":
        tokens.take()
        low = tokens.number()
        tokens.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    tokens.take("]")
    return [f"{name}[{high}]"]


class Netlist:
    """One flat module: its ports, cell instances and assigns. Anything else stops the parse."""

    def __init__(self, path):
        with open(path) as handle:
            tokens = Tokens(handle.read(), path)
        self.parent = {}
        self.ports = {}
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.parse(tokens)
        if not self.masters:
            raise ParseError(f"{path}: no cell instances")

    def parse(self, tokens):
        tokens.take("module")
        self.module = tokens.identifier()
        tokens.take("(")
        while tokens.peek()[1] != ")":
            tokens.identifier()
            if tokens.peek()[1] == ",":
                tokens.take()
        tokens.take(")")
        tokens.take(";")
        connections = []
        while True:
            kind, value, _ = tokens.peek()
            if value == "endmodule":
                tokens.take()
                break
            if kind == "name" and value in DECLARATIONS:
                self.declaration(tokens)
            elif kind == "name" and value == "assign":
                tokens.take()
                left = parse_reference(tokens)
                tokens.take("=")
                right = parse_reference(tokens)
                if len(left) != len(right):
                    tokens.fail("assign of unequal widths")
                tokens.take(";")
                for first, second in zip(left, right):
                    self.union(first, second)
            elif kind in ("name", "escaped"):
                connections.append(self.instance(tokens))
            else:
                tokens.fail("a declaration, assign or cell instance expected")
        if tokens.peek()[0] is not None:
            tokens.fail("text after endmodule")
        self.inputs = {self.find(name) for name, direction in self.ports.items() if direction == "input"}
        for name, pins in connections:
            resolved = {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()}
            self.pins[name] = {pin: bits[0] for pin, bits in resolved.items() if len(bits) == 1}
            for pin, bits in resolved.items():
                if len(bits) != 1:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(bits[0], []).append((name, pin))
                else:
                    self.loads.setdefault(bits[0], []).append((name, pin))

    def declaration(self, tokens):
        _, direction = tokens.take()
        width = None
        if tokens.peek()[1] == "[":
            tokens.take("[")
            high = tokens.number()
            tokens.take(":")
            low = tokens.number()
            tokens.take("]")
            width = (high, low)
        while True:
            name = tokens.identifier()
            if direction != "wire":
                if width is None:
                    self.ports[name] = direction
                else:
                    step = -1 if width[0] >= width[1] else 1
                    for bit in range(width[0], width[1] + step, step):
                        self.ports[f"{name}[{bit}]"] = direction
            if tokens.peek()[1] != ",":
                break
            tokens.take()
        tokens.take(";")

    def instance(self, tokens):
        master = tokens.identifier()
        name = tokens.identifier()
        tokens.take("(")
        pins = {}
        while tokens.peek()[1] != ")":
            tokens.take(".")
            pin = tokens.identifier()
            tokens.take("(")
            if tokens.peek()[1] != ")":
                pins[pin] = parse_reference(tokens)
            tokens.take(")")
            if tokens.peek()[1] == ",":
                tokens.take()
            elif tokens.peek()[1] != ")":
                tokens.fail("',' or ')' expected")
        tokens.take(")")
        tokens.take(";")
        if name in self.masters:
            tokens.fail(f"second instance named {name}")
        self.masters[name] = master
        return name, pins

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def forward(self, net, depth=0):
        """SI pins on a net, directly or behind buffers and inverters, with the inversions on the way."""
        found = []
        for name, pin in self.loads.get(net, []):
            master = self.masters[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append((name, 0))
            elif pin == "A" and PASS_THROUGH.match(master) and depth < MAX_DEPTH:
                output = self.pins[name].get("Y")
                if output is not None:
                    inverted = 1 if INVERTING.match(master) else 0
                    found += [(load, parity ^ inverted) for load, parity in self.forward(output, depth + 1)]
        return found

    def source(self, net, through_gates=False):
        """Input port behind a net, through buffers, inverters and (optionally) clock gates, with the inversions."""
        inverted = 0
        for _ in range(64):
            if net.startswith("const:"):
                return None, inverted
            drivers = self.drivers.get(net, [])
            if not drivers:
                return (net, inverted) if net in self.inputs else (None, inverted)
            if len(drivers) > 1:
                return None, inverted
            name, _ = drivers[0]
            master = self.masters[name]
            if PASS_THROUGH.match(master):
                inverted ^= 1 if INVERTING.match(master) else 0
                net = self.pins[name].get("A")
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pins[name].get("CLK")
            else:
                return None, inverted
            if net is None:
                return None, inverted
        return None, inverted

    def is_scan_enable(self, net):
        return self.source(net) == (self.find("scan_en"), 0)

    def tail_paths(self, net, target, cells=(), parity=0):
        """Paths from a net to the target through buffers, inverters, latches and scan_en gates."""
        if net == target:
            return [(list(cells), parity)]
        if len(cells) >= MAX_DEPTH:
            return []
        found = []
        for name, pin in self.loads.get(net, []):
            master = self.masters[name]
            if name in cells:
                continue
            if pin == "A" and PASS_THROUGH.match(master):
                output, inverted = self.pins[name].get("Y"), 1 if INVERTING.match(master) else 0
            elif pin == "D" and LATCH.match(master):
                output, inverted = self.pins[name].get("Q"), 0
            elif pin in ("A", "B") and SCAN_GATE.match(master):
                other = self.pins[name].get("B" if pin == "A" else "A")
                if other is None or not self.is_scan_enable(other):
                    continue
                output, inverted = self.pins[name].get("Y"), 0
            else:
                continue
            if output is not None:
                found += self.tail_paths(output, target, cells + (name,), parity ^ inverted)
        return found


def clock_root(netlist, name):
    clock = netlist.pins[name].get("CLK")
    if clock is None:
        return None
    port, inverted = netlist.source(clock, through_gates=True)
    if port is None:
        return None
    return port, "falling" if inverted else "rising"


def trace_tail(netlist, index, net, last, length):
    """Cells from the last flop's QN to scan_out: lockup latch and scan_en gate, or a fault."""
    target = netlist.find(f"scan_out[{index}]")
    tail = {"lockup": None, "gate": None, "cells": [], "parity": 0}
    paths = netlist.tail_paths(net, target)
    if not paths:
        return tail, f"broken after {length} flops, at {last}, which reaches no SI pin and no scan_out[{index}]"
    if len(paths) > 1:
        return tail, f"reaches scan_out[{index}] by {len(paths)} paths"
    cells, parity = paths[0]
    tail.update(cells=cells, parity=parity)
    latches = [name for name in cells if LATCH.match(netlist.masters[name])]
    gates = [name for name in cells if SCAN_GATE.match(netlist.masters[name])]
    if not latches:
        return tail, f"has no lockup latch ahead of scan_out[{index}]"
    if len(latches) > 1:
        return tail, f"has {len(latches)} latches ahead of scan_out[{index}]"
    latch = latches[0]
    tail["lockup"] = latch
    master = netlist.masters[latch]
    if not OPEN_LOW.match(master):
        return tail, f"lockup latch {latch} ({master}) is not open while its clock is low"
    if len(gates) != 1:
        return tail, f"has {len(gates)} scan_en gates ahead of scan_out[{index}], 1 expected"
    tail["gate"] = gates[0]
    if cells.index(gates[0]) < cells.index(latch):
        return tail, f"gate {gates[0]} stands ahead of lockup latch {latch}"
    latch_clock = clock_root(netlist, latch)
    flop_clock = clock_root(netlist, last)
    if latch_clock is None or latch_clock != flop_clock:
        return tail, f"lockup latch {latch} is clocked from {latch_clock}, its last flop {last} from {flop_clock}"
    return tail, None


def trace_chain(netlist, index, stitched):
    net = netlist.find(f"scan_in[{index}]")
    chain = {"index": index, "clock": None, "edge": None, "length": 0, "polarity": 0, "fault": None,
             "first": None, "last": None, "lockup": None, "gate": None, "tail": [], "flops": []}
    flops = chain["flops"]
    parity = 0
    enable_fault = None
    while True:
        loads = netlist.forward(net)
        if len(loads) > 1:
            chain["fault"] = f"branches into {len(loads)} SI pins after {len(flops)} flops"
            break
        if not loads:
            break
        name, inverted = loads[0]
        if name in stitched or name in flops:
            chain["fault"] = f"reaches {name} a second time"
            break
        flops.append(name)
        # The chain runs QN to SI, so each flop inverts.
        parity ^= inverted ^ 1
        enable = netlist.pins[name].get("SE")
        if enable_fault is None and (enable is None or not netlist.is_scan_enable(enable)):
            enable_fault = f"flop {name} takes SE from {enable}, not from scan_en"
        net = netlist.pins[name].get("QN")
        if net is None:
            chain["fault"] = f"stops at {name}, whose QN is open"
            break
    chain.update(length=len(flops), first=flops[0] if flops else None, last=flops[-1] if flops else None)
    if chain["fault"] is None and not flops:
        chain["fault"] = f"broken after 0 flops, scan_in[{index}] reaches no SI pin"
    if chain["fault"] is None:
        tail, chain["fault"] = trace_tail(netlist, index, net, flops[-1], len(flops))
        parity ^= tail["parity"]
        chain.update(lockup=tail["lockup"], gate=tail["gate"], tail=tail["cells"])
    chain["polarity"] = parity
    chain["fault"] = chain["fault"] or enable_fault
    if chain["fault"] is None:
        clocks = {clock_root(netlist, name) for name in flops}
        if len(clocks) != 1 or None in clocks:
            chain["fault"] = f"mixes clocks {sorted(str(clock) for clock in clocks)}"
        else:
            chain["clock"], chain["edge"] = clocks.pop()
    return chain


def trace_chains(netlist):
    """Each chain from scan_in through its flops, lockup latch and scan_en gate to scan_out."""
    chains = []
    stitched = set()
    for index in range(CHAINS):
        chain = trace_chain(netlist, index, stitched)
        stitched.update(chain["flops"])
        chains.append(chain)
    return chains, stitched


def scan_flop_names(netlist):
    # Spare flops stay off the chains, since their scan inputs are tied like their
    # other inputs until a metal change puts them to use. A spare flop whose output is
    # wired is in use and belongs on a chain.
    return {name for name, master in netlist.masters.items()
            if SCAN_FLOP.match(master) and (not name.startswith("spare_") or netlist.pins[name].get("QN"))}


def polarity_text(chain):
    return "inverting" if chain["polarity"] else "non-inverting"


def describe(chain):
    if chain["fault"]:
        return chain["fault"]
    return (f"{chain['clock']}, {chain['length']} flops, {polarity_text(chain)} at scan_out, "
            f"{chain['first']} to {chain['last']}, lockup latch {chain['lockup']}")


def trace(netlist_path, out_path):
    try:
        netlist = Netlist(netlist_path)
    except (OSError, ParseError) as error:
        print(f"scan: FAIL {error}")
        return 1
    scan_flops = scan_flop_names(netlist)
    chains, stitched = trace_chains(netlist)
    result = {"netlist": netlist_path, "scan_flops": len(scan_flops), "stitched": len(stitched),
              "unstitched": sorted(scan_flops - stitched)[:20], "chains": chains}
    with open(out_path, "w") as handle:
        json.dump(result, handle, indent=1)
    failures = 0
    for chain in chains:
        state = "FAIL" if chain["fault"] else "ok  "
        failures += 1 if chain["fault"] else 0
        print(f"scan: chain {chain['index']:2d} {state} {describe(chain)}")
    print(f"scan: {len(stitched)} of {len(scan_flops)} scan flops on the chains")
    if stitched != scan_flops:
        failures += 1
        print(f"scan: FAIL {len(scan_flops - stitched)} scan flops on no chain, such as {result['unstitched'][:3]}")
    return 1 if failures else 0


def measured_lag(scan_in, scan_out, longest):
    """Lag and polarity at which the output stream repeats the input stream, with 64 or more bits compared."""
    inverted = scan_in.translate(str.maketrans("01", "10"))
    found = []
    for lag in range(1, min(longest, len(scan_in) - 64) + 1):
        tail = scan_out[lag:]
        for polarity, source in ((0, scan_in), (1, inverted)):
            if tail == source[:len(tail)]:
                found.append((lag, polarity))
    return found


def seen_text(found):
    return ", ".join(f"{lag} cycles{' inverted' if polarity else ''}" for lag, polarity in found) or "no shift seen"


# The testbench reads scan_out twice a cycle: in the high phase, just after the rising
# edge, and in the low phase. The low reading repeats scan_in after one cycle a flop. The
# lockup latch holds the bit through the high phase, so the high reading is one cycle
# later still, which is what the next block's first flop captures on its rising edge.
def check(chains_path, stream_path):
    with open(chains_path) as handle:
        traced = json.load(handle)
    streams = {phase: [[] for _ in range(CHAINS)] for phase in ("in", "high", "low")}
    with open(stream_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "shift":
                continue
            if len(fields) != 4 or any(len(field) != CHAINS for field in fields[1:]):
                print(f"scan: FAIL unreadable stream line: {line.strip()}")
                return 1
            for phase, bits in zip(("in", "high", "low"), fields[1:]):
                for index in range(CHAINS):
                    streams[phase][index].append(bits[CHAINS - 1 - index].lower())
    cycles = len(streams["in"][0])
    if cycles < traced["scan_flops"] + 64:
        print(f"scan: FAIL {cycles} shift cycles recorded, {traced['scan_flops'] + 64} needed")
        return 1
    failures = 0
    passed = 0
    for chain in traced["chains"]:
        index = chain["index"]
        source = "".join(streams["in"][index])
        if set(source) - {"0", "1"}:
            print(f"scan: FAIL scan_in[{index}] stream holds unknown bits")
            return 1
        low = measured_lag(source, "".join(streams["low"][index]), traced["scan_flops"] + 1)
        high = measured_lag(source, "".join(streams["high"][index]), traced["scan_flops"] + 1)
        expected = (chain["length"], chain["polarity"])
        held = (chain["length"] + 1, chain["polarity"])
        hold = "held through the high phase" if high == [held] else f"high phase {seen_text(high)}"
        if chain["fault"] is None and low == [expected] and high == [held]:
            passed += 1
            print(f"scan: chain {index:2d} PASS  {describe(chain)}, pattern out after {seen_text(low)}, {hold}")
        else:
            failures += 1
            print(f"scan: chain {index:2d} FAIL  trace: {describe(chain)}; simulation: {seen_text(low)}, {hold}")
    if traced["stitched"] != traced["scan_flops"]:
        failures += 1
        print(f"scan: FAIL {traced['scan_flops'] - traced['stitched']} scan flops on no chain, "
              f"such as {traced['unstitched'][:3]}")
    print(f"scan: {passed} of {CHAINS} chains pass over {cycles} shift cycles")
    return 1 if failures else 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "trace":
        return trace(sys.argv[2], sys.argv[3])
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        return check(sys.argv[2], sys.argv[3])
    print("usage: scan_chains.py trace NETLIST CHAINS_JSON | check CHAINS_JSON STREAM")
    return 1


if __name__ == "__main__":
    sys.exit(main())
