Tile grid-only IR estimate and strap pitch
==========================================

The tile's share of the static drop is 0.4% at peak, 2.8 mV of the 0.7 V supply. The
grid was sized from an estimate on the placed tile before its outline was fixed.

Method
------

``make ir-tile`` runs ``flow/tile/ir_estimate.tcl`` on the placed tile (``3_place``):

- cell currents at the typical corner (TT, 0.7 V, 25 C), with wires estimated from the
  placement and no clock tree yet (the registers' clock pins are counted);
- random data at full rate: every input toggles in half the cycles, ``ctl_adv`` and
  ``rst_n`` stay high, ``scan_en``, ``test_mode`` and ``cfg_valid`` stay low, and inner
  nets switch at the activity that the timer propagates from there (no glitches);
- every node of the M6 straps is a source, since the top's M7 straps feed the tile's M6
  pins from above;
- the drop is the worst instance pin of each rail against 0.7 V.

Each other pitch was tried on the same placement by rebuilding the grid of
``flow/tile/pdn.tcl`` with that pitch and running the same analysis.

Results
-------

Two RTL versions were placed while the tile was being written. The first (23,669 cells)
drew 15.8 mW at TT, about 2.2 W/mm² over its 84 um outline, above the 1.6 W/mm² of the
specification's estimate. The second (21,340 cells, 80.5 um) drew 9.3 mW.

===================== ========== ================= =================
M5 / M6 pitch (um)     M5 width   VDD drop, first   VDD drop, second
===================== ========== ================= =================
10.8 / 5.4             0.12       1.92%
5.4 / 5.4 (stock)      0.12       0.66%             0.32%
5.4 / 2.7              0.12       0.57%
2.7 / 5.4              0.024      0.81%
2.7 / 5.4              0.12       0.42%             0.16%
3.24 / 2.7             0.12       0.44%
2.7 / 2.7              0.12       0.37%             0.15%
2.16 / 5.4             0.12       0.33%
2.16 / 2.7             0.12       0.29%             0.15%
===================== ========== ================= =================

The drop lies mostly on the M1 and M2 rails between M5 straps and grows with the square
of the M5 pitch. The worst pins sit in clusters of multiplier cells, up to ten times the
mean drop. Narrow M5 straps doubled the drop, since their via stacks down to M2 take
fewer cuts. The M6 pitch matters less, as every M6 node is a source.

Decision
--------

M5 straps of 0.12 um at a 2.7 um pitch, and M6 straps of 0.288 um at 2.7 um. That met
0.4% on the hotter RTL with 0.03 points to spare, and the second RTL read 0.18% on VDD and
0.21% on VSS with the straps placed symmetric about the tile's centre line
(``make ir-tile``). With eight contexts (22,758 cells, 85.86 um) the tile drew 14.8 mW
and read 0.28% on VDD and 0.27% on VSS. A VDD and VSS pair of M5 straps every 2.7 um takes about one M5
track in seven. The first routed tile had no router violations at that pitch.

Found on the way
----------------

The first estimate showed every scan flip-flop drawing no current. The scan swap makes
new instances, and these had no supply connection until a ``global_connect``, which the
swap now runs. Every step also connects supplies before it saves.

Not checked
-----------

The estimate has no clock tree and no glitch power, and its activity is not the
workload's. signoff's own IR check, on the workload's activity, needs the tile's bench
entry and has not run yet.
