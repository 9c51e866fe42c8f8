import os

import pya

def_file = os.environ["LAYOUT_DEF"]
lefs = os.environ["LEF_FILES"]
cells = os.environ["CELL_GDS"]
tech = os.environ["LAYOUT_TECH"]
out = os.environ["GDS_FILE"]

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# LEF paths are given whole, since the technology file counts its own from the DEF's folder
# and a via that it misses is dropped with only a warning.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()

# drawn cells in place of the LEF outlines
library = pya.Layout()
for gds in cells.split():
    library.read(gds)
drawn = {cell.name for cell in library.each_cell()}
used = {layout.cell(index).name for index in design.called_cells()}
missing = sorted(name for name in used if name not in drawn and not name.upper().startswith("VIA"))
if missing:
    raise RuntimeError("no layout for cells: " + " ".join(missing[:10]))
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.name in drawn:
        cell.clear()
for gds in cells.split():
    layout.read(gds)

# the design's tree alone, without the rest of the cell libraries
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design.name).copy_tree(design)
merged.write(out)
print(f"merged {design.name}: {len(used)} cells and vias, {len(missing)} without layout, written to {out}")
