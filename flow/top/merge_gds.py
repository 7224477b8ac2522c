# GDS of wight_array: the routed DEF with the kit's cells and the tile's own GDS
# Run by KLayout with -rd tech_file, in_def, design, cell_gds, block_gds, empty_ok and
# out_file.

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# Only the technology file's LEFs: the DEF's folder may hold stand-in abstracts too.
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)

# The DEF reader leaves each cell as its LEF abstract; the GDS files below fill them.
for cell in layout.each_cell():
    if cell.name != design and not cell.name.startswith("VIA_"):
        cell.clear()

for name in cell_gds.split():
    layout.read(name)

# The tile's GDS holds the kit's cells again. Read plainly, their shapes would be added a
# second time to the cells read above, so its cells replace those of the same name.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in block_gds.split():
    layout.read(name, options)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# A cell left empty has no layout: only the SRAM, which the kit ships as an abstract, may be.
allowed = re.compile(empty_ok)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print("empty cell %s: the kit has no layout for it" % cell.name)
        else:
            print("error: cell %s has no layout" % cell.name)
            errors += 1
merged.write(out_file)
sys.exit(1 if errors else 0)
