#!/usr/bin/env python3
"""Compare two GDS files layer by layer, each flattened from its top cell."""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


# Differences, above which a layer is compared over the whole layout in tiles
MANY = 20000


class CompareError(Exception):
    pass


def layer_names(platform):
    """Names of the kit's layers by (layer, datatype), from the layer properties that
    the platform's KLayout technology file names."""
    technology_path = os.path.join(platform, "KLayout", "asap7.lyt")
    try:
        technology = ElementTree.parse(technology_path).getroot()
        properties_name = technology.findtext("layer-properties_file") or "asap7.lyp"
        properties = ElementTree.parse(os.path.join(os.path.dirname(technology_path), properties_name)).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer map: {error}")
    names = {}
    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*?)\s*$", entry.findtext("name") or "")
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label.group(1)
    if not names:
        raise CompareError(f"no layer names in the layer map of {platform}")
    return names


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells, so one must be named")
        return layout, tops[0]
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"no cell {top_name} in {path}")
    return layout, top


def used_layers(layout, top):
    """Layer index by (layer, datatype) for every layer with a shape under the top cell."""
    layers = {}
    for index in layout.layer_indexes():
        if top.begin_shapes_rec(index).at_end():
            continue
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layers


def changed_areas(first, second, keys):
    """For every layer, the region outside which both flattened layouts are the same, or
    None where the whole layout must be compared.

    The cells of both files are compared shape by shape and instance by instance. Outside
    the boxes of what only one top cell holds, both layouts are made of the same shapes,
    so only the region inside needs comparing. A layer that differs below the top cell,
    that one file lacks or that differs in many places is compared over the whole layout."""
    first_layout, first_top, first_layers = first
    second_layout, second_top, second_layers = second
    boxes = {key: [] for key in keys}
    wholly = {key for key in keys if key not in first_layers or key not in second_layers}
    moved = []
    where = {}

    def begin_cell(first_cell, second_cell):
        where["top"] = first_cell is not None and first_cell.name == first_top.name

    def begin_layer(info, first_index, second_index):
        where["layer"] = (info.layer, info.datatype)

    def shape_only(shape, properties):
        key = where["layer"]
        if where["top"]:
            boxes[key].append(shape.bbox())
        else:
            wholly.add(key)

    def instance_only(layout, layers):
        def record(instance, properties):
            if not where["top"]:
                wholly.update(keys)
                return
            moved.append((layout, layers, instance.dup()))
        return record

    comparison = db.LayoutDiff()
    comparison.on_begin_cell = begin_cell
    comparison.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge"):
        for side in ("a", "b"):
            setattr(comparison, f"on_{kind}_in_{side}_only", shape_only)
    comparison.on_instance_in_a_only = instance_only(first_layout, first_layers)
    comparison.on_instance_in_b_only = instance_only(second_layout, second_layers)
    comparison.compare(first_top, second_top, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties)

    if len(moved) > MANY:
        wholly.update(keys)
    else:
        for layout, layers, instance in moved:
            for key, index in layers.items():
                boxes[key].append(instance.bbox_per_layer(layout, index))

    # One database unit more on every side, so that a text or a line is inside
    areas = {}
    for key in keys:
        if key in wholly or len(boxes[key]) > MANY:
            areas[key] = None
            continue
        region = db.Region()
        for box in boxes[key]:
            if not box.empty():
                region.insert(box.enlarged(1, 1))
        areas[key] = region.merged()
    return areas


def flat_texts(layout, top, index, area):
    """Texts of one layer, flattened, within an area or everywhere."""
    texts = Counter()
    if index is None:
        return texts
    if area is None:
        iterator = top.begin_shapes_rec(index)
    else:
        iterator = db.RecursiveShapeIterator(layout, top, index, area, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def full_differences(first, second, keys, threads, tile):
    """Exclusive or of every layer over the whole layout, tile by tile."""
    first_layout, first_top, first_layers = first
    second_layout, second_top, second_layers = second
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = first_layout.dbu
    processor.tile_size(tile, tile)
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        for side, top, layers in (("a", first_top, first_layers), ("b", second_top, second_layers)):
            if key in layers:
                processor.input(f"{side}{number}", top.begin_shapes_rec(layers[key]))
            else:
                processor.input(f"{side}{number}", db.Region())
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("layer compare")
    return {key: region.merged() for key, region in outputs.items()}


def area_difference(first, second, key, area, threads):
    """Exclusive or of one layer within an area."""
    regions = []
    for layout, top, layers in (first, second):
        region = db.Region()
        if key in layers:
            region = db.Region(db.RecursiveShapeIterator(layout, top, layers[key], area, False))
        region.threads = threads
        regions.append(region & area)
    return (regions[0] ^ regions[1]).merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS, such as the released layout")
    parser.add_argument("second", help="GDS, such as the changed layout")
    parser.add_argument("--top", help="top cell of both files (by default the only one)")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may change, by the first word of their name in the layer map (M1, V1)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um of the full compare")
    parser.add_argument("--full", action="store_true",
                        help="compare every layer over the whole layout rather than where the files differ")
    parser.add_argument("--out", help="file for the table and the verdict")
    args = parser.parse_args()

    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        names = layer_names(args.platform)
        families = {name.split()[0] for name in names.values()}
        unknown = [name for name in args.allow if name not in families]
        if unknown:
            raise CompareError(f"allowed layers not in the layer map: {', '.join(unknown)}")
        first, first_top = read_gds(args.first, args.top)
        second, second_top = read_gds(args.second, args.top or first_top.name)
        if abs(first.dbu - second.dbu) > 1e-12:
            raise CompareError(f"database units differ: {first.dbu} and {second.dbu} um")
    except CompareError as error:
        print(f"layers: FAIL {error}")
        sys.exit(2)

    first_layers = used_layers(first, first_top)
    second_layers = used_layers(second, second_top)
    keys = sorted(set(first_layers) | set(second_layers))
    first_side = (first, first_top, first_layers)
    second_side = (second, second_top, second_layers)

    # Flattened differences of each layer
    areas = dict.fromkeys(keys) if args.full else changed_areas(first_side, second_side, keys)
    whole = [key for key in keys if areas[key] is None]
    differences = full_differences(first_side, second_side, whole, args.threads, args.tile) if whole else {}
    for key in keys:
        if areas[key] is None:
            continue
        if areas[key].is_empty():
            differences[key] = db.Region()
        else:
            differences[key] = area_difference(first_side, second_side, key, areas[key], args.threads)

    # Layers that differ
    rows = []
    for key in keys:
        difference = differences[key]
        if areas[key] is not None and areas[key].is_empty():
            texts = 0
        else:
            first_texts = flat_texts(first, first_top, first_layers.get(key), areas[key])
            second_texts = flat_texts(second, second_top, second_layers.get(key), areas[key])
            texts = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
        if difference.is_empty() and texts == 0:
            continue
        name = names.get(key, "")
        presence = "both" if key in first_layers and key in second_layers else \
            "first only" if key in first_layers else "second only"
        allowed = bool(name) and name.split()[0] in args.allow
        area = difference.area() * first.dbu ** 2
        rows.append((f"{key[0]}/{key[1]}", name or "-", presence, difference.count(), area, texts, allowed))

    say(f"layers: {args.first} against {args.second}, top cell {first_top.name}, flattened"
        + (", every layer over the whole layout" if args.full else ""))
    say(f"layers: allowed to change: {' '.join(args.allow) if args.allow else 'none'}")
    if rows:
        say("")
        say(f"{'layer':<8} {'name':<16} {'present in':<12} {'polygons':>9} {'area um2':>12} {'texts':>6}  allowed")
        for layer, name, presence, polygons, area, texts, allowed in rows:
            say(f"{layer:<8} {name:<16} {presence:<12} {polygons:>9} {area:>12.4f} {texts:>6}  "
                f"{'yes' if allowed else 'no'}")
        say("")
    outside = [row for row in rows if not row[6]]
    say(f"layers: {len(keys)} compared, {len(rows)} differ, {len(outside)} of them outside the allowed set")
    if outside:
        say("layers: FAIL " + ", ".join(f"{row[0]} ({row[1]})" for row in outside))
    else:
        say("layers: PASS")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
