Top: clk_core tree by hand
==========================

The top's clock step (``make cts-top``, script ``flow/top/cts.tcl``) builds clk_core by
hand from the northwest corner. Ten buffers take the trunk 283 um east along the north
margin and down the middle channel to the centre of the tile array. There the root net
feeds the tiles' clock gate (the RTL's ``u_tile_clock_gate``, moved beside the root) and
the strip's branch.

- Tiles: behind the gate, two buffers at the centre, one repeater where each outer
  vertical channel crosses the channel between the rows, one buffer in that channel
  midway between the rows, and a leaf buffer 1.5 um south of each tile's clock pin.
- Strip: six buffers down the middle channel, a split west and east, and a tap under each
  column. A tap feeds its clock gates through a gate tap and its registers through two
  more buffers, which stand in for the gate's own delay. The tree builder then runs on
  the gate and flop taps, on every strip clock gate's output and on hclk, and on nothing
  else. The SRAMs' clock pins come off before it and join the nearest leaf of a flop
  tap's tree after it.
- Balance: every group of strip registers (behind one clock gate, or behind one flop tap)
  is brought within half a delay buffer of 625 ps on global routes. A late gate climbs to
  its column's tap, then to the split, and an early group gets BUFx4 delay buffers ahead
  of its gate or tree.

The hand-built cells are placed by script from the tiles' and channels' positions, kept
FIRM and dont_touch, and their nets get twice the spacing. Once the tree is balanced,
every clock net and clock buffer is dont_touch as well.

What decided the structure
--------------------------

The first routed run missed the neighbour budget by far::

    neighbouring tile pins within 92.1
    u_tile_3_1        490.7   22.6      657.6      695.9
    u_tile_1_0        621.8   22.0      788.7      827.0

The route step's electrical repair had put buffers on the long hand-built
nets (two on the tiles' root net, three on the west branch), wherever it found room. The
hand-built nets are now dont_touch.

The balance was first judged on the placement's estimate, which read the hand-built
branches 50 to 75 ps earlier in the clock step's own session than in a fresh one on the
same database (a tile pin at 386 ps against 459 ps). Global routes read the tree 17 to 25
ps later than the flow's own extraction of the routed top, so the balance now runs on global
routes and aims at 625 ps. An incremental global route after a gate's move kept the old
estimate and the gate moved twice, which left the stream input's registers 70 ps early
(first register at 528.4 ps); each round now routes the whole design again.

After the route, the setup repair resized clock buffers to spend skew on a near miss,
which moved one flop tap's registers by 40 ps and left setup at -104.3 ps after the ECO.
The finished tree is now dont_touch.

============================================  =====  =====  ======  ==========  ==========
run (flow's extraction of the routed top)     strip  tiles  window  neighbours  setup (ps)
============================================  =====  =====  ======  ==========  ==========
5-buffer trunk, placement estimate            691.0  748.2   169.4        92.1
hand nets kept, balance on global routes      574.2  520.1   107.4         7.2       +62.4
10-buffer trunk, tile delay, aim 625          604.1  595.5    64.6         5.3       +42.1
new RTL, incremental global routes            596.4  594.5   101.4         4.1       +55.8
repair free to resize the tree                613.0  594.1    99.2         3.3      -104.3
tree dont_touch, ECO repairs only its misses  594.1  602.8    88.2        17.3       +53.6
new tile views                                596.0  594.0    63.6         3.3       +18.6
tile outputs held from placement (final)      595.1  594.6    68.3         2.7       +50.5
============================================  =====  =====  ======  ==========  ==========

Strip and tiles are the mean insertion of their registers at SS, midway between early
and late; a tile's registers lie behind its pin by its own insertion, which its slow view
gives as 167.1 to 205.4 ps at a pin slew of 23.5 ps. The window runs from the first to the
last register of the tiles and the strip. The setup column is the ECO's own extraction
(``reports/6_final_clock.rpt`` and ``logs/6_eco.log``), except the third row, which is
sign-off's timing group.

Final figures
-------------

From ``make eco-top`` (``build/top/reports/6_final_clock.rpt``)::

    strip registers         5105  first  559.1  mean  595.1  last  627.4
    tile registers                first  573.9  mean  594.6  last  615.4
    window over all registers   68.3
    neighbouring tile pins within 2.7
    hclk registers            99  first   69.4  mean   71.4  last   72.1

The tile pins lie between 406.8 and 410.0 ps. The balance needed 17 moves of clock gates
and 125 delay buffers. The SRAMs' clock pins arrive at 616.6 to 627.4 ps.

Not checked
-----------

The figures are the flow's own extraction, not sign-off's. The tiles' registers are placed by
their Liberty view's least and greatest clock tree delay, not timed flat. The run-to-run
spread of the balance is large: the same settings gave windows from 60.6 to 82.1 ps on
global routes in two runs of one placement, since the global route is not the same in
every run. The east branch of the tiles was routed 39 um longer than the west in one run
(17.3 ps between neighbours), and nothing in the script holds the two branches' wires
equal.
