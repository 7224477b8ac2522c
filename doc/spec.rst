========================
Wight-CGRA specification
========================

Wight-CGRA is the fault-tolerant reconfigurable array of a space payload
processor, which carries two of them. The array takes one 64-bit AXI4-Stream
beat per cycle at 1.06 GHz, runs it through 48 processing elements in eight
tiles, and returns one 64-bit beat per cycle. A context groups neighbouring
elements as simplex, duplex or triplex sets, which gives 48, 24 or 16
multiply-accumulates per cycle. The kit is ASAP7, and the slow corner is SS at
0.63 V and 100 C.

The tiles sit on VDD_ARR, which the board's latch-up limiter can cut at any
time, with or without warning. Whatever must outlive a cut sits in the top on
the always-on VDD: four SRAMs of SEC-DED context words with their loaders and
scrubbers, a triplicated health table, the isolation sequencer, the stream
buffers, and the AHB-Lite slave with memory BIST.

The lockstep checking follows the enhanced dual-core lockstep of "Frieren: A
Fault-Tolerant Reconfigurable Energy-Efficient Computing Architecture"
(section II.C), and its TMR fault-logging registers are the model for our
health table. The scrubbed context memory follows the SEC-DED scrubbing
discussed in "Single Event Effects Assessment of UltraScale+ MPSoC Systems
under Atmospheric Radiation" (section IV-A), where nearly all upsets were
single-bit.

Ports, formats, registers, and the rules for contention and resets are given in
the interface document. Figures marked as estimates are first estimates, made before
any run. Measured figures are recorded in runs/ and in the README, each with
the command that made it.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - tile module and partition
     - ``wight_tile``, hardened once and placed eight times
   * - top module
     - ``wight_array``, flat apart from the tiles and the SRAMs
   * - tile instances
     - ``u_tile_C_R``, column C = 0 to 3 from the west, row R = 0 (south) or 1
   * - tile index
     - t = 2C + R, used for health bits, masks and register fields
   * - element index
     - 6t + e for element Ee of tile t (0 to 47)
   * - SRAM instances
     - ``u_ctx_mem_C``, one under each column (``wight_sram`` holding one
       ``fakeram_256x128``)
   * - wrappers
     - ``wight_icg`` (clock gate), ``wight_sync`` (two-flip-flop
       synchronizer), ``wight_reset_sync``, ``wight_clamp``
   * - clocks
     - ``clk_core`` (943 ps), ``hclk`` (2.5 ns, asynchronous to ``clk_core``)
   * - modes
     - top: ``func``, ``array_off``, ``scan_shift``. Tile: ``func``,
       ``scan_shift``
   * - supplies
     - VDD (top), VDD_ARR (tiles), VSS (shared)
   * - sizing parameter
     - ``NUM_CONTEXTS``, contexts per element, 8 (2 to 8 accepted)


Tile
====

A tile holds six elements (E0 to E5), a switch, four registered 17-bit
neighbour ports (N, E, S and W), a tracker, the context flip-flops and a
configuration slave. Data registers hold link words of 16 data bits and a valid
bit.

All data-path registers of the array, in the tiles and in the strip's lane
stages, move together on one advance enable (adv) and hold while it is low. We
count the pipeline in steps, one for each cycle with adv high.

Elements
--------

An element has two operand registers (``op_a`` and ``op_b``), a forward
register, a 16-bit ALU, a two-stage 16x16 multiply-accumulate with a 40-bit
accumulator, and a result register. The forward register takes ``op_a`` one step
later, so that a stream can run along a chain of elements while each one uses
it. The ALU and the multiply-accumulate both take two steps from the operand
registers to the result register, which gives all operations the same latency.
Coefficient, shift and rounding come from the active context. The operation
codes and their arithmetic are listed with the element record in
the interface document.

The result's valid bit is the one that ``op_a`` held two steps earlier (NOP
gives 0). The valid bit of ``op_b`` is not used by the data path, and ``op_b``
reads zero when the context sets ``b_zero``. A MULACC accumulator adds on valid
slots, and any step with an invalid slot in stage 2 clears it, which restarts
it with each packet.

A result reaches a neighbouring element's operand register one step after it is
written, and an element of the next tile three steps after (port output
register, port input register, operand register), against the four that the
requirements allow. The path that sets the tile's clock runs from a result
register through the 16-way switch multiplexer, the voter and the element's
operand select into an operand register in one cycle, through the densest wiring
of the tile.

Switch, sets and voters
-----------------------

The switch has 16 sources (six results, six forwards and the four port input
registers) and 16 outputs (twelve operand inputs and the four port output
registers). Each output names one source. A port output whose enable is clear
drives 0.

The tile's mode in the active context fixes the sets:

- simplex: each element alone
- duplex: {E0,E1}, {E2,E3}, {E4,E5}
- triplex: {E0,E1,E2}, {E3,E4,E5}

Each switch output passes a 2-of-3 voter and a duplex comparator. The voter's
first input (in0) is the selected source. For an element source the other
inputs take the same kind of register (result or forward) from the other
members of that element's set, in ascending element order. Only in0 therefore
needs a full 16-way multiplexer. Port sources have no replicas and pass
unchecked, as do all sources in simplex.

A member is healthy when the health table has not demoted it
(``ctl_dem_mask``, registered in the tile). With H healthy members in the set the
output is:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - H
     - output
     - check
   * - 3
     - bitwise majority of the three 17-bit words
     - outvote or mismatch
   * - 2
     - word of the healthy member with the lower element index
     - the two words are compared
   * - 1
     - word of the healthy member
     - none (the set is unchecked)
   * - 0
     - in0
     - none (the set is lost)

For example, a triplex set {E0,E1,E2} whose E1 result feeds an operand votes
over the results of E1, E0 and E2, in that order. Once E2 is demoted, the output
is the result of E0, and a difference between E0 and E1 is a mismatch.

Voters and comparators count only in a checked slot, which is a cycle with adv
high in which at least one healthy member's word has its valid bit set. Valid
bits take part in the comparison. With three healthy members, a member that
alone differs from the majority is outvoted, and two or more members that differ
make a mismatch. With two healthy members any difference is a mismatch. A frozen
or flushing array therefore raises nothing, and an upset held in a stopped
register is counted once.

Tracker and status
------------------

The tracker keeps a 4-bit saturating count for each element and for each duplex
pair ({E0,E1}, {E2,E3}, {E4,E5}).

- An element's count goes up by one in a cycle in which any voter outvotes it,
  except in the steps of an accumulator repair (see Demotion).
- A pair's count goes up by one in a cycle in which any voter of that pair
  reports a mismatch in duplex mode. Mismatches in triplex mode count against no
  pair.
- With ``ctl_threshold`` (the THRESHOLD register) at 0 both comparisons are off.
  Otherwise an element at or above the threshold raises its ``st_demote_req``
  bit, and a pair at or above it raises its ``st_pair_alarm`` bit. Both are
  levels.
- ``st_outvote`` and ``st_dup_mismatch`` are one-cycle pulses in the cycle after
  the event.
- ``st_set_lost`` is high while an enabled element of the active context belongs
  to a set with no healthy member. In simplex the set is the element itself, so
  a demoted element in use loses its set.
- ``st_unchecked`` is high while an enabled element of the active context belongs
  to a duplex or triplex set with one healthy member.

Counts are cleared by the tile reset and by the TRACKER_CLEAR command of the cfg
port, but not by DATAPATH_CLEAR. When a clear and an increment of the same count
meet in one cycle, the clear wins and the count ends at 0. All status outputs are registers, active
high and 0 in reset.

Contexts
--------

Each element has ``NUM_CONTEXTS`` element records and the tile has
``NUM_CONTEXTS`` tile records, all held in flip-flops without reset and written
through clock gates by the cfg port. ``ctl_ctx_sel``, registered in the tile,
picks the active records. The tile may register the selected record once more,
so the top holds adv low for at least four cycles after it changes
``ctl_ctx_sel``. A cfg write to an active record takes effect within two cycles,
which is how the background rewrite repairs an upset bit while the stream runs.
Writes to contexts at or above ``NUM_CONTEXTS`` are ignored.


Stream path and flow control
============================

Lanes and latency
-----------------

Lane C of a beat (bits 16C+15 to 16C) belongs to column C. A committed beat
leaves the 4-entry input buffer at the strip's west end as four link words with
the valid bit set. Each word passes three input lane stages to the S port input
register of tile (C,0). The filtered word comes back out of the same tile's S
port output register, through its clamp and eight return lane stages, into a
16-entry lane FIFO. The output assembler sends a beat when all four lane FIFOs
hold a word, and it takes the beat's tlast from the 128-entry tlast FIFO, which
holds one bit for each committed beat in order. The lane stages move with adv
like the tiles. The lane FIFOs do not.

The lane stages also act as pipeline registers along the strip. Lane 3 crosses
about 335 um from the input buffer to column 3, and the return lane of column 0
about as far to the output assembler.

As an example, the simplex workload (two 6-tap filters per column, see
Verification) returns a beat 44 steps after its commit. The count is three input
lane stages, 32 registers in the two tiles of the column (each filter takes 12
steps from its first operand register to its last result, and the port registers
add the rest), eight return stages and the write into the lane FIFO.

A configuration must keep four rules, which the hardware does not check:

- All four lanes have the same latency, because the flow controller steps the
  four lanes together.
- A beat returns within 112 steps of its commit, which leaves 100 steps from the
  bottom tile's S input register to its S output register, both included. The
  tlast FIFO then holds all beats in flight plus full lane FIFOs
  (112 + 16 = 128). The flow controller stops committing while the tlast FIFO is
  full, and a configuration that breaks the rule stalls without losing anything.
- Each lane returns one word for each beat, also a lane that computes nothing
  (for example through PASS elements with the same latency as the other lanes).
- No operand is fed back into its own lane's path, for example by taking the
  word that returns at the bottom tile's N input as an operand of that tile. A
  loop keeps its values across a flush, so the next packet would not start from
  zero. Likewise no operand reaches a lane's output over a longer path than the
  lane's latency, such as a detour, since the flush lasts only that latency.

The advance enable
------------------

The flow controller sits with the input buffer at the west end of the strip. In
each cycle its decision register decides whether the array takes a step. The
decision reaches each consumer through exactly three register stages: two in
the top plus the tile's input register for the tiles, and three in the strip for
the lane stages. All consumers therefore stop and restart on the same cycle, and
the three stages double as the fan-out of adv across the die. Inside a tile, adv
drives the enables of the clock gates of the data-path register groups, and
never the D input of a flip-flop.

A step either commits a beat or flushes. A commit needs all of the following:

- the sequencer in RUN, CTRL.RUN set and MEM_VALID set
- the stream not stopped, and no abort, switch, flush or flushed load in
  progress
- a beat in the input buffer, and no flush waiting after a tlast beat
- room in the lane FIFOs and in the tlast FIFO

A gap in the input stream therefore freezes the array, and a bubble cannot enter
a delay line. Clearing CTRL.RUN in the middle of a packet freezes it the same
way, and setting it again continues the packet without a gap. The array steps
without input only to flush.

Credits and buffer depths
-------------------------

Each lane FIFO holds 16 words. A step writes one slot into every lane FIFO
three cycles after the decision, and up to four earlier steps may still be in the
advance pipeline. The flow controller therefore lets a step go only while no lane
FIFO holds more than 11 words, which leaves an entry for the step itself and for
each of those four. A slot that arrives invalid takes no entry, and a valid slot
frees its entry when its beat leaves.

At one beat per cycle, an entry is in use for five cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 0
     - the decision register takes the step
   * - 3
     - the consumers see adv high, and at the end of the cycle the last return
       stage writes into the lane FIFOs
   * - 4
     - the word is at the FIFO head, and the beat moves into the output register
       at the end of the cycle
   * - 5
     - the word no longer counts in the FIFO

At one beat per cycle a lane FIFO holds a word or two, far below the rule. The
lane FIFOs also absorb back-pressure. While ``m_axis_tready`` is low they fill up
to 16 words, and no beat is lost or repeated. With the sink stalled after a
packet, the next packet is therefore committed only while no lane FIFO holds more
than 11 words. When the sink takes beats again, the queued beats cover the five
cycles that the first new commit needs to arrive, and the output carries on
without a gap. The spare entries also allow for a register
that placement may add to the adv or return paths.

The input buffer has four entries, so that ``s_axis_tready`` can come from a
register and still stay high at one beat per cycle while commits run.

Flush
-----

A flush is a run of steps whose input words are zero with the valid bit clear.
It lasts until every committed beat has returned to the lane FIFOs. A flush
follows each tlast beat, precedes a context switch and a load of the active
context, and runs on the FLUSH command. Flush steps wait for room in the lane
FIFOs like commits, so back-pressure slows a flush but cannot overflow them.

After a flush, each delay-line register holds values computed from zero inputs,
because a kernel cannot remember a value for longer than its latency. Each packet
therefore starts from a zero state, and the array holds beats of at most one
packet. A switch and a load of the active context also clear the data path
(see `Context switch`_). A packet of n beats costs n + L + 4 cycles for a lane
latency of L steps (n + 48 in the workload's configuration), and only long
packets come near the full rate. Packets of 4,096 beats reach 98.8%.

A packet is open when some of its beats have been committed and its tlast beat
has not. FLUSH on an open packet breaks it, because the zero steps would
otherwise sit inside its delay lines. Its committed beats still return normally,
and it is then closed as described under `Broken packets`_.

Context switch
--------------

CMD.SWITCH names the new context, and the switch runs as follows.

1. If a packet is open, commits go on until its tlast beat has been committed.
2. Commits stop, and the flush that follows that beat runs until all
   committed beats have returned.
3. The switch waits until the loaders have finished the word or load in
   progress, so that no tile runs a context that is still being written.
4. If the array has stepped since the last DATAPATH_CLEAR, DATAPATH_CLEAR goes to
   all tiles and the lane stages are cleared. Registers that the old records fill
   but no lane output reads keep their words across a flush, and the new records
   could read them.
5. ``ctl_ctx_sel`` of all eight tiles changes in one cycle, and STATUS shows the
   new context.
6. The decision register stays low for five cycles, until ``st_set_lost`` of the
   new records has reached it, and commits resume. A lost set of the old records
   stops nothing after the change.

No beat mixes two contexts, and no comparator sees results of the old context.
With idle loaders, the next packet's first commit comes L + 21 cycles after the
tlast commit of the last one, for a lane latency of L steps in the old context
(65 cycles in the workload's configuration).

These steps are the switch in RUN. Outside RUN and DRAIN the array does not
run, so a switch takes effect at once, and a switch still pending at a cut or at
the end of DRAIN takes effect then. The interface document gives the command's effect in
each state and while STOPPED.


Checking and recovery
=====================

Mismatch and abort
------------------

A mismatch (``st_dup_mismatch``) or a lost set (``st_set_lost``) from any tile
passes its clamp and one top register, and stops commits and flushes at once.
The top latches STOPPED and raises the MISMATCH or SET_LOST cause. Beats already
in the lane FIFOs were checked and leave normally.

Software recovers with the ABORT command, which runs these steps.

1. Commits stop, if they have not stopped already.
2. The abort waits until any load in progress has finished and adv is low at all
   consumers.
3. DATAPATH_CLEAR goes to all tiles, and the lane stages are cleared in the same
   cycle.
4. The committed beats that had not returned are added to DROPPED, and the
   packet in the array, if there is one, is broken.
5. The loaders reload the active context of all tiles from the SRAMs, because an
   upset context flip-flop is the likely cause of a repeated mismatch. This waits
   while MEM_VALID is clear.
6. STOPPED clears, and commits resume four cycles later.

Tracker counts are kept, since they are the evidence for demotion. With idle
loaders an abort takes about 72 cycles from the command reaching the core to the
end of the four-cycle wait, after which commits resume. ABORT also works while
the stream is not stopped, with the same steps. If the reload meets an
uncorrectable word, the stream stays stopped and the ECC_UNCORR cause is raised.
Software then rewrites the word and writes ABORT again.

Depth of the return path
------------------------

No word may leave the return lane before all mismatch flags that could concern
it have arrived. The worst case is a mismatch in the voter of a bottom tile's S
output, since that word goes straight into the return lane. Take step 0 as the
step in which the mismatching word is written into the S port output register.
The flag then needs six register stages to stop the consumers:

1. the tile's status register (``st_dup_mismatch``)
2. the top's register behind the clamp
3. the decision register
4. the first adv stage
5. the second adv stage
6. the third adv stage (the tile's input register, or the strip's third stage)

The consumers take steps 1 to 5 before adv falls, and the word moves from the
port register into return stage 5 at most. Five return stages would just hold
it. We use eight, which leaves three stages for a register that placement may
add on the status or adv paths. A lost set stops the stream through the same
path. The abort then clears the held word with the rest of the lane stages.

Demotion
--------

An element whose count reaches the threshold raises ``st_demote_req``. The top
acts on a request only after it has stayed high for 256 consecutive cycles with
no cut seen (the hold-off, derived below), and it serves requests one at a time
in ascending element index. The first time it acts on an element, the element
takes a strike:

1. The element's strike bit is set.
2. The column's loader reloads the active context of that tile (three words).
   This waits while MEM_VALID is clear or the active context is dirty.
3. TRACKER_CLEAR clears the element's count, and its hold-off starts again from
   zero.

The second time, the health table demotes the element and raises the DEMOTED
cause. A single upset context bit therefore costs one reload, not a healthy
element. Requests from elements that are already demoted are ignored.

The reload repairs the records, but not a MULACC accumulator that has already
summed wrong products (or was itself upset). That sum would last until the next
invalid slot, so within a long packet the element would be outvoted again and
demoted although it is healthy. In triplex the TRACKER_CLEAR of the strike
therefore also repairs the element from a replica that agreed with the vote.

Take as an example a triplex set with one odd coefficient held in the SRAM
(which is how the testbench makes a fault) and THRESHOLD 8 at full rate. The odd
element is outvoted on each valid result, its count reaches 8 after eight beats,
and the strike follows 256 cycles later. The reload brings the odd coefficient
back and the count reaches 8 again. The element is demoted about 550 cycles
after its first outvote. The set then runs as a compared pair.

Accumulator repair
~~~~~~~~~~~~~~~~~~

An element E is repaired when a TRACKER_CLEAR names E while the active context
is in triplex mode and E has a donor. A donor of E is another member of E's
triplex set that

- is not demoted (``ctl_dem_mask`` as registered in the tile),
- is not named in the same TRACKER_CLEAR, and
- is not in a repair of its own.

The repair lasts three steps, counted from the cycle in which the tile decodes
the command (the cycle after the beat is at the tile's pins), that cycle
included when adv is high in it. In each of the three steps:

- E's accumulator register takes its donor's next accumulator value, which is
  the value the donor's own accumulator takes at the end of the same step, and
- an outvote of E does not step E's count, although ``st_outvote`` still
  shows it.

E's donor in a step is the lower-indexed of its two partners if that partner is
a donor in that step, and otherwise the other partner. A step in which E has no
donor is an ordinary step, in which E's accumulator takes its own value and its
outvotes count. A step of DATAPATH_CLEAR is a step like any other and leaves
both accumulators at 0. Where no partner is a donor in the decoding cycle, no
repair starts. E's result register is not copied, because its input is the end
of the tile's critical path.

Three steps is the depth of the element. The records of the active context are
in use from the decoding cycle on, so the operand registers take the repaired
record in the first step and stage 1 takes it in the second. The accumulator
copies of those two steps cover the sums of the old operands, and the result
written in the third step is E's own again, computed from the donor's
accumulator and fresh stage-1 values. The three result words built from the old state are checked in
the three steps and not counted. A healthy E therefore leaves its strike with
count 0 and, from the fourth step on, with the accumulator and results of its
donor. A lasting fault (a bad coefficient that the reload brings back, or a
broken accumulator bit) shows again in the result checked in the fourth step.
That outvote counts, so the second threshold crossing demotes E as before.

The rule needs the last record beat of the reload at the tile's pins at least
two cycles before the TRACKER_CLEAR beat. The strike reload sends the element
words at least six cycles and the tile word's record beat four cycles before
it.

Because a donor is never named in the same command and is never being repaired
itself, no element copies from one whose accumulator is being overwritten in the
same step. A clear of several members of one set can therefore never copy a
wrong accumulator over a right one. The TRACKER_CLEAR of HEALTH_CLEAR names all
six elements and repairs none. With one member of the set demoted, E's donor is
the remaining healthy member. It has agreed with E at every checked slot since
the third member's demotion, because a difference in a compared pair stops the
stream and the abort clears every accumulator.

Duplex and simplex sets are not repaired, and their elements keep their own
accumulators. A simplex element has no replica. Two duplex members that differ
cannot tell which of them is right, and their first difference stops the stream
for an abort, whose DATAPATH_CLEAR clears both accumulators anyway.

Take as an example the set {E0,E1,E2} in MULACC at full rate with THRESHOLD 8,
after E1's accumulator was upset in mid-packet. E1 is outvoted on every valid
result, and its strike ends with a TRACKER_CLEAR naming E1 (``cfg_data`` 0x002)
at the tile's pins in cycle 100. E0 is not demoted, so it is E1's donor.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - E1
   * - 100
     - outvoted, and the pulse of the outvote of cycle 99 is on ``st_outvote``
   * - 101
     - step 1. The command is decoded, the count is cleared at the end of the
       cycle (the pulse of cycle 100 is lost to the clear), and the accumulator
       takes E0's next value. The result, written in cycle 100 from the old
       sum, is outvoted without counting.
   * - 102
     - step 2. Copy again. The result, written in step 1 from the old sum, is
       outvoted without counting.
   * - 103
     - step 3. Copy again. The result, written in step 2 from the copied sum,
       agrees.
   * - 104 on
     - E1 computes alone, with the same accumulator and results as E0, and its
       count stays 0.

Had adv been low from cycle 101 to 150, steps 1 to 3 would have been cycles 151
to 153, with the same outcome. Had the reload brought back an odd coefficient
for E1, E1's result written in step 3 would already hold an odd product. It is
outvoted in cycle 104 and counted, the count reaches 8 again after eight valid
results, and the second strike demotes E1.

Demoted elements and pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~

A demoted element drops out of its set's vote. A triplex set falls back to a
compared pair and then to an unchecked single member, which ``st_unchecked``
reports. A set left with no healthy member, or a demoted element in a simplex
set of the active context, raises ``st_set_lost``, which stops the stream like a
mismatch. Software then selects a context that avoids the element.

A duplex mismatch cannot name the faulty element, so it counts only against its
pair. A pair at the threshold raises ``st_pair_alarm`` and the PAIR_ALARM cause,
and software remaps the pair, for example into a triplex set, which will name
the element. HEALTH_CLEAR in RUN also clears the tracker counts of all tiles,
which is how software clears a pair alarm after remapping.

Health table
------------

The table holds one demotion bit for each of the 48 elements, in three copies on
VDD. In each cycle all three copies are rewritten with their bitwise majority,
so one upset is corrected on the next cycle. Synthesis must keep all 144
flip-flops, and the CI floorplan check counts them. Only ``rst_core_n`` and
HEALTH_CLEAR reset the table. A cut does not touch it, and after power returns
the sequencer drives the masks to the tiles in LOAD, before it releases the
clamps. ``ctl_dem_mask`` of tile t carries the majority of bits 6t+5 to 6t in
LOAD, RUN and DRAIN, and is parked at 0 in the other states.

The 48 strike bits sit beside the table in single copies and reset with it. An
upset strike bit can at most bring one demotion forward by a strike.

Hold-off
--------

A sagging VDD_ARR can make the tiles miscompute before ``pm_arr_pgood`` falls,
and the errors can raise a demotion request that the table would keep across the
cut. The hold-off makes each request wait until a cut, if one is coming, has been
seen.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - term
     - cycles
     - ns
   * - hold-off
     - 256
     - 241.4
   * - synchronizer of ``arr_alive`` (two edges, and one for the asynchronous
       arrival)
     - 3
     - 2.8
   * - top register behind the clamp
     - 1
     - 0.9
   * - left for the power manager
     - 252
     - 237.6

The power manager must therefore drop ``pm_arr_pgood`` within 235 ns of VDD_ARR
leaving its tolerance, which the integration notes pass on as a requirement on the SoC's power
manager.
The clamps also force all requests to 0 the moment ``pm_arr_pgood`` falls, and
the cut drops all pending requests. We count the synchronizer anyway, to avoid
resting on the clamp alone. The same 256-cycle window sets which output beats
count as suspect after a cut.

Broken packets
--------------

A packet is broken when an abort, a cut, DRAIN or FLUSH stops it before its tlast
beat is committed, or when an abort, a cut or the drain limit discards committed
beats of it. A broken packet is closed so that the sink still sees one packet
for each source packet, and not a silent splice of two.

- The output appends a closing beat (data 0, tlast 1) after the packet's last
  delivered beat, and ahead of any beat of a later packet.
- If the packet's tlast beat has not been committed, the input discards the
  packet's remaining beats up to and including its tlast, and STATUS shows
  DISCARDING. In RUN the input takes one beat per cycle while discarding.
  Outside RUN, for example with the array off, ``s_axis_tready`` is high only
  in every second cycle. The ready register may have no logic on its path to the
  port, so it cannot see the port's tlast in the same cycle, and it waits a
  cycle to learn that a taken beat was not the tlast. No beat after the tlast
  is taken.
- BROKEN counts the packet and the BROKEN cause is raised. For a packet broken
  by FLUSH, both happen when its closing beat is requested, which is after its
  committed beats have returned. DROPPED counts each discarded beat, committed
  or not. Closing beats are not counted.

Since the array holds at most one packet, an abort, a FLUSH or a DRAIN breaks at
most one. A cut can break two, one whose beats were emptied from the lane FIFOs
and one in the array, and each gets a closing beat. Discarding ends only with a
tlast beat or a core reset.

As an example, a mismatch stops a 100-beat packet after 60 commits, when 20
beats have returned. ABORT adds 40 to DROPPED, and the input then discards beats
61 to 100 and adds 40 more. The sink receives beats 1 to 20 and a closing beat,
and BROKEN goes up by one.


Context memory
==============

Four ``fakeram_256x128`` SRAMs hold the context words, one under each column.
SRAM C serves the two tiles of column C over a separate loader channel. A word
holds 120 data bits and 8 SEC-DED check bits, and its layout and the address map
are in the interface document. Each SRAM is arbitrated in the order BIST, AHB, loader, scrubber,
and the scrubber holds its SRAM from its read to its write-back, so that an AHB
write to the same word cannot be overwritten by a stale copy.

Loader
------

A loader reads a word, corrects a single-bit error, and sends the word to its
tile as four 32-bit beats in consecutive cycles on the cfg port, beat 0 first.
Its jobs, in order of priority when several wait, are:

1. the LOAD state's load of all contexts
2. the DATAPATH_CLEAR and reload of the active context for an abort, the
   DATAPATH_CLEAR before a switch or a CMD.LOAD of the active context, and that
   CMD.LOAD (all with the array flushed)
3. a strike reload with its TRACKER_CLEAR, and the TRACKER_CLEAR of HEALTH_CLEAR
4. a CMD.LOAD of an inactive context, which runs while the stream goes on and is
   not granted while an abort is pending
5. a background rewrite, which a loader starts only when it has no other job

The first four are given to all four loaders together, one job at a time, so the
same word of two columns is checked in the same cycle unless an AHB access or a
scrub has held one of the SRAMs. A job
that has started runs to its end unless a cut cancels it, and CMD.LOADs still
pending when the array goes off, in a cut or an orderly power-down, are dropped.
A word takes nine cycles. The loader registers the address in the first, the
SRAM reads in the second, and the raw word is captured, corrected and checked in
the next three, because the SRAM's clock-to-output leaves no time to correct it
on the way in. The four beats follow. The LOAD state's load of the 48 words of a
column (two tiles, eight contexts, three parts) therefore takes 48 x 9 = 432
cycles.

An uncorrectable word is not sent. It is counted in ECC_UNCORR and raises the
ECC_UNCORR cause. In the LOAD state's load, a CMD.LOAD and an abort reload, all
four loaders then stop at once:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - job
     - after an uncorrectable word
   * - LOAD state
     - the load stops, and the sequencer waits in LOAD for LOAD_RETRY, which
       restarts the load from its first word
   * - CMD.LOAD, abort reload
     - the job ends there. A CMD.LOAD of the active context (a flushed load)
       sets STOPPED, and after an abort reload the stream stays stopped, until
       an ABORT whose reload succeeds. A context whose CMD.LOAD ended this way
       must be loaded again before it is used.
   * - strike reload, background rewrite
     - the word is skipped and the job goes on, since the tile still holds a
       copy of it

Background rewrite
------------------

With CTRL.REWRITE set and the sequencer in RUN, each loader rewrites one word of
the active context of its two tiles, once 64 cycles have passed since its last
rewrite and it has no other job. It takes the six words in turn (row 0 parts 0
to 2, then row 1 parts 0 to 2), and a round takes 6 x 64 = 384 cycles (362 ns).
An upset bit of the active context therefore lives for about one round, plus
any time the loader spends on other jobs. Rewrites wait while MEM_VALID is clear
or the active context is dirty.

Scrubber
--------

With CTRL.SCRUB set, each scrubber reads the next word of its SRAM (0 to 255,
wrapping, from word 0 after a core reset) once the SRAM has had 64 cycles
without another access since the last scrub. The 64 cycles are counted in total,
not in a row. A single error is corrected, written back and counted in ECC_CORR.
An uncorrectable word is counted in ECC_UNCORR, raises the ECC_UNCORR cause and
is left as it is. A pass over the 256 words takes at least 16,384 cycles
(15.5 us). The scrubbers run in all sequencer states, since the SRAMs are on
VDD, and pause during BIST.

BIST
----

CMD.BIST_START runs March C- on all four SRAMs at once, with ECC bypassed and
solid 128-bit patterns: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
up(r0). That is ten operations per word, 2,560 cycles or 2.4 us in all. The
all-zero and all-one words are both valid codewords. BIST_STATUS reports done
and one fail bit per SRAM, and the BIST_DONE cause is raised at the end. All
words are 0 afterwards.

In OFF, POWER_UP and RESET, BIST_START starts BIST whatever CTRL.RUN says. In
RUN it needs an idle stream and no load (the exact conditions are in
the interface document). It is refused in LOAD, DRAIN and CLAMP and while BIST is
already running, and a refusal sets BIST_REFUSED. BIST starts once the
scrubbers and loaders have finished the word in progress, and holds all four
SRAMs until it is done. At its start it clears MEM_VALID and marks all contexts
dirty. Every access to MEM_CMD meanwhile, reads included, answers ERROR
without touching an SRAM.

Memory-valid and dirty flags
----------------------------

MEM_VALID says that the SRAMs hold the contexts that software means to run. It
is 0 after a core reset and from the start of BIST, and software sets it with
SET_MEM_VALID after writing the contexts. While it is 0:

- the sequencer waits in LOAD and raises the LOAD_WAIT cause
- commits, CMD.LOAD, abort reloads, strike reloads and background rewrites wait

This keeps the all-zero words that BIST leaves out of a running array.

Eight dirty flags, one for each context, say that a context's SRAM words may
differ from the copy in the tiles. An AHB write (with or without ECC) to part 0,
1 or 2 of a context, in any column and row, sets the flag of that context when
it reaches the SRAM, and BIST sets all eight. A load that covers a context in
all eight tiles clears its flag when it starts. These loads are the LOAD state,
an abort reload (active context), and a CMD.LOAD with all tiles in its mask. A
set and a clear in the same cycle leave the flag set. STATUS shows the flag of the active context as
ACTIVE_DIRTY. While it is set, background rewrites and strike reloads wait,
because they would copy new words one at a time into a running array. Software
puts its edits into effect with a CMD.LOAD of the context, which runs flushed if
the context is active.


Power domains and sequencing
============================

Isolation
---------

Each tile output that enters the top passes a clamp on VDD, placed beside the
tile pin. A clamp is one kit AND gate (``AND2x2_ASAP7_75t_R``) per bit,
instantiated in ``wight_clamp`` so that synthesis keeps it as a cell of its own
and does not merge it into the logic behind. A clamped net has no other load in
the top, and the top inserts no buffer on it. Clamps pass 0, which is why all
tile outputs are active high. There are 196 clamped nets: 12 status bits and 4
scan outputs for each tile, and the 17-bit S port output of each bottom tile.
The top leaves ``st_outvote`` open. Links between tiles are not clamped, because both ends lose power
together and no top cell sits on them. The top ties the unused tile inputs low
(N inputs of the top row, W inputs of column 0, E inputs of column 3) and leaves
the unused outputs open.

Two flip-flops on VDD hold the isolation state. Like the reset synchronizers,
both are cleared asynchronously and kept out of the scan chains.

- ``clamp_release`` is the clamp enable. Only the sequencer sets it, on entering
  RUN, and the sequencer clears it on entering CLAMP or OFF. A low
  ``pm_arr_pgood`` clears it asynchronously, so a cut without warning clamps at
  once and stays clamped even if ``pm_arr_pgood`` only glitched.
- ``arr_alive`` says that the array has been powered since the last POWER_UP.
  The sequencer sets it on leaving POWER_UP and clears it in OFF, and a low
  ``pm_arr_pgood`` clears it asynchronously.

A core reset clears both at the next ``clk_core`` edge. In ``test_mode`` the
clamp enable follows ``pm_arr_pgood`` alone.

The sequencer reads both flip-flops through synchronizers. A cut is seen when
the synchronized ``arr_alive`` is 0 in LOAD, RUN, DRAIN, CLAMP or RESET (in RESET
only from its fourth cycle, counting the first cycle of RESET as one, so that
the set value has had three cycles to pass the synchronizer), or when
the synchronized ``clamp_release`` is 0 in RUN or DRAIN after the release has
passed the synchronizer. ``arr_alive`` is what makes a cut during RESET or LOAD
visible, since ``clamp_release`` is 0 until RUN. Each clamp event is therefore a
handled cut.

While the array is off (OFF and POWER_UP), the sequencer parks all top-to-tile
signals at 0 and gates the tiles' clock at the root of their branch.

Sequencer
---------

The sequencer runs on ``clk_core``. Its inputs ``pm_arr_on_req`` and
``pm_arr_pgood`` pass two-flip-flop synchronizers, and "seen" below means seen
through them (two or three cycles after the change).

.. list-table::
   :header-rows: 1
   :widths: 11 6 12 11 10 10 6 34

   * - state
     - code
     - tile clock
     - tile rst_n
     - tile inputs
     - clamps
     - ack
     - leaves
   * - OFF
     - 0
     - gated
     - low
     - parked
     - set
     - 0
     - to POWER_UP when ``pm_arr_on_req`` and ``pm_arr_pgood`` are both seen
       high
   * - POWER_UP
     - 1
     - gated
     - low
     - parked
     - set
     - 0
     - to RESET after 64 cycles with ``pm_arr_pgood`` high, setting
       ``arr_alive``. Back to OFF if either input is seen low.
   * - RESET
     - 2
     - running
     - low
     - driven, masks 0
     - set
     - 0
     - to LOAD after 16 cycles
   * - LOAD
     - 3
     - running
     - high
     - driven
     - set
     - 0
     - to RUN when all contexts of all tiles are loaded, with the masks
       driven
   * - RUN
     - 4
     - running
     - high
     - driven
     - released
     - 1
     - to DRAIN when ``pm_arr_on_req`` is seen low
   * - DRAIN
     - 5
     - running
     - high
     - driven
     - released
     - 1
     - to CLAMP when all committed beats have returned, or after 4,096 cycles
   * - CLAMP
     - 6
     - running
     - high
     - driven, masks 0
     - set
     - 1
     - to OFF after 4 cycles

Code 7 is unused. In RESET and LOAD, a low ``pm_arr_on_req`` sends the
sequencer to CLAMP, and a load in progress is dropped. DRAIN and CLAMP always
run on to OFF, and a new request is served from OFF. A cut, seen in any state
from RESET on, sends the sequencer to OFF (see `Cuts`_).

``pm_arr_on_ack`` rises one cycle after RUN is entered and falls one cycle after
OFF is entered, once the clamps are set, the tiles' clock has stopped and their inputs
are parked. The power manager therefore does not cut a draining array in an
orderly power-down.

A power-up takes two or three cycles to see the request and one more to leave
OFF, 64 cycles in POWER_UP, 16 in RESET and 436 in LOAD, and ``pm_arr_on_ack``
rises on the next edge. It therefore rises 520 or 521 cycles (0.49 us) after
``pm_arr_on_req``, and the sequencer timing bench measured 520 on the RTL
(sequencer_timing_tb, ``+test=on_ack``). LOAD lasts 436 cycles because the
loaders send their columns' 48 words at nine cycles a word (see `Loader`_),
which is 432 cycles, and the sequencer's request, the grant and the done take
four more. LOAD takes longer while MEM_VALID is clear or BIST runs, and a few
cycles longer for each AHB memory access, or a scrub already under way, that
holds an SRAM.

An orderly power-down runs DRAIN, which stops commits and flushes. An open
packet is broken. DRAIN ends when all committed beats have returned or after
DRAIN_LIMIT = 4,096 cycles, even under back-pressure, and discards and counts
what is left. A mismatch or lost set in DRAIN, or DRAIN entered with the stream
already stopped, ends it at once with the same discard, and without a reload.
An abort that runs into DRAIN skips its reload. The DRAIN_DONE cause is raised
whenever the sequencer leaves DRAIN. The lane FIFOs, on VDD, drain normally.
When ``pm_arr_on_ack`` falls, a sink that holds ``m_axis_tready`` low can still
have up to 17 beats to take (16 in the lane FIFOs and one in the output
register, or 18 with the skid register behind it), and they leave as usual. The worst case from ``pm_arr_on_req`` falling to ``pm_arr_on_ack``
falling is about 3 + 4,096 + 4 + 1 cycles (3.9 us). The workload without
back-pressure needs about 55 cycles.

Cuts
----

When ``pm_arr_pgood`` falls, the clamps are set at once and the sequencer sees
the cut two or three cycles later. It then:

1. discards the beats in the tiles and lane stages and adds them to DROPPED
2. empties the lane FIFOs, except the beat already presented on ``m_axis``, which
   completes, and adds the emptied beats to DROPPED
3. closes the broken packets
4. adds to SUSPECT the beats that left on ``m_axis`` in the 256 cycles up to and
   including the cycle in which the cut is seen, plus the presented beat (closing
   beats included)
5. cancels loads, an abort, a flush or a flushed load in progress, drops pending
   CMD.LOADs and demotion requests, clears STOPPED, and lets a pending switch
   take effect
6. raises the CUT cause and goes to OFF

The output is emptied because beats computed while VDD_ARR sagged, up to 235 ns
before ``pm_arr_pgood`` fell, may be wrong although they passed the comparators.
For the same reason, the beats that left in that window are reported as
suspect. A beat is computed at least nine cycles before it reaches the lane
FIFOs, and any beat computed in the sag therefore leaves inside the window. Since
``pm_arr_pgood`` is asynchronous, the cycle in which the cut is seen is known to
within one cycle. An abort and a DRAIN leave the lane FIFOs to drain normally.

A glitch of 300 ps on ``pm_arr_pgood`` clears both flip-flops even when the
synchronizer misses it. The sequencer handles it as a full cut, and the array
comes back through POWER_UP, RESET and LOAD with its lanes aligned. A cut during
RESET or LOAD is seen through ``arr_alive``, and the array cannot run with
tiles that missed their reset.


Clocks, resets and modes
========================

Clock plan
----------

``clk_core`` enters at the northwest corner from the SoC clock generator beyond
it. The targets are a mean insertion delay of 600 ps at SS from the port, all
registers of the tiles and the strip inside a 100 ps window, and the clock pins
of neighbouring tiles within 20 ps of each other.

A trunk runs from the corner port east along the north margin, where its
repeaters and delay cells are placed, then south down the channel between
columns 1 and 2 to the centre of the tile array, about 266 um in all. At the
centre the tree splits in two. The strip's branch runs on down the same channel
and spreads along the strip. The tiles' branch passes the one clock gate of the
tiles, held open in test mode, and continues as an H-tree in the channels
(planned on 80 um tiles):

- 90 um west and east along the channel between the rows
- 40 um south along the channels between columns 0 and 1 and between columns 2
  and 3, to a buffer midway between the two rows
- 45 um north and south to one buffer for each row, in the same channel
- 48 um east and west along the row to the two tile clock pins of that row, at
  the centre of each tile's south edge

Every net below the channel between the rows has its pins in one line, so its
shortest route is unique and lies in a channel. A single buffer for both rows
of a side allowed two routes of the same length, and the router once took the
one over the lower tiles, which put one side's pins 19 ps late.

Each tile pin is therefore about 220 um of tree from the centre. The wires need
an estimated 300 to 350 ps of insertion delay, including the trees inside the
tiles. The rest of the 600 ps comes from delay cells in the trunk, ahead of the first
split, where all registers share them and they add no skew or OCV between tiles.

The tree built on this plan (the records "Top: clk_core tree by hand" and
"Top: tile clock branch in straight nets" in runs/) has ten buffers on 283 um
of trunk, with the tiles' clock gate moved beside the root at the centre. On
the router's extraction of the final top the tile clock pins lie at 414.3 to
417.2 ps, the mean insertion is 606.2 ps for the strip's registers and 598.9 ps
for the tiles', all registers sit in a 77.1 ps window, and neighbouring tile
pins are within 2.5 ps. A tile adds 163 to 203 ps of its own behind its pin.

Tiles of the same half share the tree down to its second level. The worst
neighbours are tiles (1,R) and (2,R), which split at the centre and share only
the trunk. Their unshared clock is about 450 ps for both branches together,
tiles' trees included (estimate), and this sets the OCV term of the link budget
below.

``hclk`` enters on the south edge beside the AHB pins and clocks only the AHB
slave, the hclk side of the bridge and the ``irq`` register. Its registers
arrive at 69 to 74 ps.

Resets
------

``rst_core_n`` and ``hresetn`` are asserted asynchronously and released through
reset synchronizers. All other registers use synchronous resets, since ASAP7's
scan flip-flops have none. The tile's ``rst_n`` is a synchronous reset driven by
the sequencer, and it resets everything in the tile except the context
flip-flops. A reset of one domain leaves the other running. The interface document gives
the effect of each reset at the ports and the outcome of an access in the first
cycle after each one.

The AHB slave is still held by its reset synchronizer for two ``hclk`` edges
after ``hresetn`` rises, while a master may already start a transfer. Two
flip-flops without reset record a transfer whose address phase meets that
window and drive an ERROR response for it, so that the transfer is refused
rather than completed with no effect. They sample 0 while ``hresetn`` is low,
since the bus is idle then.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - mode
     - meaning
   * - ``func``
     - array on, both clocks at speed
   * - ``array_off``
     - the top alone, clamps set. With tile outputs forced unknown, no top
       output and no always-on register may go unknown.
   * - ``scan_shift``
     - both clocks at 100 MHz, ``scan_en`` and ``test_mode`` high


Floorplan
=========

The tiles are 85.86 um squares in four columns by two rows, with 10 um channels
(at most 12 um) and a 5 um margin on the west, east and north sides. The strip
runs along the south edge. From west to east it holds the input buffer and flow
controller, then the AHB slave, sequencer, health table and BIST, then the
output assembler with its lane FIFOs. The four SRAMs stand upright in the strip,
one under each column, with their pins facing east to the column's loader. The
lane stages run along the strip's north side, under the tiles' S ports.

::

     clk_core
     o===== clock trunk in the north margin ======+
     | +-----------+ +-----------+  | +-----------+ +-----------+
     | |           | |           |  | |           | |           |
     | | u_tile_0_1| | u_tile_1_1|  | | u_tile_2_1| | u_tile_3_1|
     | |           | |           |  | |           | |           |
     | +-----S-----+ +-----S-----+  | +-----S-----+ +-----S-----+
     |                              * centre of the tile array
     | +-----------+ +-----------+    +-----------+ +-----------+
     | |           | |           |    |           | |           |
     | | u_tile_0_0| | u_tile_1_0|    | u_tile_2_0| | u_tile_3_0|
     | |           | |           |    |           | |           |
     | +-----S-----+ +-----S-----+    +-----S-----+ +-----S-----+
     |  input lane stages ==>               <== return lane stages
     |    +--+          +--+              +--+          +--+
     |    |M0|          |M1|              |M2|          |M3|
     |    |  |  input,  |  |  AHB, seq.,  |  |  output, |  |
     |    +--+  flow    +--+  health,BIST +--+  FIFOs   +--+
     +------------------------------------------------------------+
      s_axis (west)   AHB, power, resets, scan (south)   m_axis (east)

Mn marks the upright SRAM ``u_ctx_mem_n``.

Outline
-------

A tile's core holds its scan-swapped cell area at the 56% target, with 10% more
for the clock tree and repair. The first estimate took 28,000 cells at an
average 0.128 um² and gave an 80 um tile. The outline now comes from the
synthesized tile at eight contexts (the record "Tile outline at eight contexts"
in runs/):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - synthesized tile
     - 22,758 cells, 3,309.4 um², 3,499 flip-flops
   * - after the scan swap (SDFHx1 is 0.0729 um² larger than DFFHQNx1)
     - 3,309.4 + 3,499 x 0.0729 = 3,564.4 um²
   * - core at 56%, with 10% growth
     - 3,564.4 x 1.10 / 0.56 = 7,001 um², 83.7 um a side
   * - tile
     - 83.7 + 2 x 1.08 um of margin, rounded up to the 0.54 um grid of rows and
       sites: 85.86 um
   * - routed tile
     - 3,912.7 um² of cells in the 83.70 um core, 55.9% (the cells grew 9.8%);
       3,959.5 um², 57.0%, after the accumulator repair

The strip is as tall as an upright SRAM needs. The macro is 84 um tall and
stands 1.2 um above the die edge, and about 25 rows of cells (6.8 um) lie above
it, under the tiles, which gives 92 um. The die is then:

- width: 5 + 4 x 85.86 + 3 x 10 + 5 = 383.44 um
- height: 92 + 85.86 + 10 + 85.86 + 5 = 278.72 um

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - x (um)
     - y (um)
   * - strip
     - 0 to 383.44
     - 0 to 92
   * - bottom row, columns 0 to 3
     - 5-90.86, 100.86-186.72, 196.72-282.58, 292.58-378.44
     - 92 to 177.86
   * - channel between the rows
     - 5 to 378.44
     - 177.86 to 187.86
   * - top row, columns 0 to 3
     - as the bottom row
     - 187.86 to 273.72
   * - north margin (clock trunk)
     - 0 to 383.44
     - 273.72 to 278.72

The bottom row sits directly on the strip, and soft blockages keep the strip's
logic out of the channels and margins, which hold only the clock tree, the
clamps beside the tiles' pins and the buffers that those need.

Utilization is measured by the project's script on the routed design, with
scan, clock tree and repair cells counted and fill, decap and tap cells left
out. A tile's figure is its cell area over its core. The top's is its standard
cells and SRAMs over the strip's core, since the channels hold only the clock
tree and clamps. The targets are 56% for the tiles and 52% for the top.

The top misses its target because of the SRAM's shape. With the SRAMs turned, a
43 um strip would have held the estimated 7,794 um² of cells and SRAMs at 52%
(7,794 / 0.52 / 350 um). Upright, the four SRAMs (5,617 um²) and 3,793 um² of
placed cells fill 27.2% of a strip core of about 34,700 um² (the record "Top:
first placement at the slow corner" in runs/), and the routed top reads 30.5%
(the checks document). This is a listed miss.

SRAM orientation
----------------

The SRAM is 16.72 by 84 um with all signal pins on M4 along one long edge. Its
LEF allows a quarter turn, which would lay the long side along the strip. M4 is
horizontal, though, so the turned pins can only be reached by a via from M5, and
that via's M4 enclosure reaches into the macro's M4 obstruction. A trial route
of one turned SRAM left one short on every one of its 267 signal pins, while the
upright macro routed without a violation (the record "Turned context SRAM:
trial route" in runs/). The SRAMs therefore stand upright, mirrored (MY) so that
their pins face east, and SRAM C's east edge lies 4 um west of column C's centre
line.

Pins
----

A tile has its S port and all pins that connect to the top on its south edge,
118 pins in all, with ``clk_core`` at the edge's centre. The N, E and W ports sit
on the matching edges, 34 pins each. Each output pin faces its partner across the
channel at the same offset, so that links between tiles are straight wires
without a buffer. Pins on the south and north edges are on M5, and those on the
east and west edges on M4. The top row's interface nets run over the bottom row
on M7 and drop into the channel between the rows.

The top's pins follow the data flow. ``clk_core`` enters at the northwest
corner, the 67 ``s_axis_*`` pins sit on the strip's west edge and the 67
``m_axis_*`` pins on its east edge. On the south edge, the western half holds
the AHB pins, ``hclk``, ``hresetn`` and ``irq``, and the eastern half holds
``rst_core_n``, the power-manager pins, the scan ports and ``test_mode``.


Power grid and IR budget
========================

Tiles route signals up to M5 and carry their grid on M5 and M6, with their
supply pins on M6. The top routes up to M7. M8 and M9 carry both rails, VDD_ARR
with VSS over the tiles and VDD with VSS over the strip, each under its own
bumps. Bumps at 50 um pitch cover the outline as a checkerboard of supply and
ground. Each 16 um bump is modelled as feed points 4 um apart on the M9 straps
under it.

The limit is a static drop of 3% per rail at 1.25 times peak power. Peak load is
all 48 elements in simplex on random data at full stream rate with scrubbing
on, and each SRAM counts 5 mW on top of its Liberty view. Since the drop scales
with current, the limit at peak is 3% / 1.25 = 2.4%. The drops of the two levels
add on VDD_ARR, and we share the 2.4% out between them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - share at peak
     - at 0.7 V
   * - tile grid (M5, M6)
     - 0.4%
     - 2.8 mV
   * - top grid (bumps, M9, M8 and the drop to the tile's M6 pins)
     - 2.0%
     - 14.0 mV
   * - total, VDD_ARR
     - 2.4%
     - 16.8 mV

The tile gets the small share because its M6 pins are fed from above over its
whole area, while the top carries the current from bumps shared by two rails.
VDD, which only the top carries, is held to the top's 2.0% as well.

For scale, our first estimate was 1.6 W/mm² over the tiles, about 10 mW for a
tile at peak and 82 mW (117 mA) for the eight, with the four SRAMs adding 20 mW
on the strip's VDD bumps. Sign-off's power of the routed tile over the
workload's steady window is 10.64 mW at TT (the record "Tile ECO and first whole
sign-off" in runs/).

Tile grid
---------

The six multipliers of a tile draw the highest current under M5 straps that the
switch also routes on, so the strap pitch was set from a grid-only IR estimate
on the placed tile (the record "Tile grid-only IR estimate and strap pitch" in
runs/). Most of the drop lies on the M1 and M2 rails between M5 straps and grows
with the square of the M5 pitch. The stock 5.4 um pitch read 0.66% on the first
RTL against the 0.4% share, so the M5 and M6 straps are 2.7 um apart (0.37% on
the same placement). On the routed tile, sign-off reads 0.134% on VDD and
0.122% on VSS at 10.64 mW, or 0.167% at 1.25 times that power.

Top grid
--------

The M9 pitch is chosen near 10 um so that it divides the tile pitch (9.59 um for
the 95.86 um pitch), and a VDD track sits at the centre of each vertical
channel. That track carries VDD over the full height, and M8 patches between
the VDD_ARR and VSS straps drop it to the channel's M7 straps, which come every
5.4 um so that each channel holds one of each net. The channels' cells (clock
tree and clamps) thereby hang on the strip's bumps. Without the M9 tracks they
were fed only along M5 to M7 straps 170 um long, and the first grid-only run
dropped 3.19% on VDD (the record "Top grid: grid-only static IR before the
outline" in runs/).

The outline holds 8 x 6 bumps: two rows over the strip (8 VDD and 8 VSS) and
four over the tiles (16 VDD_ARR and 16 VSS). With the tile's own abstract and
estimated peak currents, the grid-only run reads 1.48% on VDD and 0.78% on
VDD_ARR and VSS, each inside the top's 2.0%. Sign-off's IR check has not yet
run on the top.


Timing budgets
==============

All timing is at SS with 5% OCV, with hold also checked at FF. Setup uncertainty
is 3% of the period (28.3 ps for ``clk_core``, 75 ps for ``hclk``) and hold
uncertainty 10 ps. Every input of both levels is driven by
``BUFx4_ASAP7_75t_R``. The top's outputs drive 10 fF. SLVT cells are at most
32% of all cells. External delays count from the mean clock arrival at the
block's registers, at both levels.

Stream ports
------------

The stream's external delays are 380 ps on inputs and 425 ps on outputs. We
assume that the SoC launches and captures the stream with a clock balanced to
our 600 ps mean insertion delay (that is why the target exists), and that its
own variation is inside those delays. Our port register can sit anywhere in the
100 ps window, up to 50 ps off the mean, and 5% OCV applies to its clock path
and to the data path.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - term (ps)
     - input
     - output
   * - period
     - 943
     - 943
   * - external delay
     - -380
     - -425
   * - setup uncertainty
     - -28.3
     - -28.3
   * - budget before derates and spread
     - 534.7
     - 489.7
   * - register up to half the window off the mean
     - -50
     - -50
   * - 5% OCV on our clock (550 ps early, 650 ps late)
     - -27.5
     - -32.5
   * - budget for the derated data path
     - 457.2
     - 407.2
   * - data path at SS before its 5% derate (divide by 1.05)
     - 435
     - 388

Both sides are registered at the port. The port paths are a register, a buffer
or two and the wire to the pin, well inside 388 ps, and ``m_axis_tready`` has
room for the few gates of the output register's load enable.
``pm_arr_on_ack``, which the power manager synchronizes, takes the stream
outputs' 425 ps.

Neighbour links
---------------

A link runs from a port output register in one tile, across the channel, to a
port input register in the next. Both tiles are the same hardened block, and
each side gets the same budget, measured from the clock of its register (the
insertion delays inside the two tiles cancel along the link).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - term (ps)
     - setup at SS
     - hold at FF
   * - skew between neighbouring tile pins
     - 20
     - 20
   * - 5% OCV on about 450 ps of unshared clock
     - 22
     - 22
   * - uncertainty
     - 28.3
     - 10
   * - channel wire
     - at most 20
     - at least 0
   * - sending tile, register clock to output pin
     - at most 400
     - at least 26
   * - receiving tile, input pin to register
     - at most 400
     - at least 26
   * - total against the cycle
     - 890 of 943
     - 52 needed, 52 given

Setup is easy, since a link is a register, a buffer and a short wire on each
side. Hold needs 10 + 20 + 22 = 52 ps. The tile constraints give each side
half of it, and the top adds no buffer on the 340 link bits. Flat timing across
the hierarchy checks the sum with real clock arrivals.

In the tile's constraints these shares become external delays on every link
and scan pin: 943 - 28.3 - 400 = 515 ps at most, and 26 - 10 = 16 ps at least
(written as -16 ps, since the check adds the 10 ps uncertainty back). Link and
scan outputs drive 4 fF.

Top-to-tile paths
-----------------

The cfg, control and status ports run between a tile and the strip, whose
registers may sit anywhere in the 100 ps window. The tile's side gets at most
300 ps in each direction and the top gets the rest, which covers the M7 route of
the top row over the bottom row. The tile's constraints therefore put
943 - 28.3 - 300 = 615 ps of external delay (0 ps for hold) on its ``cfg_*``,
``ctl_*``, ``rst_n``, ``scan_en`` and ``test_mode`` inputs and its ``st_*``
outputs, which drive 20 fF. Hold on these paths is fixed on the top's side,
after the clamp on tile outputs, since the net between a tile pin and its clamp
takes no buffer.

AHB, crossings and scan
-----------------------

AHB-Lite has 1.25 ns of external delay each way in a 2.5 ns period, which leaves
2,500 - 1,250 - 75 = 1,175 ps before derates. With an ``hclk`` tree under
200 ps (estimate), over 950 ps remain, and these paths are not critical.

Register accesses between ``clk_core`` and ``hclk`` use a four-phase req/ack
handshake through two-flip-flop synchronizers, with the address, write data and
read data held stable while they cross. The held buses are bounded by one period
of the receiving clock (943 ps into ``clk_core``, 2.5 ns into ``hclk``).
``irq`` comes from a synchronizer in ``hclk``. ``pm_arr_on_ack`` is a
``clk_core`` register that the power manager synchronizes.

``pm_arr_pgood`` and ``pm_arr_on_req`` are asynchronous and pass ``wight_sync``.
Recovery and removal on the asynchronous clear of ``clamp_release`` and
``arr_alive`` are not timed. The sequencer sets either flip-flop only after
``pm_arr_pgood`` has been high and synchronized for at least 64 cycles, and if
the end of a glitch meets the one cycle that sets ``clamp_release``, ``arr_alive``
still shows the cut.

In ``scan_shift`` each port has 40% of the 10 ns shift period. In ``func`` and
``array_off`` the scan ports keep 40% of their clock's period (``clk_core`` for
chains 0 to 6, ``hclk`` for chain 7), since the specification gives them no
mission-mode budget.


Test
====

Full scan and clock gating run throughout. Each clock gate is a wrapped ICG
(``wight_icg``) with its test enable on ``scan_en``, except the gate of the
tiles' clock branch, which ``test_mode`` holds open. Each tile has four chains.
At the top, tile chain k (k = 0 to 3) runs through the eight tiles in the order
``u_tile_0_0``, ``u_tile_0_1``, ``u_tile_1_1``, ``u_tile_1_0``, ``u_tile_2_0``,
``u_tile_2_1``, ``u_tile_3_1``, ``u_tile_3_0``, with each tile's scan output
passing its clamp. The strip's ``clk_core`` flip-flops form chains 4 to 6 and its
``hclk`` flip-flops chain 7. The reset synchronizers, ``clamp_release`` and
``arr_alive``, which are cleared asynchronously, are the only flip-flops left out
of the chains. In ``scan_shift`` both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high.


Sizes
=====

The first estimates compare with the first synthesis (the record "First
synthesis and the number of contexts" in runs/) as below. The tile's units are
from the synthesis at four contexts, and the totals at eight.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - unit
     - estimate (cells)
     - synthesized (cells)
   * - element
     - 3,300 each
     - 1,723 to 1,759 each
   * - switch, voters, comparators
     - 6,000
     - 9,280
   * - ports, tracker, configuration slave
     - 2,200
     - 912
   * - context store
     - in the elements
     - 2,187 at four contexts
   * - tile
     - 28,000
     - 22,758
   * - top
     - 17,000
     - 18,574
   * - whole block (8 tiles and the top)
     - 241,000
     - 200,638

The element came out at about half its estimate, and the switch at half as much
again, since each of its 16 outputs carries its own voter and comparator. The
tile synthesizes to 20,238, 21,124, 22,638 and 22,758 cells at 2, 4, 6 and 8
contexts. No allowed count reaches 28,000, so ``NUM_CONTEXTS`` is 8, the
nearest, and no logic was added to make up the difference. With the scan swap,
clock tree, hold buffers and repair, the routed tile had 26,372 cells without
fill and taps (the record "Tile ECO and first whole sign-off" in runs/). The
accumulator repair then took synthesis to 23,177 cells and the routed tile to
26,494 (the record "Tile: accumulator repair and whole sign-off").


Verification
============

The reference model is a SystemVerilog package that the testbench imports. The
self-checking top-level testbench is written from this specification by someone
other than the RTL's author, and checks each output beat against the model.
Faults are made through the ports. A duplex pair loaded with two different
coefficients mismatches on each result, a triplex set with one odd coefficient
is outvoted on each result, and raw SRAM writes plant single- and double-bit
errors.

The workload streams random data through two 6-tap FIR filters in series in each
lane, all in simplex, with scrubbing on. The bottom tile of a column filters the
lane and sends its result north, the top tile filters that, and the result comes
back south through the bottom tile's switch. Each column therefore uses one link
each way. The sample moves one element in two steps and the partial sum in
three, in the same direction, so consecutive taps see consecutive samples. In
each tile, element k is tap k:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - element or port
     - record (simplex)
   * - E0
     - MULADD, ``sel_a`` = 14 (S input), ``b_zero`` = 1, coefficient c0
   * - Ek, k = 1 to 5
     - MULADD, ``sel_a`` = 6 + k - 1 (forward of E(k-1)), ``sel_b`` = k - 1
       (result of E(k-1)), coefficient ck
   * - bottom tile ports
     - ``sel_n`` = 5 (result of E5) enabled, ``sel_s`` = 12 (N input) enabled
   * - top tile ports
     - ``sel_s`` = 5 enabled, N disabled
   * - both tiles
     - all ``en`` bits set, mode simplex, E and W disabled

Each tile computes y = c0 x[m] + ... + c5 x[m+5], with rounding and saturation
after each tap in that order, which is an FIR filter with h[i] = c(5-i). Duplex
uses three taps per tile on the pairs ({E0,E1} tap 0 and so on, both members with
the same record, tap k+1 reading the lower member of tap k) with the output from
E4. Triplex uses two taps on {E0,E1,E2} and {E3,E4,E5}, tap 1 reading E0, with
the output from E3. The workload run prints ``FIGURE macs_per_cycle``, taps per
lane times four lanes times output beats per cycle over the steady window, which
must be 48. It is also the power workload.

The testbench runs (``+test=NAME``) are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - run
     - checks
   * - workload
     - simplex FIR at full rate, 48 multiply-accumulates per cycle, activity for
       power
   * - duplex
     - the duplex mapping, 24 per cycle
   * - triplex
     - the triplex mapping, 16 per cycle. Then strikes while the array is
       frozen inside a packet, with the outvotes of the three repair steps left
       uncounted for an element at every position
   * - gaps
     - random input gaps with random back-pressure, each beat against the model
   * - switch
     - context switches between simplex, duplex and triplex in mid-stream, with
       no mismatch or outvote, and a switch and a flushed load from a pass chain
       whose unread registers hold words of the packet before
   * - mismatch
     - duplex mismatch, stop, abort and broken packets under back-pressure, and
       pair alarms. Then the exact value of all 24 pair counts, read by stepping
       THRESHOLD from 1 to 15, up to the ceiling and after HEALTH_CLEAR
   * - demotion
     - outvotes under back-pressure, a cut inside the hold-off, two strikes,
       demotion and set lost. Then an outvoted member at every position of both
       triples in both rows, seen through every switch output, with exact counts
       at thresholds 1 and 15 and at the ceiling, second strikes, sets with a
       demoted member, and SWITCH with ABORT out of a lost set
   * - ecc
     - corrected and uncorrectable words in loads and scrubbing, and AHB writes
       racing the scrubber. Then the accumulator repair: a healthy triplex
       MULACC element with an upset accumulator stays in service after its
       strike with count 0, the TRACKER_CLEAR of HEALTH_CLEAR repairs none, and
       a lasting fault in the same element is demoted at the second strike. An
       ECC read of an uncorrectable word returns all 128 stored bits
   * - power
     - cuts with and without warning, a ``pm_arr_pgood`` glitch, orderly
       power-down under back-pressure, a cut during LOAD, suspect counting
   * - resets
     - each reset alone in mid-traffic, an access in the first cycle after each
       reset ends, and register writes cut by an AHB reset at random points, with
       the assertion that the bridge's buses hold under a live request
   * - bist
     - March C- on fault-free SRAMs, BIST with the array off followed by a
       power-up, a cut during LOAD, BIST refused while streaming, BIST in RUN,
       an uncorrectable word in the LOAD state with LOAD_RETRY
   * - contexts
     - a different context in every slot of every element, each differing from
       the one before it in a field that its operations use, and each context
       select checked against the slot that it runs

Stream protocol assertions run in all of them. Beside the testbench, the
project's scripts run a scan shift simulation through all chains, a short
four-state simulation in which no control output is unknown after reset, flat
timing across the hierarchy, the utilization measurement, and the CI floorplan
check (utilization, keep-outs, pin sides, macro orientation, scan chains,
routing layers and the health table's 144 flip-flops). Their results, like all
other figures, are recorded in runs/ and the README.

The testbench cannot exercise the fail bits of BIST_STATUS. March C- finds
faults in the SRAM array, and no such fault can be planted through the ports,
since every word that AHB writes is one that the array then holds. A separate
BIST simulation therefore plants the fault in the SRAM's simulation model, as
one cell stuck at 0 or 1, chosen by plusargs and absent without them. It runs
March C- on the RTL and on the top's final netlist, each once with fault-free
SRAMs and once with a stuck cell, stuck at 1 in one run and at 0 in the other.
After each run BIST_STATUS must show done and a fail bit for the faulty SRAM
alone (none without a fault), IRQ_STATUS the BIST_DONE cause and STATUS
MEM_VALID clear with ACTIVE_DIRTY set, and every word must read 0 apart from a
cell stuck at 1. The check and its figures are described in Wight-CGRA checks
beside sign-off.


Derivative wight_array_w64
==========================

The derivative ``wight_array_w64`` builds each of the four context memories
from two ``fakeram_256x64`` halves in place of one ``fakeram_256x128``. The
tiles, function, ports, clocks, modes and targets are those of ``wight_array``,
and the top keeps its name. The define ``WIGHT_CTX_W64`` selects the derivative
in the RTL, and without it the RTL describes the released design.

Memory organisation
-------------------

In ``u_ctx_mem_C`` the half ``u_half_lo`` holds bits 63:0 of the SEC-DED word
and ``u_half_hi`` bits 127:64. We number the halves h = 2C for the low half
and 2C + 1 for the high one, so ``u_ctx_mem_2.u_half_hi`` is half 5. The two
halves share address, chip enable and write enable, so every access covers
the whole word, and a read returns one cycle after the access as before. The
word format, address map, loaders, scrubbers, AHB access and the order BIST,
AHB, loader, scrubber are those of the released design. The SEC-DED code
still spans both halves, and a single upset in either half is corrected as
before.

BIST
----

March C- runs over both halves of all four memories at once, with the same
operations and 2,560 cycles. The compare is made on each 64-bit half, and a
half that returns a wrong value is flagged until the next accepted
BIST_START. The fail bit of a memory is the OR of its two half flags, and
BIST_STATUS adds the map of the eight halves in bits 15:8 (interface
document, section "Derivative wight_array_w64"). BIST thus holds eight half
flags in place of the four fail flip-flops of the released design.

In the BIST simulation the stuck cell is placed in one half, so
``+stuck_sram`` names the half (such as ``u_ctx_mem_2.u_half_hi``) and
``+stuck_bit`` counts from 0 within it. After such a run BIST_STATUS must show
done, the fail bit of that memory and the bit of that half, and nothing else.

Power and floorplan
-------------------

The IR analysis counts 3 mW for each half on top of its Liberty view, against
5 mW for a 256x128 SRAM, because a half has half the array and I/O but a
decoder and control of its own. The four memories then count 24 mW in place of
20 mW. The rest of the peak load and the IR budget are unchanged.

A half is 16.72 by 42 um with its signal pins on M4 along one long edge, and
two halves take the area of one 256x128 SRAM. They stand upright at the
strip's south edge, so the strip can be as low as the 52% utilization target
allows: 49.8 um, which with the tiles above gives a die of 383.44 by 236.52 um
(90,691 um2). The two halves of memory C face each other across column C's
centre line, 12 um apart, the low half west and mirrored with its pins east,
the high half east with its pins west, and the channel's SRAM-side registers
sit between them.

A half blocks M1 to M4 over its whole area, so the strip's east-west traffic
crosses it on M6 or in the 6.6 um of rows above it. At the strip's centre about
800 nets cross, which a half's M6 carries only if global routing is allowed to
fill it: over the halves M6 holds no pin and no cell, and the derivative's
route reserves 10% of M6 instead of 25%. The attempts that led here are in the
record "Derivative wight_array_w64: strip height, halves and the route".

The strip has one row of bumps, four VDD and four VSS, for about 47 mW, so its
M8 straps are 1.96 um wide every 6 um instead of 1.6 um every 10 um. The grid
estimate gives VDD 1.95%, VDD_ARR 0.81% and VSS 1.03% at peak. The clock tree
and the rest of the plan are those of the released design.


Open points
===========

- Equal lane latencies and the 112-step limit are rules for the configuration,
  which the hardware does not check.
- Discarding waits for a tlast beat. A source that never sends one keeps the
  input discarding until a core reset.
- The 235 ns limit on the delay of ``pm_arr_pgood`` is a requirement on the
  SoC's power manager, stated in the integration notes.
- BIST is checked against single stuck-at cells of the SRAM model only (see
  Verification). Address and coupling faults, which March C- also finds, are
  never planted.
- One mutant of the tile's draw survives every run. It changes the reset
  value of the tile's demotion mask, which is in use only while the tile is in
  reset and in the first cycle after it. In all those cycles ``datapath_zero``
  loads 0 into every data register and ``local_reset`` holds the tracker in
  reset, whatever ``ctl_adv`` is. The changed mask therefore reaches only the
  switch's set registers, which act a cycle later on words that are 0 and
  invalid, and the tracker, which is in reset. The tile-level bench
  (wight_tile_ports_tb, ``+test=reset``) passes with ``ctl_adv`` high in that
  cycle, and 3.2 million cycles of a random simulation of the real and the
  mutated tile side by side showed no difference at any output. No formal
  proof was run.
- The donor-rule mutant of the accumulator repair, which the top-level
  testbench misses, is caught by the tile-level bench (``+test=repair``).
- One mutant of the top survives. It inverts ``u_sequencer.count[1]``, and
  ``make prove-sequencer-mutant`` proves it equivalent to the sequencer
  (SymbiYosys), so no test can catch it.
