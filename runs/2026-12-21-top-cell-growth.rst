Top: cell growth from synthesis to the routed top
=================================================

The top grew from 19,448 synthesized instances to 34,330 in the routed database
(``build/top/6_final.odb``, without fill, decap and tap cells). Nearly all of the
growth was buffers. The route step's repair put 6,551 of them on nets into or over the
tiles and SRAMs, and hold repair added 2,895 over the clock, route and ECO steps. We
traced every buffer and inverter added after synthesis to the step that added it, by
its instance name and the step's log, and to the net or timing path that it sits on.
After the fix the routed top has 23,500 cells, with timing, skew and clamps still
closed.

The runs were made in a copy of the top's build::

    mkdir -p build/h_grow && cp -a build/top build/tile build/h_grow/
    make BUILD=build/h_grow TOP_TILE_VIEWS=build/h_grow/top/tile_views THREADS=4 \
        -o build/h_grow/top/synth/wight_array.v route-top

The netlist was held at the one that ``build/top`` was placed from, because the stream
output's RTL has changed since then and would otherwise have been synthesized again.
Sign-off's configuration reads the layout from ``build/top`` alone, so it could not
extract the copy's routed top. The ECO therefore read the router's own extraction of
``5_route.odb``, written for both corners, instead of sign-off's parasitics
(``make ... TOP_ROUTE_SPEF=build/h_grow/top/route_spef -o .../SS.spef eco-top``).

Where the cells went
--------------------

Buffers and inverters added after synthesis, counted in the final database:

=================  ==========================================  ===========  ===========
step               reason                                      before       after
=================  ==========================================  ===========  ===========
placement          port buffers                                226          245
placement          timing-driven placement, setup repair       5,186        2,408
                   (left at the end)                           (4,263)      (2,396)
placement          slew, load and tie cells                    170          76
placement          wire length                                 79           0
clock tree         trunk, branches, leaf trees, balance pads   511          545
clock tree         hold                                        1,477        10
route              crosstalk cures on nets into or over        6,551        0
                   blocks
route              slew                                        0            1
route              hold                                        1,331        885
ECO                hold                                        87           25
all cells          (standard cells and macros)                 34,330       23,500
=================  ==========================================  ===========  ===========

The same buffers by the net that they drive, with hold buffers counted on the net that
they lengthen:

===============================================  =====  ============  ============
nets                                             nets   before        after
===============================================  =====  ============  ============
strip nets between strip cells                   4,549  7,576         1,562
into the SRAMs (addresses, data, enables)          546  1,903         329
into the tiles (configuration, links)              279  1,352         419
``scan_en`` to 5,192 scan flip-flops                 1  933           348
out of the SRAMs                                   258  641           0
input ports                                        135  586           456
output ports                                       107  371           241
tile broadcasts (``ctl_*``, ``rst_n``, test)        12  249           90
loader channel word enables                          7  136           53
clamp enable to the 196 clamps                       1  130           22
core reset behind ``u_core_reset``                   2  72            32
===============================================  =====  ============  ============

The 20 nets and paths with the most buffers before the fix:

======  ===================================================  ========  ======  ==========  ======
rank    net or path                                          loads     before  added at    after
                                                                               route, ECO
======  ===================================================  ========  ======  ==========  ======
1       ``scan_en``                                          5,270     933     469         348
2       clamp enable, ``u_sequencer`` to every clamp         189       130     80          22
3, 4    core reset, two inverted branches                    255, 318  38, 34  20, 17      32
5       ``g_channel[3]`` word enable                         248       29      15          12
6       ``ctl_threshold`` bit, bottom row                    8         26      12
7       ``ctl_ctx_sel`` bit                                  8         25      13
8       tiles' ``rst_n``                                     8         24      13          10
9       ``ctl_adv``                                          9         23      13          8
10      ``g_channel[0]`` word enable                         222       23      12          16
11, 12  ``ctl_ctx_sel`` and ``ctl_threshold`` bits           8         22, 22  13, 12
13, 14  ``g_channel[1]`` and ``g_channel[2]`` word enables   247, 230  22, 22  10, 13      13, 12
15      tiles' ``test_mode``                                 8         21      12
16      ``u_input_stages`` enable                            193       21      11          15
17      tiles' ``scan_en``                                   8         20      11          11
18, 19  ``ctl_threshold`` bits, top row                      8         20, 20  11, 10
20      ``s_axis_tdata[k]`` to ``u_stream_in.capture_data``  1         5 to 8  1 or 2      3 to 6
======  ===================================================  ========  ======  ==========  ======

The broadcasts to the tiles kept 7 to 11 buffers a bit afterwards. Their names
change with the repair, so the table gives the after figure only where the net could be
matched.

Crosstalk cures
---------------

The route step's repair found no slew, load or fanout limit broken, yet it put 6,828
buffers on 6,650 nets. They are the repair's cures against crosstalk, which it applies
to every net that enters a tile or an SRAM or crosses one, and no limit of ours asks for
them. The upright SRAMs fill 84 of the strip's 92 um, so a strip net between two columns
crosses an SRAM on M5 to M7. In the routed top, 6,313 of the 6,707 cure buffers sit on
nets whose wires cross an SRAM or a tile, and 4,094 of those on strip nets with no pin on
either. Timing-driven placement applies the same cures, which cost about 2,800 buffers
there (5,168 against 2,408 in two placements of the same floorplan, with and without
them). The cures also cut
long wires, which was all of the length buffering.

``tools/hooks/repair.tcl`` now turns the cures off in every step of the top
(``run_hook repair`` in ``place.tcl``, ``cts.tcl``, ``route.tcl`` and ``eco.tcl``).
With it the route step's repair adds one buffer, on a net close to its slew limit, and
the placement's repairs add half as many buffers.

Hold buffers
------------

Two things made hold repair add far more buffers than the misses needed. The repair
padded ends that already met the 5 ps margin: at the route step 13 ends failed and it
added 1,321 buffers. And the clock step repaired hold on the placement's estimate, which
read the stream inputs 32 ps worse than the global routes (-115.4 against -83.5 ps).
Its pads stayed in the routed top, so that 218 buffers sat behind the clamps on paths
from the tiles with 43.5 ps of hold to spare without them. Hold is now repaired first on
the route step's global routes, and there and in the ECO only at the ends that miss the
margin (``tools/hooks/hold.tcl``).

The hold buffers by path, with the clock arrival at each end at FF (launch early,
capture late) and the hold slack that the paths would have without them:

========================================  =======  ======  =======  =====  ======  =======  =====  =====
path                                      buffers  ends    buffers  ends   launch  capture  CRPR   bare
                                          before   before  after    after  (ps)    (ps)     (ps)   (ps)
========================================  =======  ======  =======  =====  ======  =======  =====  =====
scan shift, Q to SI in the strip          1,735    1,037   498      403    341.6   395.6    -30.3  -3.7
stream inputs to ``u_stream_in``          421      67      307      66     361.1   404.3    0      -48.1
strip registers to SRAM ``wd_in``         257      147     47       25     342.7   410.9    -33.3  -4.7
strip registers to SRAM address, enables  40       24      50       21     347.9   409.3    -40.0  -16.2
strip registers to strip registers, D     224      186     18       16     339.2   406.0    -31.0  2.6
tile outputs through clamps to the strip  218      68      0        0      235.3   377.6    -16.7  43.5
========================================  =======  ======  =======  =====  ======  =======  =====  =====

Arrivals, CRPR and bare slack are the mean over the ends of the final layout, or of the
layout before for the tile outputs, from the router's extraction. A tile launches at its
clock pin, and its Liberty view adds its own insertion. The stream inputs' budgets count
from the clock pin nearest the mean arrival, whose early arrival at FF is the launch
figure, and a port path shares no clock path with its capture register, so it gets no
CRPR. That pin was ``u_sequencer.clamp_release`` before and is ``u_ctx_mem_1``'s clock
pin now.

Most of what is left is real. Scan shift paths have no logic between Q and SI, so the
spread between the strip's clock groups at FF (361.7 to 379.5 ps over the group means)
and 5% OCV on the 150 to 200 ps of tree below the common point take up the flip-flop's
clock to Q. The SRAMs' clock pins arrive 12 to 29 ps after the strip's mean, and their
hold times are large.

Before and after
----------------

===========================  ===========  ====================  ====================
figure                       before       cures off, hold only  final (hold first at
                                          at missed ends        route)
===========================  ===========  ====================  ====================
cells after placement        25,307       22,109                22,109
cells after clock tree       26,396       23,874                22,589
cells after route            34,243       24,059                23,475
cells, final                 34,330       24,069                23,500
hold buffers, final          2,895        1,489                 920
setup, global routes (SS)    +42.4 ps     +16.0 ps              +23.4 ps
hold, global routes (FF)     +11.1 ps     +5.1 ps               +5.1 ps
global route, edges over     156          48                    63
adjustment (all with free
tracks)
router DRC                   0            0                     0
setup, final (SS)            +50.5 ps     +42.1 ps              +29.6 ps
hold, final (FF)             +2.6 ps      +5.2 ps               +5.2 ps
slew, load, fanout misses    0            0                     0
strip mean insertion         595.1 ps     610.7 ps              612.5 ps
tile mean insertion          594.6 ps     591.7 ps              592.3 ps
window over all registers    68.3 ps      68.6 ps               70.3 ps
neighbouring tile pins       2.7 ps       3.6 ps                4.4 ps
design area                  69,530 um2   68,676 um2            68,642 um2
===========================  ===========  ====================  ====================

Final figures are the ECO's own extraction (``reports/6_final_*.rpt``). The before
column is ``build/top``, whose ECO read sign-off's parasitics. The final run is in
``build/h_grow/top``, the middle one in ``build/h_grow/run1``. A second run of the
final scripts rebuilt the same placement and tree, so the route step did not run again,
and the ECO ended with the same figures.

From ``build/h_grow/top/reports/6_final_clock.rpt``::

    strip registers         5105  first  595.4  mean  612.5  last  641.0
    tile registers                first  570.6  mean  592.3  last  614.2
    window over all registers   70.3
    neighbouring tile pins within 4.4

The worst setup path is the same as before, the core registers' event counter
(``u_core_regs.increment_q[10]`` to ``counter[64]``) and has 21 ps less. Before, the
route step's setup repair resized 3,573 cells to win back the delay of the cure buffers,
and now it finds nothing to mend. Each of the 196 tile outputs that enter the strip
still has its clamp as its only load, within 5 um of the pin.

Final layout
------------

The top was then rebuilt from the committed files in ``build/top`` (``make gds-top``,
10 min 15 s), with the stream output's fix in the synthesized netlist (19,464 cells)
and the tile clock branch of the record "Top: tile clock branch in straight nets". Its
ECO read sign-off's parasitics of the routed top. Counted in ``build/top/6_final.def``
without fill, decap and tap cells:

===========================================  ===========  ===========  ===========
figure                                       first top    this record  final top
===========================================  ===========  ===========  ===========
cells                                        34,330       23,500       24,161
buffers named as hold repair's               2,895        920          1,597
crosstalk cures                              6,551        0            0
setup at SS, ECO's own report                +50.5 ps     +29.6 ps     +87.4 ps
hold at FF, ECO's own report                 +2.6 ps      +5.2 ps      +4.0 ps
===========================================  ===========  ===========  ===========

By step, counted in each stage's DEF, the hold buffers came 79 from the clock tree, 1,094
from the route step and 424 from the ECO, against 10, 885 and 25 in the run above. The
ECO's share grew most. It now reads sign-off's parasitics where that run read the
router's, which is the likely cause, but we did not run the ECO on the router's
parasitics to show it.

Not checked
-----------

Sign-off was not run on the new layout, and the ECO read the router's extraction, which
read setup 9 ps worse than sign-off's on the tile. The strip's mean insertion is 612.5 ps
against 595.1 ps before. The tree was built the same way (632.2 and 630.5 ps on global
routes), but the routed strip came out 18 ps under its global-route figure where it
had come out 37 ps under before. The clock step's aim of 625 ps allows for 20 to 25 ps,
so the target of 600 ps is missed by 12.5 ps here, and the aim was not changed. The flow's port budgets now count from an SRAM's clock pin, where before they
counted from a flip-flop, and sign-off was not run to compare.

The routed check (``scripts/top_check.tcl``, run as ``make check-top-routed`` runs it)
reports chain 4 broken after 852 flip-flops on the new DEF. The chain is whole: its
trace stops at a ``CKINVDCx20`` inverter that setup repair put on a scan net, and the
check follows only ``BUF``, ``INV`` and ``HB`` cells. A trace
that also follows ``CKINVDC`` finds all 5,192 flip-flops on chains 4 to 7, each reaching
its ``scan_out``. The check's strip utilization miss (26.9% against 52%) is the upright
SRAMs' and is unchanged in kind.

The hooks are not prerequisites of the place and route stamps in ``flow/top/top.mk``,
so a change to ``repair.tcl`` or ``hold.tcl`` alone does not rerun those steps. Every
stamp that lists the hooks, the tile's included, changes with the two new files.
