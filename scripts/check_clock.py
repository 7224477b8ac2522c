#!/usr/bin/env python3
"""clk_core spread, insertion delay and neighbour skew from the flat session's arrivals."""

import statistics
import sys
from pathlib import Path

arrivals_file, figures_file = sys.argv[1:3]
if not Path(arrivals_file).is_file():
    print(f"CANNOT RUN: {arrivals_file} is missing")
    sys.exit(2)

# Each pin counts at the midpoint of its early and late arrival.
registers = {}
tiles = {}
for line in Path(arrivals_file).read_text().splitlines():
    kind, name, early, late = line.split()
    middle = (float(early) + float(late)) / 2
    if kind == "register":
        registers[name] = middle
    else:
        tiles[name] = middle
if not registers or len(tiles) != 8:
    print(f"CANNOT RUN: {arrivals_file} holds {len(registers)} registers and {len(tiles)} tile pins")
    sys.exit(2)

earliest = min(registers, key=registers.get)
latest = max(registers, key=registers.get)
print(f"earliest register {earliest} at {registers[earliest]:.1f} ps")
print(f"latest register {latest} at {registers[latest]:.1f} ps")

# neighbours: along each row, and the two tiles of each column
pairs = [(f"u_tile_{column}_{row}", f"u_tile_{column + 1}_{row}") for column in range(3) for row in range(2)]
pairs += [(f"u_tile_{column}_0", f"u_tile_{column}_1") for column in range(4)]
gaps = {pair: abs(tiles[pair[0]] - tiles[pair[1]]) for pair in pairs}
widest = max(gaps, key=gaps.get)
for tile in sorted(tiles):
    print(f"{tile} clock pin at {tiles[tile]:.1f} ps")
print(f"widest neighbour gap {widest[0]} to {widest[1]}")

figures = {
    "clock_registers": len(registers),
    "clock_skew_ps": f"{registers[latest] - registers[earliest]:.1f}",
    "clock_insertion_ps": f"{statistics.fmean(registers.values()):.1f}",
    "neighbour_skew_ps": f"{gaps[widest]:.1f}",
}
Path(figures_file).write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
for key, value in figures.items():
    print(key, value)
