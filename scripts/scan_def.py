#!/usr/bin/env python3
"""Scan chains of a gate-level netlist as a DEF SCANCHAINS view, and its read-back check."""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+", re.M)
SCAN_SECTION = re.compile(r"^SCANCHAINS\s+(\d+)\s*;.*?^END SCANCHAINS\s*$", re.M | re.S)
SCAN_ENTRY = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.M | re.S)
SCAN_ELEMENT = re.compile(r"(\S+)\s+\(\s*IN\s+(\w+)\s*\)\s+\(\s*OUT\s+(\w+)\s*\)(?:\s+\(\s*BITS\s+(\d+)\s*\))?")
TABLE_FIELDS = ["chain", "scan_in", "scan_out", "clock", "edge", "flops", "scan_out_polarity",
                "first_flop", "last_flop", "lockup_latch", "scan_out_gate"]


def fail(message):
    print(f"scan_def: FAIL {message}")
    return 1


def def_name(name):
    """Instance name as DEF writes it: the Verilog escape dropped and the bus brackets escaped."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def layout_components(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    return set(COMPONENT.findall(text[start:end]))


def traced_chains(netlist_path):
    """The chains of a netlist, or the trace's faults."""
    netlist = scan_chains.Netlist(netlist_path)
    chains, stitched = scan_chains.trace_chains(netlist)
    faults = [f"chain {chain['index']}: {chain['fault']}" for chain in chains if chain["fault"]]
    unstitched = scan_chains.scan_flop_names(netlist) - stitched
    if unstitched:
        faults.append(f"{len(unstitched)} scan flops on no chain")
    return chains, faults


def chain_elements(chain):
    """Ordered elements of a chain: each flop from SI to QN, then the lockup latch, which adds no bit."""
    elements = [(def_name(flop), "SI", "QN", 1) for flop in chain["flops"]]
    elements.append((def_name(chain["lockup"]), "D", "Q", 0))
    return elements


def write(args):
    chains, faults = traced_chains(args.netlist)
    components = layout_components(args.layout)
    for chain in chains:
        if chain["fault"]:
            continue
        missing = [name for name, _, _, _ in chain_elements(chain) if name not in components]
        if missing:
            faults.append(f"chain {chain['index']}: {len(missing)} instances not in the layout, such as {missing[0]}")
    if faults:
        for fault in faults:
            print(f"scan_def: FAIL {fault}")
        return 1

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN smr ;", "",
             f"# Written by scripts/scan_def.py from {os.path.basename(args.netlist)}.",
             "# The lockup latch that ends each chain adds no bit (BITS 0). It holds the last",
             "# flop's bit through the high phase of the chain's clock. The scan_en gate after",
             "# it and the buffers and inverters on the chain are not scan elements.",
             f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        index = chain["index"]
        lines.append(f"# chain {index}: {chain['length']} flops on {chain['clock']}, "
                     f"{scan_chains.polarity_text(chain)} at scan_out")
        lines.append(f"- chain_{index}")
        lines.append(f"  + PARTITION {chain['clock']}_{chain['edge']}")
        lines.append(f"  + START PIN scan_in[{index}]")
        lines.append("  + ORDERED")
        for name, pin_in, pin_out, bits in chain_elements(chain):
            lines.append(f"    {name} ( IN {pin_in} ) ( OUT {pin_out} )" + ("" if bits else " ( BITS 0 )"))
        lines.append(f"  + STOP PIN scan_out[{index}] ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.table, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(TABLE_FIELDS)
        for chain in chains:
            index = chain["index"]
            table.writerow([index, f"scan_in[{index}]", f"scan_out[{index}]", chain["clock"], chain["edge"],
                            chain["length"], scan_chains.polarity_text(chain), def_name(chain["first"]),
                            def_name(chain["last"]), chain["lockup"], chain["gate"]])
    for chain in chains:
        print(f"scan_def: chain {chain['index']:2d} {chain['clock']:8s} {chain['length']:4d} flops, "
              f"{scan_chains.polarity_text(chain)}, ends on {chain['lockup']}")
    print(f"scan_def: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops written to {args.out}")
    return 0


def read_scanchains(text):
    """Declared count and chains of a SCANCHAINS section: partition, start and stop pins, ordered elements."""
    section = SCAN_SECTION.search(text)
    if section is None:
        raise ValueError("no SCANCHAINS section")
    body = re.sub(r"#[^\n]*", "", section.group(0))
    body = body[body.find(";") + 1:body.rfind("END SCANCHAINS")]
    chains = {}
    for name, entry in SCAN_ENTRY.findall(body):
        partition = re.search(r"\+\s*PARTITION\s+(\S+)", entry)
        start = re.search(r"\+\s*START\s+PIN\s+(\S+)", entry)
        stop = re.search(r"\+\s*STOP\s+PIN\s+(\S+)", entry)
        ordered = re.search(r"\+\s*ORDERED(.*?)(?=\+\s*(?:STOP|PARTITION|START|FLOATING|ORDERED)\b|$)", entry, re.S)
        elements = []
        if ordered:
            text_left = ordered.group(1)
            elements = [(inst, pin_in, pin_out, int(bits) if bits else 1)
                        for inst, pin_in, pin_out, bits in SCAN_ELEMENT.findall(text_left)]
            if SCAN_ELEMENT.sub("", text_left).strip():
                raise ValueError(f"{name}: unread text in ORDERED: {SCAN_ELEMENT.sub('', text_left).split()[:4]}")
        if name in chains:
            raise ValueError(f"{name} is defined twice")
        chains[name] = {"partition": partition.group(1) if partition else None,
                        "start": start.group(1) if start else None,
                        "stop": stop.group(1) if stop else None, "elements": elements}
    return int(section.group(1)), chains


# Fields of an element that each read-back can give: the database's access pins
# cannot be read from Python, and the router's DEF writer leaves out BITS, so the
# lockup latch's BITS 0 is checked in the view and the database only.
FIELDS = {"view": (0, 1, 2, 3), "database": (0, 3), "written": (0, 1, 2)}


def compare(label, count, stored, chains, table):
    """Misses of a read-back view against the trace and the table."""
    fields = FIELDS[label]
    misses = []
    if count != scan_chains.CHAINS or len(stored) != scan_chains.CHAINS:
        misses.append(f"{label} declares {count} chains and holds {len(stored)}, {scan_chains.CHAINS} expected")
    for chain in chains:
        index = chain["index"]
        name = f"chain_{index}"
        found = stored.get(name)
        if found is None:
            misses.append(f"{label}: {name} is missing")
            continue
        expected = [tuple(element[field] for field in fields) for element in chain_elements(chain)]
        elements = found["elements"]
        flops = [element[0] for element in elements[:-1]]
        if len(flops) != chain["length"]:
            misses.append(f"{label}: {name} holds {len(flops)} flops, the trace {chain['length']}")
        elif flops[0] != def_name(chain["first"]) or flops[-1] != def_name(chain["last"]):
            misses.append(f"{label}: {name} runs from {flops[0]} to {flops[-1]}, "
                          f"the trace from {def_name(chain['first'])} to {def_name(chain['last'])}")
        if elements != expected:
            position = next((i for i, (a, b) in enumerate(zip(elements, expected)) if a != b),
                            min(len(elements), len(expected)))
            misses.append(f"{label}: {name} differs from the trace at element {position}")
        if "start" in found and found["start"] != f"scan_in[{index}]":
            misses.append(f"{label}: {name} starts at {found['start']}, not scan_in[{index}]")
        if "stop" in found and found["stop"] != f"scan_out[{index}]":
            misses.append(f"{label}: {name} stops at {found['stop']}, not scan_out[{index}]")
        if found["partition"] != f"{chain['clock']}_{chain['edge']}":
            misses.append(f"{label}: {name} is in partition {found['partition']}, its clock is "
                          f"{chain['clock']} ({chain['edge']})")
        row = table.get(index)
        if row is None or int(row["flops"]) != chain["length"] \
                or row["scan_out_polarity"] != scan_chains.polarity_text(chain) \
                or row["first_flop"] != def_name(chain["first"]) or row["last_flop"] != def_name(chain["last"]) \
                or row["lockup_latch"] != chain["lockup"]:
            misses.append(f"table: chain {index} differs from the trace")
    return misses


def splice(layout_path, scan_path, out_path):
    """Layout DEF with the view's SCANCHAINS section put in ahead of END DESIGN."""
    with open(layout_path) as handle:
        layout = handle.read()
    with open(scan_path) as handle:
        section = SCAN_SECTION.search(handle.read())
    if section is None:
        raise ValueError(f"{scan_path} has no SCANCHAINS section")
    if SCAN_SECTION.search(layout):
        raise ValueError(f"{layout_path} already has a SCANCHAINS section")
    position = layout.rfind("\nEND DESIGN")
    if position < 0:
        raise ValueError(f"{layout_path} has no END DESIGN")
    with open(out_path, "w") as handle:
        handle.write(layout[:position + 1] + section.group(0) + "\n" + layout[position + 1:])


def database_chains(block):
    """Chains as the DEF reader stored them."""
    stored = {}
    for chain in block.getDft().getScanChains():
        partitions = []
        elements = []
        for partition in chain.getScanPartitions():
            partitions.append(partition.getName())
            for scan_list in partition.getScanLists():
                elements += [(scan_inst.getInst().getName(), scan_inst.getBits())
                             for scan_inst in scan_list.getScanInsts()]
        stored[chain.getName()] = {"partition": partitions[0] if len(partitions) == 1 else partitions,
                                   "elements": elements}
    return stored


# Read-back, run under the router's Python. The view is parsed as text, then its
# section is spliced into the layout's DEF, read by the DEF reader and written out
# again. Each of the three is compared with a fresh trace of the netlist and with
# the side table.
def check(args):
    import odb
    from openroad import Design, Tech

    chains, faults = traced_chains(args.netlist)
    if faults:
        for fault in faults:
            print(f"scan_def: FAIL trace: {fault}")
        return 1
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle))
    table = {int(row["chain"]): row for row in rows}
    if len(rows) != scan_chains.CHAINS or len(table) != scan_chains.CHAINS:
        return fail(f"the table holds {len(rows)} rows, {scan_chains.CHAINS} expected")
    with open(args.scan) as handle:
        count, view = read_scanchains(handle.read())
    misses = compare("view", count, view, chains, table)

    os.makedirs(args.work, exist_ok=True)
    spliced = os.path.join(args.work, "layout_scan.def")
    written = os.path.join(args.work, "layout_scan_written.def")
    splice(args.layout, args.scan, spliced)
    platform = os.environ["PLATFORM_DIR"]
    tech = Tech()
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in ("R", "L", "SL"):
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"):
        tech.readLef(f"{platform}/lef/{macro}.lef")
    design = Design(tech)
    design.readDef(spliced)
    block = design.getBlock()
    if block is None:
        return fail(f"the DEF reader gave no block for {spliced}")
    stored = database_chains(block)
    misses += compare("database", len(stored), stored, chains, table)
    odb.write_def(block, written)
    with open(written) as handle:
        count, again = read_scanchains(handle.read())
    for chain in again.values():
        chain["elements"] = [element[:3] for element in chain["elements"]]
    misses += compare("written", count, again, chains, table)

    for miss in misses:
        print(f"scan_def: FAIL {miss}")
    if misses:
        return 1
    for chain in chains:
        print(f"scan_def: chain_{chain['index']} read back: {chain['length']} flops from "
              f"{def_name(chain['first'])} to {def_name(chain['last'])}, then {chain['lockup']}")
    print(f"scan_def: PASS the view, the DEF reader and its writer each give the {len(chains)} "
          f"chains of {os.path.basename(args.netlist)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--netlist", required=True)
    writer.add_argument("--layout", required=True, help="DEF of the same layout, whose components the chains must name")
    writer.add_argument("--out", required=True)
    writer.add_argument("--table", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--netlist", required=True)
    checker.add_argument("--layout", required=True)
    checker.add_argument("--scan", required=True)
    checker.add_argument("--table", required=True)
    checker.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else check(args)
    except (OSError, ValueError, KeyError) as error:
        return fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
