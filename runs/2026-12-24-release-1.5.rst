Release 1.5: new layouts of both tops, from clean clones
=======================================================

Both tops were laid out again with the mended RTL (``runs/2026-12-24-top-faults.rst``):
``wight_array`` on the tile, and ``wight_array_w64`` from its patched sources on the
spare tile. The layouts were first judged on the working build, by sign-off runs of
the slack and electrical groups and then whole runs with the bench before its new tests,
and both closed timing in their first pass through the flow. The figures below are those of two fresh clones of
f3d3339, each with ``build/`` linked to an empty folder under /var/cache and one
command with the default thread counts, running side by side::

    git clone /work/main clean15A; make signoff        (tile, wight_array, checks)
    git clone /work/main clean15B; make signoff-w64    (tile, spare tile, derivative, checks-w64)

``make signoff`` started at 05:01:51 and ended at 06:17:08 (1 h 15 min) with exit status
2, from the project's utilization check alone, as in every release of ``wight_array``.
``make signoff-w64`` started at the same time and ended at 06:25:37 (1 h 24 min) with exit
status 0. The hand-off of ``wight_array`` ran in its clone after its sign-off, beside
the end of the derivative's run.
The final DEF of each level is byte-identical to the working build's, whose layouts
the first whole runs judged.

Verdicts
--------

======================================  =============================================
level                                   result
======================================  =============================================
``wight_tile`` (both clones)            SIGNOFF PASS, 27 passed
``wight_array``                         SIGNOFF OPEN, 28 passed; open: the outline goal
                                        (106,872 um2 against 92,500), on the pending
                                        list
``make -k checks`` on ``wight_array``   116 judgements passed; the top's utilization
                                        (27.1% against 52%) missed, on the pending list
``wight_tile_spares``                   SIGNOFF PASS, 28 passed
``wight_array_w64``                     SIGNOFF PASS, 29 passed
``make checks-w64``                     159 judgements passed, none failed; the spare
                                        tile's spares every kind within 21.9 um
======================================  =============================================

Each count is one lower than with the lock beside the project, since a clean clone has
no lock folder; ``signoff lock`` on the project passes.

CI (``.ci/run`` with an empty HOME) on a further clean clone of f3d3339 passed in 713 s
(11 min 53 s), after both clones had finished.

Figures
-------

=====================================  ==========================  ==========================
figure                                 ``wight_array``             ``wight_array_w64``
=====================================  ==========================  ==========================
setup at SS, hold at FF                +52.6 ps, +5.1 ps           +59.5 ps, +4.8 ps
flat setup, flat hold                  +22.5 ps, +5.1 ps           +22.5 ps, +2.6 ps
power (workload, TT)                   131.6 mW                    148.0 mW
static IR drop VDD, VDD_ARR, VSS       1.21%, 1.10%, 1.07%         1.92%, 0.99%, 1.37%
clk_core skew, insertion               57.8 ps, 598.2 ps           55.7 ps, 598.9 ps
utilization, tile and strip            56.5%, 27.1%                57.1%, 50.8%
SLVT share                             9.9%                        9.7%
scan                                   12 of 12                    12 of 12
mutants caught, control                96.7%, 100%                 96.7%, 100%
coverage, lines and branches           98.3%, 96.5%                98.4%, 96.6%
cells synthesized                      19,419                      19,533
wire length                            375,218 um                  361,745 um
=====================================  ==========================  ==========================

The one survivor of each draw is the sequencer's count bit that
``make prove-sequencer-mutant`` proves equivalent. The ``record`` check passed at both
tops against the figures committed in ``runs/signoff.csv``.

What the new layouts change
---------------------------

The floorplans, power grids and pin rules are those of releases 1.0.1 and 1.1; the
netlists are new. ``wight_array`` synthesizes to 19,419 cells (release 1.0.1: 19,452),
since the bridge's held buses lost their reset gates, while the flow controller gained
its purge modes and the status wait. The derivative synthesizes to 19,533 cells from
the sources that release 1.4 had reached by a functional ECO and a metal fix. Setup
slack of ``wight_array`` at SS fell from +95.9 to +52.6 ps. Its worst path runs from
MEM_DATA through the check-bit encoder into an SRAM's write data, a path that sign-off
times on the SRAM's typical-only view and so an estimate; the derivative's runs from
the core registers' counter increment into a counter. The global route left 638
congested edges in ``wight_array`` and 56 in the derivative, and the detailed router
ended with no violation in both.

The derivative's strip has no spare cells, since the spares of release 1.3 were placed
on a routed database that the new layout replaces. ``signoff/pending`` lists this
(``strip_spares``).

Not run or not checked
----------------------

- ``signoff run --release`` was run on the derivative alone, from the project with
  ``build`` linked to the clean clone's build, so that the lock and the record were
  compared: SIGNOFF PASS, 30 passed. ``wight_array`` was not, since its open outline goal
  fails the release bars by design.
- ``make handoff`` and ``make handoff-w64`` ran in the clean clones after their
  sign-off, each building its views without running any sign-off again: 48 judgements
  passed and none missed in each.
- The figures that rest on the SRAMs' typical-only views, and the power and IR drop
  that rest on their stated power, are estimates, as sign-off notes.
- The pins were placed by the same scripts and settings as in the earlier releases; no
  comparison with the earlier layouts' pins was run.
