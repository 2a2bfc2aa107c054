# GDS merge of a routed layout

import os
import re
import sys

import pya

# Read the layout
# Give the LEF paths in full, because the reader counts them from the DEF's
# folder: a technology LEF missed so loses the DEF's vias, and a partition's
# LEF missed so leaves a dummy macro, both with warnings only.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Clear the cells' abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Name the design's vias after the design
# Each DEF names its generated vias by cut array alone, so the top and a
# partition can hold vias of one name with different enclosures. Reading the
# partition's GDS would then join both into one cell drawn as their union.
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = design + "_" + cell.name

# Read the cells' layouts
# A cell that an earlier file already drew, such as a kit cell inside a
# partition's GDS, is replaced rather than added to, so that it is not drawn twice.
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    print("reading", gds)
    layout.read(gds, read_options)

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
