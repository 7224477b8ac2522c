#!/usr/bin/env python3
"""Results of the BIST runs against the SRAM, or the SRAM half, that each run expects to fail."""

import argparse
import re
import sys
from pathlib import Path

# register values after BIST in OFF, MEM_VALID set beforehand
STATUS_BEFORE = 0x10
STATUS_AFTER = 0x20
STATUS_BIST_BUSY = 0x40
IRQ_AFTER = 0x40
WORDS = 4 * 256
HALF_BITS = 64

REGISTER = re.compile(r"^BIST register (\w+) (\S+)$")
COUNT = re.compile(r"^BIST (cycles|words_read|nonzero_words|bus_errors|unknown_samples) (\d+)$")
WORD = re.compile(r"^BIST word (\d) (\d+) (\S+)$")
STUCK = re.compile(r"^STUCK \S*u_ctx_mem_(\d)(?:\.u_half_(lo|hi))?\S* word (\d+) bit (\d+) at ([01])$")


def cannot_run(message):
    print(f"CANNOT RUN: {message}")
    sys.exit(2)


def number(text):
    """The value of a hex field, or None where a digit is unknown."""
    return int(text, 16) if re.fullmatch(r"[0-9a-fA-F]+", text) else None


def judge(name, log, expected, halves):
    path = Path(log)
    if not path.is_file():
        cannot_run(f"{log} is missing")
    registers = {}
    counts = {}
    words = {}
    stuck = {}
    finished = False
    for line in path.read_text().splitlines():
        line = line.strip()
        if match := REGISTER.match(line):
            registers[match[1]] = match[2]
        elif match := COUNT.match(line):
            counts[match[1]] = int(match[2])
        elif match := WORD.match(line):
            words[(int(match[1]), int(match[2]))] = match[3]
        elif match := STUCK.match(line):
            # A cell of the high half is a bit of the upper 64 of the word.
            offset = HALF_BITS if match[2] == "hi" else 0
            stuck.setdefault((int(match[1]), int(match[3])), []).append((offset + int(match[4]), int(match[5])))
        elif line.startswith("BIST end"):
            finished = True
    wanted = ["STATUS_BEFORE", "STATUS_RUNNING", "BIST_STATUS", "IRQ_STATUS", "STATUS"]
    missing = [key for key in wanted if key not in registers]
    missing += [key for key in ("cycles", "words_read", "nonzero_words", "bus_errors", "unknown_samples")
                if key not in counts]
    if not finished or missing:
        cannot_run(f"{log} ends early or lacks {', '.join(missing) or 'its last line'}")

    misses = []
    value = {key: number(text) for key, text in registers.items()}
    for key, text in registers.items():
        if value[key] is None:
            misses.append(f"{key} reads {text}, with unknown bits")

    # With halves, half h belongs to SRAM h / 2 and sets bit 8 + h besides that SRAM's fail bit.
    sram = None if expected == "none" else int(expected) // 2 if halves else int(expected)
    expected_bits = 0 if sram is None else 1 << sram
    expected_map = 0 if expected == "none" or not halves else 1 << int(expected)
    used = 0xFFF1 if halves else 0xF1
    bist_status = value["BIST_STATUS"]
    fail_bits = None if bist_status is None else (bist_status >> 4) & 0xF
    half_map = None if bist_status is None else (bist_status >> 8) & 0xFF
    if bist_status is not None:
        if not bist_status & 1:
            misses.append("BIST_STATUS done is clear")
        if fail_bits != expected_bits:
            misses.append(f"fail bits {fail_bits:#x}, expected {expected_bits:#x}")
        if halves and half_map != expected_map:
            misses.append(f"half map {half_map:#04x}, expected {expected_map:#04x}")
        if bist_status & ~used:
            misses.append(f"BIST_STATUS {bist_status:#x} has unused bits set")
    if value["STATUS_BEFORE"] not in (None, STATUS_BEFORE):
        misses.append(f"STATUS before BIST {value['STATUS_BEFORE']:#x}, expected {STATUS_BEFORE:#x}")
    if value["STATUS_RUNNING"] is not None and not value["STATUS_RUNNING"] & STATUS_BIST_BUSY:
        misses.append("BIST_BUSY clear while BIST runs")
    if value["STATUS"] not in (None, STATUS_AFTER):
        misses.append(f"STATUS after BIST {value['STATUS']:#x}, expected {STATUS_AFTER:#x}")
    if value["IRQ_STATUS"] not in (None, IRQ_AFTER):
        misses.append(f"IRQ_STATUS {value['IRQ_STATUS']:#x}, expected BIST_DONE alone ({IRQ_AFTER:#x})")

    # A stuck-at-1 cell reads 1 in the zero word that BIST leaves, and nothing else may.
    if counts["words_read"] != WORDS:
        misses.append(f"{counts['words_read']} words read of {WORDS}")
    ones = {}
    for place, cells in stuck.items():
        for bit, level in cells:
            if level == 1:
                ones[place] = ones.get(place, 0) | 1 << bit
    for place, text in sorted(words.items()):
        if number(text) != ones.get(place):
            misses.append(f"SRAM {place[0]} word {place[1]} reads {text} after BIST")
    for place in sorted(set(ones) - set(words)):
        misses.append(f"SRAM {place[0]} word {place[1]} reads 0, but its cell is stuck at 1")
    if counts["bus_errors"]:
        misses.append(f"{counts['bus_errors']} AHB transfers answered ERROR")
    if counts["unknown_samples"]:
        misses.append(f"AHB outputs or irq unknown in {counts['unknown_samples']} cycles")

    planted = ", ".join(f"SRAM {place[0]} word {place[1]} bit {bit} stuck at {level}"
                        for place, cells in sorted(stuck.items()) for bit, level in cells) or "no stuck cell"
    shown = "unknown" if fail_bits is None else f"{fail_bits:#x}"
    summary = f"fail bits {shown} (expected {expected_bits:#x})"
    figures = [f"bist_{name}_fail_bits {shown}"]
    if halves:
        shown_map = "unknown" if half_map is None else f"{half_map:#04x}"
        summary += f", half map {shown_map} (expected {expected_map:#04x})"
        figures.append(f"bist_{name}_half_map {shown_map}")
    print(f"{name}: {planted}; BIST_STATUS {registers['BIST_STATUS']}, {summary}, "
          f"{counts['cycles']} cycles, {len(misses)} misses")
    for miss in misses:
        print(f"  {name}: {miss}")
    return figures + [f"bist_{name}_cycles {counts['cycles']}", f"bist_{name}_words_read {counts['words_read']}",
                      f"bist_{name}_misses {len(misses)}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures")
    parser.add_argument("--halves", action="store_true",
                        help="each SRAM is two 64-bit halves, and BIST_STATUS carries the half map in [15:8]")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "LOG", "SRAM"),
                        help="SRAM is the index of the SRAM (with --halves, of the half) that is expected to fail, "
                             "or none")
    arguments = parser.parse_args()
    indices = [str(index) for index in range(8 if arguments.halves else 4)]
    lines = []
    for name, log, expected in arguments.run:
        if expected != "none" and expected not in indices:
            cannot_run(f"the expected {'half' if arguments.halves else 'SRAM'} '{expected}' of {name} "
                       f"is not 0 to {indices[-1]} or none")
        lines += judge(name, log, expected, arguments.halves)
    Path(arguments.figures).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.figures).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
