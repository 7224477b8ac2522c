Four faults of the top and their tests
======================================

A reading of the top's ports against the specification and the interface document
found four faults in the RTL that ``wight_array`` and ``wight_array_w64`` share. Each
now has a test inside one of the top-level bench's runs, and each test was run on the
RTL of release 1.4 and on the mended RTL (commit cc0447a), with the bench of f3d3339.

=======================  ===========================================  =====================================
fault                    test                                         cause and mend
=======================  ===========================================  =====================================
stale words after a      ``switch``: a 100-beat packet through a      the flush ends when the committed
switch or a flushed      14-step pass chain whose E1 to E5 are        beats are back in the lane FIFOs,
load                     filled but unread, then SWITCH (and, in a    which empties only the lanes' paths.
                         second form, a flushed LOAD) to a 17-step    The flow controller now sends
                         single pass, then two 20-beat packets:       DATAPATH_CLEAR to all tiles and clears
                         exactly 40 beats, their data, their tlast    the lane stages before a switch or
                         and no word of the long packet               flushed load when the array has
                                                                      stepped since the last clear
lost set after SWITCH    ``demotion``: THRESHOLD 1, E1 demoted in     the first normal cycle after the
and ABORT                one column, SWITCH to a context that uses    abort applied the pending switch and
                         it (STOPPED, SET_LOST), SWITCH to one that   took the old records' st_set_lost,
                         avoids it, ABORT; the stream must run in     which reaches the top five cycles
                         the new context with no new stop             after the switch. A switch now starts
                                                                      a wait of five cycles in which
                                                                      set_lost is not taken and no step runs
raw ECC read             ``ecc``: WRITE|RAW of a codeword with two    the check bits were recomputed from
                         flipped bits, READ, MEM_STATUS 2 and all     the raw data; they are now kept when
                         128 bits as stored                           the word is uncorrectable
AHB reset in             ``resets``: 24 register writes cut by        the slave's reset cleared the held
mid-access               ``hresetn`` alone at random points, 16 of    address and data with the request,
                         them in the hclk period after the request    while the core could still take it.
                         rises, with an assertion in                  The buses now have no reset and load
                         ``wight_core_regs`` that the bridge buses    only on a selected address phase
                         hold while the request is high on either
                         side and unacknowledged
=======================  ===========================================  =====================================

Results of ``tb/run.sh`` (Verilator), with the bench of f3d3339 on each RTL. For the
RTL of release 1.4 the new assertion was added to its ``wight_core_regs``, since the
check is part of the test::

    release 1.4 RTL
    switch   FAIL  ERROR [scoreboard] packet 123 beat 0 of 20 at cycle 16263: got 46129e772dab8b7d
                   tlast 0, expected 48f32faec59264cc tlast 0
    demotion FAIL  ERROR [demotion] cycle 37935: lost set: STATUS reads 0000021c 1005 cycles after
                   SWITCH to context 2 and ABORT, expected context 2 with STOPPED clear
    ecc      FAIL  ERROR [ecc] cycle 15366: ECC read of a word with bits 117 and 118 flipped:
                   MEM_STATUS 10, MEM_DATA f9ff08150cdc..., expected 10 and the stored faff08150cdc...
    resets   FAIL  [3494000] %Error: wight_core_regs.sv:466: Assertion failed in
                   wight_array_tb.dut.u_core_regs
    8 passed, 4 failed

    mended RTL
    12 passed, 0 failed   (switch 3.9 s, demotion 6.2 s, ecc 3.9 s, resets 1.6 s of CPU)

The switch run's first form reports 3 beats of the long packet among the new packets,
the second form 6. The four changed runs also pass in Poppy, four-state. The
derivative's bench, with its patches on the new bench, passes its 12 runs in
sign-off's bench check on the derivative's sources.

The bench's own faults
----------------------

Sign-off's gate-level runs of the bench (three seeds on each synthesized and final
netlist) found three faults in the new resets trials, which the RTL run's random draw
had missed; each was mended in the bench (613a238, f3d3339) before the release runs:

- the MEM_ADDR data of the cut writes was 30 bits wide, so the SRAM number fell into the
  word address and the final read named no context part (MEM_ADDR 0x0C1);
- the master kept its address phase into the AHB reset, where a master on the same bus
  would be reset too, so the slave refused it during reset;
- a reset shorter than the time to the next rising edge of hclk was seen by the slave's
  synchronizer but by no sampling edge of the protocol checker, which then held the
  slave's two documented low cycles after the release against an IDLE slot.

Figures that the mends move
---------------------------

``tb/measure_flow.sh`` binds a probe into the flow controller; on the mended RTL and on
the RTL of release 1.4 it gave:

===================================================  ===========  =======
figure                                               release 1.4  now
===================================================  ===========  =======
switch, workload's configuration (cycles from the    57           65
tlast commit to the next commit)
of which after the flush                             5            13
switch from the 14-step pass chain                   27           35
abort, from the command to the end of its wait       72           72
packet of 4,096 beats, workload's configuration      4,144        4,144
===================================================  ===========  =======

The clear and one more cycle of wait add 8 cycles, so a switch costs L + 21 cycles for a lane latency of L steps in the old context, which the
specification now gives. The specification's earlier "about 50 cycles" was an
estimate; 57 was measured here before the mend. Packets and aborts do not change.

What the tests do not catch
---------------------------

- Both configurations of the switch test pass their input through unchanged, so the
  data does not tell which context a packet ran in; that rests on STATUS. One layout
  of unread registers (E1 to E5 of the chain) is tried.
- The lost-set test tries SWITCH then ABORT, in one column drawn at random. The rule
  that a lost set left after an abort stops the stream again is not tested here.
  Between the end of the abort and the switch STATUS reads context 1 with STOPPED clear
  for a cycle, while no beat is waiting.
- The ECC test reads one word with a double error in each run. The check bits of a
  corrected read are not compared.
- The bridge assertion runs in RTL simulation only, and a zero-delay simulation cannot
  show a capture that mixes old and new bits; it shows the buses changing under a live
  request, which is the cause. The aimed cuts assume that the slave raises its request
  on the third hclk edge of a write. The at-most-once checks read the register back and
  cannot tell one write from two for these registers, nor see an IRQ_ENABLE write that
  lands on IRQ_STATUS.
