#!/usr/bin/env python3
"""Bad hand-off views for the read-backs, each made from a good view."""

import re
import sys
from pathlib import Path


def read(path):
    if not Path(path).is_file():
        sys.exit(f"CANNOT RUN: {path} is missing")
    return Path(path).read_text()


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("CANNOT RUN: unbalanced braces")


def drop_liberty_pin(liberty, output, pin="st_unchecked"):
    """The Liberty view without one output pin, as if the model had lost a port."""
    text = read(liberty)
    match = re.search(r'^\s*pin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), text, re.M)
    if not match:
        sys.exit(f"CANNOT RUN: {liberty} has no pin {pin}")
    Path(output).write_text(text[:match.start()] + text[group_end(text, match.start()):])
    print(f"{output}: pin {pin} taken out")


def drop_lef_supply(lef, output, pin="VDD"):
    """The abstract without its power pin."""
    text = read(lef)
    text, count = re.subn(r"^  PIN %s\n.*?^  END %s\n" % (pin, pin), "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"CANNOT RUN: {lef} has {count} pins {pin}")
    Path(output).write_text(text)
    print(f"{output}: pin {pin} taken out")


if __name__ == "__main__":
    kinds = {"drop-liberty-pin": drop_liberty_pin, "drop-lef-supply": drop_lef_supply}
    if len(sys.argv) != 4 or sys.argv[1] not in kinds:
        sys.exit(f"usage: bad_views.py {'|'.join(kinds)} INPUT OUTPUT")
    kinds[sys.argv[1]](sys.argv[2], sys.argv[3])
