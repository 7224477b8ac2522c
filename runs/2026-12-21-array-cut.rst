Array cut in every sequencer state
==================================

The board can cut VDD_ARR at any time, with or without warning. A low
``pm_arr_pgood`` clears the clamp release and ``arr_alive`` flip-flops at once,
so every clamp on VDD closes before the sequencer has even seen the cut, and
the sequencer then goes to OFF. The array-off simulation so far covered an
array that never came up (``pm_arr_pgood`` low throughout). We extended it with
a cut in each of the seven sequencer states, on the final netlists of both
levels and on the RTL, and found no output, register or signal of the strip
that goes unknown with the tiles.

Bench
-----

``tb/array_cut_tb.sv`` runs the top's final netlist with the tile's final
netlist under all eight instances. Each tile instance is a wrapper that
``scripts/check_sim_models.py`` writes into the build folder. It passes the
netlist's outputs until the cut, and from then on drives every output unknown
(or 0 in the second run of each pair) and ignores what the netlist does. The
cut lowers ``pm_arr_pgood`` and switches the wrappers in the same instant,
0.2 ns after a falling edge of ``clk_core``. The RTL runs use the same bench and
a wrapper around the RTL tile.

Every run starts the same way. Both resets are released, BIST leaves all SRAM
words at 0 (a valid codeword), and one tile record is written through MEM_DATA0,
MEM_ADDR and MEM_CMD into word 2 of each SRAM. It makes each bottom tile send its
S input straight back out of its S port, so every lane returns one word per
beat. IRQ_ENABLE, THRESHOLD (3) and CTRL.RUN are written, and CMD.SET_MEM_VALID
follows (later for LOAD, see below). The state is then reached through the power
manager handshake. Cycles below count falling edges of ``clk_core`` from the
first at which the sequencer is seen in the state.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - how the cut is placed
   * - OFF
     - ``pm_arr_pgood`` high and no request, cut 40 cycles after the setup
   * - POWER_UP
     - ``pm_arr_on_req`` raised, cut 30 cycles into POWER_UP
   * - RESET
     - cut 8 cycles into RESET
   * - LOAD
     - MEM_VALID still clear on entry, set 20 cycles into LOAD, cut 40 cycles
       after that write completes, while the loaders send words
   * - RUN
     - beats in packets of eight with the sink always ready, cut after 150
       cycles of RUN
   * - DRAIN
     - 100 cycles of RUN with the sink ready in 30% of cycles, then
       ``pm_arr_on_req`` dropped, cut 4 cycles into DRAIN
   * - CLAMP
     - as DRAIN with the sink always ready, cut 1 cycle into CLAMP

After the cut the bench reads STATUS, IRQ_STATUS, DROPPED, SUSPECT, HEALTH0,
PAIR_ALARM and UNCHECKED, drops the request 50 cycles later, and runs 300
cycles in all. It prints the sequencer state at the cut and at the end from the
netlist's flip-flops ``\u_sequencer.state[2:0]$_SDFF_PP0_`` (scan flip-flops
with QN alone, read inverted), or from ``u_sequencer.state`` in RTL. From the
cut on, the netlist runs sample every output and all 5,200 registers of the
strip at each falling edge. The RTL runs dump every signal of the strip's
modules (all but the tiles and their clamps) and count a signal that is ever
unknown. As in the array-off run, only what is unknown with the tiles at x and
never with them at 0 counts, and the control outputs must stay known in both.

Command and result
------------------

``make sim-array-off CHECKS=build/h_cut/checks``, on ``build/tile/signoff_full``
and ``build/top/signoff_full``::

   CUT state_at_cut 4 RUN (state flip-flops 100) at cycle 3627, beats 52 in 40 out
   CUT state_at_end 0 OFF at cycle 3927, beats 52 in 43 out
   ARRAY CUT 0 of 111 output bits unknown after the cut, 0 of 7 control bits
   pass array_off_cut_run_unknown_registers 0 (exactly 0)
   pass array_off_cut_rtl_run_unknown_signals 0 (exactly 0)
   pass array_off_cut_states 7 (exactly 7)
   pass array_off_cut_rtl_states 7 (exactly 7)

All 61 limits passed. The tile bits column gives how many of the 264 S port,
status and scan output bits of the eight tile netlists were unknown just before
the cut. All are known in RUN, DRAIN and CLAMP, once the tiles have been reset
and loaded. The unreset
columns count what is unknown in both runs (data-path storage without a reset,
such as the lane FIFO entries and ``u_stream_out.window_q``).

.. list-table:: Netlist runs (RTL in the last two columns)
   :header-rows: 1
   :widths: 11 8 9 10 9 13 11 9 10 10

   * - state
     - code at cut
     - cycle of cut
     - beats in, out
     - tile bits unknown
     - outputs, registers, control unknown
     - unreset registers
     - state at end
     - RTL signals unknown
     - RTL unreset signals
   * - OFF
     - 0
     - 2,998
     - 0, 0
     - 264
     - 0, 0, 0
     - 2,414
     - 0
     - 0
     - 207
   * - POWER_UP
     - 1
     - 2,991
     - 0, 0
     - 264
     - 0, 0, 0
     - 2,414
     - 0
     - 0
     - 207
   * - RESET
     - 2
     - 3,033
     - 0, 0
     - 24
     - 0, 0, 0
     - 2,414
     - 0
     - 0
     - 207
   * - LOAD
     - 3
     - 3,101
     - 0, 0
     - 24
     - 0, 0, 0
     - 1,894
     - 0
     - 0
     - 168
   * - RUN
     - 4
     - 3,627
     - 52, 40
     - 0
     - 0, 0, 0
     - 240
     - 0
     - 0
     - 81
   * - DRAIN
     - 5
     - 3,584
     - 36, 19
     - 0
     - 0, 0, 0
     - 299
     - 0
     - 0
     - 81
   * - CLAMP
     - 6
     - 3,589
     - 36, 32
     - 0
     - 0, 0, 0
     - 294
     - 0
     - 0
     - 82

The RTL runs cut at the same cycles with the same beat counts. IRQ_STATUS read
after the cut shows CUT (bit 4) from RESET on, as the specification's Sequencer
section says (a cut is seen from RESET on, and POWER_UP simply returns to OFF).
It also shows BROKEN after RUN and DRAIN, DRAIN_DONE after DRAIN and CLAMP, and
LOAD_WAIT from the wait for MEM_VALID. DROPPED was 6 after RUN and 10 after DRAIN, and
SUSPECT 0x2A, 0x16 and 0x20 after RUN, DRAIN and CLAMP.

Wall time
---------

The whole target took 34 s (46 s in an earlier run on the same inputs), with
the two array-off runs first and then the 28 cut runs four at a time on one
thread each. Run alone, one after the other:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - runs
     - wall time, each
     - peak memory, each
   * - netlist, OFF to RESET and CLAMP
     - 2.1 to 4.4 s
     - 516 to 535 MiB
   * - netlist, LOAD, RUN and DRAIN
     - 2.3 to 5.4 s
     - 525 to 695 MiB
   * - RTL, all states
     - 0.6 to 2.7 s
     - 138 to 309 MiB

An earlier set of the same runs took up to 9.2 s each while the machine was
busier. Each run includes its own compile and BIST's 2,565 cycles, so a full
power-up for each state was cheap, and no run needed to reach several states.
``make check-selftest CHECKS=build/h_cut/checks`` took 5 min 11 s and gave
13 passed, 0 failed.

Bad input
---------

``tests/cases/late_clamp.py`` ties the asynchronous clear of the clamp release
flip-flop to the tie cell on its other pin. The release then clears only on the
clock edge after the sequencer has seen the cut, so the clamps stay open for a
few cycles of unknown tile outputs. The array-off run cannot see this, because
the release is never set there. From the self-test::

   build/h_cut/checks/cases/late_clamp/top.v: \u_sequencer.clamp_release$_DFFE_PN0P_ (DFFASRHQNx1_ASAP7_75t_SL) RESETN moved from net3998 to the tie of SETN
   FAIL array_off_cut_drain_unknown_outputs 9 (exactly 0)
   FAIL array_off_cut_run_unknown_outputs 10 (exactly 0)
   FAIL array_off_cut_drain_unknown_registers 643 (exactly 0)
   FAIL array_off_cut_run_unknown_registers 642 (exactly 0)
   FAIL array_off_cut_run_unknown_control 1 (exactly 0)
   pass late_clamp: sim-array-off failed on array_off_cut_run_unknown_registers 642 (good build: 0)

The leaks reach the return lane stages (520 bits), the tile status registers,
the health table's request registers, IRQ_STATUS, ``irq`` and ``ahb_hrdata``. The
cut in CLAMP passes, as it should, since the release is already clear there.
The existing ``leaking_tile`` case (a clamp taken out) now also fails the cut
runs in every state.

Not covered
-----------

- The sag before ``pm_arr_pgood`` falls. The tiles' outputs turn unknown at the
  same instant as power-good, whereas the rail may leave its tolerance up to
  235 ns earlier while the clamps are still open. The specification treats
  the results of that window as suspect rather than unknown.
- One cut point per state, at one phase of the clock. A glitch on
  ``pm_arr_pgood`` with the array still powered, and a power-up after the cut,
  were not run here.
- Cuts in ``test_mode`` and in scan shift.
- The contexts compute nothing. Only the bottom tiles' return path is
  configured, all sets are simplex, and no mismatch or demotion happens before
  the cut.
