Runs
====

One row for each layout run that decided something. Setup figures are at SS and hold
figures at FF, both with 5% OCV. The last row of a routed run is sign-off's, on extracted
wires; earlier stages use estimated wires. Overflow is the global route's, and DRC the
detailed router's count of violations. Where the overflow column gives a count, it is
the number of global-route edges that the congestion report lists over their adjusted
capacity; the detailed router then ended with no violation.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 7 8 8 6 14

   * - record
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area
   * - `2026-12-21-tile-ir-grid <2026-12-21-tile-ir-grid.rst>`_
     - placed
     -
     -
     -
     -
     -
     - grid only
   * - `2026-12-21-tile-first-layout <2026-12-21-tile-first-layout.rst>`_
       (4 contexts, 81.00 um)
     - routed
     - +15.6
     - 0
     - +5.0
     - not kept
     - 0
     - 3,423 um², 55.1%
   * - `2026-12-21-tile-outline <2026-12-21-tile-outline.rst>`_
       (8 contexts, 85.86 um)
     - routed
     - +31.1
     - 0
     - +6.5
     - 0
     - 0
     - 3,913 um², 55.9%
   * - `2026-12-21-top-sram-trial <2026-12-21-top-sram-trial.rst>`_
       (one SRAM turned R270)
     - routed trial
     -
     -
     -
     -
     - 534
     -
   * - `2026-12-21-top-sram-trial <2026-12-21-top-sram-trial.rst>`_
       (one SRAM upright MY)
     - routed trial
     -
     -
     -
     -
     - 0
     -
   * - `2026-12-21-top-grid-ir <2026-12-21-top-grid-ir.rst>`_
     - floorplan
     -
     -
     -
     -
     -
     - grid only
   * - `2026-12-21-top-place <2026-12-21-top-place.rst>`_
       (tile 85.86 um; hold at SS, ideal clocks)
     - placed
     - +73.7
     - 0
     - +29.0
     -
     -
     - 3,793 um², 27.2%
   * - `2026-12-21-tile-eco-signoff <2026-12-21-tile-eco-signoff.rst>`_
       (ECO and whole sign-off)
     - ECO, signed-off timing
     - +31.1
     - 0
     - +8.1
     - 0
     - 0
     - 3,913 um², 55.9%
   * - `2026-12-21-top-clock-tree <2026-12-21-top-clock-tree.rst>`_
       (clk_core by hand, window 63.6 ps)
     - clock tree
     - +15.5
     - 0
     - +7.2
     -
     -
     -
   * - `2026-12-21-top-route-signoff <2026-12-21-top-route-signoff.rst>`_
       (ECO and whole sign-off)
     - ECO, signed-off timing
     - +27.9
     - 0
     - +2.4
     - 0
     - 0
     - 4,607 um², 29.5%
   * - `2026-12-21-top-sram-escape <2026-12-21-top-sram-escape.rst>`_
       (turned SRAM, drawn M4 stub)
     - routed trial
     -
     -
     -
     -
     - 802
     -
   * - `2026-12-21-top-sram-escape <2026-12-21-top-sram-escape.rst>`_
       (turned SRAM, via along the pin)
     - routed trial
     -
     -
     -
     -
     - 842
     -
   * - `2026-12-21-top-cell-growth <2026-12-21-top-cell-growth.rst>`_
       (crosstalk cures off, hold first at route)
     - ECO, router's extraction
     - +29.6
     - 0
     - +5.2
     - 63
     - 0
     - 23,500 cells
   * - `2026-12-21-top-tile-branch <2026-12-21-top-tile-branch.rst>`_
       (one buffer for each row, neighbours 2.5 ps)
     - ECO, router's extraction
     - +87.4
     - 0
     - +4.0
     -
     - 0
     -
   * - `2026-12-21-tile-accumulator-repair <2026-12-21-tile-accumulator-repair.rst>`_
       (accumulator repair, whole sign-off PASS)
     - ECO, signed-off timing
     - +23.2
     - 0
     - +8.6
     - 18
     - 0
     - 3,959 um², 57.0%
   * - `2026-12-21-final-signoff <2026-12-21-final-signoff.rst>`_
       (top rebuilt, whole sign-off OPEN on its outline)
     - ECO, signed-off timing
     - +95.9
     - 0
     - +5.1
     - 141
     - 0
     - 3,754 um², 27.0%
   * - `2026-12-22-flat-hold-reference <2026-12-22-flat-hold-reference.rst>`_
       (inputs repaired against the array's mean arrival)
     - ECO, router's extraction
     - +85.6
     - 0
     - +3.6
     -
     - 0
     -
   * - `2026-12-22-make-signoff-clean <2026-12-22-make-signoff-clean.rst>`_
       (release 1.0.1, ``make signoff`` from a clean clone)
     - ECO, signed-off timing
     - +91.8
     - 0
     - +5.1
     -
     - 0
     - 3,763 um², 27.1%
   * - `2026-12-22-w64-floorplan <2026-12-22-w64-floorplan.rst>`_
       (derivative, run a: strip 48.6 um)
     - global route
     - -78.4
     - -271.6
     - +5.2
     - 13,915
     - 48
     -
   * - `2026-12-22-w64-floorplan <2026-12-22-w64-floorplan.rst>`_
       (derivative, run m: strip 50 um, M6 adjustment 0.10)
     - global route
     - +25.3
     - 0
     - +0.8
     - 1,436
     - 18 (M8 grid)
     -
   * - `2026-12-22-w64-signoff <2026-12-22-w64-signoff.rst>`_
       (derivative, ``make signoff-w64`` from a clean clone, SIGNOFF PASS)
     - ECO, signed-off timing
     - +57.9
     - 0
     - +5.2
     -
     - 0
     - 3,827 um², 50.8%
   * - `2026-12-22-make-signoff-after-derivative <2026-12-22-make-signoff-after-derivative.rst>`_
       (release 1.0.1's design from a clean clone of e989308)
     - ECO, signed-off timing
     - +91.8
     - 0
     - +5.1
     -
     - 0
     - 3,763 um², 27.1%
   * - `2026-12-22-eco-ecc-addr <2026-12-22-eco-ecc-addr.rst>`_
       (release 1.2, run 1: cones matched on values alone)
     - patched layout, sign-off parasitics
     - -348.5
     -
     -
     -
     -
     -
   * - `2026-12-22-eco-ecc-addr <2026-12-22-eco-ecc-addr.rst>`_
       (release 1.2, run 5: SIGNOFF PASS)
     - ECO, signed-off timing
     - +7.2
     - 0
     - +5.3
     -
     - 0
     - 3,854 um², 51.0%
   * - `2026-12-23-spares <2026-12-23-spares.rst>`_
       (release 1.3, tile, run 7: SIGNOFF PASS)
     - spares, signed-off timing
     - +23.2
     - 0
     - +8.6
     -
     - 0
     - 4,001 um², 57.1%
   * - `2026-12-23-spares <2026-12-23-spares.rst>`_
       (release 1.3, strip, run 7: SIGNOFF PASS)
     - spares, signed-off timing
     - +7.3
     - 0
     - +5.3
     -
     - 0
     - 3,907 um², 51.3%
   * - `2026-12-23-make-signoff-w64-clean <2026-12-23-make-signoff-w64-clean.rst>`_
       (release 1.3, ``make signoff-w64`` from a clean clone, strip with spares)
     - ECO, signed-off timing
     - +7.3
     - 0
     - +5.3
     -
     - 0
     - 3,907 um², 51.3%
   * - `2026-12-23-mfix <2026-12-23-mfix.rst>`_
       (release 1.4, first spares, rise at 21, gates at 04 and 08)
     - metal fix, signed-off timing
     - -29.7
     - -29.7
     - +5.3
     -
     - 0
     - 3,907 um², 51.3%
   * - `2026-12-23-mfix <2026-12-23-mfix.rst>`_
       (release 1.4, final spares: SIGNOFF PASS)
     - metal fix, signed-off timing
     - +8.3
     - 0
     - +5.4
     -
     - 0
     - 3,907 um², 51.3%
   * - `2026-12-24-release-1.5 <2026-12-24-release-1.5.rst>`_
       (``wight_array``, ``make signoff`` from a clean clone: SIGNOFF OPEN on the outline)
     - new layout, signed-off timing
     - +52.6
     - 0
     - +5.1
     - 638 edges
     - 0
     - 3,768 um², 27.1%
   * - `2026-12-24-release-1.5 <2026-12-24-release-1.5.rst>`_
       (``wight_array_w64``, ``make signoff-w64`` from a clean clone: SIGNOFF PASS)
     - new layout, signed-off timing
     - +59.5
     - 0
     - +4.8
     - 56 edges
     - 0
     - 3,814 um², 50.8%
