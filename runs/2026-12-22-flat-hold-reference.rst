Flat hold at FF: the port budgets' reference
============================================

Flat timing of the array (``make check-flat-timing``) gave +1.2 ps of hold at FF
from ``scan_in[5]`` to ``g_channel[3].u_channel.word[9]``, where the top's
whole sign-off run read +9.4 ps on the same path. Both read the same netlists
and the same parasitics, sign-off's own extraction, so we compared the two
timings term by term.

Trace
-----

The path has no tile on it: the input's driving cell (BUFx4), three buffers in
the strip and the scan input of a flip-flop. Its cells, wires, derates, the
capture clock's arrival (394.5 ps) and the library hold time (7.1 ps) are the
same in both. The one term that differs is the clock arrival that the input's
budget counts from. The SDC counts every port budget from the mean clock
arrival at the registers (``at_mean_arrival``), and the two runs see different
registers:

- the top's sign-off and its layout see the tiles as macros, so the mean is
  over the strip's 4,950 registers, and the reference is
  ``g_channel[3].u_channel.word[48]`` at 342.8 ps;
- flat timing sees every register of the array, 33,237 of them, and the tiles'
  registers sit earlier on the tree, so the mean is 334.9 ps.

The input therefore starts 7.9 ps earlier in flat timing, which is the gap
between +9.4 and +1.2 ps apart from rounding. The flat figure is the true one:
the budgets of the SoC count from the array's registers, all of which the flat
run sees.

Fix
---

The cause is that the top's hold repair counted from the strip's mean. The
tile's timing views now also record the tile's registers and their mean clock
latency at each corner (``wight_tile_CORNER.latency``; 3,517 registers and
177.4 ps at SS, 104.0 ps at FF). Before each hold repair, the top's route and
ECO steps work out the whole array's mean from these and the arrival at each
tile's clock pin, and give the inputs on ``clk_core`` the gap as a negative
minimum input delay, the worst over the session's corners. The ECO of the
rebuilt top found::

   port reference at slow: strip 605.7 ps, array 594.2 ps
   port reference at fast: strip 368.6 ps, array 361.2 ps
   inputs on clk_core: minimum delay -11.4 ps

The flat run now prints both means (``flat_mean_arrival_ps_*`` and
``flat_strip_mean_arrival_ps_*``), and ``TRACE="FROM TO REFERENCE"`` times one
path against each reference.

Result
------

On a rebuild of the top with the fix (``make gds-top``), sign-off's parasitics
(``signoff run signoff/wight_array.toml --only parasitics``) and flat timing of
func and array_off at FF (``make build/trace/flat/func.ff.txt
TOP_SIGNOFF=build/top/signoff_par`` with the ``TRACE`` above):

=========================================  ========  ========
figure (ps)                                before    after
=========================================  ========  ========
flat hold at FF, worst path                +1.2      +5.1
``scan_in[5]`` path, array's mean          +1.2      +12.6
``scan_in[5]`` path, strip's mean          +9.4      +21.0
flat setup at SS                           +22.5     +22.5
=========================================  ========  ========

The worst flat hold path at FF is now a register-to-register path in the
strip, ``u_stream_out.m_axis_tdata[15]`` to ``u_stream_out.skid_data[11]``,
which the top's own sign-off times alike. The figures of the released run,
from a clean checkout, are in "make signoff from a clean checkout, release
1.0.1".

Not checked
-----------

Outputs on ``clk_core`` lose setup margin against the array's mean in the same
way, by the same 8 to 11 ps. Their budgets were left as they are. Flat setup
at SS, over all paths, outputs included, stayed at +22.5 ps, set by the
reset's recovery path, but the worst output path alone was not read out.
