Tile outline at eight contexts
==============================

With ``NUM_CONTEXTS`` at 8 the tile synthesizes to 22,758 cells and 3,309.4 um², with
3,499 flip-flops. The outline is now fixed from this netlist at 85.86 um (``TILE_SIDE`` in
the Makefile), in place of the specification's first estimate of 80 um.

Sizing
------

As in the first layout, the core holds the scan-swapped area with 10% for the tree and
repair at 56%:

- scan-swapped area: 3,309.4 + 3,499 x 0.0729 = 3,564.4 um²
- core: 3,564.4 x 1.10 / 0.56 = 7,001 um², 83.7 um a side
- tile: 83.7 + 2 x 1.08 um, rounded up to the 0.54 um row and site grid: 85.86 um

The routed tile holds 3,912.7 um² of cells in a 83.70 um core, 55.9%
(``make check-tile-routed``), so the cells grew 9.8% from the scan-swapped netlist.

Contexts and size
-----------------

The specification sets ``NUM_CONTEXTS`` to bring the tile nearest 28,000 cells. The
synthesized tile never gets there, and the step per context is uneven:

=============== ======== =========== ============
contexts         cells    registers   area (um²)
=============== ======== =========== ============
2                20,238   2,071       2,772.2
4                21,124   2,547       2,950.1
6                22,638   3,023       3,178.7
8                22,758   3,499       3,309.4
=============== ======== =========== ============

Each context adds 238 flip-flops, but the cell count moves by 60 to 760. The routed tile
has 26,366 cells, with the scan swap, the tree, hold buffers and repair.

Timing
------

==================================== ========= ========== ========== ===========
step                                  WNS (ps)  TNS (ps)   hold (ps)  cells
==================================== ========= ========== ========== ===========
placed, ideal clock                   +31.0     0                     24,627
clock tree, repaired                  +23.0     0          +8.0       25,861
global route, repaired                +13.8     0          +9.3       26,366
routed, extracted (sign-off timing)   +31.1     0          +6.5
==================================== ========= ========== ========== ===========

This run also left the scan enable without a setup target in the flow (see
``flow/tile/constraints.tcl``). In the four-context run its paths to the SE pins had
ranked among the worst, at +11.8 ps, and the placed WNS then was +7.6 ps.

The worst setup paths after extraction are the ALU stage (``g_element[0]`` ``operand_b[0]``
to ``stage_alu[15]``) and the multiplier (``operand_a`` to ``stage_product``). The worst
hold path at FF (+6.5 ps) is a scan shift path in the context store, from
``element_record[87]`` to a context slice.

The clock tree has 205.7 to 225.5 ps of insertion at SS and 19.8 ps of skew. Global
routing, with a quarter of each layer's tracks held back, ended with 26 gcell edges over
that reduced capacity but within their real tracks, so no overflow. The detailed route
left no violations, and SLVT cells are 9.5% of all cells.

Sign-off
--------

``make early-tile`` (``signoff/wight_tile.toml`` with ``designs/wight_tile.json``) passed
lock, placement taps, exceptions, constrained and sdc on ``3_place.def``: SIGNOFF PARTIAL
with no failure. ``signoff run ... --only timing,placement,routing,grid`` on
``5_route.def`` passed all eleven checks that it ran, with
``setup_slack_ns=0.031073 hold_slack_ns=0.006496``. That run used a design file made for
the purpose, before the tile's own existed. The grid-only IR estimate read 0.28% (see the
IR record). Power, IR, antennas, DRC, LVS, the bench and the whole sign-off run have not
run on the tile.
