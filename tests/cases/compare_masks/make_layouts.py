#!/usr/bin/env python3
"""Two small layouts for the mask comparison self-test, written as old.gds and new.gds."""

import sys
from pathlib import Path

import klayout.db as db

M2 = (20, 0)
M7 = (70, 0)
V7 = (75, 0)
M8 = (80, 0)

# ASAP7 GDS files use 0.25 nm database units, so 4000 units make 1 um.
UM = 4000


def box(left, bottom, right, top):
    return db.Box(round(left * UM), round(bottom * UM), round(right * UM), round(top * UM))


def write(path, fixed):
    layout = db.Layout()
    layout.dbu = 1.0 / UM
    top = layout.create_cell("masks_top")
    via = layout.create_cell("masks_via78")

    # via stack from M7 to M8
    via.shapes(layout.layer(*M7)).insert(box(0, 0, 0.4, 0.4))
    via.shapes(layout.layer(*V7)).insert(box(0.1, 0.1, 0.3, 0.3))
    via.shapes(layout.layer(*M8)).insert(box(0, 0, 0.4, 0.4))

    # M8 straps and their vias
    straps = top.shapes(layout.layer(*M8))
    for row in range(3):
        bottom = 2.0 * row + (0.5 if fixed and row == 1 else 0.0)
        straps.insert(box(0, bottom, 10, bottom + 0.4))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(round(4 * UM), round(2.0 * row * UM))))

    if fixed:
        top.shapes(layout.layer(*M2)).insert(box(1, 1, 3, 1.1))

    layout.write(str(path))


output = Path(sys.argv[1])
output.mkdir(parents=True, exist_ok=True)
write(output / "old.gds", fixed=False)
write(output / "new.gds", fixed=True)
