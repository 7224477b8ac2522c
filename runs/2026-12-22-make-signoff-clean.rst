make signoff from a clean checkout, release 1.0.1
=================================================

Release 1.0.1 was checked the way a new user would build it: a clean clone of
commit ccd5e50, ``build/`` linked to an empty folder under /var/cache, and
``make signoff`` run once as one command, with the default thread counts
(eight for the tile, four for the top and the checks).

Command and time
----------------

::

    git clone ... && git checkout ccd5e50
    ln -s /var/cache/wight-rel101 build
    time make signoff

======================================================  ===================
step                                                    done after
======================================================  ===================
tile synthesis to GDS                                   3 min 37 s
tile whole sign-off                                     20 min 31 s
tile views, top synthesis to GDS                        29 min 24 s
top whole sign-off                                      about 105 min
``make -k checks``                                      112 min 29 s
======================================================  ===================

The command ran to the end: every step built what it reads, the tile's fast and
typical views included, which stopped release 1.0's command at the top's clock
tree. The top's sign-off took longer than in release 1.0 (52 min) because the
derivative's flows and a sign-off run shared the machine from its 45th minute on,
and its mutant check alone took 69 min. ``make`` exits with status 2, from the
top's utilization check alone, as the pending list expects.

Verdicts
--------

::

    SIGNOFF PASS wight_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.0687e+05 (at most 92500) [open: ...]
    SIGNOFF OPEN wight_array (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    FAIL top_utilization_pct 27.1 (52 within 2)

Figures against the README of release 1.0
-----------------------------------------

=====================================  =================  =================
figure                                 release 1.0        this run
=====================================  =================  =================
tile setup at SS                       +23.2 ps           +23.2 ps
tile hold at FF                        +8.6 ps            +8.6 ps
tile cells, synthesized / placed       23,177 / 26,494    23,177 / 26,494
tile power, IR drop                    11.04 mW, 0.16%    11.04 mW, 0.16%
tile mutants, all / control            28 of 30 / 20      29 of 30 / 20
top setup at SS                        +95.9 ps           +91.8 ps
top hold at FF                         +5.1 ps            +5.1 ps
top cells, synthesized / placed        19,452 / 24,149    19,452 / 24,181
top power, IR drop (VDD)               131.6 mW, 1.22%    131.66 mW, 1.22%
top mutants, all / control             29 of 30 / 20      29 of 30 / 20
flat setup at SS                       +22.5 ps           +22.5 ps
flat hold at FF                        +1.2 ps            +5.1 ps
flat links, setup / hold               +454.4 / +82.6 ps  +453.9 / +82.3 ps
clock window, insertion                75.3 ps, 596.9 ps  74.1 ps, 596.7 ps
neighbouring tile pins                 2.2 ps             2.6 ps
SLVT share                             9.6%               9.6%
tile / top utilization                 56.5% / 27.0%      56.5% / 27.1%
clamps                                 196 of 196         196 of 196
array off and cuts                     0 / 0 / 0          0 / 0 / 0
scan chains                            12 of 12           12 of 12
BIST, RTL and netlist                  pass, 2,568 cyc.   pass, 2,568 cyc.
=====================================  =================  =================

The tile's figures repeat to the last digit, but for its mutants: the
tile-level bench now catches the donor rule ("Surviving mutants: a tile-level
bench, sequencer timing runs and a proof"). The top changed where the input
hold repair changed ("Flat hold at FF: the port budgets' reference"): the
ECO's hold buffers on the inputs cost 4.1 ps of setup and added 32 cells, and
flat hold at FF rose from +1.2 to +5.1 ps, now set by a register-to-register
path that the top's own sign-off reads alike.

Not run
-------

No release run (``--release``) and no ``--record`` run was made on this build,
so ``runs/signoff.csv`` keeps release 1.0's rows for both levels.

``make check-selftest`` ran on the working build after these changes, a whole
sign-off of the tile included: 15 passed, 0 failed (48 min).
