Turned context SRAM: drawn pin escapes
======================================

The first trial left the quarter-turned ``fakeram_256x128`` (R270, pins facing north)
with one short and one spacing fault at every signal pin, because the router lands a
VIA45 on the pin's centre and its M4 runs into the macro's obstruction. We made two
more attempts on the same test layout, each keeping the escape's M4 inside the pin's
own 24 nm span. Both are in ``flow/top/sram_trial.tcl`` under ``SRAM_ACCESS``, and
``make sram-trial-top SRAM_TRIALS="R270_stub R270_via" SRAM_TRIAL_DIR=build`` runs them
into ``build/sram_trial_R270_stub`` and ``build/sram_trial_R270_via``. The plain R270 and
MY runs are unchanged (534 and 0 violations again in ``build/sram_trial_R270`` and
``build/sram_trial_MY``).

Geometry
--------

Turned, each signal pin is a 24 by 24 nm M4 square whose north side lies on the macro's
edge, and the pins are 288 nm apart. The M4 obstruction covers the whole macro, and the
turned supply pins are 96 nm wide and stop 48 nm short of the edge. The numbers that
shape an escape come from the technology LEF:

=========================  ==========================================================
rule                       value
=========================  ==========================================================
M4 minimum area            0.002 um², so 84 nm of 24 nm wire
M4 spacing to wide metal   72 nm (any shape wider than 25 nm, the obstruction too)
V4 enclosure by M4 or M5   11 nm on two opposite sides, 0 on the others
M4 wire rules              LEF58_RIGHTWAYONGRIDONLY and LEF58_RECTONLY
=========================  ==========================================================

A VIA45 needs 46 nm of M4 across its cut, so on a 24 nm pin it must either reach 11 nm
past the pin sideways (into the obstruction) or lie along the pin's 24 nm span, which
on a north edge is the wrong way for M4. Because the pins are 288 nm apart, neighbouring
escapes are never closer than 242 nm and need no stagger.

Attempts
--------

The router would not take a drawn escape, so both attempts route first and then redraw
the last hop of each of the 267 SRAM nets. Three earlier runs showed this:

- Stubs drawn as the nets' own wires before routing, or after the global route, were
  removed and routed anew with the same 534 violations
  (``build/sram_trial_R270_stub_before_route``,
  ``build/sram_trial_R270_stub_after_global_route``).
- The via of attempt B, read before routing, was never used, and made the default for
  V4 it was still never used (534 each, ``build/sram_trial_R270_via_offered`` and
  ``build/sram_trial_R270_via_default``). Read before the power grid, the grid built its
  M4 to M5 arrays from it, so it is now read after ``pdngen``.

Each folder keeps the copy of the script that made it (``script.tcl``) where it differs
from the committed one.

After routing, the router's via and M4 patch on the pin are taken out, its M5 drop is
cut back to the new cut, and the escape is drawn. The router's own checker then counts
the result (``escape_drc.rpt``).

A (``stub``)
    A 24 nm M4 stub from the pin's inner side to 96 nm past the edge, with the kit's
    VIA45 on the M4 track 84 nm out. The via's 46 nm M4 lies 72 nm off the obstruction.

B (``via``)
    One via, ``VIA45_NORTH``, built from the kit's V4 enclosure rule with its 11 nm
    along the pin instead of across it. Its origin is the pin's centre, its M4 runs 24
    by 84 nm from the pin's inner side outwards (minimum area without a patch) and its
    cut sits 24 nm outside the edge.

Result
------

Neither attempt is clean. Both remove every short into the macro and every spacing
fault to the supply pins, but the router's checker flags the escape itself, because a
north-going M4 is a wrong-way wire::

    violation type: RightWayOnGridOnly
        srcs: net:read_data[1]
        bbox = (8.3520, 17.8080) - (8.3760, 17.8920) on Layer M4

In A the stub and the via's M4 also form a T, which RECTONLY refuses (267 ``Rect Only``).
The rest are clashes with the router's own wires beyond the pin, which were laid out for
the old access. In A, 108 nets had the router's own VIA45 on the very spot of the new
cut (``Cut Short`` and ``Min Area`` on the cut-back M5), and at 8 places the new via's
M4 touches a neighbour's M4 (``Short``). In B the via's M4 ends 60 nm past the edge,
under the router's M4 tracks there (``Lef58EolKeepOut``, ``Metal Spacing``,
``Cut Spacing``).

A second routing pass on B (``build/sram_trial_R270_via_reroute``) kept 137 escapes and
put the other 130 pins back on its own centre via, ending at 399 violations (137
RightWayOnGridOnly, 130 Short, 100 Metal Spacing, 30 Corner Spacing, 2 others).

KLayout's deck says the same in its own terms. Every escape breaks M4.W.5 on both its
long edges::

    M4.W.5 : Min. horizontal width of M4 : 44nm

With the SRAM's LEF pins drawn as M4, the macro's own turned supply pins also break
M4.W.2 (maximum vertical width of M4, 480 nm, 219 markers in every R270 layout), so an
SRAM with real M4 inside could not be turned in this kit at all.

Figures
-------

Router figures are the detailed route's own report for R270 and MY and the checker's
count after the redraw for A and B. KLayout figures are for the platform deck
``asap7.lydrc`` run on a window over the SRAM's north edge (x 7.0 to 93.0 um, y 16.8 to
19.2 um), which holds every escape.

=====================================  ===========  ==========  ==========  ==========
figure                                 turned R270  upright MY  A (stub)    B (via)
=====================================  ===========  ==========  ==========  ==========
router violations                      534          0           802         842
shorts into the macro                  267          0           0           0
spacing to supply pins                 266          0           0           0
wrong-way M4 (RightWayOnGridOnly)      0            0           267         267
T-shaped M4 (Rect Only)                0            0           267         0
other router faults                    1            0           268         575
KLayout markers, SRAM empty            18           not run     1641        1120
KLayout markers, SRAM pins drawn       503          not run     2128        1607
M4.W.5 (M4 shorter than 44 nm)         0            not run     534         534
SRAM nets open / shorted by metal      0 / 0        not run     0 / 7       0 / 0
=====================================  ===========  ==========  ==========  ==========

The last router line is the total less the four above it. For A and B these are the
clashes with the router's own wires, A's 8 shorts between neighbouring nets among them.
The KLayout figures of the turned R270 column come from its routed DEF in ``build/top``
and are kept in ``build/sram_trial_R270_earlier``. KLayout cannot see the obstruction,
so the 267 shorts of the first trial do not appear among its 18 markers. Those 18
(M4.S.5, short parallel runs of the router's M4 just above the edge) appear in A too,
16 of them at the same places, and come from the router's wires, not from the escapes.

Cause
-----

A north-facing 24 nm M4 pin can be left only by wrong-way M4 or by metal wider than
the pin. The first is refused by both the technology LEF and the design rules (M4.W.5),
the second lands in the obstruction. No via placement or via shape changes this, so the
turned SRAM cannot be reached cleanly from this abstract. B is the best figure: no short
into the macro, no open, no shorted net, and 267 wrong-way faults that are the floor for
any escape of this kind, the rest being clashes with wires the router would move on a
route that allowed the access.

A turned SRAM needs a view made for that orientation, with its pins on the north edge
as M5 or as M4 that runs along the edge and holds a whole VIA45 (at least 84 nm long).
Until such a view exists the SRAMs stay upright, as decided in the first trial.

Checks
------

The GDS, DRC and connectivity steps were run by hand with small KLayout scripts kept in
``build/sram_trial_checks`` (not in the repository):

- ``gds.py`` writes the trial GDS as the top's merge does, with the SRAM cell empty, and
  a second copy with the SRAM's LEF pins (``M4.PIN``, 40/251) drawn on M4 (40/0).
- ``clip.py`` keeps M1 to M9 and V1 to V9 and clips to the window above. The whole deck
  on the full layout ran for more than 30 minutes on one rule (the M1 to M2 rail vias)
  and was stopped.
- ``conn.py`` extracts nets from M1 to M9 and V1 to V9 of the full GDS with the pins
  drawn, finds each terminal of the 267 SRAM nets at its LEF pin label, and reports a
  net whose terminals fall on more than one metal net, or two SRAM pins on one metal
  net. With the cut of ``rd_out[1]``'s escape removed it reports that net open.

Not checked
-----------

- All rule sections of ``asap7.lydrc`` ran, but only on the routing layers of the
  window, so the rules of the front-end layers found nothing to check. Its grid section
  (``OFFGRID``) is off in the deck and did not run. MY was not run through KLayout.
- The connectivity check is by metal only. It does not go through the cells (local
  interconnect and V0), so it proves that every SRAM pin reaches its driver's or load's
  M1 pin, not a device-level match. The flow's own LVS was not run.
- The obstruction and the SRAM's inside exist only in the LEF. The kit ships no GDS for
  the macro, so nothing checks the escapes against real metal inside it.
- Wire lengths and timing were not compared, because no attempt is legal.
