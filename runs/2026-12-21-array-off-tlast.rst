Array off: m_axis_tlast unknown after reset
=============================================

The four-state array-off simulation of the top's final netlist still reported
``m_axis_tlast`` unknown after reset, although its register has taken the core
reset since the earlier fix. The same run on the synthesized netlist and on the
RTL fails in exactly the same way, so no layout step brings the unknown in. The
cause is in the RTL of the output assembler.

Failing lines
-------------

From ``make sim-array-off BUILD=build/h_xoff CHECKS=build/h_xoff/final
TILE_NETLIST=build/tile/signoff_full/layout/final.v
TOP_NETLIST=build/top/signoff_full/layout/final.v``::

   ARRAY OFF 65 of 111 output bits unknown after reset, 1 of 7 control bits
   FIGURE unknown_output_mask 10ffffffffffffffff0000000000
   MISS control output m_axis_tlast is unknown after reset
   FAIL array_off_unknown_control 1 (exactly 0)

Trace
-----

We printed the cone of the output register at every falling edge of
``clk_core`` in the final netlist. The register is
``\u_stream_out.m_axis_tlast$_SDFF_PP0_`` (a scan flip-flop with QN alone). Its
D input comes through two buffers from an AO32 gate (``_34839_``), which
ANDs the synchronized core reset (from ``\u_core_reset.sync_rst_n``) into
"head flag and no skid beat, or skid beat and skid flag". The head flag is the
output of the 128-way mux over ``u_tlast_fifo.flag_q``.

============ ========= ============ ================= ========= ==============
cycle        reset     gate enable  head flag (mux)   D         m_axis_tlast
============ ========= ============ ================= ========= ==============
1 to 33      0         1            x                 0         0
34           1         1            x                 x         0
35 onward    1         1            x                 x         x
============ ========= ============ ================= ========= ==============

Cycles count falling edges of ``clk_core`` from the start. The reset column is
the synchronized core reset, and the bench raises ``rst_core_n`` at cycle 32.

The clock gate of the output register (``u_out_gate``) was the first suspect,
because a register whose clock is gated off during reset never sees a
synchronous reset. Here it is not the cause. Its enable is ``!m_axis_tvalid ||
m_axis_tready``, which is 1 from the first edge of reset in this bench, the
gated clock toggled on every cycle, and the register held 0 for the whole
reset. The first cell whose output goes unknown after reset is the AO32 gate,
on the cycle its reset input rises and lets the head flag through.

All 128 flags of the tlast FIFO are unknown in both runs. They have no reset,
and with the array off no beat is ever committed, so none is written. The RTL
run of the same bench shows the same thing at the source level:
``u_tlast_fifo.count`` is 0, ``read_ptr`` is 0, ``head_last`` is x and
``m_axis_tlast`` turns x on the first edge after the synchronized reset ends.

Diagnosis
---------

While ``m_axis_tvalid`` is low the output register's clock gate is open, so the
register is loaded on every idle cycle. With no skid beat it loaded
``head_last``, which for an empty FIFO is a slot that may never have been
written. The earlier fix gave the register a reset, but the first idle cycle
after reset overwrote it. Synthesis and layout preserve this behaviour
faithfully.

Fix
---

In ``rtl/top/wight_stream_out.sv`` the register now takes the head flag only
together with a popped beat (``head_last && pop``). When the FIFO is empty,
``pop`` is 0, so the register loads a known 0. When a beat is popped, its flag
has been written. The skid path is unchanged, because the skid flag is loaded
only on a pop. At the port, nothing changes while ``m_axis_tvalid`` is high.
The timing to the register's D input barely moves (387.0 against 386.3 ps of
slack on the synthesized netlist, with ideal clocks and OpenSTA at SS), because
``pop`` comes from registered state and the 128-way mux stays the long branch.

Before and after
----------------

==================== =============== ======= ========= ======= =============== =================
netlist              folder          outputs registers control unreset outputs unreset registers
==================== =============== ======= ========= ======= =============== =================
final, old RTL       ``final``       0       0         1       64              2,633
synthesized, old RTL ``synth``       0       0         1       64              2,633
RTL, old             ``rtl``                           1 of 7
RTL, fixed           ``rtl_fixed``                     0 of 7
synthesized, fixed   ``synth_fixed`` 0       0         0       64              2,632
==================== =============== ======= ========= ======= =============== =================

Columns are the ``array_off_*`` figures, and the runs on the RTL print the
control count alone. The synthesized runs used the make line above with
``TOP_NETLIST`` set to a copy of the netlist from ``make synth-top
BUILD=build/h_xoff THREADS=4 TOP_TILE_VIEWS=build/top/tile_views``. The RTL runs
compiled the same bench with ``rtl/`` and the tile stand-in in place of the
netlist, without the register probes. The one register that left the unreset count is
``m_axis_tlast`` itself. The testbench passed 12 of 12 runs both before and
after the change (``build/h_xoff/bench_before`` and ``build/h_xoff/bench``),
with 48, 24 and 16 multiply-accumulates per cycle. Synthesis went from 19,448
to 19,471 cells and from 39,740.7 to 39,742.6 um2, with 5,200 registers in both
runs. Its pre-repair estimate of the worst slack moved from -318.3 to -319.7 ps
on the same endpoints (the tiles' ``scan_en``).

Final netlist
-------------

The top was then laid out again with the fix, and ``make sim-array-off`` ran on sign-off's
final netlists of both levels (``build/top/signoff_full``, ``build/tile/signoff_full``)::

    array_off_unknown_outputs 0
    array_off_unknown_registers 0
    array_off_unknown_control 0
    array_off_unreset_outputs 64
    array_off_unreset_registers 2632

The top's whole sign-off of that layout passed its equivalence, gate-level simulation,
timing and mutant checks (the record "Both levels rebuilt and signed off").

Not checked
-----------

- The equivalence, scan shift, timing and mutant checks were not run on the
  synthesized netlist of this record, only on the final top below.
- A mutant that drops ``&& pop`` changes ``m_axis_tlast`` only while
  ``m_axis_tvalid`` is low. The testbench, which runs two-state with random
  initial values, does not check tlast in those cycles, so such a mutant would
  survive.
- ``tlast_value_q`` in the same module has a reset but also goes unknown after
  reset in both runs. It samples the input buffer's head on every cycle, but
  only a push reads it, so it reaches no output.
- If ``m_axis_tready`` is low while a beat is held at reset, the gate is closed
  on the first edge, so ``m_axis_tlast`` clears one edge after ``m_axis_tvalid``
  falls. This was seen in a unit run of the output assembler alone, and the
  interface document now states it.
