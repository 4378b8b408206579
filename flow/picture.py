"""Small picture of a placed DEF: macros with names, cells coloured by unit."""
import glob
import os
import re
import sys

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
        pins.append((int(where.group(1)) / units, int(where.group(2)) / units))

# Units by instance name, in drawing order
units_of_design = [
    ("lane slices", ("u_lane",), 0x2e9e4f),
    ("receive", ("u_align", "u_rxchk"), 0x2a6fdb),
    ("framer and transmit", ("u_framer", "u_tx", "u_replay"), 0xe07b1a),
    ("queues and in-flight", ("u_reqq", "u_respq", "u_inflight"), 0x9b4dca),
    ("registers and ring", ("u_regs", "u_ring", "u_rst"), 0xc0392b),
    ("gates with flat names", ("",), 0x9a9a9a),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("smr")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
label_layer = layout.layer(3, 0)
pin_layer = layout.layer(4, 0)
unit_layers = [layout.layer(10 + index, 0) for index in range(len(units_of_design))]


def box(x1, y1, x2, y2):
    return db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu))


def label(words, x, y, height, upright=False):
    region = db.TextGenerator.default_generator().text(words, layout.dbu, height)
    if upright:
        region = region.transformed(db.Trans(1, False, 0, 0))
    shift = region.bbox().center()
    region.transform(db.Trans(round(x / layout.dbu) - shift.x, round(y / layout.dbu) - shift.y))
    top.shapes(label_layer).insert(region)


def macro_name(name):
    lane = re.search(r"u_lane(\d)|g_bank\\?\[(\d)", name)
    number = next((group for group in lane.groups() if group), "") if lane else ""
    for prefix, title in (("u_lane", "lane"), ("u_replay", "replay"), ("u_inflight", "in-flight"),
                          ("u_reqq", "request"), ("u_respq", "response")):
        if name.startswith(prefix):
            return f"{title} {number}".strip()
    return name.split(".")[0]


top.shapes(die_layer).insert(box(*die))
for name, master, x, y, orient in placed:
    if master.startswith("TAPCELL") or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x1, y1 = int(x) / units, int(y) / units
    shape = box(x1, y1, x1 + width, y1 + height)
    if master.startswith("fake"):
        top.shapes(macro_layer).insert(shape)
        label(macro_name(name), x1 + width / 2, y1 + height / 2, 3.0, upright=width < 12)
        continue
    for index, (_, prefixes, _) in enumerate(units_of_design):
        if any(name.startswith(prefix) for prefix in prefixes):
            top.shapes(unit_layers[index]).insert(shape)
            break

for x, y in pins:
    top.shapes(pin_layer).insert(box(x - 0.5, y - 0.5, x + 0.5, y + 0.5))

# Legend under the die, three entries a line, two on a narrow die
legend_y = die[1] - 5.0
legend_columns = 3 if die[2] - die[0] > 150 else 2
for index, (title, _, _) in enumerate(units_of_design):
    column_x = die[0] + (index % legend_columns) * (die[2] - die[0]) / legend_columns
    row_y = legend_y - (index // legend_columns) * 5.0
    top.shapes(unit_layers[index]).insert(box(column_x, row_y - 1.5, column_x + 3.0, row_y + 1.5))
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


def style(layer_index, frame, fill, dither, width=1):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.source_cellview = 0
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
for index, (_, _, colour) in enumerate(units_of_design):
    style(unit_layers[index], colour, colour, 0)
style(macro_layer, 0x303030, 0xd8d8d8, 0, 2)
style(die_layer, 0x000000, 0xffffff, 1, 2)
style(pin_layer, 0xd00000, 0xd00000, 0)
style(label_layer, 0x000000, 0x000000, 0)
legend_bottom = legend_y - 5.0 * ((len(units_of_design) - 1) // legend_columns) - 3
frame = db.DBox(die[0] - 2, legend_bottom, die[2] + 2, die[3] + 2)
view.zoom_box(frame)
view.save_image(png_path, round(frame.width() * 5), round(frame.height() * 5))
