# A GDS with a second top cell: a small cell that no other cell places
# Run by KLayout with -rd in_gds, out_gds and name.

import pya

layout = pya.Layout()
layout.read(in_gds)
stray = layout.create_cell(name)
stray.shapes(layout.layer(1, 0)).insert(pya.Box(0, 0, 100, 100))
layout.write(out_gds)
print("%s: cell %s added beside %s" % (out_gds, name, " ".join(cell.name for cell in layout.top_cells())))
