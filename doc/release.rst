=========================
Wight-CGRA release notes
=========================

A release is named by its commit on the main branch, which is all that the
repository keeps; a user builds it with ``git checkout COMMIT`` in a clone and
``make signoff`` (and ``make handoff`` for the views). The repository has no tags.

============  ==========  ==================================================
release       commit      what it holds
============  ==========  ==================================================
1.0           d351d16     the first hand-off of ``wight_array``
1.0.1         ccd5e50     ``make signoff`` as one command, input hold against
                          the array's registers, tests for the surviving
                          mutants, corrected documents
1.1           8166123     the derivative ``wight_array_w64``, signed off
1.2           383f048     ECC_ADDR on ``wight_array_w64``, a functional ECO
                          of the signed-off layout of 1.1
1.3           b1f9c7d     spare cells on the tile and the strip of 1.2, for
                          metal-only fixes
============  ==========  ==================================================

Release 1.3
===========

Release 1.3 is commit b1f9c7d. It adds spare cells to the signed-off tile and
to the strip of release 1.2, so that the next functional fix of
``wight_array_w64`` can be made in metal alone. Function, ports, pins, outline,
bumps and the register map are those of release 1.2. A user checks out
b1f9c7d and runs ``make signoff-w64``, which builds the tile, release 1.1,
the release 1.2 ECO and then both spare levels, runs the whole sign-off of each
and the project's checks on every layout; ``make handoff-spares`` builds the
views of release 1.3.

Each tile holds 16 clusters of 18 spares (288, 1.09% of its cells) on a 4 by 4
lattice, and the strip 33 clusters of 13 (429, 1.71%) in two rows and beside
the SRAM halves: NAND, NOR, AOI, OAI, AO, OA, inverters, buffers, XOR, scan
flip-flops and tie cells, every one within 21.9 um of each standard cell of the
tile and 25.4 um of each of the strip's (the limit is 30 um). Every spare input
is tied low by its cluster's TIELO cell and every output is open; the spare
flip-flops are on no clock tree and no scan chain. The spares were placed on the
signed-off databases with no start cell moved or removed, fill cleared only
around them, and the tie nets routed incrementally; neither level needed a
repair. The spare tile is a build of its own, so ``wight_array`` and releases
1.1 and 1.2 build as before.

Verdicts (``runs/2026-12-23-spares.rst``): ``wight_tile_spares`` SIGNOFF PASS
(29 passed) and ``wight_array_w64-spares`` SIGNOFF PASS (31 passed), frozen,
equiv, levels and goals among them, with setup and hold as in release 1.2
(tile +23.2 and +8.6 ps, strip +7.3 and +5.3 ps) and the same power and IR
drop. ``runs/signoff.csv`` holds their figures.

A fresh clean clone of 5b9105e ran ``make signoff-w64`` as one command to the
end in 2 h 56 min, exit 0: SIGNOFF PASS for all five configurations and 477
check judgements passed, with the figures of the working build to the last
digit. An earlier clean clone, of dba67ec, had stopped at the strip's spare
stage, because the strip's extraction rule did not wait for the spare tile's
typical view; after the fix (252c4fc) its remaining steps ran in the same build
and passed. On that first clean build, ``signoff run --release`` of both spare
configurations ended SIGNOFF PASS (tile 29 passed, strip 31 passed, lock and
record included), and ``make handoff-spares`` built the views of release 1.3
and read them back: 48 judgements, no miss
(``runs/2026-12-23-make-signoff-w64-clean.rst``).

Also in this release: the top's assertions wait for a first reset, so the top
bench passes from 20 random register states (``make sim-random-start``), and CI
takes 15 to 16 min. Open: the top's cells outside the strip have no spare within 100
um; the locked bench package's blank-memory test takes unknown SRAM words as
blank in a four-state simulator (``signoff/pending``).

Release 1.2
===========

Release 1.2 is commit 383f048. It adds the register ECC_ADDR (0x058) to
``wight_array_w64``: the SRAM and word of the first uncorrectable context word
that a load, rewrite or scrub found, with VALID and OVERRUN, so that software
can read the word back through MEM_CMD and repair it. The interface document's
derivative section specifies it. A user checks out 383f048 and runs ``make
signoff-w64``, which builds the tile, release 1.1 of the derivative and then the
ECO, runs the whole sign-off of each and the project's checks on both the
derivative's and the ECO's layout; ``make handoff-eco`` builds the ECO's views.

The change is a functional ECO on the signed-off layout of release 1.1, kept in
``eco/``: patches of the RTL, the interface and the bench with its model, a
synthesis of the patched RTL, and a layout stage that imports the cones of the
changed registers into the routed database. The released ``wight_array`` and
release 1.1 of the derivative build as before from their own sources. The ECO
keeps the ports, pins, pin order, outline and bumps, and every start cell in its
place; it adds 348 cells, removes 141 and reroutes 2,865 nets, and lengthens
scan chain 4 by 25 flip-flops.

Verdicts: ``wight_array_w64-eco`` SIGNOFF PASS with 30 checks passed, frozen,
equiv, rtl, levels and goals among them, setup +7.2 ps at SS and hold +5.3 ps at
FF (``runs/2026-12-22-eco-ecc-addr.rst``). ``signoff run --release`` of the
ECO's configuration also ended SIGNOFF PASS, and ``runs/signoff.csv`` holds its
figures. ``make signoff-w64`` on a clean clone of 5e16edd gave the same verdicts
and figures, and every project check passed there except the array-off cut runs
on RTL, which failed on a fault of the ECO's check rule that commit 0f10b4a
mends; the runs then passed on that build. ``make handoff-eco`` built and read
back the ECO's views from the clean build.

Open for release 1.2: setup keeps 7.2 ps at SS on the priority select of the
channels' addresses, against 57.9 ps in release 1.1; paths through the SRAM
halves remain estimates. CI with the ECO's function checks and the tile's mask
proof took 13 min on a clean clone of 0f10b4a.

Release 1.1
===========

Release 1.1 is commit 8166123. It adds the derivative ``wight_array_w64``,
whose four context memories are each two ``fakeram_256x64`` halves, and keeps
the released ``wight_array`` of 1.0.1 as it was: without the define
``WIGHT_CTX_W64`` the RTL synthesizes to the released netlist byte for byte,
and ``make signoff`` builds it with the verdicts of 1.0.1. A user checks out
8166123 and runs ``make signoff-w64``, and ``make VARIANT=w64 handoff`` for the
derivative's views.

The derivative keeps the tile, function, ports, clocks, modes and targets.
Its strip is 49.8 um tall, which puts the die at 383.44 by 236.52 um (90,691
um2, goal 92,500) and the strip's utilization at 50.8% (target 52%). The halves
of each memory face each other across their column's centre line, global
routing may fill M6 over the halves, the strip's M8 straps are denser for its
single row of bumps, and each SRAM clock pin that shares a clock leaf gets a
buffer of its own. BIST reports the failing half in BIST_STATUS bits 15:8.

Verdicts, from ``make signoff-w64`` on a clean clone of 8166123
(``runs/2026-12-22-w64-signoff.rst``): ``wight_tile`` SIGNOFF PASS,
``wight_array_w64`` SIGNOFF PASS (30 passed, the record check 21 of 21), and
every project check passed. The hand-off views were built and read back (48
figures, none missed). ``runs/signoff.csv`` holds the derivative's figures from
a ``--record`` run of the same layout (commit 754b735). The release run is
recorded with the sign-off run.

Open for the derivative: paths through the SRAM halves and the IR drop rest on
their typical-only view and stated power, so they are estimates, as in the
released design. The released ``wight_array`` remains open on its outline.

Release 1.0.1
=============

Release 1.0.1 is commit ccd5e50. It holds the same RTL as 1.0 and the same
design, and fixes what a build from a clean checkout found:

- ``make signoff`` stopped at the top's clock tree, since no rule of the top's
  tree, route, ECO or sign-off named the tile's fast and typical views, which
  only a manual step had built. Every step now names what it reads, each
  level's sign-off run is a rule that is redone when the content of its inputs
  changes, and the checks and the hand-off build the sign-off runs that they
  read. ``make signoff`` from a clean clone ran as one command in 112 min.
- Flat timing read 8 ps less input hold than the top's sign-off, because the
  port budgets count from the mean clock arrival at the registers, and the top
  sees only the strip's. The top's hold repair now counts from the whole
  array's mean, and flat hold at FF rose from +1.2 to +5.1 ps.
- The surviving mutants got tests: a tile-level bench catches the donor rule,
  the tile's other survivor (the demotion mask's reset value) changes no output,
  and the top's (a bit of the sequencer's counter) is proved equivalent.
- The documents give the power-up time as measured (520 cycles, not 285 to 385)
  and the tile pins' timing as the RTL has it.

Its verdicts, from ``runs/2026-12-22-make-signoff-clean.rst``: ``wight_tile``
SIGNOFF PASS (28 passed); ``wight_array`` SIGNOFF OPEN on its outline goal alone
(29 passed); ``make -k checks`` failing on the top's utilization alone (27.1%
against 52%). No ``--release`` or ``--record`` run was made for 1.0.1, so
``runs/signoff.csv`` keeps the rows of release 1.0.

Release 1.0
===========

Release 1.0 is the first hand-off of Wight-CGRA to chip integration: the
``wight_array`` block, placed twice in the payload processor, and its hardened
tile ``wight_tile``, in ASAP7 at 1.06 GHz. It holds the frozen RTL, its
testbench and reference model, the constraints by mode, the flow from synthesis
to GDS with its ECO step, the sign-off configurations, the project's own checks
and the rules that build and read back every hand-off view. Nothing generated is
part of the release except the layout and IR pictures and the sign-off figures
in ``runs/signoff.csv``: ``make signoff`` and ``make handoff`` build the rest from
the checkout.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - whole run
     - release run (``signoff run --release``)
   * - ``wight_tile``
     - SIGNOFF PASS
     - SIGNOFF PASS, with the record check within 2% of the recorded figures
   * - ``wight_array``
     - SIGNOFF OPEN
     - SIGNOFF FAIL on the outline goal alone, since a release allows no open
       item; every other check passed, the record check included

The tile is signed off. The top is not, because its outline goal is open, and so
the block as a whole is not signed off. Every other check of the top passes:
timing in every mode at SS, TT and FF, DRC, LVS, IR on VDD, VDD_ARR and VSS, the
testbench, coverage, mutants, equivalence and the levels check on the tile's own
run. The project's own checks pass except the top's utilization.

Open items
----------

These are the rows of ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - item
     - figure
     - cause
   * - the top's outline (``die_area_um2`` goal)
     - 106,872 um2 against 92,500
     - The strip is 92 um tall instead of about 53 um, because the four SRAMs
       stand upright.
   * - the top's utilization (``top_utilization_pct``)
     - 27.1% against 52%
     - The same. Three attempts to turn the SRAMs failed on their 24 nm M4
       pins inside the macro's M4 obstruction: the router's own access (534
       violations), a drawn M4 stub (802) and a via with its enclosure along
       the pin (842).

Known weaknesses that are not rows of the list:

- Two mutants of the tile's draw and one of the top's survive (answered in
  release 1.0.1).
- Hold at FF is +5.1 ps at the top and +1.2 ps in flat timing of the array
  (traced and mended in release 1.0.1).
- Figures that rest on the SRAM's typical-only model or its stated power are
  estimates: paths through the SRAMs, the top's power and IR drop, and the
  array's Liberty views.

What was not run
----------------

- A capture pattern set, ATPG or fault coverage for scan; only shifting was
  simulated.
- BIST against address and coupling faults; only single stuck-at cells were
  planted.
- A mirrored copy of the block, and the views in an SoC's own flow.
- DRC on every window of the die: sign-off ran on the windows that it draws.

Where things are
----------------

The README gives the targets against the measured results and names the commit
that they come from. The release runs were made with the files of commit 6895d53, and the release is
commit d351d16. The runs are recorded in ``runs/``: "Both levels rebuilt
and signed off" for the verdicts, "Hand-off views of both levels", "Per-mode
timing of the final databases", "Per-rail static IR drop of the final
databases", "Final netlists: scan shift and BIST" and the array-off record for
the analyses. The integration notes describe the block for the SoC team.
