#!/usr/bin/env python3
"""A copy of the tile with one bit of the demotion mask's register input inverted in one branch."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--bit", type=int, required=True)
parser.add_argument("--branch", choices=["reset", "load"], required=True)
args = parser.parse_args()

if not Path(args.source).is_file():
    sys.exit(f"CANNOT RUN: {args.source} is missing")
text = Path(args.source).read_text()


def replace_once(pattern, replacement, text, what):
    found = len(re.findall(pattern, text, re.M))
    if found != 1:
        sys.exit(f"CANNOT RUN: {args.source}: {what} matched {found} times, not once")
    return re.sub(pattern, replacement, text, count=1, flags=re.M)


# mask width
declaration = re.findall(r"^\s*logic\s*\[(\w+)-1:0\]\s*dem_mask_q\s*;\s*$", text, re.M)
if declaration != ["NUM_ELEMENTS"]:
    sys.exit(f"CANNOT RUN: {args.source}: dem_mask_q is not declared once as [NUM_ELEMENTS-1:0]")
if not 0 <= args.bit < 6:
    sys.exit(f"CANNOT RUN: bit {args.bit} is outside dem_mask_q[5:0]")

# The register must have exactly the two writes that the branches name, both in one block
# clocked by clk_core alone, and no other driver.
writes = re.findall(r"\bdem_mask_q\s*<=\s*([^;]+);", text)
if writes != ["'0", "ctl_dem_mask"]:
    sys.exit(f"CANNOT RUN: {args.source}: dem_mask_q is written as {writes}, not '0 in reset then ctl_dem_mask")
if re.search(r"assign\s+dem_mask_q\b|\bdem_mask_q\s*=[^=]", text):
    sys.exit(f"CANNOT RUN: {args.source}: dem_mask_q has another driver")
block = re.search(r"always_ff\s*@\(posedge clk_core\)\s*begin\s*\n\s*if \(!rst_n\) begin(?:(?!always_ff).)*?"
                  r"dem_mask_q\s*<=\s*'0;(?:(?!always_ff).)*?end else begin(?:(?!always_ff).)*?"
                  r"dem_mask_q\s*<=\s*ctl_dem_mask;", text, re.S)
if not block:
    sys.exit(f"CANNOT RUN: {args.source}: the dem_mask_q writes are not the reset and load branches of one "
             "block on posedge clk_core")

flip = f"NUM_ELEMENTS'({1 << args.bit})"
if args.branch == "reset":
    text = replace_once(r"\bdem_mask_q(\s*)<=\s*'0;", rf"dem_mask_q\1<= {flip};", text, "the reset write")
else:
    text = replace_once(r"\bdem_mask_q(\s*)<=\s*ctl_dem_mask;", rf"dem_mask_q\1<= ctl_dem_mask ^ {flip};", text,
                        "the load write")
text = replace_once(r"^module\s+wight_tile\b", "module wight_tile_mutant", text, "the module header")

Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
print(f"{args.output}: dem_mask_q[{args.bit}] inverted in the {args.branch} branch")
