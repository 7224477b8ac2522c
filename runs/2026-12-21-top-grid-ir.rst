Top grid: grid-only static IR before the outline
================================================

The top's grid was analysed with estimated currents before the outline was
fixed (``make grid-ir-top``, script ``flow/top/grid_ir.tcl``). The run builds
the floorplan and grid of the real flow (``flow/top/floorplan.tcl`` and
``flow/top/pdn.tcl``) around a netlist of the macros alone: eight stand-in
tiles of 80 um with their supply pins on M6, and the four upright SRAMs. The
die is 360 by 267 um. Decap cells fill every free site and stand in for the
strip's and the channels' cells.

Currents
--------

Peak power follows the plan's estimates. The tiles draw 1.6 W/mm2 over their
area, the strip's logic draws a tile's power per cell for its 17,000 cells,
the channels get an allowance for the clock tree and clamps, and each SRAM
counts 5 mW. All rails are at 0.7 V.

=================  ==========  ===========================
load               rail        peak power
=================  ==========  ===========================
tiles              VDD_ARR     8 x 10.24 mW, at their pins
strip logic        VDD         6.22 mW over 25,655 um2
channel cells      VDD         1.0 mW over 8,325 um2
SRAMs              VDD         4 x 5.0 mW, at their pins
=================  ==========  ===========================

Bumps sit at 50 um as a checkerboard of supply and ground, VDD and VSS over
the strip and VDD_ARR and VSS over the array. Each bump is a 16 um pad,
modelled as feed points 4 um apart on the M9 straps of its net under it. The
first runs used an array of 7 by 5 bumps; the final one covers the whole
outline with 7 by 6 (7 VDD, 14 VDD_ARR and 21 VSS bumps).
The platform gives M8 and M9 no resistance, so they take the extraction
rules' 8.4e-3 and 8.9e-3.

Cause and fix
-------------

With M7 pairs every 10.8 um and the channels fed only along their M5 to M7
straps, VDD dropped 3.19% at peak, all of it in the north margin and the
channels 170 um from the strip's bumps::

    Net              : VDD
    Total power      : 2.72e-02 W
    Worstcase IR drop: 2.23e-02 V
    Percentage drop  : 3.19 %

M7 pairs every 5.4 um, so that every 10 um channel holds one of each net,
brought this to 2.68%. The fix that counts sets the M9 pitch near 10 um so
that it divides the tile pitch (10 um for 90 um), with a VDD track at each
vertical channel's centre. That track carries VDD over the whole height, and M8
patches between the VDD_ARR and VSS straps drop it to the channel's M7
straps, so the channels hang on the strip's bumps through M9. The bump grid
was then set midway between a supply and a ground strap, so every pad covers
two straps of its net.

=====================================  =======  =======  =======  =======
grid                                   bumps    VDD      VDD_ARR  VSS
=====================================  =======  =======  =======  =======
M7 at 10.8 um, no channel feeds        7 x 5    3.19%    0.92%    1.30%
M7 at 5.4 um                           7 x 5    2.68%    0.92%    1.25%
plus M9 channel feeds                  7 x 5    1.44%    1.33%    1.10%
plus bumps between straps              7 x 5    1.19%    0.95%    1.10%
bumps over the whole outline (final)   7 x 6    1.35%    0.82%    0.83%
final at 1.25 times peak               7 x 6    1.68%    1.03%    1.03%
final with the tile's own abstract     8 x 6    1.48%    0.78%    0.78%
=====================================  =======  =======  =======  =======

Each rail of the top is within its 2.0% at peak, and at 1.25 times peak the
top's share leaves 1.3% or more of the 3% for the tile. The stand-in rows
come from ``make grid-ir-top TOP_TILE_VIEWS=build/top``, the 1.25 times row
with ``POWER_SCALE=1.25`` in front. The last row (``make grid-ir-top``) was
run on the tile's own abstract of 85.86 um, which makes the tile pitch
95.86 um and the M9 pitch 9.59 um, so the bumps no longer sit midway between
straps everywhere and some VDD bumps feed one strap.

Not checked
-----------

All rows but the last use stand-in tiles of 80 um whose supply pins are M6
pairs every 5.4 um; the tile's own abstract puts them every 2.7 um. How the
analysis spreads a macro's current over its pin shapes was not verified.
The tile's own 0.4% comes on top of these figures. Current density and via counts were not
judged, and signoff's ir check, which uses the kit's resistances, has not run
on this grid. The bumps' positions are ours; the SoC's bump map may differ.
