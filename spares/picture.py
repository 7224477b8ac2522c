#!/usr/bin/env python3
"""Picture of a level with its spares: logic grey, spare cells red, macros blue, used spares yellow."""

import argparse
import re
import struct
import zlib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("picture")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--height", type=float, help="draw only up to this height, um")
parser.add_argument("--width", type=int, default=1200, help="picture width, pixels")
parser.add_argument("--mark", help="file of spares that a fix uses, drawn yellow")
arguments = parser.parse_args()
marked = set(Path(arguments.mark).read_text().split()) if arguments.mark else set()

sizes = {}
for lef in arguments.lef:
    text = Path(lef).read_text()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))
text = Path(arguments.definition).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)", components)

height = arguments.height or die[3]
scale = arguments.width / die[2]
width_px, height_px = arguments.width, int(height * scale)
image = [[(0, 0, 0)] * width_px for _ in range(height_px)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height_px, int(y1 * scale) + 1)):
        line = image[height_px - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width_px, int(x1 * scale) + 1)):
            line[column] = colour


drawn = []
for name, master, x, y, orient in cells:
    if master not in sizes:
        raise SystemExit(f"picture: no LEF gives {master}")
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    x, y = int(x) / units, int(y) / units
    if y > height:
        continue
    w, h = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    kind = "macro" if w > 5 else ("spare" if name.lstrip("\\").startswith("spare_") else "logic")
    if name.lstrip("\\") in marked:
        kind = "used"
    drawn.append((kind, x, y, w, h))

# Spares are drawn last and a little larger, so that each cluster shows as a red patch, and
# the used ones larger still.
order = {"macro": 0, "logic": 0, "spare": 1, "used": 2}
for kind, x, y, w, h in sorted(drawn, key=lambda item: order[item[0]]):
    colour = {"macro": (40, 70, 150), "logic": (110, 110, 110), "spare": (240, 40, 40), "used": (255, 230, 0)}[kind]
    halo = {"spare": 0.5, "used": 1.5}.get(kind, 0.0)
    fill(x - halo, y - halo, x + w + halo, y + h + halo, colour)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
Path(arguments.picture).write_bytes(b"\x89PNG\r\n\x1a\n"
                                    + chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0))
                                    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{sum(1 for item in drawn if item[0] == 'used')} used spares, "
      f"{sum(1 for item in drawn if item[0] == 'spare')} spares and {sum(1 for item in drawn if item[0] == 'logic')} "
      f"other cells drawn")
