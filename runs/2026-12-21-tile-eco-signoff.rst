Tile ECO and first whole sign-off
=================================

The routed tile now goes through an ECO step before it is streamed, and the tile had
its first whole sign-off run. The ECO (``flow/tile/eco.tcl``, ``make eco-tile``) reads
the routed database with sign-off's own SPEF of each corner, repairs what is left against
the flow's targets, routes again what it touched, refills the rows and writes
``6_final``, from which the GDS, the timing views, the abstract and the picture are made.
Sign-off now reads ``6_final.def`` and ``6_final.gds``.

ECO
---

The flow's targets are no setup, slew, capacitance or fanout miss, and 8 ps of hold for
flat timing of the array. On sign-off's extraction the routed tile met all of them but
hold, which six scan shift paths in the context store missed by up to 1.5 ps::

    Startpoint: u_context_store.element_record[87]$_DFF_P_
    Endpoint: u_context_store.g_context[2].g_part[0].g_beat[2].slice[17]$_DFF_P_
    ...
                                            0.0065   slack (MET)

The first hold repair padded every end near the margin as well and added 330 buffers for
these six ends. Repairing only the ends that miss the margin added six buffers, one on
each path (the setting is a tool option, kept in ``tools/hooks/eco.tcl``). Cells that the
repair left alone are locked during legalization, so only the new buffers are placed.
Their nets are routed again with decap and fill already back in the rows, and the router
ended with no violations.

Sign-off timing (``signoff run signoff/wight_tile.toml``, extracted, 5% OCV), before on
``5_route.def`` and after on ``6_final.def``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - routed
     - after the ECO
   * - setup, func, SS
     - +31.1 ps
     - +31.1 ps
   * - setup, func, TT and FF
     - +143.3 and +180.6 ps
     - unchanged
   * - hold, func, SS and TT
     - +15.0 and +13.0 ps
     - unchanged
   * - hold, func, FF
     - +6.5 ps
     - +8.1 ps
   * - setup, scan_shift, SS
     - +8,816 ps
     - +8,816 ps
   * - hold, scan_shift, FF
     - +6.5 ps
     - +8.1 ps
   * - cells without fill and taps
     - 26,366
     - 26,372
   * - cell area and utilization
     - 3,912.7 um², 55.9%
     - 3,913.2 um², 55.9%
   * - router violations
     - 0
     - 0

The ECO's own closing report, on the router's extraction, reads setup 9 ps worse than
sign-off does on the same wires (+21.5 ps), so only sign-off's figures are quoted here.

Sign-off
--------

``signoff run signoff/wight_tile.toml --only timing,layout,decks,logic -j 4`` on the ECO
output failed two checks::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR power        0 of 1 items passed
            error run: the design's bench: there is no file tb/wight_ahb_master.sv

``test_mode`` is a port of the tile that no tile logic reads: its clock gates take
``scan_en``, and it has no clock mux or asynchronous reset for test mode to bypass. It is
now listed under ``[[allow]]`` with that reason. Power and IR failed because the design
file still named testbench files that had been renamed. A run with the current file list
passed both, and the design file has since been brought in line.

The whole run, ``signoff run signoff/wight_tile.toml -j 4 --out build/tile/signoff_full``
(41 minutes), then passed 24 checks and failed three::

    FAIL  coverage     fail lines: 83.471 % (at least 90), 202 of 242 covered
                       fail branches: 64.948 % (at least 90), 63 of 97 covered
    FAIL  mutants      fail all: 13.333 % (at least 85), 4 of 30 caught
                       fail control: 10 % (at least 70), 2 of 20 caught
    ERROR record       error run: runs/signoff.csv has no row for wight_tile

At that time the tile's design file ran only the workload, so the ALU operations other
than multiply-add, the duplex and triplex voting and the tracker's counts were never
reached. The design file now runs all eleven runs of the testbench, and
``--only bench,coverage,mutants,gatesim,size,placement,routing,record`` then passed every
run on the RTL and both netlists, and coverage with 97.1% of lines and 94.8% of branches.
Mutants still failed (13 of 30 and 5 of 20 caught). The record's figures were written with ``--record``, and the
same run found all 12 of them within 2%.

Power and drop first counted the whole workload run, reset and context loading included
(5.56 mW, drop 0.073%). The specification sets the tile's 0.4% of drop against peak load,
which is the workload's steady window with all 48 elements in simplex on random data at
full stream rate, so ``[power]`` now takes the window that the testbench prints
(``steady_start_ns`` to ``steady_end_ns``, 2,801 to 5,146 ns). A second draw of DRC
windows (``--only drc --seed 2``) also passed.

A last whole run on the same layout, ``signoff run signoff/wight_tile.toml -j 8 --record
--out build/tile/signoff_full``, after the testbench had gained its twelfth run (all eight
context slots), ended in SIGNOFF OPEN. Every check passed but the mutants' overall draw,
which stands in ``signoff/pending``::

    OPEN  mutants   fail all: 63.333 % (at least 85), 19 of 30 caught
                    pass control: 80 % (at least 70), 16 of 20 caught

Its figures are these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - slack
     - passed at SS, TT and FF in func and scan_shift: setup +31.1 ps (func, SS), hold
       +8.1 ps (FF, both modes) and +15.0 ps at SS
   * - clocks
     - passed: 202 ps of insertion and 22 ps of skew at SS, port registers within 8.5 ps
       of the mean, clock slew 26 ps at TT
   * - electrical
     - passed: worst slew 293 ps of 320, worst load 8.1 fF of 23.0
   * - power
     - 10.64 mW at TT over the steady window (internal 5.55, switching 5.06, leakage 0.04,
       of which the clock 1.64)
   * - ir
     - VDD 0.134% (0.94 mV) and VSS 0.122%, against 0.4%
   * - placement, grid
     - passed
   * - routing
     - passed: no router violation, open or short, 167,051 um of wire
   * - antenna
     - not applicable, as ASAP7 has no antenna rules
   * - drc
     - passed: no marker outside the nine rule classes that stock blocks break (19,182
       such markers), on 36 of 81 windows
   * - lvs
     - passed: no open, short, missing label or untied n-well on 27,346 nets
   * - equiv, rtl
     - passed with ``scan_en`` and ``test_mode`` low; 175 of the 10,583 points of rtl
       rest on random cycles (multiplier stages)
   * - size, structure, crossings, design, lock
     - passed
   * - bench, gatesim
     - passed: all twelve runs on the RTL, and on both netlists from four starts each
   * - coverage
     - passed: 97.5% of lines and 95.9% of branches
   * - mutants
     - open: 19 of 30 caught (85% needed), 16 of 20 in control logic
   * - record
     - written by ``--record`` in this run; the run before found all 12 figures within 2%

At 1.25 times the steady-window power the drop would be 0.167%, well within 0.4%.

Not checked
-----------

- DRC ran on two draws of 36 of the tile's 81 windows of 10 um (the default and
  ``--seed 2``), so some windows are unchecked.
- Power is at the typical corner, without glitches, and IR is static with the tile's M6
  pins as ideal sources.
- The ECO found nothing to repair for setup or electrical limits, so those branches of
  the script have not yet changed a layout.
