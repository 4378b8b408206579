"""Standard cells of a routed layout by class: hold buffers by the endpoint they serve,
rebuffers, tie cells and what they drive, area by class and the Vt mix.

    python3 scripts/cell_classes.py PLATFORM_DIR LAYOUT.def [OUT.csv] [--max-hold-buffers N]
"""
import collections
import glob
import re
import sys

MACROS = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")


class LayoutError(Exception):
    pass


def read_lefs(platform):
    """Size and pin directions of every master in the kit's cell and macro views."""
    lefs = sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [f"{platform}/lef/{name}.lef" for name in MACROS]
    masters = {}
    for lef in lefs:
        master = pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"size": None, "pins": {}, "block": False}
                elif master and words[0] == "CLASS" and pin is None:
                    masters[master]["block"] = words[1] == "BLOCK"
                elif master and words[0] == "SIZE":
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                    masters[master]["pins"][pin] = "INPUT"
                elif pin and words[0] == "DIRECTION":
                    masters[master]["pins"][pin] = words[1]
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif master and words[:2] == ["END", master]:
                    master = None
    if len(masters) < 100:
        raise LayoutError(f"only {len(masters)} masters in the views under {platform}/lef")
    return masters


def read_def(path, masters):
    """Components, port directions and net connections of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise LayoutError(f"{path}: no UNITS line")

    def section(name):
        found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not found:
            raise LayoutError(f"{path}: no {name} section")
        return int(found.group(1)), found.group(2)

    count, body = section("COMPONENTS")
    components = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not found:
            raise LayoutError(f"{path}: unparsed component: {statement.strip()[:80]}")
        name, master = found.groups()
        if master not in masters:
            raise LayoutError(f"{path}: component {name} of unknown master {master}")
        components[name] = master
    if len(components) != count:
        raise LayoutError(f"{path}: COMPONENTS says {count}, {len(components)} read")

    count, body = section("PINS")
    ports = {}
    for statement in body.split(";\n"):
        if not statement.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if not found:
            raise LayoutError(f"{path}: unparsed pin: {statement.strip()[:80]}")
        ports[found.group(1)] = found.group(2)
    if len(ports) != count:
        raise LayoutError(f"{path}: PINS says {count}, {len(ports)} read")

    count, body = section("NETS")
    nets = {}
    for statement in re.split(r";\s*\n", body):
        if not statement.strip():
            continue
        head = statement.split("+", 1)[0]
        found = re.match(r"\s*-\s+(\S+)(.*)", head, re.S)
        if not found:
            raise LayoutError(f"{path}: unparsed net: {statement.strip()[:80]}")
        name, rest = found.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    if len(nets) != count:
        raise LayoutError(f"{path}: NETS says {count}, {len(nets)} read")
    return components, ports, nets


def vt(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[found.group(1)] if found else None


def is_flop(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def area_class(name, master, masters):
    if masters[master]["block"]:
        return "macro"
    if is_physical(master):
        return "physical"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("rebuffer"):
        return "rebuffers"
    if master.startswith("TIE"):
        return "tie cells"
    if name.startswith(("clkbuf", "clkload", "delaybuf")):
        return "clock tree"
    if name.startswith(("input", "output")):
        return "port buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if is_flop(master):
        return "flops"
    return "logic"


def main():
    args = sys.argv[1:]
    max_holds = None
    if "--max-hold-buffers" in args:
        at = args.index("--max-hold-buffers")
        max_holds = int(args[at + 1])
        del args[at:at + 2]
    if len(args) not in (2, 3):
        sys.exit(__doc__)
    platform, def_path = args[0], args[1]
    out_path = args[2] if len(args) == 3 else None
    try:
        masters = read_lefs(platform)
        components, ports, nets = read_def(def_path, masters)
    except LayoutError as error:
        print(f"classes: FAIL {error}")
        sys.exit(1)

    # Sinks and driver of each net; a port counts as a pin of the instance PIN
    sinks = collections.defaultdict(list)
    driver = {}
    net_of_output = {}
    net_of_input = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if ports.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    sinks[net].append(("PIN", pin))
                continue
            master = components.get(inst)
            if master is None:
                print(f"classes: FAIL net {net} names unknown instance {inst}")
                sys.exit(1)
            direction = masters[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin),
                                                      masters[master]["pins"].get(pin))
            if direction is None:
                print(f"classes: FAIL net {net} names unknown pin {pin} of {master}")
                sys.exit(1)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
                net_of_output[inst] = net
            else:
                sinks[net].append((inst, pin))
                net_of_input[(inst, pin)] = net

    def is_buffer(inst):
        master = components[inst]
        return master.startswith(("BUF", "HB")) and not masters[master]["block"]

    def source_port(net, depth=0):
        """The input port behind a net, through buffers only."""
        if net not in driver or depth > 50:
            return None
        inst, pin = driver[net]
        if inst == "PIN":
            return pin
        if is_buffer(inst):
            return source_port(net_of_input.get((inst, "A")), depth + 1)
        return None

    def endpoint_class(inst, pin, start_net):
        if inst == "PIN":
            return "output ports"
        master = components[inst]
        if masters[master]["block"]:
            return "SRAM inputs"
        if inst.startswith("output") and is_buffer(inst):
            return "output ports"
        if is_flop(master):
            if pin == "SI":
                return "scan SI (shift)"
            if inst.startswith("u_rst."):
                return "reset synchronizers"
            port = source_port(start_net)
            if port and port.startswith("rx_data"):
                return "receive inputs"
            return "other flops"
        return None

    # Each hold buffer is counted against the endpoints below it, through hold buffers
    holds = [inst for inst in components if inst.startswith("hold")]

    def chain_start(inst):
        net = net_of_input.get((inst, "A"))
        while net in driver and driver[net][0].startswith("hold"):
            net = net_of_input.get((driver[net][0], "A"))
        return net

    # Through logic gates the search goes on to the registers, macros and ports behind them
    def endpoints(inst, seen, start):
        found = set()
        for sink in sinks.get(net_of_output.get(inst), []):
            label = None if sink[0] != "PIN" and sink[0].startswith("hold") else \
                endpoint_class(sink[0], sink[1], start)
            if label is not None:
                found.add(label)
            elif sink[0] not in seen:
                seen.add(sink[0])
                found |= endpoints(sink[0], seen, start)
        return found

    hold_classes = collections.Counter()
    hold_masters = collections.defaultdict(collections.Counter)
    for inst in holds:
        found = endpoints(inst, {inst}, chain_start(inst))
        if not found:
            print(f"classes: no endpoint below {inst}")
        label = found.pop() if len(found) == 1 else ("mixed: " + " + ".join(sorted(found)) if found else "no endpoint")
        hold_classes[label] += 1
        hold_masters[label][components[inst].split("_ASAP7")[0]] += 1

    # Rebuffers by what drives their chain
    def rebuffer_source(inst):
        net = net_of_input.get((inst, "A"))
        while net in driver and driver[net][0].startswith("rebuffer"):
            net = net_of_input.get((driver[net][0], "A"))
        if net not in driver:
            return "undriven"
        source, pin = driver[net]
        if source == "PIN":
            return "input port"
        master = components[source]
        if masters[master]["block"]:
            return "SRAM output"
        if is_flop(master):
            return "flop output"
        return "logic output"

    rebuffers = [inst for inst in components if inst.startswith("rebuffer")]
    rebuffer_sources = collections.Counter(rebuffer_source(inst) for inst in rebuffers)

    # Tie cells and the pins they hold
    ties = [inst for inst in components if components[inst].startswith("TIE")]
    tie_loads = collections.Counter()
    tie_pins = 0
    for inst in ties:
        for sink, pin in sinks.get(net_of_output.get(inst), []):
            master = "port" if sink == "PIN" else components[sink].split("_ASAP7")[0]
            tie_loads[f"{master} {re.sub(r'[0-9]+', 'N', pin)}"] += 1
            tie_pins += 1

    # Area by class and the Vt mix of the standard cells
    areas = collections.Counter()
    counts = collections.Counter()
    vt_counts = collections.Counter()
    vt_areas = collections.Counter()
    for inst, master in components.items():
        width, height = masters[master]["size"]
        label = area_class(inst, master, masters)
        areas[label] += width * height
        counts[label] += 1
        if label not in ("macro", "physical"):
            flavour = vt(master)
            if flavour is None:
                print(f"classes: FAIL no Vt in the name of {master}")
                sys.exit(1)
            vt_counts[flavour] += 1
            vt_areas[flavour] += width * height

    rows = []
    total_holds = sum(hold_classes.values())
    print(f"classes: {def_path}")
    print(f"hold buffers: {total_holds}")
    for label, number in hold_classes.most_common():
        mix = ", ".join(f"{count} {name}" for name, count in sorted(hold_masters[label].items()))
        print(f"  {label:22s} {number:6d}  ({mix})")
        rows.append(("hold", label, number, ""))
    print(f"rebuffers: {len(rebuffers)}")
    for label, number in rebuffer_sources.most_common():
        print(f"  after {label:16s} {number:6d}")
        rows.append(("rebuffer", label, number, ""))
    print(f"tie cells: {len(ties)}, holding {tie_pins} pins")
    for label, number in tie_loads.most_common():
        print(f"  {label:30s} {number:6d}")
        rows.append(("tie load", label, number, ""))
    standard = [label for label in areas if label not in ("macro", "physical")]
    cell_area = sum(areas[label] for label in standard)
    print(f"standard-cell area: {cell_area:.1f} um2 in {sum(counts[l] for l in standard)} cells")
    for label in sorted(standard, key=lambda label: -areas[label]):
        print(f"  {label:22s} {counts[label]:6d} cells {areas[label]:8.1f} um2 {100 * areas[label] / cell_area:5.1f}%")
        rows.append(("area", label, counts[label], f"{areas[label]:.2f}"))
    print(f"  not counted: {counts['physical']} tap and filler cells, {counts['macro']} macros")
    cells = sum(vt_counts.values())
    print("Vt mix:")
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"  {flavour:5s} {vt_counts[flavour]:6d} cells {100 * vt_counts[flavour] / cells:5.1f}%"
              f" {vt_areas[flavour]:8.1f} um2")
        rows.append(("vt", flavour, vt_counts[flavour], f"{vt_areas[flavour]:.2f}"))
    rows.append(("total", "hold buffers", total_holds, f"{areas['hold buffers']:.2f}"))
    rows.append(("total", "standard cells", sum(counts[l] for l in standard), f"{cell_area:.2f}"))
    if out_path:
        with open(out_path, "w") as handle:
            handle.write("kind,class,count,area_um2\n")
            for row in rows:
                handle.write(",".join(str(field) for field in row) + "\n")
    if max_holds is not None:
        verdict = "PASS" if total_holds <= max_holds else "MISS"
        print(f"classes: {verdict} {total_holds} hold buffers, at most {max_holds}")
        if verdict == "MISS":
            sys.exit(1)


if __name__ == "__main__":
    main()
