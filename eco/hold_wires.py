#!/usr/bin/env python3
"""Holds the routed database's wires while the router routes the ECO's nets.

The router moves sound wires to make way for new ones, and a net that it moves may have
to be routed anew to pins that the rest of the layout now walls in, which spread one
ECO over a quarter of the nets. So the nets that keep their wiring are written as
special nets, which the router leaves as they are, into a scratch DEF ('hold'). The
router routes the rest there, and their wiring is then put back into the full DEF
('splice').
"""
import argparse
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"hold: no {name} section")
    return start.start(), start.end(), end.start(), end.end()


def entries(body):
    """Entries of a NETS section, each from '- name' to its closing ';'."""
    found = []
    current = []
    for line in body.splitlines(keepends=True):
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            name = text.split()[1]
            found.append((name, text))
            current = []
    if current:
        sys.exit("hold: unterminated net entry")
    return found


def layer_widths(lef_path):
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def special_wiring(text, widths, units):
    """Rectangles and vias of an entry's regular wiring, as special wiring."""
    routing = text[text.index("+ ROUTED"):] if "+ ROUTED" in text else ""
    routing = routing.rstrip().rstrip(";")
    statements = re.split(r"\+ ROUTED|\bNEW\b", routing)
    shapes = []
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        rest = statement.split(layer, 1)[1].replace("TAPER", " ")
        half = int(round(widths[layer] * units / 2))
        points = []
        last = None
        for x, y in POINT.findall(rest.split("RECT")[0]):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        if "RECT" in rest:
            dx1, dy1, dx2, dy2 = map(int, re.search(r"RECT\s*\(([^)]*)\)", rest).group(1).split())
            x, y = points[0]
            # A special box needs one even side, so an odd patch grows by one unit
            if (dx2 - dx1) % 2 and (dy2 - dy1) % 2:
                dx2 += 1
            shapes.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
            continue
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            shapes.append(f"+ RECT {layer} ( {min(x1, x2) - half} {min(y1, y2) - half} ) "
                          f"( {max(x1, x2) + half} {max(y1, y2) + half} )")
            continue
        via = re.search(r"\)\s*(\S+)\s*$", rest)
        if len(points) == 1 and via:
            x, y = points[0]
            shapes.append(f"+ ROUTED {layer} 0 ( {x} {y} ) {via.group(1)}")
            continue
        sys.exit(f"hold: wiring not understood: {statement.strip()}")
    return shapes


def hold(args):
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(args.tech_lef)
    nets_start, nets_body, nets_end, _ = section(text, "NETS")
    special_start, special_body, special_end, _ = section(text, "SPECIALNETS")
    if special_end > nets_start:
        sys.exit("hold: SPECIALNETS must come before NETS")
    released = set(open(args.release).read().split()) if args.release else set()
    kept = []
    held = []
    routed = []
    for name, entry in entries(text[nets_body:nets_end]):
        if name in released and "+ ROUTED" in entry:
            entry = entry[:entry.index("+ ROUTED")].rstrip() + " ;\n"
        if "+ ROUTED" in entry:
            head = entry.split("+", 1)[0]
            use = re.search(r"\+ USE (\w+)", entry)
            header = head.rstrip()
            if use:
                header += f" + USE {use.group(1)}"
            shapes = special_wiring(entry, widths, units)
            held.append(header + "\n      " + "\n      ".join(shapes) + " ;\n")
        else:
            kept.append(entry)
            if entry.count("(") >= 2:
                routed.append(name)
    count = int(re.search(r"^SPECIALNETS (\d+) ;", text, re.M).group(1))
    out = (text[:special_start] + f"SPECIALNETS {count + len(held)} ;\n" + text[special_body:special_end]
           + "".join(held) + text[special_end:nets_start] + f"NETS {len(kept)} ;\n" + "".join(kept)
           + text[nets_end:])
    open(args.out, "w").write(out)
    open(args.nets, "w").write("\n".join(routed) + "\n")
    print(f"hold: {len(held)} nets held as special wiring, {len(routed)} nets to route, "
          f"{len(released)} of them released from their wiring")


def splice(args):
    text = open(args.def_file).read()
    routed_text = open(args.routed).read()
    names = set(open(args.nets).read().split())
    _, body, end, _ = section(routed_text, "NETS")
    wiring = {name: entry for name, entry in entries(routed_text[body:end]) if name in names}
    missing = names - set(wiring)
    if missing:
        sys.exit(f"splice: {len(missing)} nets missing from the routed DEF, first {sorted(missing)[0]}")
    # A released net that the router had nothing to route for, such as an event net
    # whose loads all moved to its gate, loses its old wiring too
    released = set(open(args.release).read().split()) if args.release else set()
    _, body, end, _ = section(text, "NETS")
    parts = []
    spliced = 0
    stripped = 0
    for name, entry in entries(text[body:end]):
        if name in wiring:
            entry = wiring[name]
            spliced += 1
        elif name in released and "+ ROUTED" in entry:
            entry = entry[:entry.index("+ ROUTED")].rstrip() + " ;\n"
            stripped += 1
        parts.append(entry)
    open(args.out, "w").write(text[:body] + "".join(parts) + text[end:])
    print(f"splice: wiring of {spliced} nets put back, {stripped} released nets left without wiring")


def release(args):
    """Adds the held nets that a violation of the scratch route names to the release list."""
    routed = set(open(args.nets).read().split())
    found = set(open(args.release).read().split()) if args.release else set()
    before = len(found)
    for line in open(args.report):
        for name in re.findall(r"net:(\S+)", line):
            if name not in routed and name not in ("VDD", "VSS"):
                found.add(name)
    open(args.out, "w").write("".join(name + "\n" for name in sorted(found)))
    print(f"release: {len(found) - before} more held nets to route anew, {len(found)} in all")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("hold")
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--tech-lef", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--nets", required=True)
    one.add_argument("--release", help="nets whose wiring is routed anew, one name a line")
    three = commands.add_parser("release")
    three.add_argument("--report", required=True)
    three.add_argument("--nets", required=True)
    three.add_argument("--release")
    three.add_argument("--out", required=True)
    two = commands.add_parser("splice")
    two.add_argument("--def", dest="def_file", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--nets", required=True)
    two.add_argument("--out", required=True)
    two.add_argument("--release", help="nets whose old wiring was released, one name a line")
    args = parser.parse_args()
    {"hold": hold, "release": release, "splice": splice}[args.command](args)


if __name__ == "__main__":
    main()
