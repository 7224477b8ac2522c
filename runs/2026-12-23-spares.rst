Release 1.3: spare cells on the tile and the strip
==================================================

Release 1.3 adds spare clusters to the signed-off tile and to the strip of
release 1.2 (``spares/``, which also gives the plan). Every run below starts
from the working build's signed-off databases, ``build/tile/6_final.odb`` and
``build/eco/6_final.odb``, and the strip's runs read the spare tile's views.

Runs
----

====  ===================================================  ==========================
run   change                                               result
====  ===================================================  ==========================
1     tile, 16 sites, fill cleared 5 by 1.7 um             clusters of 17 spread up to
                                                           23.7 um: the placer put
                                                           cells in the next site's
                                                           window
2     tile, window 7 by 2.2 um                             spread 4.6 um, no repair,
                                                           SIGNOFF PASS but record
3     strip, 31 sites of 12 at a radius of 25 um           spread 29.4 um: three
                                                           flip-flops 20 to 30 um away
4     strip, window 7 by 3.3 um, radius 24 um, 33 sites    spread 26.2 um beside an
                                                           SRAM half
5     strip, sites need fill in their window               spread 20.0 um, seven cells
                                                           in the densest rows
6     strip, sites also need 1.4 um gaps for flip-flops    spread 4.5 um, one hold
                                                           buffer; 30 checks passed,
                                                           record failed (no rows)
7     both levels, the reviewed mix (18 and 13 cells)      SIGNOFF PASS at both levels
====  ===================================================  ==========================

Runs 1 to 5. Each spare starts on its site and is legalized with every start
cell locked, into the room that clearing the fill around the site leaves. In the
tile's densest logic a window of 5 by 1.7 um left no gap of 1.35 um for a
flip-flop, and the placer took one from the next site 21 um away. In the strip
the worst sites stood against an SRAM half, where half the window is macro, and
in the multipliers of the ECC logic, where fill comes in pieces of one or two
sites. The sites are now chosen where the window holds enough fill and a gap of
1.4 um for each flip-flop and one more, and the layout stage stops if any spare
lies more than 6 um from its site, the margin between the sites' 24 um radius
and the 30 um limit.

Run 6 needed a hold buffer in the strip (4.6 ps against the flow's 5 ps margin),
and its repair round removed and put back all fill, so 274 start fill cells
changed outside the spare windows. The review (DR-42 to DR-51) found that and
the rest; the repair now puts the start fill back by name and place. The mix
changed to the levels' own gates (DR-44), and run 7 is the signed-off one.

Figures of run 7
----------------

``make signoff-tile-spares``, ``make build/strip_spares/signoff_full/report.json``
and ``make checks-spares`` in the working build, then ``signoff run --release``
of both configurations. The same runs in the clean-clone build are in
``runs/2026-12-23-make-signoff-w64-clean.rst``.

Spares by kind and the farthest standard cell from each kind
(``make check-spares-layouts``; the strip's figure covers its 24,630 cells below
the tiles)::

    kind      spares  farthest_um           kind      spares  farthest_um
    tile                                    strip
    nand          16        21.65           nand          33        24.84
    nor           16        21.90           nor           33        23.87
    aoi           32        21.19           aoi           33        24.41
    oai           32        21.14           oai           33        23.44
    ao            32        20.52           ao            33        24.87
    oa            32        20.76           oa            33        24.08
    inv           32        20.84           inv           66        23.38
    buf           16        21.87           buf           33        23.84
    xor           16        21.30           xor           33        25.41
    flop          32        21.60           flop          33        24.76
    tie           32        20.84           tie           66        23.90
    standard cells 26494, spares 288        standard cells 25095, spares 429
    (1.09 %), sites 16: 16 full             (1.71 %), sites 33: 33 small

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - tile (release 1.2 → 1.3)
     - strip (release 1.2 → 1.3)
     - limit or goal
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed
     -
   * - ``signoff run --release``
     - SIGNOFF PASS, in the working build and on the clean build
     - SIGNOFF PASS, on the clean build
       (``runs/2026-12-23-make-signoff-w64-clean.rst``)
     -
   * - cells_added (sign-off's count)
     - 272
     - 396
     - 272 to 280; 396 to 404
   * - cells_removed, cells_moved, cells_resized
     - 0, 0, 0
     - 0, 0, 0
     - 0
   * - nets_rerouted
     - 123
     - 168
     - at most 200; 400
   * - setup at SS
     - +23.2 → +23.2 ps
     - +7.2 → +7.3 ps
     - >= 0
   * - hold at FF
     - +8.6 → +8.6 ps
     - +5.3 → +5.3 ps
     - >= 0
   * - power at the workload
     - 11.04 → 11.04 mW
     - 148.0 → 148.0 mW
     -
   * - IR drop
     - 0.16%
     - VDD 1.84%, VDD_ARR 0.99%, VSS 1.37%
     - 0.4%; 2.0%
   * - cell area
     - 3,959 → 4,001 um2
     - 3,854 → 3,907 um2 (strip)
     -
   * - repair
     - none
     - none
     -

The project's checks on the spare layouts (``make checks-spares``) all passed,
159 judgements: flat setup +7.13 ps at SS and hold +5.37 ps at FF, links +453.7
and +81.6 ps; clock skew 56.6 ps over 33,266 registers, 3.5 ps between
neighbouring tiles, insertion 596.8 ps; tile utilization 57.1% and strip 51.3%;
SLVT 9.8%; 196 of 196 clamps; array off and cuts with nothing unknown; 12 of 12
scan chains with 32 spare flip-flops a tile and 33 in the strip off the chains;
BIST in each half on the patched RTL and the final netlist.

``make trial-metal-fix`` put a NAND (one input on TIEHI) and an inverter of
site 5 of the tile and site 10 of the strip in front of the nearest flip-flop's
data pin on a copy of each database: no cell added, moved or resized, and the
router left no violation at either level.

Pictures: ``doc/pictures/wight_tile_spares.png`` and
``doc/pictures/wight_array_w64_spares.png`` (``make picture-tile-spares
picture-strip-spares``), spares in red.

Not run or open
---------------

- The 465 top cells outside the strip (clock trunk, repeaters, ties, 64 clamp
  gates and the tiles' clock gate) have no spare within 100 to 207 um; the
  coverage limit is judged in the tile and the strip only (DR-42).
- The metal-only trial keeps the function; no functional fix was made with the
  spares, and no sign-off run judged a trial database.
- The spare tile's and the strip's record rows come from ``--record`` runs of
  earlier layouts of this release (runs 2 and 6), which the final layouts meet
  within the record check's 2%.
