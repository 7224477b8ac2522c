#!/usr/bin/env python3
"""Wires of two DEFs of one design, compared net by net and layer by layer."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def fail(message):
    print(f"CANNOT RUN: {message}")
    sys.exit(2)


def read(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path).read_text()


# Vias of the technology LEF and of the DEF: name -> the layers that they draw
def lef_vias(text):
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.M | re.S):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M))
    return vias


def def_vias(text):
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
                rects = re.findall(r"\+\s*RECT\s+(\S+)", entry)
                vias[name.group(1)] = set(layers.groups()) if layers else set(rects)
    return vias


def nets(text, section):
    """name -> Counter of (layer, statement) for every wire statement of the net"""
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not found:
        fail(f"no {section} section")
    wires = {}
    for entry in re.split(r";\s*$", found.group(1), flags=re.M):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        statements = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", entry)[1:]
        wires[name.group(1)] = Counter(" ".join(statement.split()) for statement in statements)
    return wires


def layers_of(statement, vias, metals):
    tokens = statement.split()
    drawn = set()
    if tokens and tokens[0] in metals:
        drawn.add(tokens[0])
    for token in tokens:
        if token in vias:
            drawn |= vias[token]
    return drawn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--held", default="", help="layers that must not change, comma-separated")
    parser.add_argument("--nets", default="", help="file of net names whose layers in the old DEF are listed")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lef = read(args.lef)
    metals = set(re.findall(r"^LAYER\s+(\S+)\s*$\s*TYPE\s+ROUTING", lef, re.M))
    if not metals:
        fail("the LEF names no routing layer")
    old_text, new_text = read(args.old), read(args.new)
    vias = lef_vias(lef)
    vias.update(def_vias(old_text))
    vias.update(def_vias(new_text))
    held = {layer for layer in args.held.split(",") if layer}
    lines = []
    changed_layers = Counter()
    rerouted = []
    for section in ("NETS", "SPECIALNETS"):
        old, new = nets(old_text, section), nets(new_text, section)
        for name in sorted(set(old) | set(new)):
            before, after = old.get(name, Counter()), new.get(name, Counter())
            if before == after:
                continue
            rerouted.append((section, name))
            difference = (before - after) + (after - before)
            touched = set()
            for statement in difference:
                touched |= layers_of(statement, vias, metals)
            for layer in touched:
                changed_layers[layer] += 1
            lines.append(f"{section.lower()} {name}: {' '.join(sorted(touched))}")
        if args.nets and section == "NETS":
            for name in read(args.nets).split():
                used = set()
                for statement in old.get(name, Counter()):
                    used |= layers_of(statement, vias, metals)
                lines.append(f"plan {name}: {' '.join(sorted(used)) or 'no wire'}")
    broken = sorted(layer for layer in held if changed_layers[layer])
    summary = [f"nets_rerouted {sum(1 for section, _ in rerouted if section == 'NETS')}",
               f"special_nets_changed {sum(1 for section, _ in rerouted if section == 'SPECIALNETS')}",
               "layers_changed " + (" ".join(f"{layer}:{count}" for layer, count in sorted(changed_layers.items())) or "none"),
               f"held_layers_changed {len(broken)}"]
    summary += [f"MISS held layer {layer} changed on {changed_layers[layer]} nets" for layer in broken]
    Path(args.report).write_text("\n".join(summary + lines) + "\n")
    print("\n".join(summary))
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
