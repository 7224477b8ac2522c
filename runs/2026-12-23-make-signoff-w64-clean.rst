make signoff-w64 from a clean checkout, release 1.3
=====================================================

Release 1.3's command was checked the way a new user would build it: a clean
clone, ``build/`` linked to an empty folder under /var/cache, and ``make
signoff-w64`` with the default thread counts. It builds the tile, the derivative
of release 1.1, the release 1.2 ECO and both spare levels, runs the whole
sign-off of each, and the project's checks on the derivative's, the ECO's and
the spare layouts.

First run: commit dba67ec
-------------------------

::

    git clone ... && git checkout dba67ec
    ln -s /var/cache/wight-clean4-build build
    /usr/bin/time -v make signoff-w64

It ran 2 h 0 min 51 s and stopped with exit status 2 in the strip's spare stage.
Everything before it passed:

========================================  =====================================
step                                      result
========================================  =====================================
tile, whole sign-off                      SIGNOFF PASS wight_tile, 27 passed
derivative, whole sign-off                SIGNOFF PASS wight_array_w64, 29 passed
``make VARIANT=w64 -k checks``            159 judgements passed, none failed
ECO, whole sign-off                       SIGNOFF PASS wight_array_w64-eco,
                                          30 passed
``make -k checks-eco``                    159 judgements passed, none failed
spare tile, whole sign-off                SIGNOFF PASS wight_tile_spares,
                                          28 passed
strip with spares, extraction of the      ERROR parasitics: corner TT: there
routed layout before repair               is no file
                                          ``build/tile_spares/wight_tile_typical.lib``
========================================  =====================================

The counts are one lower than in the working build because a clean clone has
no lock folder beside it, so the lock check does not apply there; ``signoff run
--release`` below compares it.

The cause was the makefile: the strip's extraction run reads the spare tile's
views at all three corners, but its rule waited only for the slow view, which
the layout stage asks for. The working build held all three views from earlier
runs, so it never showed. Commit 252c4fc makes the rule wait for every corner's
view; nothing else changed in the build's inputs.

Second run: commit 5b9105e, the same build
------------------------------------------

The clone was brought to 5b9105e (252c4fc and a CI record), and the two steps
of ``make signoff-w64`` that had not run were started in the same build::

    git pull
    make signoff-spares      # 31 min 47 s, exit 0
    make -k checks-spares    # 2 min 21 s, exit 0

Every earlier stage was taken as it stood, since its inputs' content had not
changed. The spare tile's views of the typical and fast corners were written,
the strip's spares placed and routed, extracted, repaired (nothing needed it)
and signed off:

::

    SIGNOFF PASS wight_array_w64-spares: 30 passed; not applicable: lock, antenna, rebuilt, faults

``make -k checks-spares`` passed all 159 judgements.

Release runs and hand-off
-------------------------

From the repository's own checkout at 5b9105e, with ``build/`` linked to this
clean build so that the lock is compared, ``signoff run --release -j 4`` of
each spare configuration:

::

    SIGNOFF PASS wight_tile_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wight_array_w64-spares: 31 passed; not applicable: antenna, rebuilt, faults

Both took the lock and the record check among their passed checks, and ran
beside each other and beside the fresh run below (the strip's in 48 min).

``make handoff-spares`` in the clean build wrote the views of release 1.3, the
spare tile's and the array's with the spare tile and the strip with spares, and
read them back in 77 s: 48 judgements, no miss (``build/checks_w64_spares/
handoff_*.txt``).

One command: commit 5b9105e, a fresh clone
------------------------------------------

A second clean clone, of 5b9105e with an empty ``build/``, ran the whole
command as one, started at 04:57 UTC beside the runs above::

    /usr/bin/time -v make signoff-w64
    Elapsed (wall clock) time (h:mm:ss or m:ss): 2:55:44
    Maximum resident set size (kbytes): 7349916
    (exit status 0)

::

    SIGNOFF PASS wight_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wight_array_w64: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS wight_array_w64-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS wight_tile_spares: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wight_array_w64-spares: 30 passed; not applicable: lock, antenna, rebuilt, faults

The project's checks on the derivative, the ECO and the spare layouts gave 477
judgements, all passed (159 each). The strip's final DEF and both coverage
reports are equal byte for byte to those of the first clean build, and every
sign-off figure below is the same in both.

Figures against the records of the working build
------------------------------------------------

=====================================  ==================  ==================
figure                                 recorded before     both clean builds
=====================================  ==================  ==================
tile setup at SS / hold at FF          +23.2 / +8.6 ps     +23.2 / +8.6 ps
derivative setup / hold                +57.9 / +5.2 ps     +57.9 / +5.2 ps
ECO setup / hold                       +7.2 / +5.3 ps      +7.2 / +5.3 ps
ECO frozen: added, removed, moved,     348, 141, 0, 2,865  348, 141, 0, 2,865
rerouted
spare tile setup / hold                +23.2 / +8.6 ps     +23.2 / +8.6 ps
spare tile frozen: added, removed,     272, 0, 0, 123      272, 0, 0, 123
moved, rerouted
spare tile power, IR drop              11.04 mW, 0.16%     11.04 mW, 0.16%
strip setup / hold                     +7.3 / +5.3 ps      +7.3 / +5.3 ps
strip frozen: added, removed, moved,   396, 0, 0, 168      396, 0, 0, 168
rerouted
strip power, IR drop (VDD)             148.0 mW, 1.84%     148.0 mW, 1.84%
spares, tile / strip                   288 / 429           288 / 429
farthest standard cell from a kind,    21.9 / 25.4 um      21.9 / 25.4 um
tile / strip
flat setup at SS / hold at FF          +7.13 / +5.37 ps    +7.13 / +5.37 ps
clock skew, insertion                  56.6, 596.8 ps      56.6, 596.8 ps
SLVT share                             9.8%                9.8%
=====================================  ==================  ==================

Not run or open
---------------

- The first clone's command did not run to its end as one: it stopped on the
  makefile fault above, and the rest ran after the fix in the same build. The
  fresh clone of 5b9105e ran it as one command to the end.
- The machine was shared: CI of dba67ec ran beside the first run's tile and
  derivative stages, and the second run, the release runs and the fresh clone's
  command shared it from 04:57 to about 06:15, so the times are longer than the
  command alone would take.
- The hand-off views and the ``--release`` runs were made on the first clean
  build, not on the fresh one.
