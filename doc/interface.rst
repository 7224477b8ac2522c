====================
Wight-CGRA interface
====================

``wight_array`` is the block that chip integration sees, and ``wight_tile`` is
its hardened partition, placed eight times. This document gives what can be
seen at the ports of both levels and in the registers, with the formats of the
context words and the rules for contention and resets. Behaviour, sizes and
budgets are in the specification.

Bit 0 is the least significant bit. Signals are active high unless their name
ends in ``_n``. Cycles are ``clk_core`` cycles unless stated, and a step is a
cycle in which adv is high at the consumers. C is a column (0 to 3 from the
west), R a row (0 south, 1 north), t = 2C + R a tile index and e an element
index within a tile (0 to 5).


wight_array ports
=================

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 13 9 44

   * - port
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - 
     - core clock, 943 ps, enters at the northwest corner
   * - ``hclk``
     - in
     - 1
     - 
     - 
     - AHB-Lite clock, 2.5 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - 
     - core reset, asserted asynchronously, released through a synchronizer
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - 
     - AHB reset, asserted asynchronously, released through a synchronizer
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_core``
     - 
     - input beat, lane C in bits 16C+15 to 16C (two's complement)
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_core``
     - 
     - input beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_core``
     - 
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_core``
     - 0
     - input beat accepted on this edge. Falls asynchronously with
       ``rst_core_n``.
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk_core``
     - none
     - output beat, lane C in bits 16C+15 to 16C
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk_core``
     - 0
     - output beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_core``
     - 0
     - last beat of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk_core``
     - 
     - sink takes the output beat on this edge
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - 
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - 
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - 
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - 
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - 
     - transfer size, only 2 (32 bits) is served
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - 
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - 
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - 
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - 
     - previous transfer done on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - 1
     - transfer done (low for wait states, and for two ``hclk`` edges after
       ``hresetn`` rises)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - 0
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0
     - 0 OKAY, 1 ERROR
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - 0
     - interrupt, level, OR of the enabled causes
   * - ``pm_arr_pgood``
     - in
     - 1
     - asynchronous
     - 
     - VDD_ARR within tolerance
   * - ``pm_arr_on_req``
     - in
     - 1
     - asynchronous
     - 
     - power manager asks for the array on
   * - ``pm_arr_on_ack``
     - out
     - 1
     - ``clk_core``
     - 0
     - array running, from a register (the power manager synchronizes it)
   * - ``scan_en``
     - in
     - 1
     - both in shift
     - 
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - 
     - test mode, holds the tiles' clock gate open, clamps follow
       ``pm_arr_pgood``
   * - ``scan_in``
     - in
     - 8
     - both in shift
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both in shift
     - 0 in RTL
     - scan chain outputs (chains are stitched after placement)

The reset column gives an output's value while the logic that drives it is in
reset (``rst_core_n`` for ``clk_core`` ports, ``hresetn`` for ``hclk`` ports).
``m_axis_tdata`` has no reset and means nothing while ``m_axis_tvalid`` is low,
while every control output is known from reset on. The external delays, drivers
and loads of all ports are derived in the specification (Timing budgets).

The supply pins are VDD (always on, the top and the channel cells), VDD_ARR (the
tiles, cut by the board) and VSS, shared by both. Both rails are 0.7 V and are
described in UPF.

Stream interface
----------------

Both stream ports are AXI4-Stream without TKEEP, TSTRB, TID, TDEST or TUSER. A
beat is transferred on a rising ``clk_core`` edge at which TVALID and TREADY are
both high.

- ``s_axis_tready`` comes from a register, gated by the core reset. It is high
  while the sequencer is in RUN and the input buffer has room. While the input
  discards the rest of a broken packet it is high in every cycle in RUN, and in
  every second cycle outside RUN, so that no beat after the packet's tlast is
  taken (the specification, broken packets).
- ``m_axis_tvalid``, ``m_axis_tdata`` and ``m_axis_tlast`` come from the output
  register. Once ``m_axis_tvalid`` is high, the beat holds until it is taken,
  also across an abort or a cut. Only a core reset drops ``m_axis_tvalid``
  without a transfer.
- Each committed beat gives one output beat, in order, with the tlast of its
  input beat. Output lane C is the data of the word returned by column C.
- A broken packet ends with a closing beat (data 0, tlast 1). Its discarded
  beats give no output beat and are counted in DROPPED.

AHB-Lite interface
------------------

The slave samples a transfer in its address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY and do nothing. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so
each NONSEQ or SEQ transfer is a single access.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - access
     - response
   * - ID or HSTATUS
     - OKAY with zero wait states
   * - a register in the ``clk_core`` domain
     - OKAY after wait states for the handshake (about five to eight ``hclk``
       cycles, estimate). A MEM_CMD write completes after the SRAM access.
   * - write to a read-only register, or to unused bits
     - ignored, OKAY
   * - read of CMD, of MEM_CMD while BIST is idle, or of unused bits
     - reads 0
   * - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0
     - ERROR
   * - an address that is not in the register map
     - ERROR
   * - a ``clk_core`` register while HSTATUS.core_ready is 0
     - ERROR
   * - a ``clk_core`` register when the core reset arrives before the core has
       acknowledged the access
     - ERROR
   * - a read or write of MEM_CMD while BIST runs
     - ERROR, and no SRAM access is made
   * - a transfer whose address phase ends on the first or second ``hclk`` edge
       after ``hresetn`` rises
     - ERROR

ERROR is the two-cycle AHB-Lite response: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. For the two ``hclk`` edges after
``hresetn`` rises, the slave's reset synchronizer still holds it and
``ahb_hreadyout`` is low, which stretches any address phase that waits on it.
An address phase that ends anyway, on the HREADY of another slave, is recorded
by two flip-flops without reset and refused with ERROR. A transfer whose
address phase ends on the third edge or later is served normally. Errors are decided in the ``hclk`` domain
from the address, size, HSTATUS.core_ready and the reset synchronizer, except
the MEM_CMD error during BIST, which the core returns with its acknowledgement.

Power-manager interface
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - what follows
   * - ``pm_arr_on_req`` and ``pm_arr_pgood`` high
     - the sequencer powers the array up and raises ``pm_arr_on_ack`` one cycle
       after it enters RUN, 520 or 521 cycles later, of which LOAD takes 436
       (the specification, Sequencer). It takes longer while MEM_VALID is clear
       or BIST runs, and while AHB memory accesses hold the SRAMs.
   * - ``pm_arr_on_req`` falls
     - orderly power-down: DRAIN, CLAMP, OFF. ``pm_arr_on_ack`` falls one cycle
       after OFF is entered, at most about 4,104 cycles later. Pending
       CMD.LOADs are dropped. Up to 17 beats (18 with the skid register) may
       still wait for the sink, and they leave normally.
   * - ``pm_arr_pgood`` falls, at any time
     - clamps set at once, a cut is handled, and ``pm_arr_on_ack`` falls in OFF

The power manager holds ``pm_arr_on_req`` low until ``pm_arr_on_ack`` falls,
and may cut VDD_ARR in an orderly power-down only after that. It must drop
``pm_arr_pgood`` within 235 ns of VDD_ARR leaving its tolerance. A pulse on
``pm_arr_on_req`` shorter than three cycles may be missed, while a low pulse on
``pm_arr_pgood`` that meets the minimum clear pulse of a flip-flop is caught.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - chain
     - contents
   * - 0 to 3
     - tile chain k through ``u_tile_0_0``, ``u_tile_0_1``, ``u_tile_1_1``,
       ``u_tile_1_0``, ``u_tile_2_0``, ``u_tile_2_1``, ``u_tile_3_1``,
       ``u_tile_3_0``, each tile's ``scan_out[k]`` passing a clamp
   * - 4 to 6
     - the strip's ``clk_core`` flip-flops
   * - 7
     - the ``hclk`` flip-flops

In RTL the strip chains' ``scan_out`` bits are tied to 0, and the tile chains are
wired through the tiles and clamps.


wight_tile ports
================

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 9 55

   * - port
     - dir
     - width
     - reset
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - clock, pin at the centre of the south edge
   * - ``rst_n``
     - in
     - 1
     - 
     - synchronous reset from the sequencer, resets all but the context
       flip-flops
   * - ``nb_n_in``, ``nb_e_in``, ``nb_s_in``, ``nb_w_in``
     - in
     - 17 each
     - 
     - neighbour link words, taken into the port input registers on a step
   * - ``nb_n_out``, ``nb_e_out``, ``nb_s_out``, ``nb_w_out``
     - out
     - 17 each
     - 0
     - port output registers
   * - ``cfg_valid``
     - in
     - 1
     - 
     - cfg beat present
   * - ``cfg_addr``
     - in
     - 7
     - 
     - {ctx[2:0], part[1:0], beat[1:0]}
   * - ``cfg_data``
     - in
     - 32
     - 
     - cfg beat data
   * - ``ctl_adv``
     - in
     - 1
     - 
     - advance enable
   * - ``ctl_ctx_sel``
     - in
     - 3
     - 
     - active context
   * - ``ctl_dem_mask``
     - in
     - 6
     - 
     - bit e set: Ee is demoted
   * - ``ctl_threshold``
     - in
     - 4
     - 
     - tracker threshold, 0 turns the comparisons off
   * - ``st_dup_mismatch``
     - out
     - 1
     - 0
     - pulse, a mismatch in the previous cycle
   * - ``st_outvote``
     - out
     - 6
     - 0
     - pulse, bit e: Ee was outvoted in the previous cycle
   * - ``st_demote_req``
     - out
     - 6
     - 0
     - level, bit e: the count of Ee is at or above the threshold
   * - ``st_pair_alarm``
     - out
     - 3
     - 0
     - level, bit p: the count of pair p ({E0,E1}, {E2,E3}, {E4,E5}) is at or
       above the threshold
   * - ``st_set_lost``
     - out
     - 1
     - 0
     - level, an enabled element of the active context has no healthy member
       left in its set
   * - ``st_unchecked``
     - out
     - 1
     - 0
     - level, an enabled element of the active context is in a duplex or
       triplex set with one healthy member
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - scan shift enable (test enable of all clock gates), test mode
   * - ``scan_in``
     - in
     - 4
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - 0 in RTL
     - scan chain outputs, stitched after placement

All ports are on ``clk_core``. All outputs come straight from registers. A tile
has 118 pins on its south edge (the S port and all pins that go to the top) and
34 on each of the other edges.

Timing at the tile pins
-----------------------

Take cycle k as the cycle in which a value is at the tile's pins.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - input
     - effect
   * - ``ctl_adv`` high in cycle k
     - the tile's adv is high in cycle k+1, and the data-path registers move at
       the end of cycle k+1
   * - ``nb_*_in`` in cycle k
     - taken into the port input register at the end of k when the tile's adv
       is high in k
   * - cfg beat in cycle k
     - registered at the end of k and written into the record at the end of
       k+1. A write to an active record is used by the data path from cycle
       k+3, because the tile registers the selected records.
   * - DATAPATH_CLEAR in cycle k
     - all data-path registers, the port registers and the pulse registers hold
       0 from cycle k+3, whatever adv is. The command is decoded in k+1 and
       registered once more before it reaches the data path.
   * - TRACKER_CLEAR in cycle k
     - the named counts are 0 from cycle k+2 (1 if the same count is
       incremented in that cycle). In triplex, a named element with a donor
       is repaired in its first three steps from cycle k+1 on (see below).
   * - ``ctl_ctx_sel`` in cycle k
     - picks the active records from cycle k+2, because the tile registers
       them, and the voters take the new mode from k+3. The top keeps it stable
       for at least four cycles before the next step.
   * - ``ctl_dem_mask`` in cycle k
     - used by the tracker from cycle k+1 and by the voters from cycle k+2,
       because the switch registers each set's health once more
   * - ``ctl_threshold`` in cycle k
     - used by the tracker from cycle k+1
   * - ``rst_n`` low in cycle k
     - the control and cfg input registers are reset at the end of k, and the
       data path, the port registers and the tracker at the end of k+1, from
       the tile's own registered copy of the reset. The outputs in cycle k+1
       are still those of normal operation, including a step at the end of k,
       and are 0 from k+2. cfg beats and ``ctl_*`` inputs are not taken while
       ``rst_n`` is low, and a cfg beat in the first cycle with ``rst_n`` high
       is taken.

A checked slot in cycle k (the tile's adv high in k) shows on ``st_outvote`` and
``st_dup_mismatch`` in cycle k+1. ``st_demote_req`` and ``st_pair_alarm`` follow
the counts one cycle later. ``st_set_lost`` and ``st_unchecked`` follow the
records and mask in use one cycle later. For an input at the pins in cycle j,
they change in cycle j+2 for ``ctl_dem_mask``, j+3 for ``ctl_ctx_sel`` and j+4
for a cfg beat that writes an active record.

Accumulator repair
------------------

The accumulator repair is specified in the specification's Demotion section.
Take cycle k as the cycle of the TRACKER_CLEAR beat at the pins, and E as an
element named in ``cfg_data[5:0]``. The repair starts in cycle k+1 when the
active context is in triplex mode and one of E's two partners in its set
({E0,E1,E2} or {E3,E4,E5}) is a donor, which means that it

- is not demoted in the mask registered in the tile (``ctl_dem_mask`` of cycle
  k or earlier),
- is not named in the same beat, and
- is not in a repair of its own.

The repair covers the first three steps (cycles with the tile's adv high, or
the DATAPATH_CLEAR cycle) from cycle k+1 on, k+1 included. In each of them:

- E's accumulator takes the value that its donor's accumulator takes at the
  end of the same step. The donor is the lower-indexed partner when that one is
  a donor in the step, and otherwise the other partner. In a step in which
  neither is a donor, E keeps its own value and the next bullet does not apply.
- A checked slot of that step that outvotes E still shows on ``st_outvote``
  one cycle later, but does not step E's count.

Nothing else changes at the ports. The voted words are unchanged (E's results
are outvoted until the repair has reached them), and from the fourth step on
the results of a healthy E equal its donor's. The records of the active context
must be written by beats at least two cycles before the TRACKER_CLEAR beat,
which every strike reload meets. A TRACKER_CLEAR in duplex or simplex mode, or
one that names every member of a set, repairs nothing in that set.


Formats
=======

Link word
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 16
     - valid
   * - 15:0
     - data, two's complement

All data registers of a tile (operands, forward, result and port registers) hold
link words.

Switch sources and outputs
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - source
     - register
   * - 0 to 5
     - result of E0 to E5
   * - 6 to 11
     - forward of E0 to E5
   * - 12
     - N port input register
   * - 13
     - E port input register
   * - 14
     - S port input register
   * - 15
     - W port input register

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - output
     - destination
     - select
   * - 2e
     - ``op_a`` of Ee
     - ``sel_a`` of Ee
   * - 2e+1
     - ``op_b`` of Ee
     - ``sel_b`` of Ee
   * - 12 to 15
     - N, E, S and W port output registers
     - ``sel_n``, ``sel_e``, ``sel_s``, ``sel_w`` of the tile record

Element record
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 3:0
     - ``op``
     - operation code
   * - 19:4
     - ``coef``
     - coefficient C, signed 16 bits
   * - 24:20
     - ``shift``
     - shift s, 0 to 31
   * - 25
     - ``round``
     - round before the shift
   * - 29:26
     - ``sel_a``
     - source of ``op_a``
   * - 33:30
     - ``sel_b``
     - source of ``op_b``
   * - 34
     - ``b_zero``
     - ``op_b`` takes 0 instead of its source
   * - 35
     - ``en``
     - element in use (affects only ``st_set_lost`` and ``st_unchecked``)

A, B and C are signed 16-bit values, products are signed 32 bits sign-extended
to 40, rnd is 2^(s-1) when ``round`` is set and s is not 0 (else 0), sat16
clamps to -32768 to 32767, and >>> is an arithmetic shift. Sums wrap modulo
2^40 before the shift, which 16-bit data cannot reach with s up to 23.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - code
     - name
     - result data (16 bits)
   * - 0
     - NOP
     - 0, valid bit 0
   * - 1
     - PASS
     - A
   * - 2
     - ADD
     - A + B, wrapping
   * - 3
     - SUB
     - A - B, wrapping
   * - 4
     - AND
     - A & B
   * - 5
     - OR
     - A | B
   * - 6
     - XOR
     - A ^ B
   * - 7
     - MAX
     - signed maximum of A and B
   * - 8
     - MIN
     - signed minimum of A and B
   * - 9
     - MULADD
     - sat16(((sext40(B) << s) + A*C + rnd) >>> s), the FIR tap
       B + round(A*C / 2^s)
   * - 10
     - MULACC
     - acc' = acc + A*C, result sat16((acc' + rnd) >>> s). An invalid slot
       gives the same result and leaves acc' = 0.
   * - 11
     - MUL
     - sat16((A*B + rnd) >>> s)
   * - 12 to 15
     - reserved
     - as NOP

For example, MULADD with A = 1000, B = -5, C = 16384, s = 14 and ``round`` set
gives -5 + round(1000 x 16384 / 16384) = 995.

Tile record
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 1:0
     - ``mode``
     - 0 simplex, 1 duplex, 2 triplex, 3 as simplex
   * - 5:2
     - ``sel_n``
     - source of the N port output
   * - 6
     - ``en_n``
     - N port output enabled (else it drives 0)
   * - 10:7
     - ``sel_e``
     - source of the E port output
   * - 11
     - ``en_e``
     - E port output enabled
   * - 15:12
     - ``sel_s``
     - source of the S port output
   * - 16
     - ``en_s``
     - S port output enabled
   * - 20:17
     - ``sel_w``
     - source of the W port output
   * - 21
     - ``en_w``
     - W port output enabled

Context word and cfg addresses
------------------------------

The records of one tile and one context fill three 120-bit context words, which
are the data of three SRAM words:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - part
     - bits
   * - 0
     - 35:0 E0 record, 71:36 E1, 107:72 E2, 119:108 zero
   * - 1
     - 35:0 E3 record, 71:36 E4, 107:72 E5, 119:108 zero
   * - 2
     - 21:0 tile record, 119:22 zero
   * - 3
     - not a context word, selects a command on the cfg port

``cfg_addr`` is {ctx[2:0], part[1:0], beat[1:0]}, that is ctx x 16 + part x 4 +
beat. A cfg beat with part 0 to 2 writes ``cfg_data`` into bits 32 x beat + 31
to 32 x beat of that part of context ctx. Beat 3 carries bits 119:96 in
``cfg_data[23:0]`` and ignores ``cfg_data[31:24]``. Beats for contexts at or above
``NUM_CONTEXTS`` are ignored. The loader sends the four beats of a word in four
consecutive cycles, beat 0 first. For example, beat 2 of part 1 of context 3 has
``cfg_addr`` = 0x36 and writes bits 95:64 of the E3 to E5 word.

Part 3 carries commands, whatever ctx is:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - beat
     - command
     - effect
   * - 0
     - TRACKER_CLEAR
     - ``cfg_data[5:0]`` clear the counts of E0 to E5, ``cfg_data[8:6]`` clear
       the counts of pairs 0 to 2. In triplex, named elements with a donor are
       repaired (see Accumulator repair).
   * - 1
     - DATAPATH_CLEAR
     - ``op_a``, ``op_b``, forward, stage 1, accumulator, result and all port
       registers become 0, whatever adv is, and the outvote and mismatch pulse
       registers clear. Tracker counts are kept.
   * - 2, 3
     - none
     - no effect


Context memory
==============

SRAM word
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 119:0
     - data d[119:0], a context word or free data
   * - 126:120
     - Hamming check bits p[6:0] (bit 120 + i is p_i)
   * - 127
     - overall parity, the XOR of d[119:0] and p[6:0]

The code is SEC-DED over codeword positions 1 to 127. Check bit p_i sits at
position 2^i, and the data bits fill the other positions in increasing order:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - data bits
     - positions
   * - d[0]
     - 3
   * - d[3:1]
     - 7 to 5
   * - d[10:4]
     - 15 to 9
   * - d[25:11]
     - 31 to 17
   * - d[56:26]
     - 63 to 33
   * - d[119:57]
     - 127 to 65

p_i is the XOR of the data bits whose position has bit i set. On a read, the
syndrome is the XOR of the positions of all set bits among d and p (each check
bit at its own position), and the parity error is the XOR of all 128 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - syndrome
     - parity error
     - outcome
   * - 0
     - 0
     - clean
   * - 0
     - 1
     - single error in bit 127, corrected
   * - not 0
     - 1
     - single error at the position given by the syndrome, corrected
   * - not 0
     - 0
     - uncorrectable

Both the all-zero and the all-one words are valid codewords. As examples, data
0x1 encodes as 0x8300_0000_0000_0000_0000_0000_0000_0001, and data 0x1234 as
0x1900_0000_0000_0000_0000_0000_0000_1234. Flipping data bit 5 of the second
word gives syndrome 10 (the position of d[5]) with a parity error.

SRAM address map
----------------

SRAM C (``u_ctx_mem_C``) serves the two tiles of column C.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - word
     - contents
   * - R x 32 + ctx x 4 + part
     - part 0, 1 or 2 of context ctx of tile (C,R), for part 0 to 2
   * - R x 32 + ctx x 4 + 3
     - unused by the loader
   * - 64 to 255
     - free for software

So the context region is words 0 to 63, address bit 5 is the row, bits 4:2 the
context and bits 1:0 the part. For example, part 1 of context 3 of
``u_tile_2_1`` is word 32 + 12 + 1 = 45 (0x2D) of SRAM 2.


Registers
=========

Register map
------------

Addresses are byte addresses on ``ahb_haddr``. Access types are RO (read only),
RW, W1C (write one to clear) and WO (write only). ID and HSTATUS are in the
``hclk`` domain, and all others in the ``clk_core`` domain. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 16 42

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5747_0100
     - block identifier
   * - 0x004
     - HSTATUS
     - RO
     - 0
     - [0] core_ready
   * - 0x010
     - CTRL
     - RW
     - 0
     - [0] RUN, [1] SCRUB, [2] REWRITE
   * - 0x014
     - CMD
     - WO
     - 
     - commands, see below
   * - 0x018
     - THRESHOLD
     - RW
     - 0
     - [3:0] tracker threshold
   * - 0x01C
     - STATUS
     - RO
     - 0
     - state and flags, see below
   * - 0x020
     - IRQ_STATUS
     - W1C
     - 0
     - [9:0] interrupt causes
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - [9:0] cause enables
   * - 0x028
     - DROPPED
     - RO
     - 0
     - discarded beats
   * - 0x02C
     - BROKEN
     - RO
     - 0
     - broken packets
   * - 0x030
     - SUSPECT
     - RO
     - 0
     - suspect beats
   * - 0x034
     - ECC_CORR
     - RO
     - 0
     - corrected words (loaders and scrubbers)
   * - 0x038
     - ECC_UNCORR
     - RO
     - 0
     - uncorrectable words (loaders and scrubbers)
   * - 0x03C
     - HEALTH0
     - RO
     - 0
     - demotion bits of elements 31 to 0
   * - 0x040
     - HEALTH1
     - RO
     - 0
     - [15:0] demotion bits of elements 47 to 32
   * - 0x044
     - PAIR_ALARM
     - RO
     - 0
     - [23:0] pair alarms, bit 3t + p for pair p of tile t
   * - 0x048
     - UNCHECKED
     - RO
     - 0
     - [7:0] ``st_unchecked`` of tile t at bit t, [15:8] ``st_set_lost`` of
       tile t at bit 8 + t
   * - 0x04C
     - BIST_STATUS
     - RO
     - 0
     - [0] done, cleared when BIST_START is accepted, [7:4] fail bit of SRAM C
       at bit 4 + C, [15:8] 0 (the half
       map of ``wight_array_w64``)
   * - 0x050
     - STRIKES0
     - RO
     - 0
     - strike bits of elements 31 to 0
   * - 0x054
     - STRIKES1
     - RO
     - 0
     - [15:0] strike bits of elements 47 to 32
   * - 0x060
     - MEM_ADDR
     - RW
     - 0
     - [7:0] word, [9:8] SRAM
   * - 0x064
     - MEM_CMD
     - WO
     - 
     - [0] READ, [1] WRITE, [2] RAW
   * - 0x068
     - MEM_STATUS
     - RO
     - 0
     - [0] corrected, [1] uncorrectable (last ECC read)
   * - 0x070
     - MEM_DATA0
     - RW
     - 0
     - bits 31:0 of the word buffer
   * - 0x074
     - MEM_DATA1
     - RW
     - 0
     - bits 63:32
   * - 0x078
     - MEM_DATA2
     - RW
     - 0
     - bits 95:64
   * - 0x07C
     - MEM_DATA3
     - RW
     - 0
     - bits 127:96 ([23:0] data 119:96, [30:24] p[6:0], [31] parity)

Element bits in HEALTH, STRIKES and similar registers use the element index
6t + e. For example, E3 of ``u_tile_2_1`` (t = 5) is element 33, bit 1 of
HEALTH1. HEALTH0 and HEALTH1 read the majority of the three copies. PAIR_ALARM
and UNCHECKED show the tiles' status through the clamps, so they read 0 while
the array is clamped.

DROPPED, BROKEN, SUSPECT, ECC_CORR and ECC_UNCORR are 32-bit counters that
saturate at 0xFFFF_FFFF. COUNTERS_CLEAR sets them to the number of events in
the same cycle, so no event is lost to a clear.

HSTATUS
~~~~~~~

core_ready is 0 while the core domain is in reset and rises 16 cycles after the
core reset is released, as seen through a synchronizer in ``hclk``.

CTRL
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - bit
     - field
     - meaning
   * - 0
     - RUN
     - commit input beats. Clearing it freezes the array between beats, without
       a flush. Flushes go on while it is clear.
   * - 1
     - SCRUB
     - scrubbers on
   * - 2
     - REWRITE
     - background rewrite of the active contexts on

THRESHOLD
~~~~~~~~~

THRESHOLD drives ``ctl_threshold`` of all tiles in LOAD, RUN and DRAIN. 0 turns
off demotion requests and pair alarms.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - meaning
   * - 2:0
     - state
     - sequencer state: OFF 0, POWER_UP 1, RESET 2, LOAD 3, RUN 4, DRAIN 5,
       CLAMP 6
   * - 3
     - STOPPED
     - the stream is stopped by a mismatch, a lost set, or an uncorrectable word
       in a load of the active context, until an abort completes or the array
       goes off
   * - 4
     - MEM_VALID
     - software has declared the SRAM contents valid
   * - 5
     - ACTIVE_DIRTY
     - the dirty flag of the active context
   * - 6
     - BIST_BUSY
     - BIST running
   * - 7
     - LOAD_BUSY
     - a load other than a background rewrite is pending or running (LOAD state,
       CMD.LOAD, abort reload, strike reload)
   * - 10:8
     - active ctx
     - the context the tiles run
   * - 11
     - BIST_REFUSED
     - the last BIST_START was refused (cleared by one that is accepted)
   * - 12
     - DISCARDING
     - the input is discarding the rest of a broken packet

CMD
~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - bits
     - field
     - meaning
   * - 0
     - ABORT
     - clear the array, reload the active context, resume
   * - 1
     - FLUSH
     - flush the array
   * - 2
     - HEALTH_CLEAR
     - clear the health table, strike bits and pending requests
   * - 3
     - BIST_START
     - start BIST
   * - 4
     - SWITCH
     - switch to context ctx
   * - 5
     - LOAD
     - load context ctx into the tiles in the mask
   * - 6
     - SET_MEM_VALID
     - set MEM_VALID
   * - 7
     - LOAD_RETRY
     - restart the LOAD state's load after an uncorrectable word
   * - 8
     - COUNTERS_CLEAR
     - clear DROPPED, BROKEN, SUSPECT, ECC_CORR and ECC_UNCORR
   * - 18:16
     - ctx
     - context for SWITCH and LOAD
   * - 31:24
     - tile mask
     - for LOAD, bit t selects tile t

A write with several command bits set acts like separate writes in ascending
bit order, in one cycle. A SWITCH or LOAD that names a context at or above
``NUM_CONTEXTS`` is ignored.

.. list-table:: Effect of each command by sequencer state
   :header-rows: 1
   :widths: 13 15 12 30 18 12

   * - command
     - OFF, POWER_UP, RESET
     - LOAD
     - RUN
     - DRAIN
     - CLAMP
   * - ABORT
     - ignored
     - ignored
     - abort (the specification), whether stopped or not
     - ends DRAIN at once, discarding and counting the tiles and lane stages,
       without a reload
     - ignored
   * - FLUSH
     - ignored
     - ignored
     - flush, breaking an open packet. Ignored while STOPPED.
     - ignored
     - ignored
   * - HEALTH_CLEAR
     - clears
     - clears
     - clears, and sends TRACKER_CLEAR of all counts to all tiles
     - clears
     - clears
   * - BIST_START
     - starts, also with CTRL.RUN set
     - refused
     - starts if the stream is idle (below), else refused
     - refused
     - refused
   * - SWITCH
     - at once
     - at once
     - at the next packet boundary, after the flush and any load in progress.
       While STOPPED, once an abort has cleared it.
     - when DRAIN ends
     - at once
   * - LOAD
     - ignored
     - ignored
     - loads, flushed if ctx is active
     - ignored
     - ignored
   * - SET_MEM_VALID
     - sets
     - sets
     - sets
     - sets
     - sets
   * - LOAD_RETRY
     - ignored
     - restarts a load stopped on an uncorrectable word, else ignored
     - ignored
     - ignored
     - ignored
   * - COUNTERS_CLEAR
     - clears
     - clears
     - clears
     - clears
     - clears

Further rules:

- HEALTH_CLEAR also restarts the hold-off of every pending request.
- In RUN, BIST_START is accepted only when CTRL.RUN is 0, no packet is open, no
  committed beat is in the array, STOPPED is clear, no switch, flush or abort is
  pending, and LOAD_BUSY is 0.
- BIST_START while BIST is already running is refused.
- SET_MEM_VALID is ignored while BIST runs.
- A SWITCH replaces a switch that is still pending. A SWITCH to the context that
  is already active cancels a pending switch and otherwise does nothing. A
  switch clears no dirty flag.
- A LOAD written while another CMD.LOAD is pending or running is ignored. A load
  waits while MEM_VALID is clear, and LOAD_BUSY stays set meanwhile.
- A LOAD of an inactive context runs while the stream goes on. It is served
  after every other load and is not started while an abort is pending. A LOAD
  of the active context runs like a switch: at the next packet boundary, after
  the flush and a DATAPATH_CLEAR of all tiles, and then the stream resumes four
  cycles after the load. An uncorrectable word in such a flushed load sets
  STOPPED.
- CMD.LOADs still pending when the array goes off, in a cut or an orderly
  power-down, are dropped.

MEM_ADDR, MEM_CMD, MEM_STATUS and MEM_DATA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

MEM_CMD acts on the word that MEM_ADDR names, with MEM_DATA0 to MEM_DATA3 as a
128-bit buffer. The write to MEM_CMD completes after the SRAM access, so a read
of MEM_DATA that follows sees the result.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - command
     - effect
   * - READ
     - MEM_DATA[119:0] takes the corrected data and MEM_DATA[127:120] the check
       bits computed from it. MEM_STATUS records corrected or uncorrectable. On
       an uncorrectable word MEM_DATA takes the raw word.
   * - READ with RAW
     - MEM_DATA takes the raw word. MEM_STATUS is unchanged.
   * - WRITE
     - writes MEM_DATA[119:0] with its check bits computed
   * - WRITE with RAW
     - writes MEM_DATA[127:0] as it is
   * - READ and WRITE
     - the write only
   * - neither
     - nothing

AHB reads write nothing back and do not count in ECC_CORR or ECC_UNCORR. A
write, with ECC or raw, to part 0, 1 or 2 of a context sets the dirty flag of
that context when it reaches the SRAM (the specification, memory-valid and dirty flags).
While BIST runs, every access to MEM_CMD, reads included, answers ERROR and
makes no SRAM access. Raw writes are how the
testbench plants single- and double-bit errors.

The SRAMs power up with undefined contents, and a core reset keeps whatever they
hold. The LOAD state loads every context, written or not, and the scrubber reads
every word, so software must run BIST, or write all 256 words of each SRAM,
before the first SET_MEM_VALID after power-up. Without that, a load meets
uncorrectable words in the contexts that were never written and stops in LOAD,
and the scrubber counts and rewrites words that no context uses.

Interrupts
----------

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - bit
     - cause
     - kind
     - set when
   * - 0
     - MISMATCH
     - event
     - ``st_dup_mismatch`` of any tile in RUN or DRAIN
   * - 1
     - SET_LOST
     - level
     - any ``st_set_lost`` is high
   * - 2
     - PAIR_ALARM
     - level
     - any ``st_pair_alarm`` is high
   * - 3
     - ECC_UNCORR
     - event
     - a load, rewrite or scrub finds an uncorrectable word
   * - 4
     - CUT
     - event
     - a cut is seen
   * - 5
     - DRAIN_DONE
     - event
     - the sequencer leaves DRAIN
   * - 6
     - BIST_DONE
     - event
     - BIST finishes
   * - 7
     - LOAD_WAIT
     - level
     - the sequencer waits in LOAD for MEM_VALID
   * - 8
     - DEMOTED
     - event
     - the health table demotes an element
   * - 9
     - BROKEN
     - event
     - a packet is broken (for FLUSH, when its closing beat is requested)

A cause is recorded in IRQ_STATUS whether or not it is enabled. Writing 1 clears
a bit, and a level cause sets it again in the next cycle while its condition
holds. When an event and a clear of the same bit meet in one cycle, the bit stays
set. ``irq`` is the OR of IRQ_STATUS and IRQ_ENABLE, passed through a
synchronizer and a register in ``hclk``, so it follows the core two or three
``hclk`` cycles later. The top acts on tile status only in RUN and DRAIN, and
the clamps hold it at 0 in the other states.


Contention
==========

Each case below is a pair of requests that can meet on one address or resource,
with its outcome or the statement that the order is free.

One SRAM word
-------------

Each SRAM serves one request per cycle in the order BIST, AHB, loader,
scrubber.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - AHB write and scrubber
     - the scrubber holds its SRAM from its read to its write-back (or to its
       decision not to write). An AHB request waits, and its write lands after
       the write-back.
   * - AHB write and loader read
     - the order is free. A same-cycle request goes to AHB, and the loader then
       reads the new word. A load that read the word first sent the old one, and
       the write sets the context's dirty flag either way.
   * - AHB read and any other
     - the order is free. AHB sees the word as it stands at its grant.
   * - loader and scrubber
     - a same-cycle request goes to the loader. During a scrubber hold the
       loader waits and reads the written-back word. Either way it gets the
       corrected data.
   * - BIST and any other
     - BIST starts once the scrubber's hold and any loader word in progress have
       ended, then holds all four SRAMs until done. MEM_CMD gets ERROR, loads
       wait for MEM_VALID, and the scrubbers pause.
   * - two AHB accesses
     - serialized by the bus

Loads, switches, flushes and aborts
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - load and switch to the same context
     - the switch waits for the loaders, so the tiles never run a context that
       is still being written. A LOAD written before a SWITCH finishes first. A
       LOAD of the new context written after a switch has taken effect runs
       flushed, as the context is active.
   * - load of the active context and a pending switch
     - at the packet boundary the load runs first and the switch follows.
   * - abort and a load in progress
     - the abort waits until the load in progress has finished, then clears and
       reloads. Loads that have not started run after the abort's reload.
   * - abort and a cut
     - the cut wins. The abort is dropped, and beats and packets are counted once,
       by the cut.
   * - abort and a mismatch arriving during it
     - the mismatch is recorded in IRQ_STATUS, and the abort's clear and reload
       cover it. A lost set that remains after the abort stops the stream again.
   * - flush and a mismatch
     - the flush stops with the stream, and the abort that follows ends it.
   * - switch, load or flush and a cut
     - a pending switch takes effect at the cut. Loads, flushes and flushed
       loads in progress are cancelled, pending CMD.LOADs are dropped, and the
       LOAD state reloads all contexts after power returns.
   * - DRAIN and a mismatch
     - DRAIN ends at once with the discard, without a reload.
   * - an abort in progress and DRAIN
     - the abort skips its reload.
   * - CTRL.RUN cleared during a packet
     - commits stop between beats and the packet stays open. Flushes in progress
       go on.

Health table and tracker
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - demotion and HEALTH_CLEAR in one cycle
     - the clear wins. The element stays healthy, its strike bit is clear, and
       its request, if still high, starts its hold-off again.
   * - demotion request and a cut
     - the cut drops the request, also in the cycle in which it would commit.
   * - requests of several elements
     - served one at a time in ascending element index, the hold-off of each
       starting when the one before has been served
   * - strike reload and a dirty active context
     - the strike waits until the flag clears. The element stays outvoted
       meanwhile, which the vote masks.
   * - TRACKER_CLEAR and an increment of the same count
     - the clear wins and the count ends at 0
   * - TRACKER_CLEAR naming several members of one triplex set
     - no named member is a donor. A named member is repaired only from the
       set's member that is not named, and the beat naming all three repairs
       none.
   * - TRACKER_CLEAR of an element while a partner is in a repair
     - the partner in its repair is no donor, so the element takes the third
       member as donor, or is not repaired if that one is no donor either.
   * - TRACKER_CLEAR of an element already in a repair
     - the repair starts again with three steps if the element has a donor,
       and otherwise goes on with the steps it has left.
   * - demotion of E's donor during E's repair
     - from the cycle after the new mask is at the tile's pins, the other
       partner is the donor if it qualifies, and otherwise E's remaining steps
       are ordinary steps.

Registers and counters
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - W1C and a new event of the same cause
     - the bit stays set
   * - COUNTERS_CLEAR and an increment
     - the counter ends at the increment
   * - a set and a clear of one dirty flag
     - the flag stays set
   * - THRESHOLD, CTRL or IRQ_ENABLE written while events occur
     - the order is free. The new value acts from the cycle after the write
       reaches the core (for THRESHOLD, two more cycles to reach the tiles).


Resets
======

A reset of one clock domain leaves the other running. No port accepts a transfer
while the logic behind it is in reset: ``s_axis_tready`` is low during the core
reset, the AHB slave answers ERROR for anything that needs a domain in reset,
and the tiles take no cfg beat while ``rst_n`` is low.

Core reset alone
----------------

While ``rst_core_n`` is low:

- ``s_axis_tready`` is low from the moment the reset arrives, so no beat is taken
  on the edge at which it arrives.
- ``m_axis_tvalid`` falls at the first ``clk_core`` edge. A transfer on that edge
  is a normal transfer of the presented beat. ``m_axis_tlast`` is 0 from the
  next edge on, because the output register's clock is gated while a beat waits
  for ``m_axis_tready``. Beats in the input buffer, the array, the lane FIFOs and the output
  register are lost and not counted.
- The sequencer goes to OFF: ``clamp_release`` and ``arr_alive`` clear at the
  first ``clk_core`` edge, the tiles' clock is gated, their inputs are parked and
  ``rst_n`` is low. VDD_ARR is not touched. ``pm_arr_on_ack`` is 0.
- All ``clk_core`` registers take their reset values, including the health
  table, strike bits and MEM_VALID. The SRAM contents are kept, and a word being
  written as the reset arrives holds either its old or its new value.
- AHB accesses to ``clk_core`` registers get ERROR. ID and HSTATUS stay readable.
  An access in flight ends OKAY if the core's acknowledgement reached the
  ``hclk`` side before the reset, and ERROR otherwise. After such an ERROR a
  MEM_CMD write may or may not have reached the SRAM.
- ``irq`` falls two or three ``hclk`` cycles after the reset arrives.

After the release, the sequencer starts from OFF and powers the array up again
if ``pm_arr_on_req`` and ``pm_arr_pgood`` are high. It then waits in LOAD, with
the LOAD_WAIT cause, until software sets MEM_VALID.

AHB reset alone
---------------

While ``hresetn`` is low, the AHB slave and the ``hclk`` side of the bridge are
in reset, with ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY, and ``irq`` is 0.
The address, write flag and write data held for the core keep their values until
the next transfer, so a request that has reached the core is carried out as
issued.
For two ``hclk`` edges after the release ``ahb_hreadyout`` is low.
The core and the stream run on. An access whose request had reached the core is
carried out there at most once, and after the release the bridge starts no new
request until the core side has finished it. ``irq`` follows the core's level
again two or three cycles after the release.

Tile reset
----------

The sequencer holds ``rst_n`` low in OFF, POWER_UP and RESET, and in RESET it
runs the tiles' clock for the 16 cycles of the reset. ``rst_n`` resets
all tile registers except the context flip-flops, which LOAD then writes.
The tile's data path and tracker take the reset one cycle after its input
registers (see `Timing at the tile pins`_). The 16 cycles cover that cycle, and
the clamps are set throughout RESET, so the late reset is never seen at the top.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset that ends
     - an access in the first cycle after it
   * - ``rst_core_n``
     - the core leaves reset on the second ``clk_core`` edge. An input beat is
       not taken, since ``s_axis_tready`` stays low until RUN, and no output
       beat is offered. An AHB access to a ``clk_core`` register gets ERROR
       until HSTATUS.core_ready reads 1 (16 ``clk_core`` cycles plus the
       synchronizer). ID and HSTATUS are served.
   * - ``hresetn``
     - ``ahb_hreadyout`` is low for the first two ``hclk`` edges after the rise,
       and a transfer whose address phase ends on one of them gets ERROR. From
       the third edge transfers are served normally.
   * - ``rst_n`` (tile)
     - a cfg beat or ``ctl_*`` value in the first cycle with ``rst_n`` high is
       taken normally.


Derivative wight_array_w64
==========================

The derivative ``wight_array_w64`` has the ports, registers and behaviour of
``wight_array``, and everything in this document applies to it, apart from the
memory organisation and BIST_STATUS below. Its RTL is the same with the define
``WIGHT_CTX_W64``.

SRAM halves
-----------

Each SRAM C is built from two 256x64 halves that share address, chip enable
and write enable. Half h is numbered 2C for the low half and 2C + 1 for the
high half:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - half
     - instance
     - bits of the SRAM word
   * - 2C
     - ``u_ctx_mem_C.u_half_lo``
     - 63:0
   * - 2C + 1
     - ``u_ctx_mem_C.u_half_hi``
     - 127:64

Every access reads or writes the whole 128-bit word in both halves at once,
with the read data one cycle after the access as before. The word format, the
address map, MEM_CMD and the contention rules are therefore unchanged. For
example, MEM_DATA2 bit 29 (word bit 93) of SRAM 2 is bit 29 of
``u_ctx_mem_2.u_half_hi``, which is half 5.

BIST_STATUS
-----------

March C- compares each half on its own. BIST_STATUS keeps the fail bit of
each SRAM, which is set when either of its halves failed, and adds the half
map:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - contents
   * - 0
     - done, as in ``wight_array``
   * - 7:4
     - bit 4 + C: SRAM C failed (OR of halves 2C and 2C + 1)
   * - 15:8
     - bit 8 + h: half h failed
   * - 3:1, 31:16
     - 0

The half map is 0 after a core reset, is cleared with the fail bits when
BIST_START is accepted, and holds its value until the next accepted
BIST_START. A single cell stuck at 1 in ``u_ctx_mem_2.u_half_hi`` reads
0x0000_2041 after the run, and one stuck at 0 in ``u_ctx_mem_1.u_half_lo``
reads 0x0000_0421. In ``wight_array`` bits 15:8 read 0.
