=======================
Wight-CGRA release 1.0
=======================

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
========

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
==========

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
     - 27.0% against 52%
     - The same. Three attempts to turn the SRAMs failed on their 24 nm M4
       pins inside the macro's M4 obstruction: the router's own access (534
       violations), a drawn M4 stub (802) and a via with its enclosure along
       the pin (842).

Known weaknesses that are not rows of the list:

- Two mutants of the tile's draw and one of the top's survive. The
  specification's open points give the tile's two and why their effect does
  not reach a port.
- Hold at FF is +5.1 ps at the top and +1.2 ps in flat timing of the array.
- Figures that rest on the SRAM's typical-only model or its stated power are
  estimates: paths through the SRAMs, the top's power and IR drop, and the
  array's Liberty views.

What was not run
================

- A capture pattern set, ATPG or fault coverage for scan; only shifting was
  simulated.
- BIST against address and coupling faults; only single stuck-at cells were
  planted.
- A mirrored copy of the block, and the views in an SoC's own flow.
- DRC on every window of the die: sign-off ran on the windows that it draws.

Where things are
================

The README gives the targets against the measured results and names the commit
that they come from. The release runs were made with the files of commit 6895d53, and the release is
the commit tagged ``v1.0``. The runs are recorded in ``runs/``: "Both levels rebuilt
and signed off" for the verdicts, "Hand-off views of both levels", "Per-mode
timing of the final databases", "Per-rail static IR drop of the final
databases", "Final netlists: scan shift and BIST" and the array-off record for
the analyses. The integration notes describe the block for the SoC team.
