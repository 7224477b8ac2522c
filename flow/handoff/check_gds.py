# Read-back of one level's hand-off GDS
# Run by KLayout with -rd gds, level, prefix, empty_ok, figures and, for a level that
# holds a hardened block, block_gds (that block's own hand-off GDS).

import re
import struct
from collections import Counter

import pya


def structure_names(path):
    """Every STRNAME record of the file, in order, duplicates included."""
    names = []
    with open(path, "rb") as stream:
        while True:
            head = stream.read(4)
            if len(head) < 4:
                break
            length, record = struct.unpack(">HB", head[:3])
            body = stream.read(max(length - 4, 0))
            if record == 0x06:
                names.append(body.rstrip(b"\0").decode("ascii", "replace"))
            if record == 0x04 or length < 4:
                break
    return names


output = open(figures, "w")


def figure(name, value):
    line = "handoff_%s_gds_%s %s" % (level, name, value)
    output.write(line + "\n")
    print(line)


# Names are compared as written and without case, since some tools fold it.
names = structure_names(gds)
exact = [name for name, count in Counter(names).items() if count > 1]
folded = [name for name, count in Counter(name.lower() for name in names).items() if count > 1]
for name in sorted(set(exact) | set(folded)):
    print("duplicate cell name %s" % name)
figure("duplicate_names", len(set(exact) | set(folded)))

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
for cell in tops:
    print("top cell %s" % cell.name)
figure("top_cells", len(tops))

allowed = re.compile(empty_ok)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name)]
for name in empty:
    print("empty cell %s" % name)
figure("empty_cells", len(empty))

top_names = {cell.name for cell in tops}
bare = [cell.name for cell in layout.each_cell() if cell.name not in top_names and not cell.name.startswith(prefix)]
for name in bare:
    print("cell %s lacks the prefix %s" % (name, prefix))
figure("unprefixed_cells", len(bare))

# A hardened block must appear under its own GDS's top cell name, with the same cells below it.
if block_gds:
    block = pya.Layout()
    block.read(block_gds)
    differences = 0
    if len(block.top_cells()) != 1:
        differences += 1
    for cell in block.each_cell():
        twin = layout.cell(cell.name)
        if twin is None or twin.bbox() != cell.bbox() or twin.child_instances() != cell.child_instances():
            print("cell %s of %s differs or is missing" % (cell.name, block_gds))
            differences += 1
    figure("block_differences", differences)
    users = layout.cell(block.top_cells()[0].name) if block.top_cells() else None
    figure("block_instances", 0 if users is None else sum(1 for _ in users.each_parent_inst()))
output.close()
