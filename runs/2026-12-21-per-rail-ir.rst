Per-rail static IR drop of the final databases
==============================================

The array has two 0.7 V rails on a shared ground: VDD, always on, feeds the top's strip
(its logic, the clamps and the four SRAMs), and VDD_ARR feeds the eight tiles. The
specification allows 3% of static drop on each rail at 1.25 times peak power. A static
drop grows in proportion to the current, so that is 2.4% at peak, which the limits share
out as 0.4% inside the tile and 2.0% in the top. Sign-off judges each level at peak power
against its share.

The figures come from the whole sign-off runs of the final layouts:

- ``wight_tile``: ``build/tile/signoff_full``, signoff 1.6d, verdict PASS;
- ``wight_array``: ``build/top/signoff_full``, signoff 1.6d, verdict OPEN (the ``ir``
  check passed, and only the outline goal ``die_area_um2`` is open). This is the top's
  second whole run of the same layout, after its configuration was given the workload's
  steady window (see Load).

Load
----

Both levels take their power from the testbench's ``+test=workload`` run at TT, in mode
func, without cell delays, so glitch power is left out. In that run all 48 elements work
in simplex on random data at full stream rate, with scrubbing on, which is the
specification's peak load.

The tile's run counts the activity of ``dut.u_tile_0_0`` over the workload's steady
window alone, from 2801 to 5146 ns of the run's 5662.8 ns (sign-off's power note:
"activity is counted from 2801 to 5146 ns of the run's 5662.82"). That gives 11.04 mW.

The top's run notes that "each wight_tile counts with the 11.04 mW of its own run", so
VDD_ARR carries 8 x 11.04 = 88.3 mW. VDD carries 43.3 mW: the strip's logic and four
SRAMs at 8.0 mW each (the 5 mW that the limits count for each, plus about 3.0 mW from the
SRAM's Liberty). VSS carries the sum, 131.6 mW.

The top's first whole run named no window, so its strip logic was counted over the whole
5662.8 ns run, start-up and tail included, and the rails carried 40.8 and 129.2 mW. The
top's configuration now takes the same steady window as the tile's ("activity is counted
from 2801 to 5146 ns of the run's 5662.82"), and the second run, on the same layout, gives
the figures below. VDD rose from 1.115% to 1.221% and VSS from 1.081% to 1.175%, at the
same pins, and VDD_ARR did not change.

Results
-------

Drops are each level's worst pin against 0.7 V. The sum adds the two levels' worst
figures, which is pessimistic, since they do not lie at one place.

=========  =========  =========  ========  ========  =============
rail       level      drop (mV)  at peak   share     at 1.25 peak
=========  =========  =========  ========  ========  =============
VDD_ARR    tile       1.108      0.158%    0.4%      0.198%
VDD_ARR    top        7.721      1.103%    2.0%      1.379%
VDD_ARR    sum        8.829      1.261%    2.4%      1.577%
VDD        top        8.550      1.221%    2.0%      1.527%
VSS        tile       0.963      0.138%    0.4%      0.172%
VSS        top        8.226      1.175%    2.0%      1.469%
VSS        sum        9.189      1.313%    2.4%      1.641%
=========  =========  =========  ========  ========  =============

Every rail meets its share at each level, and the sums leave about half of the 3% at
1.25 times peak. The tile's VDD is VDD_ARR once the tile is placed in the array. From the
reports::

    tile  drop/VDD      0.15829 % (at most 0.4), 1.11 mV at clkbuf_0__03604_ (83.754, 48.87)
    tile  drop/VSS      0.13757 % (at most 0.4), 0.963 mV at clkbuf_2_1__f_clk_core (37.53, 18.36)
    top   drop/VDD      1.2214 % (at most 2), 8.55 mV at u_return_stages.stage_q[283]$_DFF_P_ (214.785, 87.75)
    top   drop/VDD_ARR  1.103 % (at most 2), 7.72 mV at u_tile_1_1 (143.826, 231.186)
    top   drop/VSS      1.1751 % (at most 2), 8.23 mV at clkbuf_0_clk_flop_tap_2_23870 (237.276, 85.86)

and the solver's summary of VDD_ARR in the top (``ir/VDD_ARR.log``)::

    Net              : VDD_ARR
    Total power      : 8.83e-02 W
    Worstcase IR drop: 7.72e-03 V
    Percentage drop  : 1.10 %

Where the drop lies
-------------------

The spreads in the top given below were read from the first run. The second run has its
worst pins at the same places.

In the tile, the worst VDD pin belongs to ``clkbuf_0__03604_``, the BUFx12f behind the
clock gate of the east port's input registers (``u_ports.g_port[1]``). It stands at the
east edge, 1.2 to 1.6 um east of the last VDD strap on M5 (x = 82.116). The next VDD strap
of the 2.7 um pitch would not fit inside the core, while VSS keeps one at x = 84.624, so
this corner is fed along the M1 and M2 rails from one side only. The worst VSS pin is
``clkbuf_2_1__f_clk_core``, a second-level buffer of the clk_core tree in the southwest
quarter, midway between the VSS straps at x = 36.024 and 38.724. Of the tile's 57,481
pins on each rail, 99% stay under 0.46 mV.

In the top, the worst VDD pin is in the strip's top row of cells at (214.8, 87.8), under
``u_tile_2_0`` (whose outline starts at y = 92.0). Every VDD bump lies in the strip. The
nearest ones are at (163.0, 64.4) and (263.6, 64.4), both about 55 um away, and the bump
due south at (210.9, 14.4) feeds only one M9 strap. The channels between the tiles and the
margin north of them hang on the same bumps through the M9 VDD tracks. Their cells read
5.2 mV at the median and up to 7.5 mV.

VDD_ARR is worst in ``u_tile_1_1`` (north row, second column). The two inner columns read
7.4 to 7.7 mV and the outer ones 6.1 to 6.6 mV, and each inner tile has one of the four
VDD_ARR bumps that feed a single M9 strap (x = 163.0 and 210.9). The record "Top grid:
grid-only static IR before the outline" foresaw such bumps once the tile pitch became
95.86 um. On VSS the pattern is the other way round: the outer
columns read 6.8 to 7.1 mV and the inner 5.9 mV, since the single-strap VSS bumps sit at
x = 14.4, 62.3 and 311.6. The worst VSS pin is ``clkbuf_0_clk_flop_tap_2_23870`` at
(237.3, 85.9), again in the strip's top row under ``u_tile_2_0``, about 35 um from the VSS
bumps at (210.9, 64.4) in the strip and (258.9, 114.4) over that tile.

How each level was fed
----------------------

Sign-off's notes on the sources:

- tile: "static, with ideal supplies: VDD over its 31 pin shapes on M6; VSS over its 31
  pin shapes on M6", so the tile's figure runs from its M6 pins down to its cells;
- top: "static, with ideal supplies: VDD at the 56 points of power.sources; VDD_ARR at the
  112 points of power.sources; VSS at the 156 points of power.sources". These are the
  feed points of the top's configuration, four on each M9 strap under a 16 um bump: 8 VDD,
  16 VDD_ARR and 24 VSS bumps, of which 2, 4 and 9 sit over a single strap.

The top did not judge VDD_ARR from the tiles' own currents. Each tile is one load of
11.04 mW on its instance, the solver reports one voltage for each tile at the tile's
centre, and the tile's cells and grid are left out. The tile's own run adds its part, from
its own cells' currents and its M6 pins, which is why the table sums the two levels. All
eight tiles draw the power of ``u_tile_0_0``.

Maps
----

``make ir-maps`` draws each rail from sign-off's ``ir/NET.voltage.csv`` with
``scripts/ir_map.py`` into ``doc/pictures/``. Each pixel shows the worst drop of the pins
under it, spread over three pixels. Grey has no pin of the net. A macro, to which the
solver gives one voltage, is filled with it and outlined. White dots are the top's feed
points and the red cross marks the worst pin. Each map is scaled from 0 to its own worst
drop, so colours do not compare between maps.

.. image:: ../doc/pictures/ir_tile_vdd.png
   :width: 480

.. image:: ../doc/pictures/ir_tile_vss.png
   :width: 480

.. image:: ../doc/pictures/ir_array_vdd.png
   :width: 480

.. image:: ../doc/pictures/ir_array_vdd_arr.png
   :width: 480

.. image:: ../doc/pictures/ir_array_vss.png
   :width: 480

The script stops with a message and exit status 1 when the voltage file is missing or a
line can't be read. ``make ir-maps-selftest`` feeds it the files ``tests/cases/ir_map_*``
(a current file in place of the voltages, a row cut short, a voltage of ``nan`` and a
header alone) and a path that does not exist, and fails if any of them is drawn or
refused without naming the file. It passed, and it failed as it should when the
script was replaced by ``true`` (``make ir-maps-selftest PYTHON=true``). A VSS file given
the supply as its nominal was refused too, as a drop of 700 mV.

Not checked
-----------

The SRAMs' power is the
limits' 5 mW plus their Liberty, an estimate. How the solver spreads a tile's current
over the tile's pins was not checked, nor were current density and via counts, and the
bumps' positions are ours until the SoC's bump map is known.
