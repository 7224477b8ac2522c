#!/usr/bin/env python3
"""Spare cell coverage, cluster contents and tie-offs of one level's final DEF."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)_(\d+)")
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
TIE_SOURCE = "tielo"


class Unreadable(Exception):
    pass


def read_number(words, index, what):
    try:
        return float(words[index])
    except (IndexError, ValueError):
        raise Unreadable(f"def: cannot read the {what} in '{' '.join(words)}'")


def read_lines(path, what):
    try:
        return Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{what}: cannot read {path} ({getattr(error, 'strerror', None) or error})")


# LEF macros
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        properties = False
        for number, line in enumerate(read_lines(path, "lef"), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                properties = keyword == "PROPERTYDEFINITIONS"
                if keyword == "MACRO" and len(words) > 1:
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                continue
            if pin is not None:
                if keyword == "DIRECTION" and len(words) > 1:
                    pin["direction"] = words[1]
                elif keyword == "USE" and len(words) > 1:
                    pin["use"] = words[1]
                elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                continue
            if keyword == "CLASS" and len(words) > 1:
                macro["class"] = words[1]
            elif keyword == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"lef: {path} line {number}: cannot read the size of {macro['name']}")
            elif keyword == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["size"] is None or macro["class"] is None:
                    raise Unreadable(f"lef: {path}: macro {macro['name']} has no SIZE or no CLASS")
                masters[macro["name"]] = macro
                macro = None
        if macro is not None:
            raise Unreadable(f"lef: {path}: macro {macro['name']} has no END")
    return masters


def read_mix(path):
    mix = {}
    for number, line in enumerate(read_lines(path, "mix"), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 5 or not words[3].isdigit() or not words[4].isdigit():
            raise Unreadable(f"mix: {path} line {number}: expected 'kind name master full small'")
        kind, name, master, full, small = words
        if name in mix:
            raise Unreadable(f"mix: {path} line {number}: {name} is listed twice")
        mix[name] = {"kind": kind, "master": master, "full": int(full), "small": int(small)}
    if not mix:
        raise Unreadable(f"mix: {path} lists no spare")
    return mix


# DEF statements
def tokens_of(line):
    words = line.split()
    for index, word in enumerate(words):
        if word.startswith("#"):
            return words[:index]
    return words


def read_components(lines, header):
    expected = read_number(header, 1, "component count")
    components = {}
    statement = []
    for number, line in lines:
        words = tokens_of(line)
        if words[:2] == ["END", "COMPONENTS"]:
            break
        for word in words:
            if word != ";":
                statement.append(word)
                continue
            if len(statement) < 3 or statement[0] != "-":
                raise Unreadable(f"def: line {number}: cannot read the component '{' '.join(statement)}'")
            name, master = statement[1], statement[2]
            location = None
            for index, word in enumerate(statement):
                if word in PLACEMENTS:
                    try:
                        x, y = float(statement[index + 2]), float(statement[index + 3])
                        orientation = statement[index + 5]
                    except (IndexError, ValueError):
                        raise Unreadable(f"def: line {number}: cannot read the location of {name}")
                    if orientation not in ORIENTATIONS:
                        raise Unreadable(f"def: line {number}: {name} has the orientation {orientation}")
                    location = (x, y, orientation)
            components[name] = (master, location)
            statement = []
    else:
        raise Unreadable("def: COMPONENTS has no END")
    if len(components) != expected:
        raise Unreadable(f"def: COMPONENTS announces {expected:g} components, {len(components)} were read")
    return components


def read_nets(lines, header, wanted):
    """Pin to net for the instances that wanted() accepts, and the pins of each net they touch."""
    expected = read_number(header, 1, "net count")
    count = 0
    net_of_pin = {}
    pins_of_net = {}
    state = "idle"
    name = None
    pins = []
    inside = []
    for number, line in lines:
        # routing and other options of a net run up to its semicolon
        if state == "options" and ";" not in line:
            continue
        words = tokens_of(line)
        if state == "idle" and words[:2] == ["END", "NETS"]:
            break
        for word in words:
            if state == "options":
                if word == ";":
                    state = "idle"
                continue
            if state == "idle":
                if word != "-":
                    raise Unreadable(f"def: line {number}: expected a net, found '{word}'")
                state = "name"
            elif state == "name":
                name, pins, state = word, [], "pins"
            elif state == "inside":
                if word == ")":
                    if len(inside) < 2:
                        raise Unreadable(f"def: line {number}: cannot read a pin of net {name}")
                    pins.append((inside[0], inside[1]))
                    state = "pins"
                else:
                    inside.append(word)
            elif word == "(":
                inside, state = [], "inside"
            elif word in ("+", ";"):
                count += 1
                if any(wanted(instance) for instance, _ in pins):
                    pins_of_net[name] = pins
                    for pin in pins:
                        net_of_pin[pin] = name
                state = "options" if word == "+" else "idle"
            else:
                raise Unreadable(f"def: line {number}: unexpected '{word}' in net {name}")
    else:
        raise Unreadable("def: NETS has no END")
    if count != expected:
        raise Unreadable(f"def: NETS announces {expected:g} nets, {count} were read")
    return net_of_pin, pins_of_net


def read_def(path, wanted):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"def: cannot read {path} ({error.strerror})")
    units = components = nets = None
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = tokens_of(line)
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = read_number(words, 3, "units")
            elif words[:1] == ["COMPONENTS"]:
                components = read_components(lines, words)
            elif words[:1] == ["NETS"]:
                nets = read_nets(lines, words, wanted)
    if units is None or components is None or nets is None:
        missing = [label for label, part in (("UNITS", units), ("COMPONENTS", components), ("NETS", nets))
                   if part is None]
        raise Unreadable(f"def: {path} has no {', '.join(missing)}")
    return units, components, nets


# nearest spare
def farthest_cell(cells, spares):
    """The standard cell whose nearest spare is farthest (Manhattan), and that distance."""
    xs = [x for x, _ in spares.values()] + [x for x, _ in cells.values()]
    ys = [y for _, y in spares.values()] + [y for _, y in cells.values()]
    area = max(max(xs) - min(xs), 1.0) * max(max(ys) - min(ys), 1.0)
    size = max(math.sqrt(area / len(spares)), 1.0)
    buckets = defaultdict(list)
    for x, y in spares.values():
        buckets[(int(x // size), int(y // size))].append((x, y))
    columns = [column for column, _ in buckets]
    rows = [row for _, row in buckets]
    worst, worst_name = -1.0, None
    for name, (x, y) in cells.items():
        column, row = int(x // size), int(y // size)
        reach = max(abs(column - min(columns)), abs(column - max(columns)),
                    abs(row - min(rows)), abs(row - max(rows)))
        best = math.inf
        for ring in range(reach + 1):
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(column + step, row + side) for step in range(-ring, ring + 1) for side in (-ring, ring)]
                keys += [(column + side, row + step) for step in range(-ring + 1, ring) for side in (-ring, ring)]
            for key in keys:
                for spare_x, spare_y in buckets.get(key, ()):
                    distance = abs(spare_x - x) + abs(spare_y - y)
                    if distance < best:
                        best = distance
            # A cell whose spare is no farther than the worst so far cannot change the result.
            if best <= worst or best <= ring * size:
                break
        if best > worst:
            worst, worst_name = best, name
    return worst, worst_name


def check(arguments):
    misses = []
    lines = []
    masters = read_lefs(arguments.lef)
    mix = read_mix(arguments.mix)
    units, components, (net_of_pin, pins_of_net) = read_def(arguments.definition,
                                                            lambda name: name.startswith("spare_"))
    # Spares that a fix has put to use are no longer spares: they count in their cluster's
    # contents only, and their pins may hold any net.
    used = set(read_lines(arguments.used, "used spares")) if arguments.used else set()
    for name in sorted(used - set(components)):
        misses.append(f"used {name}: no such cell in the layout")

    # masters of the mix
    for name, entry in mix.items():
        master = masters.get(entry["master"])
        if master is None:
            misses.append(f"mix {name}: master {entry['master']} is in no LEF")
            continue
        for pin in master["pins"].values():
            if pin["use"] not in ("POWER", "GROUND") and pin["direction"] not in ("INPUT", "OUTPUT"):
                misses.append(f"mix {name}: pin {pin['name']} of {entry['master']} is neither input nor output")
    if TIE_SOURCE not in mix:
        misses.append(f"mix: no '{TIE_SOURCE}' line, so spare inputs have no tie cell")

    # standard cells and spares with their centres
    cells = {}
    spares = {}
    unknown = defaultdict(list)
    for name, (master_name, location) in components.items():
        master = masters.get(master_name)
        if master is None:
            unknown[master_name].append(name)
            continue
        spare = name.startswith("spare_")
        if not spare and (master["class"] != "CORE" or master_name.startswith(PHYSICAL)):
            continue
        if location is None:
            misses.append(f"place {name}: {master_name} is not placed")
            continue
        x, y, orientation = location
        width, height = master["size"]
        if orientation in ROTATED:
            width, height = height, width
        centre = (x / units + width / 2, y / units + height / 2)
        if not spare:
            cells[name] = centre
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match:
            misses.append(f"name {name}: not of the form spare_<site>_<name>_<index>")
        elif match.group(2) not in mix:
            misses.append(f"name {name}: {match.group(2)} is not in the mix")
        elif mix[match.group(2)]["master"] != master_name:
            misses.append(f"name {name}: master {master_name}, the mix gives {mix[match.group(2)]['master']}")
        else:
            spares[name] = {"site": match.group(1), "name": match.group(2), "master": master, "centre": centre}
    for master_name, names in sorted(unknown.items()):
        others = f" and {len(names) - 1} more" if len(names) > 1 else ""
        misses.append(f"lef: master {master_name} of {names[0]}{others} is in no LEF")
    if not cells:
        misses.append("cells: the layout holds no standard cell")

    # With --under, only the cells below the lowest instance of that master are judged (the
    # strip below the tiles); the rest are counted.
    level_cells = len(cells)
    if arguments.under:
        floors = [location[1] / units for master_name, location in components.values()
                  if master_name == arguments.under and location is not None]
        if not floors:
            misses.append(f"under: no placed instance of {arguments.under}")
        else:
            ceiling = min(floors)
            outside = {name for name, centre in cells.items() if centre[1] >= ceiling}
            cells = {name: centre for name, centre in cells.items() if name not in outside}
            lines.append(f"judged: {len(cells)} standard cells below {ceiling:.3f} um, the lowest {arguments.under}; "
                         f"{len(outside)} above it not judged")
            if not cells:
                misses.append(f"cells: no standard cell lies below the lowest {arguments.under}")

    # coverage by kind, of the spares that remain
    cluster_cells = dict(spares)
    for name in used:
        if name in spares:
            del spares[name]
        elif name in components:
            misses.append(f"used {name}: not a spare of the mix")
    if used:
        lines.append(f"used by a fix: {len(used)} spares, left out of coverage and tie-offs")
    kinds = list(dict.fromkeys(entry["kind"] for entry in mix.values()))
    lines.append(f"{'kind':<8}{'spares':>8}{'farthest_um':>13}{'limit_um':>10}  result  farthest cell")
    for kind in kinds:
        members = {name: spare["centre"] for name, spare in spares.items() if mix[spare["name"]]["kind"] == kind}
        if not members:
            lines.append(f"{kind:<8}{0:>8}{'-':>13}{arguments.max_distance:>10g}  FAIL    -")
            misses.append(f"missing {kind}: no spare of this kind")
            continue
        if not cells:
            lines.append(f"{kind:<8}{len(members):>8}{'-':>13}{arguments.max_distance:>10g}  FAIL    -")
            continue
        distance, cell = farthest_cell(cells, members)
        result = "pass" if distance <= arguments.max_distance else "FAIL"
        lines.append(f"{kind:<8}{len(members):>8}{distance:>13.2f}{arguments.max_distance:>10g}  "
                     f"{result:<6}  {cell}")
        if result == "FAIL":
            misses.append(f"distance {kind}: {distance:.2f} um from {cell} to the nearest spare, "
                          f"over {arguments.max_distance:g} um")

    # cluster contents
    held = defaultdict(Counter)
    for spare in cluster_cells.values():
        held[spare["site"]][spare["name"]] += 1
    sizes = Counter()
    for site in sorted(held, key=lambda site: (int(site), site)):
        counts = held[site]
        if all(counts[name] == entry["full"] for name, entry in mix.items()):
            sizes["full"] += 1
        elif all(counts[name] == entry["small"] for name, entry in mix.items()):
            sizes["small"] += 1
        else:
            against = {size: ", ".join(f"{name} {counts[name]} of {entry[size]}" for name, entry in mix.items()
                                       if counts[name] != entry[size])
                       for size in ("full", "small")}
            misses.append(f"site {site}: neither full nor small, against full [{against['full']}], "
                          f"against small [{against['small']}]")

    share = 100.0 * len(spares) / level_cells if level_cells else 0.0
    lines.append(f"standard cells {level_cells}, spares {len(spares)} ({share:.2f} % of the level's cells)"
                 + (f", {len(used)} more used by a fix" if used else ""))
    lines.append(f"sites {len(held)}: {sizes['full']} full, {sizes['small']} small, "
                 f"{len(held) - sizes['full'] - sizes['small']} neither")

    # tie cells
    tie_nets = {}
    for site in held:
        tie = f"spare_{site}_{TIE_SOURCE}_0"
        if tie not in cluster_cells:
            continue
        outputs = [pin for pin, entry in cluster_cells[tie]["master"]["pins"].items() if entry["direction"] == "OUTPUT"]
        if len(outputs) != 1:
            misses.append(f"tie {tie}: {len(outputs)} outputs in the LEF, one expected")
            continue
        net = net_of_pin.get((tie, outputs[0]))
        if net is None:
            misses.append(f"tie {tie} {outputs[0]}: unconnected")
            continue
        tie_nets[site] = (net, (tie, outputs[0]))

    # spare pins
    for name in sorted(spares):
        spare = spares[name]
        site = spare["site"]
        tie_net, tie_pin = tie_nets.get(site, (None, None))
        for pin, entry in spare["master"]["pins"].items():
            if entry["use"] in ("POWER", "GROUND") or (name, pin) == tie_pin:
                continue
            net = net_of_pin.get((name, pin))
            if entry["direction"] == "INPUT":
                if tie_net is None:
                    misses.append(f"tie {name} {pin}: site {site} has no connected {TIE_SOURCE} cell")
                elif net != tie_net:
                    where = f"on net {net}" if net else "unconnected"
                    misses.append(f"tie {name} {pin}: {where}, not on its site's tie net {tie_net}")
            elif entry["direction"] == "OUTPUT" and net is not None:
                loads = [f"{instance} {other}" for instance, other in pins_of_net[net]
                         if (instance, other) != (name, pin)]
                if loads:
                    misses.append(f"load {name} {pin}: net {net} also holds {', '.join(loads)}")

    # tie nets hold their own site's spare inputs alone
    for site, (net, tie_pin) in sorted(tie_nets.items()):
        source = " ".join(tie_pin)
        for instance, pin in pins_of_net[net]:
            if (instance, pin) == tie_pin:
                continue
            spare = cluster_cells.get(instance)
            if spare is None or spare["master"]["pins"].get(pin, {}).get("direction") != "INPUT":
                misses.append(f"tie {source}: net {net} also holds {instance} {pin}, not a spare input")
            elif spare["site"] != site:
                misses.append(f"tie {source}: net {net} also holds {instance} {pin} of site {spare['site']}")

    return lines, misses


def main():
    parser = argparse.ArgumentParser(description="Spare cell coverage of one level's final DEF.")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--max-distance", type=float, required=True)
    parser.add_argument("--report")
    parser.add_argument("--under", help="judge only the cells below the lowest instance of this master")
    parser.add_argument("--used", help="file of the spares that a fix has put to use, one name a line")
    arguments = parser.parse_args()

    try:
        lines, misses = check(arguments)
    except Unreadable as error:
        lines, misses = [], [str(error)]
    lines += [f"FAIL {miss}" for miss in misses]
    if misses:
        lines.append(f"spares: FAIL ({len(misses)} {'miss' if len(misses) == 1 else 'misses'})")
    else:
        lines.append("spares: PASS")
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
