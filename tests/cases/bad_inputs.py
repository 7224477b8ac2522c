#!/usr/bin/env python3
"""Bad inputs for the project's own checks, each made from a good final netlist, DEF or SPEF."""

import re
import sys
from pathlib import Path


def read(path):
    if not Path(path).is_file():
        sys.exit(f"CANNOT RUN: {path} is missing")
    return Path(path).read_text()


def instance_blocks(text):
    """(start, end, cell, name, pins) of each instance, where pins maps a pin to its connection."""
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match[3], re.S))
        yield match.start(), match.end(), match[1], match[2].strip(), pins


def link_spef(spef, output, factor=2000.0):
    """The top's parasitics with the first link of u_tile_0_0's E port made very heavy."""
    text = read(spef)
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text[:text.find("*PORTS") if "*PORTS" in text else text.find("*D_NET")], re.M))
    wanted = {("u_tile_0_0", r"nb_e_out\[0\]"), ("u_tile_0_0", "nb_e_out[0]"),
              ("u_tile_1_0", r"nb_w_in\[0\]"), ("u_tile_1_0", "nb_w_in[0]")}
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END$", text, re.M | re.S):
        pins = set()
        for instance, pin in re.findall(r"^\*I (\S+?):(\S+)", match[3], re.M):
            pins.add((names.get(instance, instance), pin))
        if len(pins & wanted) >= 2:
            # Only the capacitances grow, and the resistances after *RES stay.
            head, _, rest = match[3].partition("*CAP\n")
            caps, res, tail = rest.partition("*RES")
            caps = re.sub(r"^(\d+ \S+(?: \S+)? )([\d.eE+-]+)$",
                          lambda cap: cap[1] + f"{float(cap[2]) * factor:.6g}", caps, flags=re.M)
            body = head + "*CAP\n" + caps + res + tail
            start, end = match.span(3)
            heavy = text[:match.start(2)] + f"{float(match[2]) * factor:.6g}" + text[match.end(2):start] + body + text[end:]
            Path(output).write_text(heavy)
            print(f"{output}: net {names.get(match[1], match[1])} made {factor:g} times heavier")
            return
    sys.exit(f"CANNOT RUN: no net of {spef} joins u_tile_0_0/nb_e_out[0] to u_tile_1_0/nb_w_in[0]")


def move_tiles(def_file, output, distance_um=10.0):
    """The top's layout with the east column of tiles moved east, widening its channel."""
    text = read(def_file)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    moved = 0

    def shift(match):
        nonlocal moved
        moved += 1
        return f"{match[1]}( {int(match[2]) + round(distance_um * units)} {match[3]} )"

    text = re.sub(r"(- u_tile_3_[01] wight_tile .*?\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)", shift, text, flags=re.S)
    if moved != 2:
        sys.exit(f"CANNOT RUN: {def_file} does not place u_tile_3_0 and u_tile_3_1")
    Path(output).write_text(text)
    print(f"{output}: column 3 moved {distance_um} um east")


def all_slvt(netlist, output):
    """The tile's netlist with every RVT cell swapped for its SLVT twin."""
    text, count = re.subn(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", read(netlist))
    Path(output).write_text(text)
    print(f"{output}: {count} cells made SLVT")


def unclamp(netlist, output, tile="u_tile_0_0", port="st_dup_mismatch"):
    """The top's netlist with the clamp on one tile output taken out and its output joined to the tile's pin."""
    text = read(netlist)
    blocks = list(instance_blocks(text))
    tile_block = next((block for block in blocks if block[3] == tile), None)
    if tile_block is None or port not in tile_block[4]:
        sys.exit(f"CANNOT RUN: {netlist} has no {tile}.{port}")
    net = tile_block[4][port]
    # Buffers ahead of the clamp are passed.
    for _ in range(8):
        loads = [block for block in blocks if block is not tile_block and
                 any(pin != "Y" and value == net for pin, value in block[4].items())]
        if len(loads) != 1 or "Y" not in loads[0][4]:
            sys.exit(f"CANNOT RUN: {tile}.{port} ({net}) has {len(loads)} loads")
        start, end, cell, name, pins = loads[0]
        if not re.match(r"(BUF|HB)", cell):
            break
        net = pins["Y"]
    # An escaped name ends at a space.
    spaced = lambda name: name + " " if name.startswith("\\") else name
    text = text[:start] + f"\n  assign {spaced(pins['Y'])} = {spaced(net)};" + text[end:]
    Path(output).write_text(text)
    print(f"{output}: clamp {name} ({cell}) on {tile}.{port} taken out")


def cut_chain(netlist, output, position=100):
    """The tile's netlist with one scan flip-flop's scan input tied low, which cuts its chain."""
    text = read(netlist)
    flops = [block for block in instance_blocks(text) if block[2].startswith("SDF")]
    if len(flops) <= position:
        sys.exit(f"CANNOT RUN: {netlist} holds {len(flops)} scan flip-flops")
    start, end, cell, name, pins = flops[position]
    block = re.sub(r"\.SI\s*\(.*?\)", ".SI(1'b0)", text[start:end], count=1, flags=re.S)
    Path(output).write_text(text[:start] + block + text[end:])
    print(f"{output}: scan input of {name} tied low")


if __name__ == "__main__":
    kinds = {"link-spef": link_spef, "move-tiles": move_tiles, "all-slvt": all_slvt, "unclamp": unclamp,
             "cut-chain": cut_chain}
    if len(sys.argv) != 4 or sys.argv[1] not in kinds:
        sys.exit(f"usage: bad_inputs.py {'|'.join(kinds)} INPUT OUTPUT")
    kinds[sys.argv[1]](sys.argv[2], sys.argv[3])
