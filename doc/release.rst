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
1.4           8b21486     ECC_ADDR_CLEAR and the ECC_OVERRUN interrupt on the
                          strip of 1.3, a metal-only fix from its spares
1.5           f3d3339     four faults of the top mended, and new layouts of
                          ``wight_array`` and ``wight_array_w64``
============  ==========  ==================================================

The tree builds the layouts of the newest release alone. A layout of an earlier release
is built by checking out its commit and running the command that its section names.

Release 1.5
===========

.. figure:: pictures/wight_array_w64.png

   The derivative of release 1.5: eight spare tiles above the strip with its eight
   SRAM halves.

Release 1.5 is commit f3d3339. It mends four faults of the top that ``wight_array`` and
``wight_array_w64`` share, and lays both tops out again from their floorplans:

- A switch or a load of the active context first sends DATAPATH_CLEAR to all tiles and
  clears the lane stages when the array has stepped since the last clear. Registers
  that the old records fill but no lane output reads kept their words across the flush,
  and the new records read them as the first beats.
- After a switch the flow controller takes no lost set and runs no step for five
  cycles, until the tiles' status of the new records has reached it. A switch that
  followed an abort used to stop the stream on the old context's lost set.
- An ECC read of an uncorrectable word returns all 128 bits as stored, where the check
  bits were recomputed from the raw data.
- An AHB reset alone keeps the address, write flag and write data that the bridge holds
  for the core, so a request that has reached the core is carried out as issued.

Each fault has a test inside one of the top-level bench's runs (switch, demotion, ecc
and resets) that fails on the RTL of release 1.4 and passes now
(``runs/2026-12-24-top-faults.rst``). A switch now takes L + 21 cycles from the tlast
commit to the next commit for a lane latency of L (65 in the workload's configuration,
57 before); packet cost and abort time are unchanged (4,144 cycles for 4,096 beats,
72 cycles). The specification and the interface document also give the flush's packet
cost, the abort time and the lane FIFOs' rule as the design has them.

``wight_array`` is laid out on the tile of release 1.0.1. The derivative is laid out
from its own sources, the project's RTL with the ECC_ADDR patch of release 1.2 and the
ECC_ADDR_CLEAR and ECC_OVERRUN patch of release 1.4 (``eco/rtl.patch`` and
``mfix/rtl.patch``), on the spare tile of release 1.3, so its function and register map
are those of release 1.4. Its strip has no spare cells. A user checks out f3d3339 and
runs ``make signoff`` and ``make signoff-w64``; ``make handoff`` and ``make
handoff-w64`` build the views. The earlier layouts of both tops are built at their own
commits (the table above), with the ECO, strip-spare and metal-fix scripts that the
tree keeps outside its build.

.. list-table::
   :header-rows: 1
   :widths: 26 16 29 29

   * - target
     - limit
     - ``wight_array``
     - ``wight_array_w64``
   * - verdict
     - SIGNOFF PASS
     - OPEN on the outline goal alone, 28 passed
     - PASS, 29 passed
   * - setup at SS, hold at FF
     - slack >= 0
     - +52.6 ps, +5.1 ps (1.0.1: +95.9, +5.1)
     - +59.5 ps, +4.8 ps (1.4: +8.3, +5.4)
   * - flat timing
     - slack >= 0
     - setup +22.5 ps, hold +5.1 ps
     - setup +22.5 ps, hold +2.6 ps
   * - power, static IR drop
     - 2.0% per rail
     - 131.6 mW; VDD 1.21%, VDD_ARR 1.10%, VSS 1.07%
     - 148.0 mW; VDD 1.92%, VDD_ARR 0.99%, VSS 1.37%
   * - clk_core skew and insertion
     - <= 100 ps; 600 ps
     - 57.8 ps, 598.2 ps
     - 55.7 ps, 598.9 ps
   * - utilization of the strip
     - 52%
     - 27.1% (missed)
     - 50.8%
   * - SLVT share
     - <= 32%
     - 9.9%
     - 9.7%
   * - scan
     - every chain shifts
     - 12 of 12; strip chains 1,700, 1,700, 1,700 and 97
     - 12 of 12; strip chains 1,710, 1,710, 1,711 and 97
   * - mutants, coverage
     - sign-off's draw; 90%
     - 96.7%, control 100%; 98.3% and 96.5%
     - 96.7%, control 100%; 98.4% and 96.6%
   * - cells synthesized
     - about 17,000
     - 19,419
     - 19,533

The tile (setup +23.2 ps, hold +8.6 ps, 11.04 mW) and the spare tile are those of
releases 1.0.1 and 1.3, rebuilt and signed off again with the new bench.

Release 1.4
===========

.. figure:: pictures/wight_array_w64_mfix.png

   The strip of release 1.4: logic grey, SRAM halves and tiles blue, spare
   clusters red, the 16 spares that the fix uses yellow.

Release 1.4 is commit 8b21486. It adds CMD bit 9, ECC_ADDR_CLEAR, which re-arms
ECC_ADDR without clearing the counters, and interrupt cause 10, ECC_OVERRUN, which
tells software that ECC_ADDR.OVERRUN has risen, to the strip of release 1.3. The
change is made in metal alone: 16 spare cells of the strip are wired into
``u_core_regs`` on release 1.3's signed-off database, with no cell added,
removed, moved or resized and the fill unchanged (``mfix/``). The RTL, the
interface document and the bench with its model are patches on top of the
release 1.2 patches. The tile and its views are release 1.3's. A user checks out
8b21486 and runs ``make signoff-w64``, which builds every level of releases 1.1
to 1.4 and runs the whole sign-off of each and the project's checks on every
layout; ``make handoff-mfix`` builds the views of release 1.4.

The fix's configuration (``signoff/wight_array_w64_mfix.toml``) has the
derivative's locked limits, a ``[frozen]`` table against release 1.3's strip
that keeps ports, pins, pin order, outline, placement, base layers, the clock
tree and the layers M8, M9 and V7 to V9, and goals of no cell added, removed,
moved or resized and at most 103 nets rerouted. The masks that change are M1 to
M7 and V1 to V6 of the strip (``make masks-mfix-compare``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - target
     - limit
     - strip of release 1.4
     - run
   * - verdict
     - SIGNOFF PASS
     - PASS, 30 passed; frozen, equiv, levels and goals among them
     - ``runs/2026-12-23-mfix.rst``
   * - cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
     - sign-off frozen
   * - nets rerouted
     - <= 103
     - 90
     - sign-off frozen
   * - setup at SS, hold at FF
     - slack >= 0
     - +8.3 ps, +5.4 ps
     - sign-off
   * - flat timing
     - slack >= 0
     - setup +1.5 ps, hold +5.4 ps
     - ``make checks-mfix``
   * - power, static IR drop
     - 2.0% per rail
     - 148.0 mW; VDD 1.84%, VDD_ARR 0.99%, VSS 1.37%
     - sign-off
   * - scan
     - every chain shifts
     - 12 of 12; strip chain 9 two flip-flops longer
     - ``make checks-mfix``
   * - spares left within 30 um of every strip cell
     - <= 30 um
     - 413 spares, farthest 29.0 um (AO32)
     - ``make check-spares-mfix``
   * - masks held
     - M8, M9, V7 to V9
     - unchanged, with the base layers
     - ``make masks-mfix-compare``

A fresh clone of 8b21486 ran ``make signoff-w64`` as one command in 2 h 48 min with
exit status 0: SIGNOFF PASS for all six configurations and 636 check judgements,
the fix's final DEF equal to the working build's. On that build ``signoff run
--release`` of the fix passed (31 passed, lock and record included), and ``make
handoff-mfix`` built the views of release 1.4 and read back 48 judgements with
no miss (``runs/2026-12-23-make-signoff-w64-mfix-clean.rst``).

Also in this release: the top bench's blank-memory test compares with ``===``,
so 12 of 12 tests pass in a four-state simulator too
(``runs/2026-12-23-top-bench-blank-test.rst``), and the README is short, with the
tables of each release here.

Release 1.3
===========

.. figure:: pictures/wight_array_w64_spares.png

   The strip of release 1.3: logic grey, SRAM halves and tiles blue, spare
   clusters red.

Release 1.3 is commit b1f9c7d. It adds spare cells to the signed-off tile and
to the strip of release 1.2, as a base-layer change, so that the next functional
fix of ``wight_array_w64`` can be made in metal alone. ``spares/`` gives the
plan and its derivation, and ``doc/pictures/wight_tile_spares.png`` shows the
tile with its spares. Function, ports, pins, outline, bumps and the register map are
those of release 1.2. A user checks out b1f9c7d and runs ``make signoff-w64``,
which builds the tile, release 1.1, the release 1.2 ECO and then both spare
levels, runs the whole sign-off of each and the project's checks on every
layout; ``make handoff-spares`` builds the views of release 1.3.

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

Each level has its own sign-off configuration (``signoff/wight_tile_spares.toml``
and ``signoff/wight_array_w64_spares.toml``) with the level's locked limits, a
``[frozen]`` table against the level's signed-off layout that keeps ports, pins,
pin order, outline, placement, clock tree and logic, and goals from the plan.

Verdicts (``runs/2026-12-23-spares.rst``): ``wight_tile_spares`` SIGNOFF PASS
(29 passed) and ``wight_array_w64-spares`` SIGNOFF PASS (31 passed), frozen,
equiv, levels and goals among them, with setup and hold as in release 1.2
(tile +23.2 and +8.6 ps, strip +7.3 and +5.3 ps) and the same power and IR
drop. ``runs/signoff.csv`` holds their figures. The table gives the figures of
the working build's run 7.

.. list-table::
   :header-rows: 1
   :widths: 18 12 24 28 18

   * - target
     - limit
     - tile
     - strip
     - run
   * - verdict
     - SIGNOFF PASS
     - PASS, 29 passed
     - PASS, 31 passed
     - sign-off; also ``--release``
   * - spares
     - about 1%
     - 288 (1.09%), 16 clusters of 18
     - 429 (1.71%), 33 clusters of 13
     - ``make check-spares-layouts``
   * - each kind within 30 um of every standard cell
     - <= 30 um
     - 21.9 um
     - 25.4 um (cells below the tiles)
     - ``make check-spares-layouts``
   * - cells added, removed, moved
     - goals
     - 272, 0, 0
     - 396, 0, 0
     - sign-off frozen
   * - nets rerouted
     - <= 200; 400
     - 123
     - 168
     - sign-off frozen
   * - setup at SS, hold at FF
     - slack >= 0
     - +23.2 ps, +8.6 ps (as 1.2)
     - +7.3 ps, +5.3 ps (1.2: +7.2, +5.3)
     - sign-off
   * - power, IR drop
     - 0.4%; 2.0%
     - 11.04 mW, 0.16%
     - 148.0 mW, VDD 1.84%, VDD_ARR 0.99%, VSS 1.37%
     - sign-off
   * - the project's checks
     - all pass
     - flat setup +7.1 ps, hold +5.4 ps; skew 56.6 ps; insertion 596.8 ps; utilization 57.1% and 51.3%; SLVT 9.8%; clamps 196 of 196; array off 0 unknown; scan 12 of 12; BIST in every half
     -
     - ``make checks-spares``
   * - a metal-only fix
     - possible
     - two spares before a flip-flop's D, no cell changed, clean route
     - the same
     - ``make trial-metal-fix``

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
takes 15 to 16 min.

Targets of the specification against release 1.3, as the README gave them then:

.. list-table::
   :header-rows: 1
   :widths: 24 18 38 20

   * - target
     - limit
     - measured
     - run
   * - verdict
     - SIGNOFF PASS
     - tile PASS, 29 passed; strip PASS, 31 passed; both also with ``--release``
     - ``runs/2026-12-23-spares.rst``, ``runs/2026-12-23-make-signoff-w64-clean.rst``
   * - setup at SS, hold at FF
     - slack >= 0
     - tile +23.2 ps, +8.6 ps; strip +7.3 ps, +5.3 ps
     - ``runs/2026-12-23-spares.rst``
   * - flat timing across the hierarchy
     - slack >= 0
     - setup +7.1 ps, hold +5.4 ps
     - ``runs/2026-12-23-spares.rst``
   * - multiply-accumulates per cycle
     - 48 simplex, 24 duplex, 16 triplex
     - 48.0, 24.0, 16.0 (release 1.1)
     - ``runs/2026-12-22-w64-signoff.rst``
   * - clk_core skew, tiles and strip
     - <= 100 ps
     - 56.6 ps
     - ``runs/2026-12-23-spares.rst``
   * - clk_core insertion from the corner
     - 600 ps
     - 596.8 ps
     - ``runs/2026-12-23-spares.rst``
   * - utilization
     - tile 56%, strip 52%
     - tile 57.1%, strip 51.3%
     - ``runs/2026-12-23-spares.rst``
   * - outline (``die_area_um2`` goal)
     - tile 7,600 um2, top 92,500 um2
     - tile 7,372 um2 (release 1.0); top 90,691 um2 (release 1.1), both frozen since
     - ``runs/2026-12-21-final-signoff.rst``, ``runs/2026-12-22-w64-signoff.rst``
   * - channels
     - <= 12 um
     - 10.0 um (release 1.1)
     - ``runs/2026-12-22-w64-signoff.rst``
   * - SLVT share of all cells
     - <= 32%
     - 9.8%
     - ``runs/2026-12-23-spares.rst``
   * - static IR drop at the workload's power
     - tile 0.4%, top 2.0%
     - tile 0.16% (11.04 mW); top VDD 1.84%, VDD_ARR 0.99%, VSS 1.37% (148.0 mW)
     - ``runs/2026-12-23-spares.rst``
   * - every tile-to-top net clamped
     - all 196
     - 196 of 196
     - ``runs/2026-12-23-spares.rst``
   * - array off and cuts
     - nothing unknown
     - 0 unknown
     - ``runs/2026-12-23-spares.rst``
   * - scan chains
     - every chain shifts
     - 12 of 12
     - ``runs/2026-12-23-spares.rst``
   * - memory BIST
     - a stuck cell found in each half
     - in every half
     - ``runs/2026-12-23-spares.rst``
   * - mutants caught
     - sign-off's draw
     - 29 of 30 (control 20 of 20), the survivor proved equivalent (release 1.2)
     - ``runs/2026-12-22-eco-ecc-addr.rst``
   * - coverage
     - 90%
     - 98.2% of lines, 96.2% of branches (release 1.2)
     - ``runs/2026-12-22-eco-ecc-addr.rst``
   * - spares
     - about 1%
     - tile 288 (1.09%), strip 429 (1.71%)
     - ``runs/2026-12-23-spares.rst``
   * - each spare kind within 30 um of every standard cell
     - <= 30 um
     - tile 21.9 um, strip 25.4 um
     - ``runs/2026-12-23-spares.rst``
   * - a metal-only fix
     - possible
     - two spares before a flip-flop's D, no cell changed, clean route
     - ``runs/2026-12-23-spares.rst``
   * - hand-off views
     - each read back
     - 48 judgements, no miss
     - ``runs/2026-12-23-make-signoff-w64-clean.rst``
   * - tile cells
     - about 28,000
     - 23,177 synthesized, 26,494 placed (release 1.0.1)
     - ``runs/2026-12-22-make-signoff-clean.rst``
   * - top cells
     - about 17,000
     - 19,558 synthesized, 25,095 placed (release 1.2)
     - ``runs/2026-12-22-eco-ecc-addr.rst``

Open for release 1.3: the top's 465 cells outside the strip (the clock trunk,
repeaters, tie cells, 64 clamp gates and the tiles' clock gate) have no spare
within 100 um, so the coverage target applies to the tile and the strip only.
The locked bench package's blank-memory test takes unknown SRAM words as blank
in a four-state simulator (``signoff/pending``).

Release 1.2
===========

.. figure:: pictures/wight_array_w64_eco.png

   The derivative's strip after the ECO: start cells grey, SRAM halves and
   tiles blue, the ECO's added cells red.

Release 1.2 is commit 383f048. It adds the register ECC_ADDR (0x058) to
``wight_array_w64``: the SRAM and word of the first uncorrectable context word
that a load, rewrite or scrub found, with VALID and OVERRUN, so that software
can read the word back through MEM_CMD and repair it. The interface document's
derivative section specifies it. A user checks out 383f048 and runs ``make
signoff-w64``, which builds the tile, release 1.1 of the derivative and then the
ECO, runs the whole sign-off of each and the project's checks on both the
derivative's and the ECO's layout; ``make handoff-eco`` builds the ECO's views.

The change is a functional ECO on the signed-off layout of release 1.1, kept in
``eco/``, which also describes it: patches of the RTL, the interface and the
bench with its model, a synthesis of the patched RTL, and a layout stage that
imports the cones of the changed registers into the routed database. The stage
places the new cells with every start cell locked, stitches the new flip-flops
into strip scan chain 4, hangs them on flop-tap clock leaves, routes
incrementally, repairs only what sign-off's extraction misses, fills and streams
out. The released ``wight_array`` and release 1.1 of the derivative build as
before from their own sources. The ECO keeps the ports, pins, pin order,
outline and bumps, and every start cell in its place; it adds 348 cells,
removes 141 and reroutes 2,865 nets, and lengthens scan chain 4 by 25
flip-flops.

The ECO's configuration ``signoff/wight_array_w64_eco.toml`` (name
``wight_array_w64-eco``) includes the derivative's locked limits unchanged and
keeps ports, pins, pin order, outline, placement and the clock tree frozen
against the derivative's ``6_final``, with exceptions only for the 141 gates
that the patch replaces and its 25 new flip-flops. ``make check-eco-except``
holds the exceptions to the patch.

Verdicts: ``wight_array_w64-eco`` SIGNOFF PASS with 30 checks passed, frozen,
equiv, rtl, levels and goals among them, setup +7.2 ps at SS and hold +5.3 ps at
FF (``runs/2026-12-22-eco-ecc-addr.rst``). ``signoff run --release`` of the
ECO's configuration also ended SIGNOFF PASS, and ``runs/signoff.csv`` holds its
figures. The table gives the figures of that run and of the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 24 22 36 18

   * - target
     - limit
     - measured
     - run
   * - ECO cells added (``cells_added``)
     - <= 372 (patch 248 and half again for buffers)
     - 348
     - sign-off frozen
   * - start cells moved (``cells_moved``)
     - 0
     - 0
     - sign-off frozen
   * - cells removed (``cells_removed``)
     - <= 141 (the patch's replaced gates)
     - 141
     - sign-off frozen
   * - nets rerouted (``nets_rerouted``)
     - <= 3,200 (four times the 780 nets with new pins)
     - 2,865
     - sign-off frozen
   * - ports, pins, pin order, outline, clock tree
     - unchanged but the listed exceptions
     - unchanged
     - sign-off frozen
   * - top timing, every mode at SS, TT and FF
     - slack >= 0
     - setup +7.2 ps (through the new report registers), hold +5.3 ps at FF
     - sign-off
   * - static IR drop
     - top 2.0%
     - VDD 1.84%, VDD_ARR 0.99%, VSS 1.37% at 148.0 mW
     - sign-off ir
   * - mutants caught
     - sign-off's draw
     - 29 of 30 (control 20 of 20); the survivor is the sequencer's, proved equivalent
     - sign-off mutants
   * - coverage
     - 90%
     - 98.2% of lines, 96.2% of branches
     - sign-off coverage
   * - top cells
     - about 17,000
     - 19,558 synthesized, 25,095 placed
     - sign-off
   * - flat timing across the hierarchy
     - slack >= 0
     - setup +7.1 ps at SS, hold +5.3 ps at FF
     - ``make checks-eco``
   * - clk_core skew and insertion
     - <= 100 ps; 600 ps
     - 56.7 ps, 3.5 ps between neighbouring tiles; 596.7 ps
     - ``make checks-eco``
   * - top utilization over the strip
     - 52%
     - 51.0%
     - ``make checks-eco``
   * - SLVT share
     - <= 32%
     - 9.9% (top 9.1%)
     - ``make checks-eco``
   * - every tile-to-top net clamped
     - all 196
     - 196 of 196
     - ``make checks-eco``
   * - scan chains
     - every chain shifts
     - 12 of 12, chain 4 of the strip 1,724 flip-flops (was 1,699)
     - ``make checks-eco``
   * - memory BIST
     - a stuck cell found in each half
     - each of the eight halves, on the patched RTL and the final netlist
     - ``make checks-eco``
   * - array off and cuts
     - nothing unknown
     - 0 outputs, 0 registers, 0 control outputs, after a cut in each of the seven sequencer states, on the final netlist and the patched RTL
     - ``make checks-eco``
   * - hand-off views
     - each read back
     - GDS, LEF, Liberty, netlists, SPEF, SDC and UPF of both levels, no read-back miss
     - ``make handoff-eco``

``make signoff-w64`` on a clean clone of 5e16edd gave the same verdicts and
figures in 104 min, and every project check passed there except the array-off
cut runs on RTL, which failed to compile from a package-order fault of the ECO's
check rule. Commit 0f10b4a mends the rule, and the runs then passed on that
build. ``make handoff-eco`` built and read back the ECO's views from the clean
build.

Open for release 1.2: setup keeps 7.2 ps at SS on the priority select of the
channels' addresses, against 57.9 ps in release 1.1; paths through the SRAM
halves remain estimates. CI with the ECO's function checks and the tile's mask
proof took 13 min on a clean clone of 0f10b4a.

Release 1.1
===========

.. figure:: pictures/wight_array_w64.png

   The routed derivative: eight tiles above a strip 49.8 um tall with eight
   SRAM halves.

Release 1.1 is commit 8166123. It adds the derivative ``wight_array_w64``,
whose four context memories are each two ``fakeram_256x64`` halves, which lets
the strip drop to the height that its 52% utilization target gives. It keeps
the released ``wight_array`` of 1.0.1 as it was: without the define
``WIGHT_CTX_W64`` the RTL synthesizes to the released netlist byte for byte,
and ``make signoff`` builds it with the verdicts of 1.0.1. A user checks out
8166123 and runs ``make signoff-w64``, which builds the derivative from a clean
checkout with the released tile, and ``make VARIANT=w64 handoff`` for the
derivative's views.

The derivative keeps the tile, function, ports, clocks, modes and targets.
Its strip is 49.8 um tall, which puts the die at 383.44 by 236.52 um (90,691
um2, goal 92,500) and the strip's utilization at 50.8% (target 52%). The halves
of each memory face each other across their column's centre line, and the
strip's traffic crosses a half on M6 alone
(``runs/2026-12-22-w64-floorplan.rst``). Global routing may fill M6 over the
halves, the strip's M8 straps are denser for its single row of bumps, and each
SRAM clock pin that shares a clock leaf gets a buffer of its own. BIST reports
the failing half in BIST_STATUS bits 15:8, as the interface document's
derivative section gives.

Verdicts, from ``make signoff-w64`` on a clean clone of 8166123 with an empty
``build/`` (``runs/2026-12-22-w64-signoff.rst``): ``wight_tile`` SIGNOFF PASS,
``wight_array_w64`` SIGNOFF PASS (30 passed, the outline goal among them and
the record check 21 of 21), and every project check passed. The table gives
that run's figures. The hand-off views were built and read back (48 figures,
none missed). ``runs/signoff.csv`` holds the derivative's figures from a
``--record`` run of the same layout (commit 754b735). The release run is
recorded with the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 20

   * - target
     - limit
     - measured
     - run
   * - top timing, every mode at SS, TT and FF
     - slack >= 0
     - setup +57.9 ps, hold +5.2 ps at FF
     - sign-off
   * - flat timing across the hierarchy
     - slack >= 0
     - setup +22.5 ps at SS, hold +5.2 ps at FF; links +453.6 and +81.6 ps
     - ``make VARIANT=w64 check-flat-timing``
   * - multiply-accumulates per cycle
     - 48, 24, 16
     - 48.0, 24.0, 16.0
     - testbench
   * - clk_core skew, tiles and strip
     - <= 100 ps
     - 56.4 ps over 33,241 registers, 3.5 ps between neighbouring tiles
     - ``make VARIANT=w64 check-clock``
   * - clk_core insertion from the corner
     - 600 ps
     - 596.7 ps (mean)
     - ``make VARIANT=w64 check-clock``
   * - top utilization over the strip
     - 52%
     - 50.8%
     - ``make VARIANT=w64 check-utilization``
   * - outline (``die_area_um2`` goal)
     - 92,500 um2
     - 90,691 um2 (383.44 x 236.52 um)
     - sign-off goals
   * - channels
     - <= 12 um
     - 10.0 um
     - ``make VARIANT=w64 check-utilization``
   * - SLVT share
     - <= 32%
     - 9.9% (top 9.2%)
     - ``make VARIANT=w64 check-slvt``
   * - static IR drop at the workload's power
     - top 2.0%
     - VDD 1.84%, VDD_ARR 0.99%, VSS 1.37% (147.9 mW, the tiles at their own runs' power)
     - sign-off ir
   * - every tile-to-top net clamped
     - all 196
     - 196 of 196
     - ``make VARIANT=w64 check-clamps``
   * - array off and cuts
     - nothing unknown
     - 0 outputs, 0 registers, 0 control outputs, after a cut in each of the seven sequencer states
     - ``make VARIANT=w64 sim-array-off``
   * - scan chains
     - every chain shifts
     - 12 of 12
     - ``make VARIANT=w64 sim-scan``
   * - memory BIST
     - a stuck cell found in each half
     - the stuck half's bit alone, in each of the eight halves, on RTL and final netlist
     - ``make VARIANT=w64 sim-bist-halves``
   * - mutants caught
     - sign-off's draw
     - 29 of 30 (control 20 of 20); the survivor is the released top's, proved equivalent
     - sign-off mutants
   * - top cells
     - about 17,000
     - 19,419 synthesized, 24,888 placed
     - sign-off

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
  Besides each design's own testbench, sign-off runs the tile-level bench on
  the tile's ports (``tb/wight_tile_ports_tb.sv``) and the sequencer's timing
  runs (``tb/sequencer_timing_tb.sv``). They count for mutants and coverage but
  not at a release.
- The documents give the power-up time as measured (520 cycles, not 285 to 385)
  and the tile pins' timing as the RTL has it.

Its verdicts, from ``runs/2026-12-22-make-signoff-clean.rst``: ``wight_tile``
SIGNOFF PASS (28 passed); ``wight_array`` SIGNOFF OPEN on its outline goal alone
(29 passed); ``make -k checks`` failing on the top's utilization alone (27.1%
against 52%). No ``--release`` or ``--record`` run was made for 1.0.1, so
``runs/signoff.csv`` keeps the rows of release 1.0.

The tile, ``wight_tile``, is signed off. The top, ``wight_array``, ends SIGNOFF
OPEN on one item, its outline goal (106,872 um2 against 92,500), and every
other check passes, timing in every mode at SS, TT and FF, DRC, LVS, IR on all
three rails, the mutant draw and the levels check on the tile's run included.
The project's own checks pass except the top's utilization (27.1% against
52%), which has the same cause as the outline.

Targets and results
-------------------

The figures below come from ``make signoff`` run once, as one command, on a
clean clone of release 1.0.1 (commit ccd5e50) with an empty ``build/``: both
levels to GDS, their whole sign-off runs and ``make -k checks``, in 112 min
(``runs/2026-12-22-make-signoff-clean.rst``). The RTL of the released top is
frozen (``runs/2026-12-21-rtl-freeze.rst``).

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - target
     - limit
     - measured
     - run
   * - clk_core period
     - 943 ps at SS, 5% OCV, 28.3 ps uncertainty
     - tile setup +23.2 ps, hold +8.6 ps at FF
     - tile sign-off, ``make signoff-tile``
   * - top timing, every mode at SS, TT and FF
     - slack >= 0
     - setup +91.8 ps, hold +5.1 ps at FF
     - top sign-off, ``make signoff-top``
   * - flat timing across the hierarchy
     - slack >= 0
     - setup +22.5 ps at SS, hold +5.1 ps at FF; neighbour links +453.9 and +82.3 ps
     - ``make check-flat-timing``
   * - multiply-accumulates per cycle
     - 48 simplex, 24 duplex, 16 triplex
     - 48.0, 24.0, 16.0
     - testbench runs workload, duplex, triplex
   * - clk_core skew, tiles and strip
     - <= 100 ps
     - 74.1 ps over 33,237 registers, 2.6 ps between neighbouring tiles
     - ``make check-clock``
   * - clk_core insertion from the corner
     - 600 ps at SS
     - 596.7 ps (mean)
     - ``make check-clock``
   * - tile utilization
     - 56%
     - 56.5%
     - ``make check-utilization``
   * - top utilization over the strip
     - 52%
     - 27.1%, missed: the SRAMs stand upright (three attempts in ``runs/``)
     - ``make check-utilization``
   * - outline (``die_area_um2`` goal)
     - tile 7,600 um2, top 92,500 um2
     - tile 7,372 um2; top 106,872 um2, missed (same cause)
     - sign-off goals
   * - channels
     - <= 12 um
     - 10.0 um
     - ``make check-utilization``
   * - SLVT share of all cells
     - <= 32%
     - 9.6% (tile 10.0%, top 6.2%)
     - ``make check-slvt``
   * - static IR drop at the workload's power
     - tile 0.4%, top 2.0%
     - tile 0.16% (11.04 mW); top VDD 1.22%, VDD_ARR 1.10%, VSS 1.18% (131.7 mW, the tiles at their own runs' power)
     - sign-off ir of each level
   * - every tile-to-top net clamped
     - all 196
     - 196 of 196, each clamp the only load, at most 2.4 um from its pin
     - ``make check-clamps``
   * - array off, tile outputs unknown
     - no top output or always-on register unknown
     - 0 outputs, 0 registers, 0 control outputs unknown, with the array off and after a cut in each of the seven sequencer states
     - ``make sim-array-off``
   * - scan chains
     - every chain shifts
     - 12 of 12 chains (tile 4, top 8)
     - ``make sim-scan``
   * - memory BIST
     - March C- finds a stuck cell
     - fail bit of the faulty SRAM alone, on RTL and final netlist
     - ``make sim-bist``
   * - mutants caught
     - sign-off's draw
     - tile 29 of 30 (control 20 of 20), top 29 of 30 (20 of 20); the survivors change no output (``runs/2026-12-22-surviving-mutants.rst``)
     - sign-off mutants
   * - tile cells
     - about 28,000
     - 23,177 synthesized, 26,494 placed
     - tile sign-off
   * - top cells
     - about 17,000
     - 19,452 synthesized, 24,181 placed
     - top sign-off

Figures that rest on the SRAMs' typical-only timing model or on their stated
power are estimates, as sign-off notes.

Outlines and areas
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - outline
     - cells placed
     - cell area
   * - ``wight_tile``
     - 85.86 x 85.86 um
     - 26,494
     - 3,959 um2 (57.0% of the core by sign-off, 56.5% by our check)
   * - ``wight_array``
     - 383.44 x 278.72 um, strip 92 um tall
     - 24,181 in the strip and channels, eight tiles, four SRAMs
     - 3,763 um2 of cells in the strip and channels

The whole array holds 236,133 cells (``make check-slvt``).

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

The README of that commit gives the targets against the measured results and
names the commit that they come from. The release runs were made with the files of commit 6895d53, and the release is
commit d351d16. The runs are recorded in ``runs/``: "Both levels rebuilt
and signed off" for the verdicts, "Hand-off views of both levels", "Per-mode
timing of the final databases", "Per-rail static IR drop of the final
databases", "Final netlists: scan shift and BIST" and the array-off record for
the analyses. The integration notes describe the block for the SoC team.
