#!/usr/bin/env python3
"""SLVT share of the cells of each level's final netlist, and of the array with its eight tiles."""

import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavours(path):
    if not Path(path).is_file():
        print(f"CANNOT RUN: {path} is missing")
        sys.exit(2)
    found = {"R": 0, "L": 0, "SL": 0}
    for name, flavour in CELL.findall(Path(path).read_text()):
        if not PHYSICAL.match(name):
            found[flavour] += 1
    if not sum(found.values()):
        print(f"CANNOT RUN: {path} holds no ASAP7 cell")
        sys.exit(2)
    return found


tile_netlist, top_netlist, figures_file = sys.argv[1:4]
tile = flavours(tile_netlist)
top = flavours(top_netlist)
array = {flavour: 8 * tile[flavour] + top[flavour] for flavour in tile}


def share(found):
    return f"{100.0 * found['SL'] / sum(found.values()):.1f}"


for label, found in (("tile", tile), ("top", top), ("array, eight tiles", array)):
    print(f"{label}: {sum(found.values())} cells, RVT {found['R']}, LVT {found['L']}, SLVT {found['SL']}")
figures = {"slvt_pct": share(array), "slvt_pct_tile": share(tile), "slvt_pct_top": share(top),
           "cells_tile": sum(tile.values()), "cells_top": sum(top.values()), "cells_array": sum(array.values())}
Path(figures_file).write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
for key, value in figures.items():
    print(key, value)
