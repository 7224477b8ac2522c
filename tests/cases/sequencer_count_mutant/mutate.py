#!/usr/bin/env python3
"""A copy of the sequencer with one bit of its count register's output inverted."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--bit", type=int, required=True)
args = parser.parse_args()

if not Path(args.source).is_file():
    sys.exit(f"CANNOT RUN: {args.source} is missing")
text = Path(args.source).read_text()


def replace_once(pattern, replacement, text, what, flags=re.M):
    found = len(re.findall(pattern, text, flags))
    if found != 1:
        sys.exit(f"CANNOT RUN: {args.source}: {what} matched {found} times, not once")
    return re.sub(pattern, replacement, text, count=1, flags=flags)


def always_blocks(text):
    for start in re.finditer(r"^\s*always_ff\b[^\n]*\bbegin\s*$", text, re.M):
        depth = 0
        for word in re.finditer(r"//[^\n]*|\bbegin\b|\bend\b", text[start.start():]):
            if word[0] == "begin":
                depth += 1
            elif word[0] == "end":
                depth -= 1
                if depth == 0:
                    yield start.start(), start.start() + word.end()
                    break


# register width
declaration = re.findall(r"^(\s*)logic\s*\[(\d+):0\]\s*count\s*;\s*$", text, re.M)
if len(declaration) != 1:
    sys.exit(f"CANNOT RUN: {args.source}: the count declaration matched {len(declaration)} times, not once")
indent, msb = declaration[0][0], int(declaration[0][1])
width = msb + 1
if not 0 <= args.bit < width:
    sys.exit(f"CANNOT RUN: bit {args.bit} is outside count[{msb}:0]")
mask = f"{width}'b{1 << args.bit:0{width}b}"

# The register is the one always_ff block that writes count, and nothing else may drive it.
blocks = [(start, end) for start, end in always_blocks(text) if re.search(r"\bcount\s*<=", text[start:end])]
if len(blocks) != 1:
    sys.exit(f"CANNOT RUN: {args.source}: {len(blocks)} always_ff blocks write count, not one")
start, end = blocks[0]
outside = text[:start] + text[end:]
if re.search(r"\bcount\s*(<=|=[^=])|assign\s+count\b|\.\w+\s*\(\s*count\s*\)", outside):
    sys.exit(f"CANNOT RUN: {args.source}: count is driven outside its always_ff block")

# The flip-flop holds count_q, and every read of count, the block's own included, sees the
# inverted bit. The first line of the block makes the hold take count rather than count_q,
# as the hold path does at the flip-flop's Q pin.
writes = len(re.findall(r"\bcount\s*<=", text[start:end]))
register = re.sub(r"\bcount(\s*<=)", r"count_q\1", text[start:end])
register = replace_once(r"^(\s*always_ff\s*@\(posedge clk\)\s*begin\s*\n)", rf"\1{indent}  count_q <= count;\n",
                        register, "an always_ff header on posedge clk alone")
text = text[:start] + register + text[end:]

text = replace_once(r"^(\s*)logic\s*\[\d+:0\]\s*count\s*;\s*$",
                    rf"\1logic [{msb}:0] count_q;\n\1logic [{msb}:0] count;\n\1assign count = count_q ^ {mask};",
                    text, "the count declaration")
text = replace_once(r"^module\s+wight_sequencer\s*\(", "module wight_sequencer_mutant (", text, "the module header")

Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
print(f"{args.output}: count[{args.bit}] inverted at the register output ({writes} writes moved to count_q)")
