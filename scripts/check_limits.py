#!/usr/bin/env python3
"""Holds the 'key value' figures of one check to limits such as 'key<=100', 'key==0' or 'key=600+-30'."""

import fnmatch
import re
import sys
from pathlib import Path


def read_figures(paths):
    figures = {}
    for path in paths:
        if not Path(path).is_file():
            print(f"CANNOT RUN: {path} is missing")
            sys.exit(2)
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def judge(figures, limit):
    match = re.fullmatch(r"([\w*]+)(<=|>=|==|=)(-?[\d.]+)(?:\+-([\d.]+))?", limit)
    if not match:
        print(f"CANNOT RUN: the limit '{limit}' is not of a known form")
        return 2
    pattern, operator, bound, tolerance = match.groups()
    keys = sorted(key for key in figures if fnmatch.fnmatchcase(key, pattern))
    if not keys:
        print(f"CANNOT RUN: no figure {pattern}")
        return 2
    status = 0
    for key in keys:
        try:
            value = float(figures[key])
        except ValueError:
            print(f"FAIL {key} {figures[key]} is not a number")
            status = max(status, 1)
            continue
        target = float(bound)
        if operator == "<=":
            met, wanted = value <= target, f"at most {bound}"
        elif operator == ">=":
            met, wanted = value >= target, f"at least {bound}"
        elif operator == "==":
            met, wanted = value == target, f"exactly {bound}"
        else:
            spread = float(tolerance or 0)
            met, wanted = abs(value - target) <= spread, f"{bound} within {spread:g}"
        print(f"{'pass' if met else 'FAIL'} {key} {figures[key]} ({wanted})")
        status = max(status, 0 if met else 1)
    return status


# Exit 1 on a miss, and 2 when a file, a key or a limit can't be read.
def main():
    if "--" not in sys.argv:
        print("usage: check_limits.py FIGURES... -- LIMIT...")
        sys.exit(2)
    split = sys.argv.index("--")
    figures = read_figures(sys.argv[1:split])
    status = max((judge(figures, limit) for limit in sys.argv[split + 1:]), default=2)
    sys.exit(status)


if __name__ == "__main__":
    main()
