Derivative wight_array_w64: strip height, halves and the route
===============================================================

The derivative builds each context memory of two ``fakeram_256x64`` halves,
16.72 by 42 um, and lays the strip out at the height that 52% utilization
gives. The released top's routed cells (3,727 um2 in the derivative's first
route) and the eight halves (5,618 um2) fill 52% of a strip core 47.3 um tall,
so the first outline had a strip of 48.6 um (383.44 by 235.32 um, 90,231 um2).
A half blocks M1 to M4 over its whole area, so the strip's traffic can cross a
half only on M6 or in the few rows above it. Each attempt below was judged at
global route, from the congestion report and the crossing nets of the placed
DEF, and the ones that looked best went on to detailed routing.

Attempts
--------

All runs are ``make VARIANT=w64 route-top`` with ``TOP`` set to a folder of
their own and the settings of the table in ``TOP_LAYOUT``. Overflow is the sum
over the global-route cells that the congestion report lists.

====  ==================================================  ======  ==========  ==========================
run   halves and settings                                 strip   overflow    detailed route
====  ==================================================  ======  ==========  ==========================
a     pair facing across the column's centre, 12 um gap   48.6    13,915      48 violations after 16
                                                                              rounds; the ECO's route
                                                                              left 38
b     as a                                                50.0    6,773       18 after 5 rounds
c     as b, each channel's cells fenced to its pair       50.0    failed      the tree's global route
                                                                              overflowed (203% at one
                                                                              place)
d     as a                                                51.0    4,250       not run: 49.1% utilization
e, f  halves flanking the tile's south pins               50.0    10,098      not run
g, h  inner columns' pairs outside their pins             48.6,   7,296,      not run
                                                          50.0    6,984
k, l  as g, h with placement density 0.45                 50.0    7,131       not run
m     as b, M6 adjustment 0.10                            50.0    1,436       signals clean; 18 M8
                                                                              spacing faults of the grid
o     as a, M6 adjustment 0.10                            48.6    3,094       128 after 3 rounds, stopped
====  ==================================================  ======  ==========  ==========================

What the runs showed:

- The overflow lies over the halves of the two inner columns, where global
  routing gives M6 six tracks a cell, and about 800 nets cross the strip at
  its centre against about 440 tracks of M6 over a half and 240 in the rows
  above it (at 48.6 um).
- Two thirds of the nets that cross the lo half of column 2 in run d are
  local: the return stages and channel logic that the placer put on both sides
  of the half, under the tile's south pins.
- Moving the halves off the tile's south pins (e, f) moved the overflow to the
  halves next to the strip's centre, and moving those outward (g, h) to the
  pairs of the inner columns, where the channel's logic straddles them. A lower
  placement density did not change it, and ``-routability_driven`` left the
  placement exactly as it was.
- Fencing each channel's cells to its pair packed them at the pins and stopped
  the clock tree's own global route.
- Every run that reached detailed routing with the 0.25 adjustment on M6 ended
  with M6 shorts over the inner halves. M6 over a half holds no pin and no cell,
  so the router can use nearly all of it; with an adjustment of 0.10 on M6
  alone the signals of run m routed clean.

Outline
-------

The strip is 49.8 um tall, the most that keeps the top's utilization within 2
points of 52% with the first route's cells (50.4% at 3,727 um2). The die is
383.44 by 236.52 um (90,691 um2, goal 92,500). The halves stand as in runs a
and b, facing each other across the column's centre line 12 um apart, so that
each pair sits under the column that it feeds with its pins toward the loader's
registers between them.

Grid
----

Run m's only faults were 18 spacing faults of the strip's M8 straps, 2 um wide
and 0.5 um apart: straps of 1 um or more need 1 um of spacing. They are now
2 um wide every 6 um. The grid-only estimate with the measured power of the
released strip (23.3 mW of logic) and 3 mW a half gives, for the final outline
(``make VARIANT=w64 grid-ir-top``):

==============================  =======  =======  =======
grid                            VDD      VDD_ARR  VSS
==============================  =======  =======  =======
strip M8 as released, 48.6 um   2.37%    0.82%    1.50%
strip M8 2.0 um every 5 um      1.81%    0.82%    0.94%
strip M8 2.0 um every 6 um,     1.93%    0.81%    1.02%
49.8 um (final)
==============================  =======  =======  =======

The worst of the estimate lies in the channels and margins, which hang on the
strip's VDD bumps through the channel feeds, with their cells spread as decap
by area; the strip itself drops 1.4%. Giving two or three of the strip row's
checkerboard places to VDD instead lowered VDD to 1.83% but raised VSS to 2.62%,
so the checkerboard stays. The estimate now stops on any bump that covers no
strap of its own net, and did so with pads of 0.5 um.

First whole sign-off
--------------------

The first whole run of this layout failed the clock slew limit: both halves of
memory 2 had been hung on one BUFx4 leaf with ten flip-flops, and their two
25 fF clock pins took its slew to 133 ps at TT against 60 ps (10 of 5,204
clock pins over). Each SRAM pin that shares a leaf with another now gets a
BUFx4 of its own beside its pin (memories 2 and 3 here). The rebuilt layout
routed clean, its ECO ended at +50.6 ps of setup and +1.9 ps of hold on its own
extraction, and sign-off passed its clock checks. Its sign-off is recorded in
"Derivative wight_array_w64: make signoff-w64 from a clean checkout, and its
release run".
