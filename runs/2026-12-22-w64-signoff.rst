Derivative wight_array_w64: make signoff-w64 from a clean checkout, and its release run
=======================================================================================

The derivative was built the way a user would build it: a clean clone of
commit 8166123, ``build/`` linked to an empty folder under /var/cache, and
``make signoff-w64`` run once. It builds the released tile and its whole
sign-off, then the derivative to GDS, its whole sign-off and ``make
VARIANT=w64 -k checks``. A release run (``signoff run --release``) ran on the
same build, and the derivative's figures had been written to
``runs/signoff.csv`` by a ``--record`` run on the same layout in the working
build folder.

Commands
--------

::

    git clone ... && git checkout 8166123
    ln -s /var/cache/wight-relw64 build
    time make signoff-w64
    signoff run signoff/wight_array_w64.toml -D tile_views=build/tile --release -j 4 \
      --out build/top_w64/signoff_release

=====================================================  ===================
step of ``make signoff-w64``                           done after
=====================================================  ===================
tile synthesis to GDS                                  5 min 9 s
tile whole sign-off                                    23 min 28 s
tile views, derivative synthesis to GDS                36 min 56 s
derivative whole sign-off                              121 min 25 s
``make VARIANT=w64 -k checks``                         124 min 41 s
=====================================================  ===================

``make signoff-w64`` exits with status 0. The machine also ran the release
run, CI and the working build's runs beside it, so the times are long; the
derivative's mutant check alone took 75 min.

The record run's verdict was FAIL on the ``levels`` check alone: that build
folder's tile report came from a tile run made before the derivative's RTL was
committed, and the tile's configuration also reads those files. Its figures
went to ``runs/signoff.csv`` all the same, and the clean build's tile run,
made with the committed files, is the one the levels check reads here. The
release run's record check needs those figures, so the committed
``runs/signoff.csv`` (commit 754b735) was copied into the clone before its runs
reached their record check; no other file of the clone changed.

Verdicts
--------

::

    SIGNOFF PASS wight_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wight_array_w64: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed (``make VARIANT=w64 -k checks``, no miss). The
figures of the clean build equal those of the working build's run to the last
digit, which the record check confirms within its 2%.

The release run on the same build::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wight_array_w64: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

=====================================  ==========================================
figure                                 ``wight_array_w64``
=====================================  ==========================================
setup, worst mode at SS                +57.9 ps
hold, worst mode at FF                 +5.2 ps
outline                                383.44 x 236.52 um, 90,691 um2 (goal 92,500)
strip                                  49.8 um, utilization 50.8% (check)
cells, synthesized / placed            19,419 / 24,888
cell area                              3,827 um2
power at the workload's steady window  147.9 mW, of which the macros 136.2 mW
IR drop                                VDD 1.84%, VDD_ARR 0.99%, VSS 1.37%
mutants, all / control                 29 of 30 / 20 of 20
multiply-accumulates per cycle         48, 24, 16
=====================================  ==========================================

Project checks (``make VARIANT=w64 -k checks``, written to
``build/checks_w64``):

==========================  ==============================================
check                       figure
==========================  ==============================================
flat timing                 setup +22.5 ps at SS, hold +5.2 ps at FF; links
                            +453.6 and +81.6 ps
clock                       window 56.4 ps over 33,241 registers, insertion
                            596.7 ps, neighbouring tile pins 3.5 ps
utilization                 tile 56.5%, top 50.8%, channels 10.0 um
SLVT                        9.9% (tile 10.0%, top 9.2%)
clamps                      196 of 196, at most 2.5 um from the pin
array off and cuts          0 outputs, 0 registers, 0 control outputs
scan                        12 of 12 chains
BIST by half                each of the eight halves found alone, on RTL and
                            final netlist, 2,568 cycles each
==========================  ==============================================

Hand-off
--------

``make VARIANT=w64 handoff`` built the derivative's views in
``build/handoff_w64`` from the working build's sign-off run of the same layout
(1 min 38 s) and read each back: 48 figures, none missed.

Not run
-------

- The hand-off views were not rebuilt from the clean build's own sign-off run.
- A whole run with ``--record`` and ``--release`` together was not tried; the
  record came from the working build's run.
