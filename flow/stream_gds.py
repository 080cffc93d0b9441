# GDS of the routed block

# Usage: klayout -zz -r flow/stream_gds.py -rd design_def=F -rd out=F -rd lyt=F -rd lefs="..." -rd cells="..." -rd top=NAME
#        -rd allow_empty=REGEX
import re
import sys

import klayout.db as db

def_file = design_def
out_file = out
lef_files = lefs.split()
cell_gds_files = cells.split()
empty_allowed = re.compile(allow_empty)

# Read the DEF with the kit's layer map, the LEF paths given in full
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"stream: no cell {top} in {def_file}")
    sys.exit(1)
print(f"stream: read {def_file}, {layout.cells()} cells")

# Empty the abstract cells, keeping the vias, so that the kit's GDS fills them
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()

for gds in cell_gds_files:
    layout.read(gds)
    print(f"stream: merged {gds}")

# Every used cell needs a layout, except the black boxes
missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
black_boxes = sorted(name for name in missing if empty_allowed.fullmatch(name))
unexpected = sorted(name for name in missing if not empty_allowed.fullmatch(name))
print(f"stream: {len(black_boxes)} black boxes: {' '.join(black_boxes)}")
if unexpected:
    print(f"stream: cells without a layout: {' '.join(unexpected)}")
    sys.exit(1)

# Write the top cell and what it calls
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top)
output_top.copy_tree(top_cell)
output.write(out_file)
print(f"stream: wrote {out_file}")
