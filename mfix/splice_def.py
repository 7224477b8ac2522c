#!/usr/bin/env python3
"""The wires of the nets that the router was free to move, taken from its DEF into the edited layout's DEF."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"CANNOT RUN: {message}")
    sys.exit(2)


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match


def entries(body):
    """name -> entry text, in order"""
    found = {}
    for match in re.finditer(r"^\s*- (\S+).*?;\s*$\n", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file of the changed nets' names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.edited, args.routed, args.nets):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    edited = Path(args.edited).read_text()
    routed = Path(args.routed).read_text()
    names = Path(args.nets).read_text().split()
    if not names:
        fail("no changed net is named")
    edited_nets = section(edited, "NETS")
    edited_entries = entries(edited_nets.group(2))
    held = set(entries(section(routed, "SPECIALNETS").group(2))) - set(entries(section(edited, "SPECIALNETS").group(2)))
    routed_entries = {name: entry for name, entry in entries(section(routed, "NETS").group(2)).items() if name not in held}
    if len(edited_entries) != int(edited_nets.group(1)):
        fail(f"read {len(edited_entries)} nets of {edited_nets.group(1)} in {args.edited}")
    # Held nets are special nets in the router's DEF, so every other net was the router's to
    # route or to move.
    for name in names:
        if name not in routed_entries:
            fail(f"changed net {name} is not a regular net in {args.routed}")
    taken = 0
    for name, entry in routed_entries.items():
        if name not in edited_entries:
            fail(f"net {name} of {args.routed} is not in {args.edited}")
        if entry != edited_entries[name]:
            taken += 1
        edited_entries[name] = entry
    body = "".join(edited_entries.values())
    text = edited[:edited_nets.start(2)] + body + edited[edited_nets.end(2):]
    Path(args.out).write_text(text)
    print(f"splice: {len(held)} nets held, {len(routed_entries)} taken from {args.routed}, {taken} of them with new wires")


if __name__ == "__main__":
    main()
