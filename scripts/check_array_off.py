#!/usr/bin/env python3
"""Compares the array-off and cut runs whose tiles drive unknowns with those whose tiles drive 0."""

import re
import sys
from pathlib import Path

OUTPUTS = (["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ahb_hreadyout", "ahb_hresp", "irq", "pm_arr_on_ack"]
           + [f"m_axis_tdata[{bit}]" for bit in range(63, -1, -1)]
           + [f"ahb_hrdata[{bit}]" for bit in range(31, -1, -1)]
           + [f"scan_out[{bit}]" for bit in range(7, -1, -1)])
CONTROL = set(OUTPUTS[:7])
STATES = ["off", "power_up", "reset", "load", "run", "drain", "clamp"]


def run(folder, name):
    log = Path(folder) / f"{name}.log"
    registers = Path(folder) / f"{name}.registers"
    dump = Path(folder) / f"{name}.vcd"
    if not log.is_file() or not (registers.is_file() or dump.is_file()):
        print(f"CANNOT RUN: the {name} run left no {log}, or neither {registers} nor {dump}")
        sys.exit(2)
    text = log.read_text()
    match = re.search(r"^FIGURE unknown_output_mask ([0-9a-fA-FxXzZ]+)$", text, re.M)
    if not match:
        print(f"CANNOT RUN: {log} has no output mask; the run did not finish")
        sys.exit(2)
    bits = bin(int(match[1], 16))[2:].zfill(len(OUTPUTS))
    outputs = {port for port, bit in zip(OUTPUTS, bits) if bit == "1"}
    unknown = set(registers.read_text().split()) if registers.is_file() else unknown_signals(dump)
    return outputs, unknown, text


def unknown_signals(dump):
    """Names in a value change dump that are ever unknown, with the aliases of each signal joined by '='."""
    names = {}
    scope = []
    unknown = set()
    lines = iter(dump.read_text().splitlines())
    for line in lines:
        words = line.split()
        if words[:1] == ["$scope"]:
            scope.append(words[2])
        elif words[:1] == ["$upscope"]:
            scope.pop()
        elif words[:1] == ["$var"]:
            names.setdefault(words[3], []).append(".".join(scope[2:] + [words[4]]))
        elif words[:1] == ["$enddefinitions"]:
            break
    if not names:
        print(f"CANNOT RUN: {dump} defines no signal")
        sys.exit(2)
    for line in lines:
        if line.startswith(("b", "B")):
            value, code = line[1:].split()
        elif line[:1] in "01xXzZ" and len(line) > 1:
            value, code = line[0], line[1:]
        else:
            continue
        if re.search(r"[xXzZ]", value):
            unknown.add(code)
    return {"=".join(sorted(names[code])) for code in unknown}


def sequencer_state(text, moment, log):
    match = re.search(rf"^CUT state_at_{moment} (\S+) ", text, re.M)
    if not match:
        print(f"CANNOT RUN: {log} gives no sequencer state at the {moment}")
        sys.exit(2)
    return match[1]


# What is unknown only while the tiles drive unknowns has come from them.
def compare(prefix, unknown, zero, figures, kind="registers"):
    unknown_outputs, unknown_probes = unknown[:2]
    zero_outputs, zero_probes = zero[:2]
    leaked_outputs = sorted(unknown_outputs - zero_outputs)
    leaked_probes = sorted(unknown_probes - zero_probes)
    control = sorted((unknown_outputs | zero_outputs) & CONTROL)
    label = prefix.replace("_", " ")
    for port in leaked_outputs:
        print(f"MISS {label}: output {port} goes unknown with the tiles' outputs")
    for name in leaked_probes:
        print(f"MISS {label}: {kind[:-1]} {name} goes unknown with the tiles' outputs")
    for port in control:
        print(f"MISS {label}: control output {port} is unknown")
    unset = sorted(unknown_outputs & zero_outputs - CONTROL)
    if unset:
        print(f"note: {label}: {len(unset)} data and scan output bits are unknown in both runs, first {unset[0]}")
    print(f"note: {label}: {len(unknown_probes & zero_probes)} {kind} of the strip are unknown in both runs")
    figures[f"{prefix}_unknown_outputs"] = len(leaked_outputs)
    figures[f"{prefix}_unknown_{kind}"] = len(leaked_probes)
    figures[f"{prefix}_unknown_control"] = len(control)
    figures[f"{prefix}_unreset_outputs"] = len(unset)
    figures[f"{prefix}_unreset_{kind}"] = len(unknown_probes & zero_probes)


folder, figures_file = sys.argv[1:3]
cut_states = sys.argv[3:]
figures = {}
compare("array_off", run(folder, "unknown"), run(folder, "zero"), figures)

# Each cut must land in its own state, and the sequencer must be in OFF at the end of both runs.
# The netlist runs probe the strip's registers, and the RTL runs every signal of its modules.
for level, kind in (("cut", "registers"), ("cut_rtl", "signals")):
    if not cut_states:
        break
    states_cut = 0
    for state in cut_states:
        if state not in STATES:
            print(f"CANNOT RUN: {state} is not a sequencer state")
            sys.exit(2)
        unknown = run(folder, f"{level}_{state}_unknown")
        zero = run(folder, f"{level}_{state}_zero")
        prefix = f"array_off_{level}_{state}"
        compare(prefix, unknown, zero, figures, kind)
        landed = True
        for run_kind, result in (("unknown", unknown), ("zero", zero)):
            log = Path(folder) / f"{level}_{state}_{run_kind}.log"
            at_cut = sequencer_state(result[2], "cut", log)
            at_end = sequencer_state(result[2], "end", log)
            print(f"note: {level} {state}, {run_kind} run: state {at_cut} at the cut, {at_end} at the end")
            if at_cut != str(STATES.index(state)):
                print(f"MISS {level} {state}: the {run_kind} run cut in state {at_cut}, not {STATES.index(state)}")
                landed = False
            if at_end != "0":
                print(f"MISS {level} {state}: the {run_kind} run ends in state {at_end}, not OFF")
                landed = False
            if run_kind == "unknown":
                figures[f"{prefix}_state_at_cut"] = at_cut
                figures[f"{prefix}_state_at_end"] = at_end
        states_cut += landed
    figures[f"array_off_{level}_states"] = states_cut

Path(figures_file).write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
for key, value in figures.items():
    print(key, value)
