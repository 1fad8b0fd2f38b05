import re
import sys

import pya

# gds, lef and design come from klayout's -rd options (scripts/check_views.tcl).

# OUTLINE FROM THE ABSTRACT
with open(lef) as abstract:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", abstract.read(), re.M)
if not size:
    print(f"VIEWS-ERROR: {lef} gives no size")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

# LAYOUT
layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    print(f"VIEWS-ERROR: {gds} cannot be read: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"VIEWS-ERROR: the top cells are {tops}, not {design} alone")
    sys.exit(1)
top = layout.top_cell()

# The streamed layout's boundary layer carries the die outline.
box = top.dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    print(f"VIEWS-ERROR: the layout spans {box}, and the abstract 0 0 {width} {height}")
    sys.exit(1)

# CELLS
# The memories' cells are empty, since the kit has no layout for them.
counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
kit_cells = sum(count for name, count in counts.items() if "_ASAP7_75t_" in name)
fillers = sum(count for name, count in counts.items() if name.startswith("FILLER"))
memories = sum(count for name, count in counts.items() if name.startswith("fakeram"))
layers = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
if not kit_cells or memories != 14:
    print(f"VIEWS-ERROR: {design} places {kit_cells} kit cells and {memories} memories")
    sys.exit(1)
print(f"gds: {design} {box.width():.3f} x {box.height():.3f} um, {kit_cells} kit cells ({fillers} fillers), "
      f"{memories} memories, shapes on {layers} layers, empty cells: {', '.join(empty) or 'none'}")
