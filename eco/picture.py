#!/usr/bin/env python3
"""Picture of the ECO's strip: start cells grey, the ECO's added cells red, macros blue."""

import re
import struct
import sys
import zlib
from pathlib import Path

def_path, added_path, picture, *lefs = sys.argv[1:]
sizes = {}
for lef in lefs:
    text = Path(lef).read_text()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))
added = set(Path(added_path).read_text().split())
text = Path(def_path).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)", components)

# the strip and the row of tiles above it
height = 60.0
scale = 1200 / die[2]
width_px, height_px = 1200, int(height * scale)
image = [[(0, 0, 0)] * width_px for _ in range(height_px)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height_px, int(y1 * scale) + 1)):
        line = image[height_px - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width_px, int(x1 * scale) + 1)):
            line[column] = colour


drawn = []
for name, master, x, y, orient in cells:
    if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    x, y = int(x) / units, int(y) / units
    if y > height:
        continue
    w, h = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    kind = "macro" if w > 5 else ("added" if name.replace("\\", "") in added or name in added else "start")
    drawn.append((kind, x, y, w, h))
for kind, x, y, w, h in sorted(drawn, key=lambda item: item[0] == "added"):
    colour = {"macro": (40, 70, 150), "start": (110, 110, 110), "added": (240, 40, 40)}[kind]
    if kind == "added":
        fill(x - 0.6, y - 0.6, x + w + 0.6, y + h + 0.6, colour)
    else:
        fill(x, y, x + w, y + h, colour)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
Path(picture).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0))
                          + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{sum(1 for item in drawn if item[0] == 'added')} added and {sum(1 for item in drawn if item[0] == 'start')} start cells drawn")
