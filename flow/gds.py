# GDS of the final layout: the DEF's wiring with the kit's cell layouts

import os
import re
import sys

import pya

def_path = globals()["def"]
out_path = globals()["out"]
lef_files = os.environ["LEF_FILES"].split()
cell_gds = os.environ["CELL_GDS"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

# The technology file carries the layer map. Its LEF paths are relative and
# would be taken from the DEF's folder, so they are replaced here.
technology = pya.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cell outlines from the LEF give way to the kit's layouts. The SRAM macros
# have none in the kit, so they stay empty cells (GDS_ALLOW_EMPTY) and are
# judged by their pins.
children = [layout.cell(index) for index in top.called_cells()]
placed = {cell.name for cell in children if not cell.name.startswith("VIA")}
for cell in children:
    if cell.name in placed:
        cell.clear()

library = pya.Layout()
for path in cell_gds:
    library.read(path)
missing = []
for cell in children:
    if cell.name not in placed:
        continue
    source = library.cell(cell.name)
    if source is None:
        if not allow_empty.match(cell.name):
            missing.append(cell.name)
        continue
    cell.copy_tree(source)

if missing:
    sys.stderr.write("gds: no layout for %s\n" % " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_path)
print("gds: %s with %d cells laid from %s" % (out_path, len(placed), ", ".join(os.path.basename(p) for p in cell_gds)))
