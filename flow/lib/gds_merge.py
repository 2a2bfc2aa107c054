# GDS merge of a routed layout

import re
import sys

import pya

# Read the layout
# The LEF paths are given in full, because the technology file's paths count
# from the DEF's folder and a DEF read from elsewhere loses its vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Clear the cells' abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the cells' layouts
for gds in gds_files.split():
    print("reading", gds)
    layout.read(gds)

# Keep the design's tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# Check for cells without layout
# The memories of the kit have no GDS, so they may stay empty.
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.name != design and cell.is_empty():
        if allowed and allowed.match(cell.name):
            print("empty by design:", cell.name)
        else:
            print("no layout for cell", cell.name)
            errors += 1
for cell in merged.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print("orphan cell", cell.name)
        errors += 1
if errors:
    sys.exit(1)

merged.write(out_file)
print("wrote", out_file)
