Top: route, ECO and first whole sign-off
========================================

The top was taken from its placement to GDS with ``make eco-top gds-top
TOP_TILE_VIEWS=build/top/tile_views``, on copies of the tile's routed views, and signed
off whole::

    signoff run signoff/wight_array.toml -D tile_views=build/top/tile_views -j 4 \
        --out build/top/signoff_full

After the clock step (``runs/2026-12-21-top-clock-tree.rst``) the constraints are read
again with the tree built, and setup and hold are repaired at SS and FF. The route step
repairs on global routes, fills every row with decap and filler cells, and routes M2 to
M7 with the clock trunks on M6 and M7. The ECO reads sign-off's own parasitics of the
routed top (``--only parasitics -D stage=5_route``) and repairs only what misses. The GDS
is the routed DEF with the kit's cells and the tile's own GDS. The SRAM has no layout in
the kit and stays an empty cell, which sign-off treats as a black box.

Cause and fix
-------------

The first routed run had 382 M1 shorts between VDD and VDD_ARR under the bottom row::

    violation type: Short
        srcs: net:VDD net:VDD_ARR
        bbox = (117.3960, 89.9010) - (120.0960, 89.9190) on Layer M1

The grid's connection rule for VDD_ARR took every instance whose name began with
``u_tile_``, which also caught the strip's cells of ``u_tile_status``, ``u_tile_ctl`` and
``u_tile_clamps``. The rule now takes ``^u_tile_[0-9]+_[0-9]+$`` alone.

Sign-off's timing group on that layout failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn

The placement had buffered hresetn, and a later repair took the buffer out again, since
the path has 800 ps to spare. Every port buffer is now dont_touch once placed.

A repair with nothing to mend still resized cells all over the strip and rerouted 517
nets, some of them around the crowded north side of the strip, where two nets grew to
164 and 232 ps of slew. The ECO now runs each repair only for its own misses and pads
only the hold ends that miss the margin (74 cells, 8 nets rerouted).

In the whole run, ``structure`` failed on eight AHB-Lite inputs that the slave never
reads (``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``), and ``crossings`` on two
kinds of crossing that the configuration did not list: the core's refusal flag
``u_core_regs.bridge_error`` into the AHB slave, and ``pm_arr_pgood`` through the clamp
release into the registers behind the clamps. Both are listed now with their reasons, and
``--only structure,crossings`` passes (``build/top/signoff_fix``).

=====================================  ========  ========  ========  =========  =====
layout                                 setup SS  hold FF   overflow  router     DRC
=====================================  ========  ========  ========  =========  =====
route step, global routes              +24.7     +10.1     0         0          0
ECO input, sign-off's parasitics       +27.8     -3.1
final, sign-off                        +27.9     +2.4                 0          0
=====================================  ========  ========  ========  =========  =====

Slacks are in ps. The global route left 150 gcell edges over the 25% layer adjustment,
all with free tracks. The route step's repair added 6,710 buffers on nets into or over
the tiles, and hold repair added 3,130 buffers over the three steps.

Sign-off
--------

Timing by mode and corner, from sign-off's extraction (ns):

===========  ========  ========  ========  ========  ========  ========
mode         setup SS  setup TT  setup FF  hold SS   hold TT   hold FF
===========  ========  ========  ========  ========  ========  ========
func         0.0279    0.2349    0.2982    0.0198    0.0106    0.0024
array_off    0.0279    0.2359    0.2982    0.0198    0.0106    0.0024
scan_shift   5.1510    5.3403    5.4450    0.0198    0.0106    0.0024
===========  ========  ========  ========  ========  ========  ========

The worst setup path runs through the core registers' event counter
(``u_core_regs.increment_q[11]`` to ``counter[64]``), and the worst hold path is the scan
input of chain 6 into ``u_stream_out.u_tlast_fifo.flag_q[80]``. The clock check gives
clk_core a mean of 596 ps and a skew of 57 ps over the strip's registers at SS, port
registers within 25.7 ps of the mean, and 51.8 ps of slew at TT.

====================  ==============================================================
check                 result
====================  ==============================================================
lock, design, bench   pass
coverage, gatesim     pass
mutants               fail: 23 of 30 caught over all modules (85% needed); 16 of 20 in
                      control passes
size, equiv, rtl      pass (rtl: 560 of 17,300 points rest on random cycles)
structure             fail, then pass with the unread AHB inputs listed
crossings             fail, then pass with the two crossings listed
placement, macros     pass
grid, routing         pass (0 opens, 0 shorts, 0 router violations, nothing above M7)
power                 pass: 41.25 mW on the workload at TT, SRAMs at 5 mW each
ir                    pass: VDD 1.19%, VSS 1.31%, VDD_ARR 0% (limit 2.0%)
drc, lvs              pass (drc on 219 of 1,092 windows)
timing group          pass in every mode at SS, TT and FF
levels                fail: no whole run of the tile has judged its current GDS
goals                 pass: 48 multiply-accumulates per cycle
record                fail: runs/signoff.csv has no row for wight_array yet
====================  ==============================================================

Verdict: ``SIGNOFF FAIL wight_array (not signed off): 25 passed; failed: mutants,
structure, crossings, levels, record``. The run took 93 minutes with four threads.

Not checked
-----------

VDD_ARR reads no drop because the top takes each tile's current from the tile's own
whole run on the same GDS, which ``levels`` did not find, so the array rail's IR is
unjudged until that run exists. The tiles are timed by their Liberty views, not flat.
The SRAMs' timing rests on the kit's typical-only view. Mutants are the bench's, and
this run changed nothing there. ``record`` needs a run with ``--record`` once the layout
is final.
