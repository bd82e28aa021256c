# Calw-ME GDS for the chip

import filecmp
import os
import shutil
import sys

import klayout.db as db

design = "calw_me"
source = os.environ.get("HANDOFF_GDS", f"build/final/{design}.gds")
out = os.environ.get("HANDOFF_OUT", "build/handoff")
output = f"{out}/{design}.gds"

# Copy the stream that sign-off reads
os.makedirs(out, exist_ok=True)
shutil.copyfile(source, output)
if not filecmp.cmp(source, output, shallow=False):
    sys.exit(f"handoff_gds: {output} differs from {source}")
print(f"handoff_gds: copied {source} to {output}")

# Find the top cell and its outline
layout = db.Layout()
layout.read(output)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"handoff_gds: top cells {tops}, expected {design} alone")
top = layout.top_cell()
box = top.dbbox()
print(f"handoff_gds: top cell {design}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")

# Count filler cells and fill shapes, which the kit draws on datatype 22
fillers = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_fill_") or name.startswith("sg13g2_decap_"):
        fillers[name] = fillers.get(name, 0) + instance.size()
fill_shapes = 0
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 22:
        fill_shapes += sum(1 for _ in top.begin_shapes_rec(index))
summary = ", ".join(f"{count} {name}" for name, count in sorted(fillers.items())) or "none"
print(f"handoff_gds: filler cells: {summary}")
print(f"handoff_gds: fill shapes on datatype 22: {fill_shapes}")
