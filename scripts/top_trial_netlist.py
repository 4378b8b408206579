#!/usr/bin/env python3
"""Write the trial top: a column of four smr blocks with a register on each data port."""

import argparse
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_R"
BLOCKS = 4
LANES = 4

# Data ports by clock, {block} standing for the block's number
DATA_CLOCKS = [
    (r"req_|resp_|tx_", "core_clk"),
    (r"rx_data0", "smr{block}_rx_clk0"),
    (r"rx_data1", "smr{block}_rx_clk1"),
    (r"rx_data2", "smr{block}_rx_clk2"),
    (r"rx_data3", "smr{block}_rx_clk3"),
]

# Pins shared by the whole column, and pins that each block has to itself
SHARED = ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "test_mode", "scan_en"]
OWN = [f"rx_clk{lane}" for lane in range(LANES)] + [f"rx_rst_n{lane}" for lane in range(LANES)]

# Each output feeds its partner input in the block below over a hop net
PASSED = {"ring_out_valid": "ring_in_valid", "ring_out_data": "ring_in_data", "scan_out": "scan_in"}
HOP_NETS = {"ring_in_valid": "ring_valid", "ring_in_data": "ring_data", "scan_in": "scan"}


def read_ports(path, module):
    text = open(path).read()
    start = text.find(f"module {module} ")
    if start < 0:
        sys.exit(f"top_trial_netlist: no module {module} in {path}")
    end = text.find(";", text.find(")", start))
    body_end = text.find("endmodule", start)
    ports = {}
    for line in text[end + 1:body_end].split(";"):
        match = re.fullmatch(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*", line)
        if match:
            direction, high, low, name = match.groups()
            width = None if high is None else (int(high), int(low))
            ports[name] = (direction, width)
        elif re.match(r"\s*(input|output|inout)\b", line):
            sys.exit(f"top_trial_netlist: cannot read port line '{line.strip()}'")
        elif line.strip() and not line.strip().startswith(("wire", "//")):
            break
    if not ports:
        sys.exit(f"top_trial_netlist: no ports read for {module}")
    return ports


def clock_of(name, block):
    for pattern, clock in DATA_CLOCKS:
        if re.match(pattern, name):
            return clock.format(block=block)
    return None


def bits(wire, name, width):
    if width is None:
        return [(wire, name)]
    high, low = width
    return [(f"{wire}[{i}]", f"{name}_{i}") for i in range(low, high + 1)]


def range_text(width):
    return "" if width is None else f"[{width[0]}:{width[1]}] "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="block netlist, for its port list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.block, "smr")
    passed_inputs = set(PASSED.values())
    roles = set(SHARED) | set(OWN) | set(PASSED) | passed_inputs
    unplaced = [name for name in ports if name not in roles and clock_of(name, 0) is None]
    if unplaced:
        sys.exit(f"top_trial_netlist: ports without a clock or a role: {' '.join(unplaced)}")
    for output, partner in PASSED.items():
        if output not in ports or partner not in ports:
            sys.exit(f"top_trial_netlist: the block lacks {output} or {partner}")
        if ports[output][1] != ports[partner][1]:
            sys.exit(f"top_trial_netlist: {output} and {partner} differ in width")

    # Top ports
    # The column's ends are top ports: the ring and scan inputs of the first
    # block and the outputs of the last.
    top_ports = list(SHARED)
    top_ports += [f"smr{block}_{name}" for block in range(BLOCKS) for name in OWN]
    top_ports += [name for name in ports if name in passed_inputs or name in PASSED]
    declarations = []
    for name in top_ports:
        block_name = re.sub(r"^smr\d_", "", name)
        direction, width = ports[block_name]
        declarations.append(f"  {direction} {range_text(width)}{name};")

    wires = []
    registers = []
    instances = []
    for block in range(BLOCKS):
        connections = []
        for name, (direction, width) in ports.items():
            if name in SHARED:
                connections.append(f".{name}({name})")
            elif name in OWN:
                connections.append(f".{name}(smr{block}_{name})")
            elif name in passed_inputs:
                source = name if block == 0 else f"hop{block - 1}_{HOP_NETS[name]}"
                connections.append(f".{name}({source})")
            elif name in PASSED:
                if block == BLOCKS - 1:
                    connections.append(f".{name}({name})")
                else:
                    wire = f"hop{block}_{HOP_NETS[PASSED[name]]}"
                    wires.append(f"  wire {range_text(width)}{wire};")
                    connections.append(f".{name}({wire})")
            else:
                clock = clock_of(name, block)
                wire = f"smr{block}_{name}"
                wires.append(f"  wire {range_text(width)}{wire};")
                connections.append(f".{name}({wire})")
                for net, stem in bits(wire, name, width):
                    # A launch register toggles on every edge, so its QN feeds its own D and the pin
                    if direction == "input":
                        registers.append(f"  {FLOP} launch_smr{block}_{stem} (.CLK({clock}), .D({net}), .QN({net}));")
                    else:
                        registers.append(f"  {FLOP} capture_smr{block}_{stem} (.CLK({clock}), .D({net}), .QN());")
        instances.append(f"  smr u_smr{block} ({', '.join(connections)});")

    lines = ["// Generated by scripts/top_trial_netlist.py from the block's port list",
             f"module smr_top ({', '.join(top_ports)});"]
    lines += declarations + wires + registers + instances + ["endmodule"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    launch = sum(1 for line in registers if " launch_" in line)
    print(f"top_trial_netlist: {args.out}, {BLOCKS} blocks, {len(top_ports)} top ports, "
          f"{launch} launch and {len(registers) - launch} capture registers")


if __name__ == "__main__":
    main()
