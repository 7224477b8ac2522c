#!/usr/bin/env python3
"""The [frozen] exceptions of the ECO's configuration against the patch's own report."""

import fnmatch
import sys
import tomllib
from pathlib import Path

config_path, report_path = sys.argv[1:3]
for path in (config_path, report_path):
    if not Path(path).is_file():
        print(f"CANNOT RUN: {path} is missing")
        sys.exit(2)
config = tomllib.loads(Path(config_path).read_text())
if "frozen" not in config or "except" not in config["frozen"]:
    print(f"CANNOT RUN: {config_path} has no [frozen] except list")
    sys.exit(2)
listed = config["frozen"]["except"]
removed = []
flops = []
for line in Path(report_path).read_text().splitlines():
    if line.startswith("  removed "):
        removed.append(line.split(None, 1)[1])
    elif line.startswith("  new flip-flop "):
        flops.append(line.split(None, 2)[2])
if not flops:
    print(f"CANNOT RUN: {report_path} lists no new flip-flop")
    sys.exit(2)

patterns = [name for name in listed if "*" in name]
names = [name for name in listed if "*" not in name]
misses = []
misses += [f"removed by the patch but not excepted: {name}" for name in removed if name not in names]
misses += [f"excepted but not removed by the patch: {name}" for name in names if name not in removed]
misses += [f"new flip-flop matched by no pattern: {name}" for name in flops
           if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
misses += [f"pattern that matches no new flip-flop: {pattern}" for pattern in patterns
           if not any(fnmatch.fnmatchcase(name, pattern) for name in flops)]
for miss in misses:
    print(f"MISS {miss}")
print(f"frozen exceptions: {len(names)} removed gates and {len(patterns)} patterns for {len(flops)} new flip-flops, "
      f"{len(misses)} misses")
sys.exit(1 if misses else 0)
