"""Small picture of a routed DEF: macros and pin groups named, wires dimmed by layer pair."""
import glob
import os
import re
import struct
import sys
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
def_path, png_path = sys.argv[1], sys.argv[2]

# Cell sizes from the LEF views
sizes = {}
lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef") + [
    f"{platform}/lef/{name}.lef" for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
for lef in lefs:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
            continue
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))
            master = None

# Die, components and pins from the DEF
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
pins = []
for block in text[text.index("\nPINS"):text.index("END PINS")].split("\n    - ")[1:]:
    where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if where and "USE POWER" not in block and "USE GROUND" not in block:
        pins.append((block.split()[0], int(where.group(1)) / units, int(where.group(2)) / units))

# Routed segments of the signal and clock nets
wire_groups = [
    ("M1 to M3 wires", ("M1", "M2", "M3"), 0x6b7280, 0.14),
    ("M4 and M5 wires", ("M4", "M5"), 0x00838f, 0.26),
    ("M6 and M7 wires", ("M6", "M7"), 0x263238, 0.24),
]
segments = {layer: [] for _, layers, _, _ in wire_groups for layer in layers}
for block in text[text.index("\nNETS"):text.index("END NETS")].split("\n    - ")[1:]:
    if "USE POWER" in block or "USE GROUND" in block:
        continue
    for layer, x1, y1, x2, y2 in re.findall(
            r"(M\d)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)", block):
        if layer in segments:
            segments[layer].append((int(x1), int(y1), int(x1 if x2 == "*" else x2), int(y1 if y2 == "*" else y2)))
if not any(segments.values()):
    sys.exit(f"picture_routed: no routed segments found in {def_path}")

# Units by instance name, as in the placed picture
units_of_design = [
    ("lane slices", ("u_lane",), 0x2e9e4f),
    ("receive", ("u_align", "u_rxchk"), 0x2a6fdb),
    ("framer and transmit", ("u_framer", "u_tx", "u_replay"), 0xe07b1a),
    ("queues and in-flight", ("u_reqq", "u_respq", "u_inflight"), 0x9b4dca),
    ("registers and ring", ("u_regs", "u_ring", "u_rst"), 0xc0392b),
    ("gates with flat names", ("",), 0x9a9a9a),
]


def unit_of(name):
    return next(index for index, (_, prefixes, _) in enumerate(units_of_design)
                if any(name.startswith(prefix) for prefix in prefixes))


def macro_name(name):
    lane = re.search(r"u_lane(\d)|g_bank\\?\[(\d)", name)
    number = next((group for group in lane.groups() if group), "") if lane else ""
    for prefix, title in (("u_lane", "lane"), ("u_replay", "replay"), ("u_inflight", "in-flight"),
                          ("u_reqq", "request"), ("u_respq", "response")):
        if name.startswith(prefix):
            return f"{title} {number}".strip()
    return name.split(".")[0]


# Pin groups, coloured like the unit behind them
pin_colours = [0x2e9e4f, 0xe07b1a, 0x9b4dca, 0xc0392b, 0x404040]


def pin_group(name):
    if name.startswith("rx_"):
        return f"rx {name.split('[')[0][-1]}", 0
    if name.startswith("tx_data"):
        bit = int(re.search(r"\[(\d+)\]", name).group(1))
        return f"tx {bit // 32}", 1
    if name.startswith("req_"):
        return "request", 2
    if name.startswith("resp_"):
        return "response", 2
    if name.startswith("ring_"):
        return "ring", 3
    if name.startswith(("scan_", "test_mode", "core_rst")):
        return "scan, reset", 4
    return "clock, valid", 4


# Frame of the picture, 5 pixels a micron, with the legend under the die in two
# columns on a narrow die and three on a wide one
scale = 5
legend_columns = 3 if die[2] - die[0] > 150 else 2
legend_rows = -(-(len(units_of_design) + len(wire_groups) + 1) // legend_columns)
frame = db.DBox(die[0] - 8, die[1] - 12.5 - 4.5 * legend_rows, die[2] + 8, die[3] + 8)
width, height = round(frame.width() * scale), round(frame.height() * scale)


def column(x):
    return numpy.clip(((numpy.asarray(x) / units - frame.left) * scale).astype(int), 0, width - 1)


def row(y):
    return numpy.clip(((frame.top - numpy.asarray(y) / units) * scale).astype(int), 0, height - 1)


def mix(colour, amount):
    rgb = numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255], float)
    return 255 - amount * (255 - rgb)


def as_int(rgb):
    red, green, blue = (int(round(value)) for value in rgb)
    return (red << 16) | (green << 8) | blue


# Background raster: cells tinted by unit, then each wire group blended on top
background = numpy.full((height, width, 3), 255.0)
cell_tint = 0.55
for name, master, x, y, orient in placed:
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "fake")) or master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    left, bottom = int(x), int(y)
    right, upper = left + round(cell_width * units), bottom + round(cell_height * units)
    tint = mix(units_of_design[unit_of(name)][2], cell_tint)
    background[row(upper):row(bottom) + 1, column(left):column(right) + 1] = tint

for _, layers, colour, strength in wire_groups:
    count = numpy.zeros((height + 1, width + 1))
    for layer in layers:
        if not segments[layer]:
            continue
        x1, y1, x2, y2 = numpy.array(segments[layer]).T
        across = y1 == y2
        start, end = column(numpy.minimum(x1, x2)[across]), column(numpy.maximum(x1, x2)[across])
        line = row(y1[across])
        horizontal = numpy.zeros((height + 1, width + 1))
        numpy.add.at(horizontal, (line, start), 1)
        numpy.add.at(horizontal, (line, end + 1), -1)
        start, end = row(numpy.maximum(y1, y2)[~across]), row(numpy.minimum(y1, y2)[~across])
        line = column(x1[~across])
        vertical = numpy.zeros((height + 1, width + 1))
        numpy.add.at(vertical, (start, line), 1)
        numpy.add.at(vertical, (end + 1, line), -1)
        count += numpy.cumsum(horizontal, axis=1) + numpy.cumsum(vertical, axis=0)
    alpha = strength * numpy.minimum(count[:height, :width], 2) / 2
    background = background * (1 - alpha[..., None]) + mix(colour, 1.0) * alpha[..., None]

# Foreground layout: die, macros, pins and labels
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("smr")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
label_layer = layout.layer(3, 0)
swatch_layers = [layout.layer(10 + index, 0) for index in range(len(units_of_design) + len(wire_groups))]
pin_layers = [layout.layer(20 + index, 0) for index in range(len(pin_colours))]


def box(x1, y1, x2, y2):
    return db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu))


def label(words, x, y, size, upright=False, room=None):
    region = db.TextGenerator.default_generator().text(words, layout.dbu, size)
    if upright or (room and region.bbox().width() * layout.dbu > room):
        region = region.transformed(db.Trans(1, False, 0, 0))
    shift = region.bbox().center()
    region.transform(db.Trans(round(x / layout.dbu) - shift.x, round(y / layout.dbu) - shift.y))
    top.shapes(label_layer).insert(region)


top.shapes(die_layer).insert(box(*die))
for name, master, x, y, orient in placed:
    if not master.startswith("fake"):
        continue
    macro_width, macro_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        macro_width, macro_height = macro_height, macro_width
    x1, y1 = int(x) / units, int(y) / units
    top.shapes(macro_layer).insert(box(x1, y1, x1 + macro_width, y1 + macro_height))
    label(macro_name(name), x1 + macro_width / 2, y1 + macro_height / 2, 3.0, room=macro_width - 2.0)

# Spare groups, each marked by a ring around its cells
spare_layer = layout.layer(4, 0)
spare_groups = {}
for name, master, x, y, orient in placed:
    found = re.match(r"spare_(\d+)_", name)
    if found and master in sizes:
        x1, y1 = int(x) / units, int(y) / units
        spare_groups.setdefault(found.group(1), []).append((x1, y1, x1 + sizes[master][0], y1 + sizes[master][1]))
for cells in spare_groups.values():
    x1, y1 = min(c[0] for c in cells) - 0.6, min(c[1] for c in cells) - 0.6
    x2, y2 = max(c[2] for c in cells) + 0.6, max(c[3] for c in cells) + 0.6
    ring = db.Region(box(x1, y1, x2, y2)) - db.Region(box(x1 + 0.35, y1 + 0.35, x2 - 0.35, y2 - 0.35))
    top.shapes(spare_layer).insert(ring)

# Pin marks outside the die edge, one label a group
mark = 1.6
groups = {}
for name, x, y in pins:
    title, kind = pin_group(name)
    if y <= die[1] + 0.5:
        shape, side = box(x - 0.1, y - mark, x + 0.1, y), "south"
    elif y >= die[3] - 0.5:
        shape, side = box(x - 0.1, y, x + 0.1, y + mark), "north"
    elif x <= die[0] + 0.5:
        shape, side = box(x - mark, y - 0.1, x, y + 0.1), "west"
    else:
        shape, side = box(x, y - 0.1, x + mark, y + 0.1), "east"
    top.shapes(pin_layers[kind]).insert(shape)
    groups.setdefault((title, side), []).append((x, y))

for (title, side), places in groups.items():
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    middle_x, middle_y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    if side == "south":
        label(title, middle_x, die[1] - mark - 2.0, 2.4)
    elif side == "north":
        label(title, middle_x, die[3] + mark + 2.0, 2.4)
    elif side == "west":
        label(title, die[0] - mark - 2.0, middle_y, 2.4, upright=True)
    else:
        label(title, die[2] + mark + 2.0, middle_y, 2.4, upright=True)

# Legend under the die, three entries a line
legend = [(title, mix(colour, cell_tint)) for title, _, colour in units_of_design]
legend += [(title, mix(colour, strength)) for title, _, colour, strength in wire_groups]
legend_y = die[1] - 10.0
if spare_groups:
    spare_index = len(legend)
    legend.append((f"spare cell groups ({len(spare_groups)})", 0x000000))
for index, (title, _) in enumerate(legend):
    column_x = die[0] + (index % legend_columns) * (die[2] - die[0]) / legend_columns
    row_y = legend_y - (index // legend_columns) * 4.5
    if spare_groups and index == spare_index:
        top.shapes(spare_layer).insert(db.Region(box(column_x, row_y - 1.5, column_x + 3.0, row_y + 1.5))
                                       - db.Region(box(column_x + 0.35, row_y - 1.15, column_x + 2.65, row_y + 1.15)))
    elif index < len(units_of_design):
        top.shapes(swatch_layers[index]).insert(box(column_x, row_y - 1.5, column_x + 3.0, row_y + 1.5))
    else:
        for step in (0.0, 0.7, 1.4, 2.1, 2.8):
            x, y = column_x + step, row_y - 1.5 + step
            top.shapes(swatch_layers[index]).insert(box(x, row_y - 1.5, x + 0.2, row_y + 1.5))
            top.shapes(swatch_layers[index]).insert(box(column_x, y, column_x + 3.0, y + 0.2))
    region = db.TextGenerator.default_generator().text(title, layout.dbu, 2.4)
    region.transform(db.Trans(round((column_x + 4.5) / layout.dbu), round((row_y - 1.2) / layout.dbu)))
    top.shapes(label_layer).insert(region)

# Rendering
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()


def style(layer_index, frame_colour, fill, dither, line_width=1):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.source_cellview = 0
    properties.frame_color = frame_colour
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for index, (_, colour) in enumerate(legend):
    if spare_groups and index == spare_index:
        continue
    style(swatch_layers[index], as_int(colour), as_int(colour), 0)
style(spare_layer, 0x000000, 0x000000, 0)
for index, colour in enumerate(pin_colours):
    style(pin_layers[index], colour, colour, 0)
style(macro_layer, 0x303030, 0xe6e6e6, 0, 2)
style(die_layer, 0x000000, 0xffffff, 1, 2)
style(label_layer, 0x000000, 0x000000, 0)
view.zoom_box(frame)
drawing = view.get_pixels_with_options(width, height, 1, 1, 0, frame).to_bytes()

# Foreground over the raster, wherever it is not background white
pixels = numpy.frombuffer(drawing, numpy.uint8, offset=8).reshape(height, width, 4)[..., 2::-1]
drawn = (pixels != 255).any(axis=2)
merged = numpy.where(drawn[..., None], pixels, numpy.round(background)).astype(numpy.uint32)
packed = (merged[..., 0] << 16) | (merged[..., 1] << 8) | merged[..., 2]

# The PNG is written here with a palette, because klayout writes RGBA at three times the size
colours, index = numpy.unique(packed, return_inverse=True)
if len(colours) > 256:
    sys.exit(f"picture_routed: {len(colours)} colours, more than an indexed PNG holds")
palette = numpy.stack([colours >> 16, (colours >> 8) & 255, colours & 255], axis=1).astype(numpy.uint8)
rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), index.reshape(height, width).astype(numpy.uint8)])


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", palette.tobytes()))
    png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
    png.write(chunk(b"IEND", b""))
