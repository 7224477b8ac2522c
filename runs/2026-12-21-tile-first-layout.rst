First layout of the tile
========================

The first complete tile RTL (``NUM_CONTEXTS`` = 4) went from synthesis to a routed,
merged GDS with ``make route-tile gds-tile views-tile``. It set the outline and showed
where the tile's time goes.

Outline
-------

Synthesis gave 21,124 cells and 2,950.1 um², with 2,547 flip-flops. The floorplan sizes
the core from the scan-swapped area with 10% for the clock tree and repair, at 56%:

- scan-swapped area: 2,950.1 + 2,547 x 0.0729 = 3,135.8 um²
- core: 3,135.8 x 1.10 / 0.56 = 6,160 um², 78.5 um a side
- tile: 78.5 + 2 x 1.08 um margin, rounded up to the 0.54 um grid of rows and sites: 81.00 um

The routed tile came to 3,423 um² of cells in a 78.84 um core, 55.1% by
``make check-tile-routed``, so the 10% allowance held (the cells grew 9.2% from the
scan-swapped netlist). The specification's estimate was 80 um.

Timing
------

All figures are at SS with 5% derates and 28.3 ps of setup uncertainty; hold is at FF
with 10 ps. Placement and the clock tree use estimated wires, the route stage
global-route wires, and sign-off extracted ones.

==================================== ========= ========== ========== ===========
step                                  WNS (ps)  TNS (ps)   hold (ps)  cells
==================================== ========= ========== ========== ===========
placed, ideal clock                   +7.6      0                     22,770
clock tree, repaired                  +2.1      0          +8.0       23,537
global route, repaired                -7.9      -15.0      +8.9       23,877
routed, extracted (sign-off timing)   +15.6     0          +5.0
==================================== ========= ========== ========== ===========

The clock tree has 203.6 to 219.7 ps of insertion and 16.1 ps of skew at SS. The detailed
route left no violations. SLVT cells are 10.6% of the routed cells.

The worst setup paths at placement all lie inside the elements, none in the switch::

    slack   from                                   to
    +7.6    g_element[0].stage_product[9]          g_element[0].result[10]
    +11.3   g_element[5].accumulator[0]            g_element[5].result[10]
    +16.4   g_element[5].operand_a[3]              g_element[5].stage_product[27]

The first is the second multiply-accumulate stage (add, round, shift and saturate, 26
cells), the third the multiplier (18 cells). The result-to-operand path through the
switch and voters, which the plan expected to set the clock, has more slack than these.

The worst hold path at FF after extraction is a link input, ``nb_w_in[6]`` into its port
input register, at +5.0 ps against the 16 ps input budget.

Sign-off
--------

``signoff run signoff/wight_tile.toml --early build/tile/3_place.def`` passed lock,
placement taps, exceptions, constrained and sdc (SIGNOFF PARTIAL). A run of the timing and
layout groups on the routed DEF (``--only timing,placement,routing,grid``) passed
placement, grid, routing, parasitics, electrical, slack (30 items, both modes at SS, TT
and FF), corners, clocks, exceptions, constrained and sdc, with
``setup_slack_ns=0.015608 hold_slack_ns=0.00495``. ``make equiv-tile`` proved the
placed netlist, with its stitched chains and ``scan_en`` low, equal to the RTL.

Both runs used a design file made for the purpose outside the repository, since the tile's
``designs/wight_tile.json`` does not exist yet. Power and IR were not run: they need the
tile's bench entry (the top's workload with the tile as an instance).

Failed on the way
-----------------

- The M5 straps first fell on the south edge's centre, so ``clk_core`` went 0.39 um off it.
  The straps now stand symmetric about the centre line with a gap on it.
- Fill failed for want of LVT and SLVT fill cells; the route step now names every Vt.
- The scan swap left the new flip-flops without supplies (see the IR record).
