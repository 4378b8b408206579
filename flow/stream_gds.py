# Streams the routed DEF to GDS with KLayout, with the cells' own layouts as instances.
# Run as: klayout -zz -rd routed_def=DEF -rd gds=GDS -rd platform=DIR -rd top=NAME -r flow/stream_gds.py

import glob
import os
import re
import sys

import pya

# KLayout takes a SystemExit as a normal end, so a failure leaves through os._exit
def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


platform_dir = os.path.abspath(platform)

# The platform's layer map and reader settings. Its LEF paths are relative to the
# folder of the DEF, so they are replaced with absolute ones to keep the vias.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lef_files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"):
    lef_files.append(os.path.join(lef_dir, f"{macro}.lef"))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {routed_def}")

# Cell layouts from the kit's GDS replace the LEF abstracts. Vias stay as the DEF
# reader made them.
placed = [cell for cell in layout.each_cell() if cell.cell_index() != top_cell.cell_index()]
library_cells = set()
for path in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if path.endswith("_SRAM_220121a.gds"):
        continue
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in placed:
    if cell.name in library_cells:
        cell.clear()
for path in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if not path.endswith("_SRAM_220121a.gds"):
        layout.read(path)

# The SRAMs have no layout in the kit, so they stay empty cells (black boxes).
# Any other empty cell stops the stream.
allowed_empty = re.compile(r"fake.*")
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0 and cell.parent_cells() > 0:
        if allowed_empty.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        elif cell.name.startswith("VIA") or "_VIA" in cell.name:
            continue
        else:
            empty.append(cell.name)
if empty:
    fail(f"cells without layout: {' '.join(sorted(empty))}")

# Only the design's own hierarchy is written
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.delete_cell_rec(cell.cell_index())

options_out = pya.SaveLayoutOptions()
options_out.format = "GDS2"
layout.write(gds, options_out)
print(f"stream_gds: wrote {gds}, {layout.cells()} cells, top {top}")
