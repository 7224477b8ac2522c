#!/usr/bin/env python3
"""Per-layer comparison of two GDS files of one design, with layers that must not change."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

try:
    import klayout.db as db
except ImportError as error:
    db = None
    IMPORT_ERROR = str(error)

SHAPE_KINDS = ("polygon", "box", "path", "text", "edge", "edge_pair")
LIST_CELLS = 4


class Unjudged(Exception):
    pass


# Layer names
# A .lyp entry is named like "80 / 0 M8 drawing". The drawing purpose takes the bare mask
# name (M8), every other purpose is appended (M8.pin).
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unjudged(f"cannot read the layer names in {path} ({error})")
    names = {}
    masks = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        if not source:
            continue
        text = entry.findtext("name") or ""
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", text)
        words = text.split()
        if not words:
            continue
        key = (int(source[1]), int(source[2]))
        purpose = "_".join(words[1:]).lower()
        names[key] = words[0] if purpose in ("", "drawing") else f"{words[0]}.{purpose}"
        if purpose in ("", "drawing") or key[0] not in masks:
            masks[key[0]] = words[0]
    if not names:
        raise Unjudged(f"{path} names no layer")
    return names, masks


def layer_name(key, names):
    return names.get(key, f"{key[0]}/{key[1]}")


def mask_name(number, masks):
    return masks.get(number, str(number))


# Held layers
# A bare mask name (M8) or layer number (80) holds every datatype of that layer, because
# pin shapes are printed on the same mask as the drawing. A purpose (M8.pin) or a pair
# (80/251) holds that one datatype alone.
def resolve_held(text, names, masks):
    held = []
    for word in [word.strip() for word in text.split(",") if word.strip()]:
        number = re.fullmatch(r"(\d+)(?:/(\d+))?", word)
        if number:
            held.append((word, int(number[1]), None if number[2] is None else int(number[2])))
            continue
        mask = [layer for layer, name in masks.items() if name.lower() == word.lower()]
        layer = [key for key, name in names.items() if name.lower() == word.lower()]
        if mask:
            held += [(word, layer_number, None) for layer_number in mask]
        elif layer:
            held += [(word, key[0], key[1]) for key in layer]
        else:
            raise Unjudged(f"held layer {word} is not in the layer names")
    if not held:
        raise Unjudged("no held layer is named")
    return held


def read_layout(path, side, top):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unjudged(f"cannot read the {side} file {path} ({str(error).splitlines()[0]})")
    cell = layout.cell(top)
    if cell is None or cell.is_ghost_cell():
        raise Unjudged(f"top cell {top} is missing in the {side} file {path}")
    return layout, cell


def cells_under(layout, cell):
    return {layout.cell(index).name: layout.cell(index) for index in cell.called_cells()}


# Cells used but not defined
# The strip's GDS carries the SRAM macro (fakeram_256x64) as a bare reference, because the
# kit's SRAM abstract has no layout. Such a cell is accepted when neither file defines it.
# Its instances are still compared, but one that differs cannot be given layers.
def undefined_cells(old, top_old, new, top_new):
    under_old, under_new = cells_under(old, top_old), cells_under(new, top_new)
    undefined = set()
    for name in sorted(set(under_old) | set(under_new)):
        ghost_old = name in under_old and under_old[name].is_ghost_cell()
        ghost_new = name in under_new and under_new[name].is_ghost_cell()
        defined_old = name in under_old and not ghost_old
        defined_new = name in under_new and not ghost_new
        if (ghost_old and defined_new) or (ghost_new and defined_old):
            side = "new" if defined_new else "old"
            raise Unjudged(f"cell {name} is defined in the {side} file alone and used in both")
        if ghost_old or ghost_new:
            undefined.add(name)
    return undefined


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def drawn_layers(layout, cell):
    return {layer_key(layout, index) for index in layout.layer_indexes() if not cell.bbox(index).empty()}


# Hierarchical comparison
# LayoutDiff matches cells by name and compares each common cell's own shapes per layer and
# its instances (master and transformation), never flattening. A moved, added or removed
# instance changes every layer that its master draws, counted here with the array size.
# Shapes are compared as stored, so a shape split or merged differently counts as changed.
class Differences:
    def __init__(self, old, new, undefined):
        self.layouts = {"old": old, "new": new}
        self.undefined = undefined
        self.unknown = Counter()
        self.shapes = Counter()
        self.instances = Counter()
        self.cells = defaultdict(set)
        self.cell_shapes = defaultdict(Counter)
        self.cell_instances = defaultdict(Counter)
        self.only = {}
        self.errors = []
        self.drawn = {}
        self.cell = None
        self.layer = None

    def master_layers(self, side, index):
        if (side, index) not in self.drawn:
            layout = self.layouts[side]
            master = layout.cell(index)
            hidden = sorted(self.undefined & ({master.name} | set(cells_under(layout, master))))
            self.drawn[side, index] = (drawn_layers(layout, master), hidden)
        return self.drawn[side, index]

    def begin_cell(self, cell_old, cell_new):
        self.cell = cell_old.name

    def begin_layer(self, info, index_old, index_new):
        self.layer = (info.layer, info.datatype)

    def shape(self, shape, property_id):
        self.shapes[self.layer] += 1
        self.cells[self.layer].add(self.cell)
        self.cell_shapes[self.cell][self.layer] += 1

    def instance(self, side):
        def record(array, property_id):
            count = array.size()
            self.cell_instances[self.cell][side] += count
            layers, hidden = self.master_layers(side, array.cell_index)
            if hidden:
                self.unknown[self.cell, self.layouts[side].cell(array.cell_index).name, hidden[0]] += count
            for key in layers:
                self.instances[key] += count
                self.cells[key].add(self.cell)
        return record

    def lone_cell(self, side):
        def record(cell):
            layout = self.layouts[side]
            self.only[cell.name] = side
            for index in layout.layer_indexes():
                count = cell.shapes(index).size()
                if count:
                    key = layer_key(layout, index)
                    self.shapes[key] += count
                    self.cells[key].add(cell.name)
                    self.cell_shapes[cell.name][key] += count
        return record

    # KLayout turns an exception in an event handler into a warning and goes on, which
    # would pass a comparison that lost differences, so every handler runs through here.
    # The lambdas below keep their argument counts because KLayout passes no more arguments
    # than a handler declares.
    def run(self, handler, *arguments):
        try:
            handler(*arguments)
        except Exception as error:
            self.errors.append(f"{type(error).__name__}: {error}")

    def connect(self, diff):
        diff.on_begin_cell = lambda cell_old, cell_new: self.run(self.begin_cell, cell_old, cell_new)
        diff.on_begin_layer = lambda info, index_old, index_new: self.run(self.begin_layer, info, index_old,
                                                                          index_new)
        for kind in SHAPE_KINDS:
            for side in "ab":
                setattr(diff, f"on_{kind}_in_{side}_only",
                        lambda shape, property_id: self.run(self.shape, shape, property_id))
        record_old, record_new = self.instance("old"), self.instance("new")
        diff.on_instance_in_a_only = lambda array, property_id: self.run(record_old, array, property_id)
        diff.on_instance_in_b_only = lambda array, property_id: self.run(record_new, array, property_id)
        lone_old, lone_new = self.lone_cell("old"), self.lone_cell("new")
        diff.on_cell_in_a_only = lambda cell: self.run(lone_old, cell)
        diff.on_cell_in_b_only = lambda cell: self.run(lone_new, cell)


def compare(old, top_old, new, top_new):
    if abs(old.dbu - new.dbu) > 1e-12:
        raise Unjudged(f"database units differ ({old.dbu} um old, {new.dbu} um new)")
    differences = Differences(old, new, undefined_cells(old, top_old, new, top_new))
    diff = db.LayoutDiff()
    differences.connect(diff)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.FlattenArrayInsts
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.NoProperties
             | db.LayoutDiff.NoTextDetails)
    same = diff.compare(top_old, top_new, flags, 0)
    if differences.errors:
        raise Unjudged(f"the comparison lost events ({differences.errors[0]})")
    if same and (differences.shapes or differences.instances):
        raise Unjudged("the layouts compare equal, yet differences were recorded")

    # LayoutDiff also reports a difference when the files' layer lists differ, even with
    # no shape on the extra layer below the top cell. Only that case may pass unrecorded.
    recorded = differences.shapes or differences.instances or differences.only
    layer_lists = [{layer_key(layout, index) for index in layout.layer_indexes()} for layout in (old, new)]
    if not same and not recorded and layer_lists[0] == layer_lists[1]:
        raise Unjudged("the layouts differ, but in nothing that was recorded by layer")
    return differences


# Report
def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def cell_list(cells):
    listed = sorted(cells)
    text = " ".join(listed[:LIST_CELLS])
    if len(listed) > LIST_CELLS:
        text += f" and {len(listed) - LIST_CELLS} more"
    return text


def report(arguments, names, masks, held, old, top_old, new, top_new, differences):
    lines = [f"old {arguments.old}", f"new {arguments.new}", f"top {arguments.top}", ""]
    layers = drawn_layers(old, top_old) | drawn_layers(new, top_new)
    layers |= set(differences.shapes) | set(differences.instances)
    changed = {key for key in layers if differences.shapes[key] or differences.instances[key]}

    lines.append(f"{'layer':<12} {'gds':<8} {'result':<10} {'shapes':>8} {'instances':>10}  cells")
    for key in sorted(layers):
        result = "changed" if key in changed else "unchanged"
        gds = f"{key[0]}/{key[1]}"
        lines.append(f"{layer_name(key, names):<12} {gds:<8} {result:<10} "
                     f"{differences.shapes[key]:>8} {differences.instances[key]:>10}  "
                     f"{cell_list(differences.cells[key])}".rstrip())
    lines.append("")

    for name in sorted(set(differences.cell_shapes) | set(differences.cell_instances) | set(differences.only)):
        shapes = sum(differences.cell_shapes[name].values())
        on_layers = f"on {plural(len(differences.cell_shapes[name]), 'layer')}"
        if name in differences.only:
            lines.append(f"cell {name}: only in the {differences.only[name]} file, "
                         f"{plural(shapes, 'shape')} {on_layers}")
            continue
        parts = [f"{plural(shapes, 'differing shape')} {on_layers}"] if shapes else []
        for side in ("old", "new"):
            count = differences.cell_instances[name][side]
            if count:
                parts.append(f"{plural(count, 'instance')} only in the {side} file")
        lines.append(f"cell {name}: {', '.join(parts)}")
    for name in sorted(differences.undefined):
        lines.append(f"cell {name}: defined in neither file, so only its instances are compared")

    changed_masks = sorted({key[0] for key in changed})
    lines.append(f"changed masks: {' '.join(mask_name(number, masks) for number in changed_masks) or 'none'}")

    misses = []
    for (parent, master, hidden), count in sorted(differences.unknown.items()):
        where = "it" if hidden == master else f"{hidden} below it"
        misses.append(f"cannot judge: {plural(count, 'instance')} of {master} differ in {parent}, "
                      f"and {where} is defined in neither file")
    for word in dict.fromkeys(word for word, _, _ in held):
        keys = {key for key in layers if any(word == held_word and key[0] == number and datatype in (None, key[1])
                                             for held_word, number, datatype in held)}
        broken = sorted(keys & changed)
        if broken:
            shapes = sum(differences.shapes[key] for key in broken)
            instances = sum(differences.instances[key] for key in broken)
            where = set().union(*(differences.cells[key] for key in broken))
            misses.append(f"held {word} changed on {' '.join(layer_name(key, names) for key in broken)}: "
                          f"{plural(shapes, 'differing shape')} and {plural(instances, 'differing instance')} "
                          f"in {cell_list(where)}")
        elif keys:
            lines.append(f"held {word}: unchanged")
        else:
            lines.append(f"held {word}: unchanged, no shapes in either file")
    return lines, misses, len(changed), len(layers)


def main():
    parser = argparse.ArgumentParser(description="Per-layer comparison of two GDS files of one design.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--held", required=True, help="comma-separated layers that must not change")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines, misses = [], []
    try:
        if db is None:
            raise Unjudged(f"cannot import klayout.db in {sys.executable} ({IMPORT_ERROR})")
        names, masks = read_layer_names(arguments.layers)
        held = resolve_held(arguments.held, names, masks)
        old, top_old = read_layout(arguments.old, "old", arguments.top)
        new, top_new = read_layout(arguments.new, "new", arguments.top)
        differences = compare(old, top_old, new, top_new)
        lines, misses, changed, total = report(arguments, names, masks, held, old, top_old, new, top_new,
                                               differences)
    except Unjudged as error:
        misses = [f"cannot judge: {error}"]
    except RuntimeError as error:
        misses = [f"cannot judge: {str(error).splitlines()[0]}"]

    lines += [f"FAIL {miss}" for miss in misses]
    if misses:
        lines.append(f"masks: FAIL ({len(misses)} {'miss' if len(misses) == 1 else 'misses'})")
    else:
        lines.append(f"masks: PASS ({changed} of {total} layers changed, held {arguments.held} unchanged)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        try:
            Path(arguments.report).write_text(text)
        except OSError as error:
            print(f"FAIL report: cannot write {arguments.report} ({error.strerror})")
            return 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
