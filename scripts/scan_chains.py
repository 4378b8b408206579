#!/usr/bin/env python3
"""Scan chains traced in a netlist, and checked against a shift simulation."""
import json
import re
import sys

CHAINS = 16
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
INPUT_PINS = {"A", "SI", "D", "SE", "CLK"}


def net_name(text):
    return text.strip()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.parent = {}
        for left, right in ASSIGN.findall(text):
            self.union(net_name(left), net_name(right))
        self.masters = {}
        self.pins = {}
        self.loads = {}
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            name = name.strip()
            self.masters[name] = master
            connections = {pin: self.find(net_name(net)) for pin, net in CONNECTION.findall(body) if net.strip()}
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in INPUT_PINS:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.masters:
            raise ValueError(f"no cell instances in {path}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def forward(self, net, depth=0):
        """SI loads on a net, directly or behind pass-through cells, with the inversions on the way."""
        found = []
        for name, pin in self.loads.get(net, []):
            master = self.masters[name]
            if pin == "SI":
                found.append((name, 0))
            elif pin == "A" and PASS_THROUGH.match(master) and depth < 8:
                output = self.pins[name].get("Y")
                if output is not None:
                    inverted = 1 if INVERTING.match(master) else 0
                    found += [(load, parity ^ inverted) for load, parity in self.forward(output, depth + 1)]
        return found

    def reaches(self, net, target, depth=0):
        """Inversions from net to target through pass-through cells, or None."""
        if net == target:
            return 0
        for name, pin in self.loads.get(net, []):
            if pin == "A" and PASS_THROUGH.match(self.masters[name]) and depth < 8:
                output = self.pins[name].get("Y")
                if output is None:
                    continue
                below = self.reaches(output, target, depth + 1)
                if below is not None:
                    return below ^ (1 if INVERTING.match(self.masters[name]) else 0)
        return None


def trace(netlist_path, out_path):
    netlist = Netlist(netlist_path)
    # Spare flops stay off the chains, since their scan inputs are tied like their
    # other inputs until a metal change puts them to use. A spare flop whose output is
    # wired is in use and belongs on a chain.
    scan_flops = {name for name, master in netlist.masters.items()
                  if master.startswith("SDFH") and (not name.startswith("spare_") or netlist.pins[name].get("QN"))}
    chains = []
    stitched = set()
    for index in range(CHAINS):
        net = netlist.find(f"scan_in[{index}]")
        target = netlist.find(f"scan_out[{index}]")
        flops = []
        parity = 0
        fault = None
        while True:
            loads = netlist.forward(net)
            if len(loads) > 1:
                fault = f"branches into {len(loads)} SI pins after {len(flops)} flops"
                break
            if not loads:
                tail = netlist.reaches(net, target)
                if tail is None:
                    fault = f"broken after {len(flops)} flops" + (f" ({flops[-1]})" if flops else "")
                else:
                    parity ^= tail
                break
            name, inverted = loads[0]
            if name in stitched or name in flops:
                fault = f"reaches {name} a second time"
                break
            flops.append(name)
            parity ^= inverted ^ 1
            net = netlist.pins[name].get("QN")
            if net is None:
                fault = f"{name} has no QN connection"
                break
        stitched.update(flops)
        chains.append({"index": index, "length": len(flops), "polarity": parity, "fault": fault,
                       "first": flops[0] if flops else None, "last": flops[-1] if flops else None})
    result = {"netlist": netlist_path, "scan_flops": len(scan_flops), "stitched": len(stitched),
              "unstitched": sorted(scan_flops - stitched)[:20], "chains": chains}
    with open(out_path, "w") as handle:
        json.dump(result, handle, indent=1)
    for chain in chains:
        state = chain["fault"] or f"{chain['length']} flops, {'inverting' if chain['polarity'] else 'non-inverting'}"
        print(f"scan: chain {chain['index']:2d} traced: {state}")
    print(f"scan: {len(stitched)} of {len(scan_flops)} scan flops on the chains")
    return 0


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


def check(chains_path, stream_path):
    with open(chains_path) as handle:
        traced = json.load(handle)
    streams_in = [[] for _ in range(CHAINS)]
    streams_out = [[] for _ in range(CHAINS)]
    with open(stream_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] != "shift":
                continue
            scan_in, scan_out = int(fields[1], 16), int(fields[2], 16)
            for index in range(CHAINS):
                streams_in[index].append(str(scan_in >> index & 1))
                streams_out[index].append(str(scan_out >> index & 1))
    cycles = len(streams_in[0])
    if cycles < traced["scan_flops"] + 64:
        print(f"scan: {cycles} shift cycles recorded, {traced['scan_flops'] + 64} needed")
        return 1
    failures = 0
    for chain in traced["chains"]:
        index = chain["index"]
        found = measured_lag("".join(streams_in[index]), "".join(streams_out[index]), traced["scan_flops"])
        expected = (chain["length"], chain["polarity"])
        seen = ", ".join(f"{lag} cycles{' inverted' if polarity else ''}" for lag, polarity in found) or "no shift seen"
        if chain["fault"] is None and found == [expected]:
            print(f"scan: chain {index:2d} PASS  {chain['length']:4d} flops, "
                  f"{'inverting' if chain['polarity'] else 'non-inverting'}, pattern out after {seen}")
        else:
            failures += 1
            trace_text = chain["fault"] or f"{chain['length']} flops, {'inverting' if chain['polarity'] else 'non-inverting'}"
            print(f"scan: chain {index:2d} FAIL  trace: {trace_text}; simulation: {seen}")
    if traced["stitched"] != traced["scan_flops"]:
        failures += 1
        print(f"scan: FAIL, {traced['scan_flops'] - traced['stitched']} scan flops on no chain, "
              f"such as {' '.join(traced['unstitched'][:3])}")
    print(f"scan: {CHAINS - failures if failures <= CHAINS else 0} of {CHAINS} chains pass, {cycles} shift cycles")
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
