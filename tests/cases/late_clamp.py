#!/usr/bin/env python3
"""The top's netlist with the clamp release flip-flop's asynchronous clear tied off."""

import re
import sys
from pathlib import Path

# The release then clears only at the clock edge after the sequencer has seen the cut,
# so the clamps stay open for two or three cycles of unknown tile outputs. With the array
# never powered, the flip-flop is never set, which keeps the array-off run blind to it.
netlist, output = sys.argv[1:3]
if not Path(netlist).is_file():
    sys.exit(f"CANNOT RUN: {netlist} is missing")
text = Path(netlist).read_text()

match = re.search(r"^\s*(DFFASR\w+)\s+(\\u_sequencer\.clamp_release\S*)\s*\((.*?)\);", text, re.M | re.S)
if not match:
    sys.exit(f"CANNOT RUN: {netlist} has no asynchronous clamp release flip-flop")
pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\S+?)\s*\)", match[3]))
tied = [pin for pin in ("RESETN", "SETN") if re.search(rf"\.H\({re.escape(pins.get(pin, '?'))}\)", text)]
if len(tied) != 1:
    sys.exit(f"CANNOT RUN: {match[2]} has {len(tied)} of RESETN and SETN tied high")
clear = "SETN" if tied[0] == "RESETN" else "RESETN"

block = match[0].replace(f".{clear}({pins[clear]})", f".{clear}({pins[tied[0]]})")
Path(output).write_text(text[:match.start()] + block + text[match.end():])
print(f"{output}: {match[2]} ({match[1]}) {clear} moved from {pins[clear]} to the tie of {tied[0]}")
