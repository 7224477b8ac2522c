make signoff-w64 from a clean checkout, release 1.4
=====================================================

Release 1.4's command was checked as a new user would build it: a fresh clone of commit
8b21486, ``build/`` linked to an empty folder under /var/cache
(``/var/cache/wight-clean6-build``), and one ``make signoff-w64`` with the default thread
counts. It builds the tile, the derivative of release 1.1, the release 1.2 ECO, both spare
levels of release 1.3 and the release 1.4 metal fix, runs the whole sign-off of each and
the project's checks on every layout. Nothing in the clone or its build was changed while
it ran.

::

    git clone /work/main wight-clean6    (HEAD 8b21486)
    ln -s /var/cache/wight-clean6-build build
    make signoff-w64

It started at 10:27:19 and ended at 13:15:21, 2 h 48 min, with exit status 0. The
machine also ran CI (its first 16 minutes) and a ``--release`` rehearsal on the working
build (about 20 minutes) beside it.

========================================  =========================================
step                                      result
========================================  =========================================
tile                                      SIGNOFF PASS wight_tile, 27 passed
derivative                                SIGNOFF PASS wight_array_w64, 29 passed
ECO of release 1.2                        SIGNOFF PASS wight_array_w64-eco, 30 passed
spare tile                                SIGNOFF PASS wight_tile_spares, 28 passed
strip with spares                         SIGNOFF PASS wight_array_w64-spares,
                                          30 passed
metal fix of release 1.4                  SIGNOFF PASS wight_array_w64-mfix,
                                          30 passed
the project's checks on all four layouts  636 judgements passed, none failed
========================================  =========================================

Each count is one lower than with the lock beside the project, since a clean clone has
no lock folder and the lock check does not apply there.

The metal fix's final DEF is byte-identical to the working build's, and its figures equal
``runs/2026-12-23-mfix.rst``: setup +8.3 ps at SS and hold +5.4 ps at FF, no cell added,
removed, moved or resized, 90 nets rerouted, 148.0 mW with an IR drop of 1.84% on VDD,
flat setup +1.53 ps and hold +5.41 ps, clk_core skew 55.8 ps and insertion 597.0 ps, 12 of
12 chains with strip chain 9 at 1,702 flip-flops, 413 spares left with every kind within
29.0 um, and the masks that change M1 to M7 and V1 to V6 with M8, M9 and V7 to V9 held.

Release run and hand-off
------------------------

On this build, ``signoff run signoff/wight_array_w64_mfix.toml --release`` ran from the
project with ``build`` linked to it, so the lock and the record were compared, and ``make
handoff-mfix`` ran in the clone. Their results follow.

``make handoff-mfix`` built the views of release 1.4 into ``build/handoff_w64_mfix``
(GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode and UPF for the tile and
the top) and read them back: 48 judgements passed, none missed.

``signoff run signoff/wight_array_w64_mfix.toml --release`` on this build, with the lock
and ``runs/signoff.csv`` compared::

    PASS  lock         2 of 2 items passed
    SIGNOFF PASS wight_array_w64-mfix: 31 passed; not applicable: antenna, rebuilt, faults
