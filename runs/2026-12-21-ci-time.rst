CI time
=======

CI took 16 min 35 s on a clean clone (``time HOME= .ci/run``), against an aim of 20
minutes, and earlier runs on a loaded machine took 25 to 35. We timed every recipe line
with a wrapper outside the repository and found two causes. The tile was routed, extracted
by sign-off and put through its ECO only so that the top had a Liberty view to synthesize
against, which took about eight minutes of one make slot. And the three slots of
``make -j 3`` ran 14 threads between them, so the function checks of both levels, the
longest jobs, slowed each other down.

CI now writes the tile's views from its placed database (placement estimates and an
ideal clock), synthesizes the top against them in a folder of its own, and runs the top's
early check on that netlist. The two function checks take two slots from the start, with
four threads each, and the tile's flow, the top's early check and the model's self-test
follow each other in the third. No check was dropped or shortened.

======================================  ==============  ==============
target                                  before (s)      after (s)
======================================  ==============  ==============
ci-function-tile                        646             728
ci-function-array                       624             670
ci-model                                71              48
tile synthesis, floorplan, placement    53              30
tile early check                        226             198
tile equivalence                        21              18
tile route, parasitics, ECO, views      479             not run
top synthesis and early check           139             166
wall time                               995             728
======================================  ==============  ==============

The "after" column comes from a clean clone with stand-in tile views written from the
port list, which timed 17,693 endpoints in the top's early check against 19,389 with the
routed tile's views, because paths into a black box are not judged. The views of the
placed tile replaced the stand-ins and time 19,392 endpoints; writing them took under two
minutes in the third slot (``make ci-top``), which still ends well before the function
checks.

A later clean clone of commit 241596e, with the BIST simulation and the hand-off rules
in, ran ``HOME= .ci/run`` in 11 min 6 s and ended ``ci: every check passed``, while the
project's checks and their self-test ran beside it on four more threads.

Not checked
-----------

The function checks are now the critical path. Each level builds and runs the same
testbench for its own bench, coverage and mutant checks inside the sign-off command, and
that work cannot be shared without dropping a level's draw. With four threads each they
run about a minute longer than with five. The lock check was not applicable in the
clones, whose folder has no locked limits beside it.
