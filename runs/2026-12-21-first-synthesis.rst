First synthesis and the number of contexts
==========================================

The first synthesis of each level counted cells before the outlines were fixed, and
set ``NUM_CONTEXTS``. Both levels were synthesized at SS (0.63 V, 100 C) against a
943 ps ``clk_core``, RVT and LVT cells, with the tile as a black box in the top.

Tile
----

The plan sized the tile at 28,000 cells with four contexts per element. The element
came out at about half its estimate, because the multiply-accumulate's second stage is
one 40-bit add with the saturation check beside the shifter, and the switch at half as
much again, because each of its sixteen outputs carries its own voter and comparator.

=================  ==========  ===============  ==============
module             estimate    synthesized      per copy
=================  ==========  ===============  ==============
element (x6)       3,300       10,436           1,723 to 1,759
switch, voters     6,000       9,280
context store                  2,187 (4 ctx)
ports                          421
tracker                        308
cfg slave                      183
tile                28,000      22,874 (4 ctx)
=================  ==========  ===============  ==============

The count by ``NUM_CONTEXTS``, from ``make synth-tile`` with the parameter changed for each row:

=============  ======
contexts       cells
=============  ======
2              20,238
4              21,124
6              22,638
8              22,758
=============  ======

No allowed count reaches 28,000, so ``NUM_CONTEXTS`` is set to 8, the nearest. Each
context adds 238 flip-flops and nine clock gates. The tile stays short of its estimate,
and nothing was added to make up the difference.

Top
---

Flat synthesis of ``wight_array`` gave 18,574 cells (5,057 registers) against the
estimate of 17,000. The stream path takes 7,688 cells, against 3,500 planned: the lane
FIFOs alone are 1,024 bits, and the committed data rides a four-register alignment pipe
so that every consumer of the advance enable sees it through exactly three register
stages. The four memory channels with their SEC-DED decoders take 7,473, and the rest
5,531.

Not checked here
----------------

These are synthesis counts with estimated wires. The placed and routed counts are in
the layout records.
