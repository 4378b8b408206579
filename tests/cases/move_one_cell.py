#!/usr/bin/env python3
"""Copy of a GDS with one standard-cell instance of its top cell moved sideways.

Run as: python3 tests/cases/move_one_cell.py IN.gds OUT.gds [CELL] [DX_UM]
The instance moved is the lowest, then leftmost, of the named cell.
"""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
cell_name = sys.argv[3] if len(sys.argv) > 3 else "INVx1_ASAP7_75t_R"
shift = float(sys.argv[4]) if len(sys.argv) > 4 else 0.054

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
instances = [instance for instance in top.each_inst() if instance.cell.name == cell_name]
if not instances:
    sys.exit(f"move_one_cell: no instance of {cell_name} in {top.name}")
instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
before = instance.dtrans.disp
instance.transform(db.DTrans(db.DVector(shift, 0)))
layout.write(target)
print(f"move_one_cell: {cell_name} at ({before.x:.3f}, {before.y:.3f}) um moved by {shift} um in {target}")
