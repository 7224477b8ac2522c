# Hand-off copy of a level's GDS with every cell but the top under the project's prefix
# Run by KLayout with -rd in_gds, out_gds, prefix and keep (names of hardened blocks,
# which keep the name of their own GDS's top cell).

import sys

import pya

layout = pya.Layout()
layout.read(in_gds)
tops = layout.top_cells()
if len(tops) != 1:
    print("error: %s has %d top cells: %s" % (in_gds, len(tops), " ".join(cell.name for cell in tops)))
    sys.exit(1)

kept = set(keep.split()) | {tops[0].name}
renamed = 0
for cell in layout.each_cell():
    if cell.name not in kept:
        cell.name = prefix + cell.name
        renamed += 1
print("%s: top cell %s, %d cells renamed with %s" % (out_gds, tops[0].name, renamed, prefix))
layout.write(out_gds)
