#!/usr/bin/env python3
"""Static IR drop of one supply net as a PNG, from sign-off's ir/NET.voltage.csv."""

import argparse
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# 5x7 glyphs, one integer a row, bit 4 at the left
GLYPHS = {
    "0": [14, 17, 19, 21, 25, 17, 14], "1": [4, 12, 4, 4, 4, 4, 14],
    "2": [14, 17, 1, 2, 4, 8, 31], "3": [30, 1, 1, 14, 1, 1, 30],
    "4": [2, 6, 10, 18, 31, 2, 2], "5": [31, 16, 30, 1, 1, 17, 14],
    "6": [6, 8, 16, 30, 17, 17, 14], "7": [31, 1, 2, 4, 8, 8, 8],
    "8": [14, 17, 17, 14, 17, 17, 14], "9": [14, 17, 17, 15, 1, 2, 12],
    ".": [0, 0, 0, 0, 0, 12, 12], " ": [0] * 7, "_": [0, 0, 0, 0, 0, 0, 31],
    "m": [0, 0, 26, 21, 21, 21, 21], "V": [17, 17, 17, 17, 17, 10, 4],
    "D": [30, 17, 17, 17, 17, 17, 30], "S": [15, 16, 16, 14, 1, 1, 30],
    "A": [14, 17, 17, 31, 17, 17, 17], "R": [30, 17, 17, 30, 20, 18, 17],
}

# dark blue for no drop through green to yellow for the worst
RAMP = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)
NO_DATA = (215, 215, 215)


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_voltages(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or [field.strip() for field in lines[0].split(",")] != HEADER:
        fail(f"{path}: the first line is not the voltage file's header {','.join(HEADER)}")
    names, points = [], []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields instead of {len(HEADER)}")
        try:
            point = [float(value) for value in fields[3:6]]
        except ValueError:
            fail(f"{path}:{number}: location or voltage is not a number: {line}")
        if not all(np.isfinite(point)):
            fail(f"{path}:{number}: location or voltage is not finite: {line}")
        names.append(fields[0])
        points.append(point)
    if not points:
        fail(f"{path} holds no pin")
    return names, np.array(points)


def read_die(path):
    if not path.is_file():
        fail(f"{path} is missing")
    units = die = None
    with path.open() as def_file:
        for line in def_file:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                units = int(match.group(1)) if match else None
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
    if units is None or die is None:
        fail(f"{path}: no UNITS or rectangular DIEAREA ahead of the components")
    return [value / units for value in die]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            fail(f"{path} is missing")
        found = re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", path.read_text(), re.M | re.S)
        if not found:
            fail(f"{path} holds no MACRO with a SIZE")
        for name, width, height in found:
            sizes[name] = (float(width), float(height))
    return sizes


def read_macros(path, sizes):
    """Outline of every placed instance of a macro in sizes, in um."""
    macros = {}
    units = 1000
    placement = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
    with path.open() as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
                continue
            match = placement.search(line)
            if not match:
                fail(f"{path}: no placement on one line for {words[1]}")
            width, height = sizes[words[2]]
            if match.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(1)) / units, int(match.group(2)) / units
            macros[words[1]] = (x, y, x + width, y + height)
    return macros


def read_sources(path, net):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open("rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    if net not in sources:
        fail(f"{path} gives no power.sources.{net}")
    return [(x, y) for _, x, y in sources[net]]


def colours(fraction):
    position = np.clip(fraction, 0, 1) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).astype(np.uint8)


def write_text(image, text, left, top, scale=2):
    for character in text:
        for row, bits in enumerate(GLYPHS.get(character, GLYPHS[" "])):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    y, x = top + row * scale, left + column * scale
                    image[y:y + scale, x:x + scale] = 0
        left += 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.hstack([np.zeros((height, 1), np.uint8), image.reshape(height, width * 3)])

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("voltages", type=Path, help="sign-off's ir/NET.voltage.csv")
parser.add_argument("picture", type=Path)
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout that sign-off analysed")
parser.add_argument("--net", required=True)
parser.add_argument("--nominal", type=float, required=True, help="the net's ideal voltage: the supply, or 0 for ground")
parser.add_argument("--supply", type=float, default=0.7, help="the rail's voltage, against which drop is counted in %%")
parser.add_argument("--width", type=int, default=440, help="width of the map in pixels")
parser.add_argument("--spread", type=int, default=3, help="pixels that a pin's colour reaches")
parser.add_argument("--lef", type=Path, action="append", default=[], help="macros to draw over their outline")
parser.add_argument("--sources", type=Path, help="sign-off configuration whose power.sources feed the net")
arguments = parser.parse_args()

names, points = read_voltages(arguments.voltages)
left, bottom, right, top = read_die(arguments.def_file)
drops = np.abs(points[:, 2] - arguments.nominal)

# The drop file and the rail must agree: a wrong nominal shows as a drop near the whole supply.
if drops.max() > 0.1 * arguments.supply:
    fail(f"{arguments.voltages}: a drop of {drops.max() * 1000:.1f} mV is over 10% of {arguments.supply} V; "
         f"is {arguments.nominal} V the net's nominal?")
outside = (points[:, 0] < left) | (points[:, 0] > right) | (points[:, 1] < bottom) | (points[:, 1] > top)
if outside.any():
    fail(f"{arguments.voltages}: {outside.sum()} pins lie outside the die of {arguments.def_file}")

# worst drop of each pixel, north up
width = arguments.width
height = max(1, round(width * (top - bottom) / (right - left)))
columns = np.minimum(((points[:, 0] - left) / (right - left) * width).astype(int), width - 1)
rows = np.minimum(((top - points[:, 1]) / (top - bottom) * height).astype(int), height - 1)
worst = np.full((height, width), -1.0)
np.maximum.at(worst, (rows, columns), drops)

# Cells sit between the pins, so each pin colours the few pixels around it.
for _ in range(arguments.spread):
    padded = np.pad(worst, 1, constant_values=-1.0)
    grown = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width] for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    worst = np.where(worst < 0, grown, worst)


def pixels(box):
    """Rows and columns that a box in um covers, first and past the last."""
    x0, y0, x1, y1 = box
    row0 = min(int((top - y1) / (top - bottom) * height), height - 1)
    column0 = min(int((x0 - left) / (right - left) * width), width - 1)
    row1 = max(int(np.ceil((top - y0) / (top - bottom) * height)), row0 + 1)
    column1 = max(int(np.ceil((x1 - left) / (right - left) * width)), column0 + 1)
    return row0, row1, column0, column1


# The solver gives a macro one voltage, so that voltage fills its outline.
macros = read_macros(arguments.def_file, read_sizes(arguments.lef)) if arguments.lef else {}
drop_of = dict(zip(names, drops))
for name, box in macros.items():
    if name in drop_of:
        row0, row1, column0, column1 = pixels(box)
        worst[row0:row1, column0:column1] = drop_of[name]

scale = drops.max() if drops.max() > 0 else 1.0
margin, gap, bar, title = 12, 14, 16, 30
canvas = np.full((margin + title + height + margin, margin + width + gap + bar + 6 + 90, 3), 255, np.uint8)
picture = canvas[margin + title:margin + title + height, margin:margin + width]
picture[:] = NO_DATA
picture[worst >= 0] = colours(worst[worst >= 0] / scale)

# macro outlines, feed points, die outline and a cross on the worst pin
for box in macros.values():
    row0, row1, column0, column1 = pixels(box)
    picture[row0, column0:column1] = picture[row1 - 1, column0:column1] = (60, 60, 60)
    picture[row0:row1, column0] = picture[row0:row1, column1 - 1] = (60, 60, 60)
if arguments.sources:
    for x, y in read_sources(arguments.sources, arguments.net):
        row, _, column, _ = pixels((x, y, x, y))
        picture[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = 255
canvas[margin + title - 1, margin - 1:margin + width + 1] = 0
canvas[margin + title + height, margin - 1:margin + width + 1] = 0
canvas[margin + title - 1:margin + title + height + 1, margin - 1] = 0
canvas[margin + title - 1:margin + title + height + 1, margin + width] = 0
peak = int(drops.argmax())
y, x = rows[peak], columns[peak]
picture[max(y - 9, 0):y + 10, max(x - 1, 0):x + 2] = (255, 0, 0)
picture[max(y - 1, 0):y + 2, max(x - 9, 0):x + 10] = (255, 0, 0)

# colour bar from no drop at the foot to the worst at the head
bar_left = margin + width + gap
levels = np.linspace(1, 0, height)[:, None]
canvas[margin + title:margin + title + height, bar_left:bar_left + bar] = colours(np.repeat(levels, bar, axis=1))
write_text(canvas, f"{scale * 1000:.2f} mV", bar_left + bar + 6, margin + title)
write_text(canvas, "0 mV", bar_left + bar + 6, margin + title + height - 14)
write_text(canvas, arguments.net, margin, margin)

write_png(arguments.picture, canvas)
peak_name = names[peak].replace("\\", "")
print(f"{arguments.net}: {len(drops)} pins, worst drop {drops.max() * 1000:.3f} mV "
      f"({100 * drops.max() / arguments.supply:.4f}% of {arguments.supply} V) at {peak_name} "
      f"({points[peak, 0]:.3f}, {points[peak, 1]:.3f}), wrote {arguments.picture}")
