#!/usr/bin/env python3
"""Substitution patch of release 2.1 on the routed 2.0 netlist, made of 2.0 spare cells.

Each counter's event is gated with NOT hold at the one net of the counter's cone where
gating gives the patched synthesis's next state for all sixteen bits, found by simulating
every candidate. The hold flop's next state and the CTRL read term are built from nets of
the routed netlist found by value. Every gate and the flop are free spares, the nearest of
a usable kind to the loads. The whole patched netlist is then simulated against the
patched synthesis, register by register, before the patch is written.
"""
import argparse
import math
import random
import re
import sys
from collections import defaultdict

from netlist_sim import (FLOP_SUFFIX, MASK, WORDS, Library, Netlist, Simulation, compile_function,
                         leaf_value)

COUNTERS = 12
HOLD_KEY = ("register", "u_regs.counters_hold", "Q")
HELD_DATA1_KEY = ("register", "u_regs.held_data[1]", "Q")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def fail(message):
    sys.exit(f"hold patch: FAIL {message}")


def register(netlist, base):
    for name, (cell, _) in netlist.instances.items():
        if cell.startswith(("DFF", "SDF")) and FLOP_SUFFIX.sub("", name) == base:
            return name
    fail(f"no register {base} in {netlist.path}")


def address_draws(high_bits):
    """Held addresses with the given high bits fixed, so that accesses to one group of
    registers are frequent in the drawn words."""
    overrides = {}
    for bit in range(8):
        draw = random.Random(f"address{bit}{high_bits}")
        if bit >= 4 and high_bits is not None:
            value = MASK if (high_bits >> (bit - 4)) & 1 else 0
        else:
            value = draw.getrandbits(WORDS) & draw.getrandbits(WORDS) & draw.getrandbits(WORDS)
        overrides[("register", f"u_regs.held_address[{bit}]", "Q")] = value
    return overrides


def saturated_draws():
    """Counters mostly at or near 0xFFFF, so that their stop is exercised."""
    overrides = {}
    for counter in range(COUNTERS):
        for bit in range(16):
            draw = random.Random(f"counter{counter}.{bit}")
            overrides[("register", f"u_regs.counter[{counter}][{bit}]", "Q")] = (
                draw.getrandbits(WORDS) | draw.getrandbits(WORDS) | draw.getrandbits(WORDS) | draw.getrandbits(WORDS))
    return overrides


# Every equality below must hold under each of these draws: uniform, CTRL and the
# idle-only registers frequent, the counters' addresses frequent, and counters near
# their stop. A rare net can otherwise match another rare net by chance.
DRAWS = [{}, address_draws(None), address_draws(0), address_draws(1), saturated_draws()]


def read_components(path):
    places = {}
    text = open(path).read()
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         body, re.M):
        places[name.replace("\\", "")] = (master, int(x), int(y))
    return places


class Cone:
    """Gates between the D pins of some flops and the leaves, in evaluation order."""

    def __init__(self, sim, roots):
        self.sim = sim
        self.order = []
        self.gates = set()
        seen = set()
        netlist, library = sim.netlist, sim.library

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    name = sim.driver[current][0]
                    if name not in self.gates:
                        self.gates.add(name)
                        self.order.append(name)
                    continue
                if current in seen or current not in sim.driver:
                    continue
                seen.add(current)
                name, _, _ = sim.driver[current]
                cell, pins = netlist.instances[name]
                if cell not in library.functions or cell in library.sequential or cell == "assign":
                    continue
                stack.append((current, True))
                for pin in library.inputs[cell]:
                    if pin in pins:
                        stack.append((pins[pin][0], False))

        for root in roots:
            visit(root)
        self.nets = seen

    def evaluate(self, replaced, roots):
        """Values of the roots with the named gate input pins reading other words."""
        netlist, library, sim = self.sim.netlist, self.sim.library, self.sim
        values = {}
        for name in self.order:
            cell, pins = netlist.instances[name]
            inputs = {}
            for pin in library.inputs[cell]:
                if pin not in pins:
                    continue
                if (name, pin) in replaced:
                    inputs[pin] = replaced[(name, pin)]
                else:
                    net = pins[pin][0]
                    inputs[pin] = values[net] if net in values else sim.value(net)
            for pin, function in library.functions[cell].items():
                if pin in pins and pins[pin]:
                    key = (cell, pin)
                    if key not in sim.compiled:
                        sim.compiled[key] = compile_function(function)
                    values[pins[pin][0]] = sim.compiled[key](inputs, MASK) & MASK
        return [values[root] if root in values else sim.value(root) for root in roots]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed 2.0 database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed 2.0 database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    old = Netlist(args.layout)
    new = Netlist(args.new)
    places = read_components(args.def_file)
    hold = leaf_value(HOLD_KEY)
    old_sims = [Simulation(old, library, dict(draw)) for draw in DRAWS]
    new_sims = [Simulation(new, library, dict(draw)) for draw in DRAWS]
    old_sim = old_sims[1]
    report = []

    # Events
    # For each counter, every net of its cone is tried with its loads in the cone reading
    # net AND NOT hold. A net for which the counter's sixteen next states equal the
    # patched synthesis's is the event net; the one nearest the leaves is taken.
    counter_flops = defaultdict(dict)
    for netlist, flops in ((old, counter_flops), ):
        for name, (cell, pins) in netlist.instances.items():
            match = re.match(r"u_regs\.counter\[(\d+)\]\[(\d+)\]", FLOP_SUFFIX.sub("", name))
            if match:
                flops[int(match.group(1))][int(match.group(2))] = name
    new_counter = {}
    for name, (cell, pins) in new.instances.items():
        match = re.match(r"u_regs\.counter\[(\d+)\]\[(\d+)\]", FLOP_SUFFIX.sub("", name))
        if match:
            new_counter[(int(match.group(1)), int(match.group(2)))] = pins["D"][0]
    if sorted(counter_flops) != list(range(COUNTERS)) or len(new_counter) != 16 * COUNTERS:
        fail("the counters' registers are not twelve of sixteen bits")

    events = []
    for counter in range(COUNTERS):
        roots = [old.instances[counter_flops[counter][bit]][1]["D"][0] for bit in range(16)]
        cones = [Cone(sim, roots) for sim in old_sims]
        wants = [[sim.value(new_counter[(counter, bit)]) for bit in range(16)] for sim in new_sims]
        cone = cones[0]
        found = []
        for net in sorted(cone.nets):
            loads = [(name, pin) for name, pin, _ in old_sim.loads[net] if name in cone.gates]
            if not loads:
                continue
            if all(each.evaluate({load: each.sim.value(net) & (MASK ^ hold) for load in loads}, roots) == want
                   for each, want in zip(cones, wants)):
                found.append((net, loads))
        if not found:
            fail(f"counter {counter}: no net of its cone can be gated")
        # Nearest the leaves: the net whose gating others do not lie behind
        found.sort(key=lambda item: (len(old_sim.loads[item[0]]) - len(item[1]) > 0, item[0]))
        net, loads = found[0]
        events.append({"counter": counter, "net": net, "loads": loads, "cone": cone.gates,
                       "outside": len(old_sim.loads[net]) - len(loads), "candidates": len(found)})
        report.append(f"event {counter}: net {net} ({len(found)} candidates), {len(loads)} loads in the cone, "
                      f"{len(old_sim.loads[net]) - len(loads)} outside")

    # Nets by value
    by_value = defaultdict(list)
    for net, (name, pin, _) in old_sim.driver.items():
        if net in ("1'b0", "1'b1"):
            continue
        by_value[old_sim.value(net)].append(net)

    hold_name = register(new, "u_regs.counters_hold")
    hold_d = new.instances[hold_name][1]["D"][0]
    read_name = register(new, "u_regs.access_read_data[1]")
    read_d = new.instances[read_name][1]["D"][0]

    def new_value(net, draw, extra):
        return Simulation(new, library, {**draw, **extra}).value(net)

    # The terms in every draw: a CTRL write, the hold kept, the reset, a CTRL read, and
    # held_data[1]
    terms = []
    for draw in DRAWS:
        write_ctrl = new_value(hold_d, draw, {HOLD_KEY: 0, HELD_DATA1_KEY: MASK})
        keep = new_value(hold_d, draw, {HOLD_KEY: MASK, HELD_DATA1_KEY: 0})
        if write_ctrl & keep:
            fail("a CTRL write and a kept hold overlap")
        read_ctrl = (new_value(read_d, draw, {HOLD_KEY: MASK})
                     & (MASK ^ new_value(read_d, draw, {HOLD_KEY: 0})))
        data1 = draw.get(HELD_DATA1_KEY, leaf_value(HELD_DATA1_KEY))
        terms.append({"write": write_ctrl, "reset": MASK ^ (keep | write_ctrl), "read": read_ctrl,
                      "data1": data1})
    for name in ("write", "reset", "read"):
        ones = bin(terms[1][name]).count("1")
        if ones < 256 or ones > WORDS - 256:
            fail(f"the {name} term is too rare in the drawn words ({ones} of {WORDS})")

    def agrees(net, name, polarity):
        for sim, term in zip(old_sims, terms):
            word = term[name] if polarity == "true" else MASK ^ term[name]
            if sim.value(net) != word:
                return False
        return True

    def lookup(name):
        """A net carrying the term or its complement in every draw, with the fewest loads."""
        for polarity in ("true", "complement"):
            word = terms[1][name] if polarity == "true" else MASK ^ terms[1][name]
            nets = sorted(by_value.get(word, []), key=lambda net: (len(old_sim.loads[net]), net))
            nets = [net for net in nets if agrees(net, name, polarity)]
            if nets:
                return polarity, nets[0]
        return None, None

    found = {}
    for name in ("write", "reset", "data1"):
        polarity, net = lookup(name)
        if net is None:
            fail(f"no net carries the {name} term")
        found[name] = (polarity, net)
        report.append(f"term {name}: {polarity} on {net}")

    old_read = register(old, "u_regs.access_read_data[1]")
    old_read_d = old.instances[old_read][1]["D"][0]
    for sim, draw in zip(old_sims, DRAWS):
        if sim.value(old_read_d) != new_value(read_d, draw, {HOLD_KEY: 0}):
            fail("the read register's next state differs with the hold at 0")

    # The CTRL read as one net, or as two nets whose AND it is in every draw
    read_polarity, read_net = lookup("read")
    read_pair = None
    if read_net is None:
        read_ctrl = terms[1]["read"]
        covers = []
        for value, nets in by_value.items():
            if value & read_ctrl == read_ctrl and value != MASK:
                net = sorted(nets, key=lambda net: (len(old_sim.loads[net]), net))[0]
                covers.append((net, value))
        best = None
        for first in range(len(covers)):
            for second in range(first + 1, len(covers)):
                if covers[first][1] & covers[second][1] != read_ctrl:
                    continue
                pair = (covers[first][0], covers[second][0])
                if not all(sim.value(pair[0]) & sim.value(pair[1]) == term["read"]
                           for sim, term in zip(old_sims, terms)):
                    continue
                cost = len(old_sim.loads[pair[0]]) + len(old_sim.loads[pair[1]])
                if best is None or (cost, pair) < best:
                    best = (cost, pair)
        if best is None:
            fail("the CTRL read is no net, nor the AND of two")
        read_pair = list(best[1])
        report.append(f"term read: AND of {read_pair[0]} and {read_pair[1]}")
    else:
        report.append(f"term read: {read_polarity} on {read_net}")

    # Spares
    spares = {}
    tie = {}
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and not name.endswith("_tielo"):
            spares[name] = (match.group(2), x, y, match.group(1))
    for name, (cell, pins) in old.instances.items():
        match = SPARE.match(name)
        if match and name.endswith("_tielo"):
            tie[match.group(1)] = pins["L"][0]
    for name in spares:
        cell, pins = old.instances[name]
        if any(bits and bits[0] != tie[spares[name][3]] for pin, bits in pins.items()
               if pin not in ("CLK", "Y", "QN")) or pins.get("Y") or pins.get("QN"):
            fail(f"spare {name} is not free in the routed netlist")
    used = {}

    def centroid(names):
        points = [places[name][1:] for name in names]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def take(kinds, point, role):
        best = None
        for name, (kind, x, y, group) in spares.items():
            if name in used or kind not in kinds:
                continue
            distance = math.hypot(x - point[0], y - point[1])
            if best is None or (distance, name) < best[:2]:
                best = (distance, name)
        if best is None:
            fail(f"no free spare of kind {kinds} for {role}")
        used[best[1]] = role
        return best[1]

    edits = []            # (instance, pin, net or None)
    nets_made = []

    def net(name):
        nets_made.append(name)
        return name

    # Hold flop and its next state, near the CTRL register
    home = centroid([register(old, "u_regs.cfg_link_enable"), register(old, "u_regs.held_data[1]"),
                     old_read])
    flop = take(("sdff",), home, "hold flop")
    group = spares[flop][3]
    hold_n = net("eco_hold_n")
    hold_p = net("eco_hold")
    edits.append((flop, "QN", hold_n))
    inverter = take(("inv_0", "inv_1"), places[flop][1:], "hold, true polarity")
    edits += [(inverter, "A", hold_n), (inverter, "Y", hold_p)]

    # next = data1 AND write OR hold AND NOT (write OR reset)
    polarity, write_net = found["write"]
    if polarity == "complement":
        write_inverter = take(("inv_0", "inv_1"), places[flop][1:], "CTRL write, true polarity")
        write_true = net("eco_write_ctrl")
        edits += [(write_inverter, "A", write_net), (write_inverter, "Y", write_true)]
        write_net = write_true
    polarity, reset_net = found["reset"]
    keep_net = net("eco_hold_keep")
    if polarity == "true":
        nor = take(("nor2",), places[flop][1:], "hold kept")
        edits += [(nor, "A", write_net), (nor, "B", reset_net), (nor, "Y", keep_net)]
    else:
        fail("the reset term is there only in its complement")
    polarity, data_net = found["data1"]
    if polarity != "true":
        fail("held_data[1] is there only in its complement")
    mux = take(("mux2",), places[flop][1:], "hold next state")
    hold_next = net("eco_hold_next")
    edits += [(mux, "A1", data_net), (mux, "A2", write_net), (mux, "B1", hold_p), (mux, "B2", keep_net),
              (mux, "Y", hold_next), (flop, "D", hold_next)]

    # Read term: the next state of access_read_data[1] gains CTRL read AND hold. Its read
    # multiplexer is among the block's longest paths, so the term does not go behind it.
    # It enters where an inverter of that path makes a net that, ORed with the term, gives
    # the new next state: the inverter's place is taken by a NAND of its input and NOT
    # term, which costs the path about what a NAND costs over an inverter.
    read_home = places[old_read][1:]
    read_cones = [Cone(sim, [old_read_d]) for sim in old_sims]
    read_wants = [sim.value(read_d) for sim in new_sims]
    inverter = None
    for name in reversed(read_cones[0].order):
        cell, pins = old.instances[name]
        if not re.match(r"INVx", cell):
            continue
        output = pins["Y"][0]
        loads = [(load, pin) for load, pin, _ in old_sim.loads[output] if load in read_cones[0].gates]
        if not loads or len(loads) != len(old_sim.loads[output]):
            continue
        if all(each.evaluate({load: each.sim.value(output) | (term["read"] & hold) for load in loads},
                             [old_read_d]) == [want]
               for each, term, want in zip(read_cones, terms, read_wants)):
            inverter = (name, pins["A"][0], loads)
            break
    if inverter is None:
        fail("no inverter of the read path takes the CTRL read term")
    report.append(f"read term: in place of inverter {inverter[0]}, {len(inverter[2])} loads")
    if read_pair:
        read_and = take(("ao21", "mux2"), read_home, "CTRL read")
        read_net = net("eco_read_ctrl")
        edits += [(read_and, "A1", read_pair[0]), (read_and, "A2", read_pair[1]), (read_and, "Y", read_net)]
    elif read_polarity != "true":
        fail("the CTRL read is there only in its complement")
    term_nand = take(("nand2_0", "nand2_1"), read_home, "NOT (CTRL read AND hold)")
    term_n = net("eco_read_hold_n")
    edits += [(term_nand, "A", read_net), (term_nand, "B", hold_p), (term_nand, "Y", term_n)]
    value_nand = take(("nand2_0", "nand2_1"), places[inverter[0]][1:], "read value OR term")
    read_value = net("eco_read_value1")
    edits += [(value_nand, "A", inverter[1]), (value_nand, "B", term_n), (value_nand, "Y", read_value)]
    edits += [(load, pin, read_value) for load, pin in inverter[2]]

    # Event gates, each at the loads' centroid
    for event in events:
        point = centroid([name for name, _ in event["loads"]])
        # An AND-OR cell on the event and NOT hold, or a NOR on their complements
        # The complement is taken only where an inverter makes the event from it, and
        # it lies outside the counter's cone, or the NOR would close a loop through the
        # gates that it feeds.
        driver = old.instances[old_sim.driver[event["net"]][0]]
        complement = driver[1]["A"][0] if re.match(r"INVx", driver[0]) else None
        usable = (complement is not None and complement in old_sim.driver
                  and old_sim.driver[complement][0] not in event["cone"])
        kinds = ("ao21", "mux2", "nor2") if usable else ("ao21", "mux2")
        gate = take(kinds, point, f"event {event['counter']}")
        gated = net(f"eco_event{event['counter']}")
        if spares[gate][0] == "nor2":
            edits += [(gate, "A", complement), (gate, "B", hold_p), (gate, "Y", gated)]
        else:
            edits += [(gate, "A1", event["net"]), (gate, "A2", hold_n), (gate, "Y", gated)]
        edits += [(name, pin, gated) for name, pin in event["loads"]]
        event["gate"] = gate
        event["distance"] = math.hypot(places[gate][1] - point[0], places[gate][2] - point[1]) / 1000.0

    # The patched netlist, simulated against the patched synthesis
    patched = {name: (cell, {pin: list(bits) for pin, bits in pins.items()})
               for name, (cell, pins) in old.instances.items()}
    for name, pin, target in edits:
        patched[name][1][pin] = [target]

    class Patched:
        pass

    layout = Patched()
    layout.instances, layout.ports, layout.widths, layout.path = patched, old.ports, old.widths, "patched"
    flop_key = ("register", flop, "Q")
    misses = []
    for index, draw in enumerate(DRAWS):
        patched_sim = Simulation(layout, library, {**draw, flop_key: hold})
        check_sim = Simulation(new, library, dict(draw))
        want = check_sim.register_inputs()
        got = patched_sim.register_inputs()
        got[("register", "u_regs.counters_hold")] = got.pop(("register", flop))
        for key, (_, bit) in want.items():
            if key not in got:
                misses.append(f"{key} missing")
            elif check_sim.value(bit) != patched_sim.value(got[key][1]):
                misses.append(f"{key} differs in draw {index}")
        extra = [key for key in got if key not in want and not (key[0] == "register" and SPARE.match(key[1]))]
    for line in misses[:20] + [f"{key} only in the layout" for key in extra[:20]]:
        print(f"MISS {line}")
    if misses or extra:
        fail(f"{len(misses)} next states differ from the patched synthesis, {len(extra)} extra")
    report.append(f"next states: all {len(want)} equal to the patched synthesis in {len(DRAWS)} draws of {WORDS} words")

    # Patch and report
    gates = sorted(name for name in used if spares[name][0] != "sdff")
    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/hold_patch.py from the routed 2.0 netlist; do not edit\n")
        for name in nets_made:
            out.write(f"eco_net {name}\n")
        for name, pin, target in edits:
            out.write(f"eco_connect {{{name}}} {pin} {{{target}}}\n")
    with open(args.used, "w") as out:
        for name in sorted(used):
            out.write(f"{name}\n")
    kinds = defaultdict(int)
    for name in used:
        kinds[spares[name][0].split("_")[0]] += 1
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
        for event in events:
            out.write(f"gate event {event['counter']}: {event['gate']} on {event['net']}, "
                      f"{event['distance']:.1f} um from its loads\n")
        for name in sorted(used):
            out.write(f"spare {name}: {used[name]}\n")
        out.write(f"patch: {len(gates)} gates and 1 flop, {len(edits)} pin connections, "
                  f"{len(nets_made)} new nets; by kind "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "\n")
    print(open(args.report).read().strip().splitlines()[-1])


if __name__ == "__main__":
    main()
