#!/usr/bin/env python3
"""Chain lengths of the tile's and the array's scan shift runs, against the netlists' scan flip-flops."""

import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_(?:R|L|SL)\s+(\S+)\s*\(([^;]*)\);", re.M)
SPARE = re.compile(r"^spare_(\d+)_")


def read(path):
    if not Path(path).is_file():
        print(f"CANNOT RUN: {path} is missing")
        sys.exit(2)
    return Path(path).read_text()


def chains(log, count):
    text = read(log)
    found = {int(chain): (int(length), int(inverted), ok == "1")
             for chain, length, inverted, ok in re.findall(r"^SCAN chain (\d+) length (\d+) inverted (\d) ok (\d)", text, re.M)}
    if "SCAN done" not in text or len(found) != count:
        print(f"CANNOT RUN: {log} reports {len(found)} of {count} chains; the run did not finish")
        sys.exit(2)
    return [found[chain] for chain in range(count)]


# A spare flip-flop has its clock, data, scan enable and scan input on its own site's tie
# net and stands on no chain, so it is counted apart. One that a fix has put to use counts as
# a scan flip-flop again.
def scan_flops(netlist):
    flops = 0
    spares = 0
    for name, pins in SCAN_FLOP.findall(read(netlist)):
        site = SPARE.match(name.lstrip("\\"))
        connections = dict(re.findall(r"\.(\w+)\(\s*([^\s()]+)\s*\)", pins))
        tie = f"spare_{site.group(1)}_tie_lo" if site else None
        if site and all(connections.get(pin) == tie for pin in ("CLK", "D", "SE", "SI")):
            spares += 1
        else:
            flops += 1
    return flops, spares


tile_log, top_log, tile_netlist, top_netlist, figures_file = sys.argv[1:6]
tile_flops, tile_spares = scan_flops(tile_netlist)
top_flops, top_spares = scan_flops(top_netlist)
print(f"spare flip-flops, on no chain: {tile_spares} a tile, {top_spares} in the top")
tile = chains(tile_log, 4)
top = chains(top_log, 8)

misses = []
for label, found in (("tile", tile), ("top", top)):
    for chain, (length, inverted, ok) in enumerate(found):
        print(f"{label} chain {chain}: {length} flip-flops, {'inverting' if inverted else 'not inverting'}, "
              f"{'ok' if ok else 'BROKEN'}")
        if not ok:
            misses.append(f"{label} chain {chain} does not give back its pattern")

# Every scan flip-flop is on a chain, and top chain k is tile chain k through all eight tiles.
unchained = tile_flops - sum(length for length, _, _ in tile)
unchained += 8 * tile_flops + top_flops - sum(length for length, _, _ in top)
for chain in range(4):
    if top[chain][2] and tile[chain][2] and top[chain][0] != 8 * tile[chain][0]:
        misses.append(f"top chain {chain} holds {top[chain][0]} flip-flops, not eight times tile chain {chain}")
if unchained:
    misses.append(f"{unchained} of {9 * tile_flops + top_flops} scan flip-flops are on no chain that shifts")
for miss in misses:
    print(f"MISS {miss}")

figures = {
    "scan_chains_ok": sum(ok for _, _, ok in tile + top),
    "scan_chains": len(tile) + len(top),
    "scan_chain_lengths": ",".join(str(length) for length, _, _ in tile + top),
    "scan_chain_inversions": ",".join(str(inverted) for _, inverted, _ in tile + top),
    "scan_flops_unchained": unchained,
    "scan_spare_flops": 8 * tile_spares + top_spares,
    "scan_misses": len(misses),
}
Path(figures_file).write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
for key, value in figures.items():
    print(key, value)
