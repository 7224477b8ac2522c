#!/usr/bin/env python3
"""Compares the array-off run whose tiles drive unknowns with the one whose tiles drive 0."""

import re
import sys
from pathlib import Path

OUTPUTS = (["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ahb_hreadyout", "ahb_hresp", "irq", "pm_arr_on_ack"]
           + [f"m_axis_tdata[{bit}]" for bit in range(63, -1, -1)]
           + [f"ahb_hrdata[{bit}]" for bit in range(31, -1, -1)]
           + [f"scan_out[{bit}]" for bit in range(7, -1, -1)])
CONTROL = set(OUTPUTS[:7])


def run(folder, name):
    log = Path(folder) / f"{name}.log"
    registers = Path(folder) / f"{name}.registers"
    if not log.is_file() or not registers.is_file():
        print(f"CANNOT RUN: the {name} run left no {log} or {registers}")
        sys.exit(2)
    match = re.search(r"^FIGURE unknown_output_mask ([0-9a-fA-FxXzZ]+)$", log.read_text(), re.M)
    if not match:
        print(f"CANNOT RUN: {log} has no output mask; the run did not finish")
        sys.exit(2)
    bits = bin(int(match[1], 16))[2:].zfill(len(OUTPUTS))
    outputs = {port for port, bit in zip(OUTPUTS, bits) if bit == "1"}
    return outputs, set(registers.read_text().split())


folder, figures_file = sys.argv[1:3]
unknown_outputs, unknown_registers = run(folder, "unknown")
zero_outputs, zero_registers = run(folder, "zero")

# What is unknown only while the tiles drive unknowns has come from them.
leaked_outputs = sorted(unknown_outputs - zero_outputs)
leaked_registers = sorted(unknown_registers - zero_registers)
control = sorted((unknown_outputs | zero_outputs) & CONTROL)
for port in leaked_outputs:
    print(f"MISS output {port} goes unknown with the tiles' outputs")
for name in leaked_registers:
    print(f"MISS register {name} goes unknown with the tiles' outputs")
for port in control:
    print(f"MISS control output {port} is unknown after reset")
unset = sorted(unknown_outputs & zero_outputs - CONTROL)
if unset:
    print(f"note: {len(unset)} data and scan output bits are unknown in both runs (no reset), first {unset[0]}")
print(f"note: {len(unknown_registers & zero_registers)} registers of the strip are unknown in both runs (no reset)")

figures = {
    "array_off_unknown_outputs": len(leaked_outputs),
    "array_off_unknown_registers": len(leaked_registers),
    "array_off_unknown_control": len(control),
    "array_off_unreset_outputs": len(unset),
    "array_off_unreset_registers": len(unknown_registers & zero_registers),
}
Path(figures_file).write_text("".join(f"{key} {value}\n" for key, value in figures.items()))
for key, value in figures.items():
    print(key, value)
