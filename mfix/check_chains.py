#!/usr/bin/env python3
"""Scan chain lengths after a fix against those before it: one chain grows by the new flip-flops."""

import argparse
import sys
from pathlib import Path


def lengths(path):
    if not Path(path).is_file():
        print(f"CANNOT RUN: {path} is missing")
        sys.exit(2)
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "scan_chain_lengths":
            return [int(value) for value in words[1].split(",")]
    print(f"CANNOT RUN: {path} gives no scan_chain_lengths")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--grow", type=int, required=True, help="flip-flops that the fix adds to one chain")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

before, after = lengths(arguments.before), lengths(arguments.after)
lines = [f"before {','.join(map(str, before))}", f"after {','.join(map(str, after))}"]
misses = []
if len(before) != len(after):
    misses.append(f"{len(after)} chains after the fix, {len(before)} before")
else:
    grown = [chain for chain, (old, new) in enumerate(zip(before, after)) if new != old]
    if len(grown) != 1 or after[grown[0]] - before[grown[0]] != arguments.grow:
        changes = ", ".join(f"chain {chain} {before[chain]} to {after[chain]}" for chain in grown) or "none"
        misses.append(f"expected one chain to grow by {arguments.grow}, found: {changes}")
    else:
        lines.append(f"chain {grown[0]}: {before[grown[0]]} to {after[grown[0]]} flip-flops")
lines += [f"MISS {miss}" for miss in misses]
lines.append(f"chains: {'FAIL' if misses else 'PASS'}")
Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
