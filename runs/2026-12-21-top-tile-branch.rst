Top: tile clock branch in straight nets
=======================================

In the routed top the east tiles' clock pins arrived 13 to 19 ps after the west ones
(404.4 to 405.7 ps west, 417.6 to 424.4 ps east), and neighbouring tile pins differed by
19.0 ps against our limit of 20 ps. An earlier layout of the same scripts gave 4.4 ps.

Cause
-----

Each side's branch buffer (``clk_tile_west``, ``clk_tile_east``) sat in its vertical
channel midway up the lower row and drove the four leaf buffers under its tiles' pins on
one net. For that net two shortest trees have the same length, about 288 um: a trunk
down the channel with a horizontal under each row, or one horizontal across the lower
tiles with a vertical over each column. M6 over the tiles belongs to the tiles, so the
second tree cannot keep its horizontal there. On the east side the router took it anyway,
moved the horizontal up into the channel between the rows (y 178.96) and dropped M7
verticals of 88 um over the lower tiles to the south leaves::

    clk_tile_east    328.9 um   M6  99.0   M7 229.6
    clk_tile_west    291.0 um   M5  47.2   M6 192.8   M7 50.7

The clock step's estimate on global routes shows the same choice (east pins 434.1 to
442.3 ps against 423.1 to 424.7 ps west), so it is made before the detailed route and
nothing in the script held it.

Fix
---

Below the crossing repeater every net of the tile branch now has its pins in one line, so
its shortest tree is unique and lies in a channel. The BUFx24 side buffer moves to the
midpoint between the two rows' leaves and drives two new BUFx16f row buffers
(``clk_tile_west_0`` and so on), placed in the same vertical channel at the height of their
row's leaves. Each row buffer drives the two leaves of its row along one horizontal, under
the lower tiles or in the channel between the rows. The delay buffer at the centre stays.
We tried the branch without it first, and the clock step put the tile pins at 411.8 to
413.2 ps with the tiles' registers 38 ps ahead of the strip's (596.0 against 634.5 ps),
so it was stopped before the route.

The routed nets now come out at their shortest length on both sides:

==================  ==========  ==========
net                 west (um)   east (um)
==================  ==========  ==========
crossing to side        45.4        45.7
side to rows            97.5        97.8
row 0                   99.5        96.3
row 1                   95.9        96.0
==================  ==========  ==========

Row 0 on the west side carries 3.6 um of jogs around the congestion under column 1
near x 130 um.

Results
-------

Both runs are ``make eco-top``, the first in ``build/top`` and the second in a copy that
reran placement, clock tree, route and ECO. The figures are from ``6_final_clock.rpt`` and
the ECO's own extraction.

========================  ==============  ==============
                          before          after
========================  ==============  ==============
tile pins (ps)            404.4 to 424.4  414.3 to 417.2
neighbouring tile pins    19.0            2.5
window over registers     76.8            77.1
strip mean insertion      605.9           606.2
tile mean insertion       597.0           598.9
setup at SS (ps)          +50.1           +87.4
hold at FF (ps)           +3.0            +4.0
router DRC                0               0
========================  ==============  ==============

From the new clock report::

    strip registers         5105  first  561.7  mean  606.2  last  638.9
    tile registers                first  577.8  mean  598.9  last  620.5
    window over all registers   77.1
    neighbouring tile pins within 2.5

The tile pins' mean is 415.5 ps, 2.4 ps later than before (413.1 ps) and 10 ps later than
the west pins were, because the extra level costs a little more than the shorter side net
saves. The tiles' registers now sit 7.3 ps from the strip's mean, against 8.9 ps before.

Not checked
-----------

Only one layout was routed with the new branch, so the run-to-run spread of the strip's
balance is not known for it. Hold at FF is +4.0 ps in the ECO's own report, still short of
the flow's own 5 ps in hand, as it was before.

The top was later rebuilt from the committed files into an empty ``build/`` (``make
gds-top``), which gave the same clock report to the last digit. Its whole sign-off
(``signoff run signoff/wight_array.toml --record -j 8 --out build/top/signoff_full``) timed
it at +95.9 ps of setup at SS and +5.1 ps of hold at FF, with every mode passing at SS,
TT and FF.

The parasitics that the ECO reads were taken with ``-D stage=../h_clk/top/5_route``,
because the top's sign-off configuration names ``build/top`` for its DEF, and the make
target would otherwise have extracted the other build's wires.
