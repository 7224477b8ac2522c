#!/usr/bin/env python3
"""Writes a netlist that holds one instance of a hardened block, port for port."""

import re
import sys
from pathlib import Path


def ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not module:
        sys.exit(f"CANNOT RUN: {netlist} has no module {top}")
    found = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", module[2], re.M):
        found.append((direction, (width or "").strip(), name))
    if not found:
        sys.exit(f"CANNOT RUN: module {top} of {netlist} declares no ports")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: harness.py NETLIST TOP OUTPUT")
    netlist, top, output = sys.argv[1:]
    declared = ports(netlist, top)
    lines = [f"module {top}_harness ({', '.join(name for _, _, name in declared)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declared]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in declared)
    lines += [f"  {top} u_{top} (\n{connections});", "endmodule", ""]
    Path(output).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
