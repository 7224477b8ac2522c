===============================
Wight-CGRA integration notes
===============================

Wight-CGRA reaches the SoC as one hard block, ``wight_array``, 383.44 by
278.72 um in ASAP7. It holds eight instances of the hardened tile
``wight_tile`` on the switchable rail VDD_ARR, and a strip along its south edge
on the always-on VDD with the stream ports, the AHB-Lite slave, the power
sequencer and four context SRAMs. The payload processor carries two arrays, so
the block is placed twice. These notes give what the SoC team needs to place,
power, clock, time and test it. The behaviour at the ports is specified in
the interface document, and the sizes and budgets are derived in the specification.


Hand-off
========

``make handoff`` builds the views of both levels into ``build/handoff``, one
folder for each level (``wight_tile`` and ``wight_array``), and reads each view
back in the tool that the SoC team would load it into. It starts from the
layouts after the ECO step and from the whole sign-off run of each level
(``make signoff-tile`` and ``make signoff-top``), whose final DEF, netlist and
parasitics it takes. Where a sign-off run is missing, or what it read has
changed, the hand-off runs it first. A view that fails its read-back fails the
target.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - view
     - file
     - how it is made
   * - GDS
     - ``LEVEL.gds``
     - The tile's GDS after the ECO, and the top's GDS with the tile's GDS and
       the kit's cells merged in, copied by KLayout with every cell but the top
       cell renamed under the prefix ``wight_`` (``HANDOFF_PREFIX``). The tile's
       cell keeps the name ``wight_tile`` in both files.
   * - netlist
     - ``LEVEL.v``
     - Sign-off's final netlist (``layout/final.v``), scan stitched, without
       supplies or physical cells.
   * - supply netlist
     - ``LEVEL.pg.v``
     - ``write_verilog -include_pwr_gnd`` on sign-off's final DEF. It keeps the
       taps, decaps and fillers with their supply pins, for LVS and power
       checks.
   * - LEF
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on sign-off's final DEF:
       the pins, and an obstruction over the die on every layer in use.
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model`` on sign-off's final DEF with sign-off's SPEF of
       the same corner, one session for each corner. The clocks come from an
       SDC that holds clocks alone (``constraints/wight_tile/views.sdc`` and
       ``flow/handoff/wight_array_views.sdc``), propagated.
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Sign-off's extraction of the final layout, copied. ASAP7 has one set of
       RC rules, so the three files hold the same values.
   * - SDC
     - ``LEVEL_MODE.sdc``
     - Each mode's constraints as the timer reads them: read on the final
       layout at SS with its SPEF, then written out with ``write_sdc``. Modes
       are ``func`` and ``scan_shift`` for the tile, and ``func``,
       ``array_off`` and ``scan_shift`` for the array.
   * - UPF
     - ``LEVEL.upf``
     - The level's power intent from ``upf/``, copied.

LEVEL stands for ``wight_tile`` or ``wight_array``. The scripts are in
``flow/handoff``.

The supply pins are VDD and VSS on M6 for the tile, and VDD, VDD_ARR and VSS
on M9 for the array, as the UPF names them. In the array's supply netlist every
tile's VDD is on VDD_ARR, and every other cell and the SRAMs are on VDD. The
array's routed layout has supply nets but no supply ports, so the hand-off
sessions add the three ports, each with a pin on every M9 strap of its net,
before they write the abstract, the supply netlist and the Liberty views.

Each Liberty view is written with one corner loaded. With several corners in
one session the fast view took the slow corner's clock-to-output, which would
hide hold misses at the SoC. The views' SDC has no driving cell, since
``write_timing_model`` would count it into every arc. The array's views rest on
the tile's hand-off views of the same corner and on the kit's typical-only
model of the context SRAM, so they are estimates. Each says so in a comment at
the head of the file and in its ``comment`` attribute.

The port budgets in each mode's SDC are resolved against this layout. The
``-reference_pin`` of each input and output delay is the register nearest the
mean clock arrival at SS, named as in the final netlist, so the files need
neither ``ports.sdc`` nor the sign-off installation. They must be read with the
final netlist and its parasitics, clocks propagated.

Read-backs
----------

Each read-back writes its figures to ``build/checks/handoff_LEVEL_KIND.txt``
and holds them to the limits below.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - views
     - tool
     - check
   * - LEF and Liberty
     - OpenROAD
     - The LEF and the three Liberty views are read with a harness netlist that
       holds the block alone, port for port from its final netlist, and the
       harness is linked. Every port has a pin of the same direction in the
       LEF and in each Liberty view, and nothing more. The supply pins are
       those of the UPF, on M6 or M9 alone, and in each view's ``pg_pin``
       groups. Every routing layer up to that one is obstructed. With the
       clocks propagated, each corner has setup and hold paths through the
       block, and the earliest clock-to-output falls from SS to TT to FF.
   * - GDS
     - KLayout
     - Exactly one top cell, no empty cell but the SRAM's
       (``wight_fakeram_256x128``), no cell name twice in the file (also
       without regard to case), and every cell but the top under the prefix.
       In the array's GDS, every cell of the tile's hand-off GDS is present
       under its own name with the same bounding box and number of child
       instances, and ``wight_tile`` is placed eight times.
   * - UPF
     - the layout tool's ``read_upf``
     - The UPF is read on the supply netlist without error. Each domain's
       elements are instances of it (one domain in the tile, PD_TOP and
       PD_ARRAY in the array), its supply ports are the level's supply pins
       and ports of the netlist, and every supply pin of every cell is on the
       rail that the UPF gives it.

OpenROAD's own ``read_upf`` (26Q2) stops at the first line of either UPF
(``set_scope``), because it has no commands for supply ports, supply nets or
power states. The layout tool takes OpenROAD's commands and reads the whole
file, so it reads the UPF here (tools/ names it). An SoC flow on OpenROAD alone
must enter the domains by hand.

With an ideal clock, OpenSTA takes a block's insertion delay off its
clock-to-output arcs, and in a session with several corners it takes that
delay from the first corner's view, so the tile's FF view then showed outputs
changing before the clock edge. The SoC should time the block with its clocks
propagated.

``make check-selftest`` shows each read-back failing once on a bad input
from ``tests/cases/handoff``, made from the tile's hand-off views:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - case
     - fault
     - fails on
   * - ``handoff_lib_pin``
     - the FF view without the pin ``st_unchecked``
     - ``handoff_tile_lib_pin_misses_FF``
   * - ``handoff_lef_supply``
     - the LEF without its VDD pin
     - ``handoff_tile_lef_supply_misses``
   * - ``handoff_stray_cell``
     - the GDS with a second top cell
     - ``handoff_tile_gds_top_cells``
   * - ``handoff_upf_element``
     - a domain over an instance that the netlist lacks
     - ``handoff_tile_upf_missing_elements``

The read-backs do not compare the GDS with the netlist (sign-off's LVS does
that for each level), nor the Liberty views with flat timing of the array.

A few points about these files need care:

- The context SRAM (``fakeram_256x128``) is an abstract in the kit, without
  layout and with a typical timing view only. Its cell in the array's GDS is
  ``wight_fakeram_256x128`` and is empty, and the SoC must place its own SRAM
  layout under that name. The constraints derate the SRAM's arcs by 10% each
  way, and figures that rest on its typical view are estimates.
- The tile's supply pins are named VDD and VSS. In the array, every tile's VDD
  is connected to VDD_ARR.
- The ``array_off`` constraints hold the sequencer's clamp release and alive
  flip-flops by case analysis on their output pins, which carry the names that
  synthesis gave them.


Supplies and bumps
==================

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - supply
     - voltage
     - use
   * - VDD
     - 0.7 V
     - always on: the strip, the SRAMs, the clock tree and clamps in the
       channels
   * - VDD_ARR
     - 0.7 V
     - the eight tiles, cut by the board's latch-up limiter with or without
       warning
   * - VSS
     - 0 V
     - ground of both

VDD must be up whenever the block is used. The power states have no case with
VDD_ARR on and VDD off.

Bumps sit at 50 um pitch over the whole outline, 8 columns by 6 rows, centred on
the die and shifted onto the M9 straps (the first at 14.42, 14.36 um). They form
a checkerboard of supply and ground. The two rows over the strip carry VDD and
VSS (8 of each), and the four rows over the tiles carry VDD_ARR and VSS (16 of
each). Each bump lands on the block's M9 straps. These positions are ours, and
an SoC bump map that differs needs a new IR analysis.

The limit is a static drop of 3% per rail at 1.25 times peak power, which is
2.4% at peak. Peak is all 48 elements in simplex on random data at full stream
rate, with scrubbing on and 5 mW for each SRAM. Since the drops of the two
levels add on VDD_ARR, the budget is split:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - level
     - share at peak
     - at 0.7 V
   * - tile grid (M5 and M6)
     - 0.4%
     - 2.8 mV
   * - top grid (bumps, M9, M8, down to the tile's M6 pins)
     - 2.0%
     - 14.0 mV

VDD is held to the top's 2.0%. The analyses take the bumps as ideal sources, so
any drop ahead of the bumps is outside these figures. The whole sign-off runs of
the final layouts (the record "Both levels rebuilt and signed off" in runs/) read:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - rail
     - drop at peak
     - share
     - power
   * - tile VDD and VSS (VDD_ARR inside the tile)
     - 0.16%
     - 0.4%
     - 11.04 mW for each tile
   * - top VDD
     - 1.22%
     - 2.0%
     - 43.3 mW (estimate)
   * - top VDD_ARR
     - 1.10%
     - 2.0%
     - 88.3 mW, the eight tiles
   * - top VSS
     - 1.18%
     - 2.0%
     - 131.6 mW (estimate)

The power is that of the testbench's workload run over its steady window, with
each tile counted at the power of its own run. The maps of each rail are in the
record "Per-rail static IR drop of the final databases". The SRAMs count only with their stated 5 mW each, so the
figures that include them are estimates.


Clocks
======

``clk_core`` runs at 1.06 GHz (943 ps) and enters at the northwest corner, on
M4 at the west edge 2.5 um below the north edge. The SoC's clock generator lies
beyond that corner. The block's tree is built to a mean insertion delay of
600 ps at SS from the pin to its registers, so that the SoC can balance its own
stream registers to the same figure. On the final layout the mean insertion delay
over all 33,237 registers of the strip and the tiles is 596.9 ps at SS, inside a
75.3 ps window, and the clock pins of neighbouring tiles are within 2.2 ps of each
other (``make check-clock``, on sign-off's parasitics of both levels).

``hclk`` is the 400 MHz AHB-Lite clock, asynchronous to ``clk_core``. It enters
on the western half of the south edge and clocks only the AHB slave, its side of
the bridge and the ``irq`` register, which it reaches in about 70 ps.

Both clocks run at 100 MHz during scan shift.


Power manager
=============

The SoC's power manager talks to the block through three pins.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - pin
     - dir
     - rule
   * - ``pm_arr_pgood``
     - in
     - asynchronous, high while VDD_ARR is within its tolerance. It must fall
       within 235 ns of VDD_ARR leaving its tolerance. A low pulse clears the
       clamp release at once and is handled as a full cut.
   * - ``pm_arr_on_req``
     - in
     - asynchronous level, high to ask for the array. A change must last at
       least three ``clk_core`` cycles to be seen.
   * - ``pm_arr_on_ack``
     - out
     - a ``clk_core`` register, to be synchronized by the power manager. High
       while the array runs.

The 235 ns come from the 256-cycle hold-off on demotion requests, less the
synchronizer and the register behind the clamp (the specification, Hold-off). A slower
power-good could let errors from a sagging rail demote healthy elements for
good.

A power-up starts when ``pm_arr_on_req`` and ``pm_arr_pgood`` are both high.
The sequencer waits 64 cycles with power good, resets and loads the tiles, and
raises ``pm_arr_on_ack`` one cycle after it enters RUN, 520 or 521 cycles
(0.49 us) after the request (the specification, Sequencer). It waits in LOAD,
with ``pm_arr_on_ack`` low, until software has declared the SRAM contents
valid, and LOAD also takes longer while BIST runs or AHB memory accesses hold
the SRAMs.

An orderly power-down (a cut with warning) starts when ``pm_arr_on_req`` falls.
The power manager must hold it low until ``pm_arr_on_ack`` falls and may cut
VDD_ARR only after that. The array drains, clamps its outputs, stops the tiles'
clock and parks their inputs before the acknowledgement falls, at most about
4,104 cycles (3.9 us) after the request fell. The stream sink must keep taking
beats, since up to 17 can still be queued on VDD at that point (18 with the
skid register).

A cut without warning is a fall of ``pm_arr_pgood`` at any time. The clamps
close at once, and the sequencer discards the work in flight, counts it in its
registers and raises the CUT interrupt. The suspect beats of the last 256
cycles are counted for software. ``pm_arr_on_ack`` falls when the sequencer
reaches OFF.


Resets
======

``rst_core_n`` (the ``clk_core`` domain) and ``hresetn`` (the ``hclk`` domain)
are asserted asynchronously and released through reset synchronizers inside
the block. The registers behind them use synchronous resets, so each clock must
run while its reset is low. Either reset can be asserted alone in mid-traffic,
and the other domain runs on. After ``rst_core_n`` rises, the core registers
answer AHB only once HSTATUS.core_ready reads 1. After ``hresetn`` rises,
``ahb_hreadyout`` is low for two ``hclk`` edges, and a transfer whose address
phase ends in that window gets ERROR. The interface document gives the full behaviour.
The tiles' reset comes from the sequencer and is not a pin. Both resets are
held inactive during scan test.


Port budgets
============

External delays count from the mean clock arrival at the block's registers. All
inputs are modelled as driven by ``BUFx4_ASAP7_75t_R`` and all outputs as
driving 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk_core``
     - 380 ps
     - 425 ps
   * - ``pm_arr_on_ack``
     - ``clk_core``
     -
     - 425 ps
   * - ``ahb_*``, ``irq``
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - ``scan_in``, ``scan_out`` (chains 0 to 6, and 7)
     - ``clk_core``, ``hclk``
     - 40% of the period
     - 40% of the period
   * - all ports in ``scan_shift``
     - both at 10 ns
     - 4 ns
     - 4 ns

Minimum delays are 0 on all of them. ``rst_core_n``, ``pm_arr_pgood`` and
``pm_arr_on_req`` are bounded by one ``clk_core`` period and ``hresetn`` by one
``hclk`` period, without a hold check. The stream carries one 64-bit beat in
each direction per cycle, and ``s_axis_tready`` comes straight from a register.


Scan
====

The block has eight chains, with ports ``scan_in[7:0]`` and ``scan_out[7:0]``,
the shift enable ``scan_en`` and the static ``test_mode``. Shift runs at 100 MHz
on both clocks with ``scan_en`` and ``test_mode`` high. In test mode the clamps
follow ``pm_arr_pgood`` alone, so VDD_ARR must be on and ``pm_arr_pgood`` high
for chains 0 to 3 to pass the tiles.

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 30

   * - chain
     - clock
     - contents
     - length
   * - 0 to 3
     - ``clk_core``
     - tile chain k through all eight tiles, each passing its clamp
     - 7,032, 7,032, 7,032, 7,040
   * - 4 to 6
     - ``clk_core``
     - the strip's flip-flops, west to east
     - 1,698, 1,698, 1,699
   * - 7
     - ``hclk``
     - the ``hclk`` flip-flops
     - 97

The lengths are those of the shift simulation in the checks document, on the final
netlists of both levels, where each tile's four chains hold 879, 879, 879 and 880
flip-flops. The scan flip-flops drive only QN, so the data is inverted at
each stage. The reset synchronizers and the two isolation flip-flops
(``clamp_release`` and ``arr_alive``), which are cleared asynchronously, are the
only flip-flops left out of the chains. Only shifting has been simulated, and no
capture patterns or fault coverage are part of the hand-off.


Two arrays
==========

The processor carries two arrays, and each is a complete ``wight_array`` with
its own pins. Nothing is shared between them: each needs its own ``clk_core``
at its own northwest corner balanced to 600 ps, its own resets, power-manager
handshake, AHB-Lite select, interrupt, scan ports and bumps. Both read the same
ID, so software tells them apart by address. Whether the two VDD_ARR rails are
cut together or apart is the SoC's choice, and each array handles its own cut.
The SoC's supply must carry twice one array's peak load. Only the unmirrored
block has been built and timed, and a mirrored placement would move the clock
corner.


The derivative wight_array_w64
==============================

``wight_array_w64`` is the same block with each context memory built of two
``fakeram_256x64`` halves. Its ports, clocks, modes, budgets, resets, scan and
power-manager handshake are those of ``wight_array``, and the top module keeps
that name, so an SoC can take either. ``make handoff-w64`` builds its views, and
those of the spare tile that it holds, into ``build/handoff_w64`` and reads them back
as for the released block.
What differs for the SoC:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - derivative
   * - outline
     - 383.44 by 236.52 um (90,691 um2), the strip 49.8 um tall; the released
       block is 383.44 by 278.72 um
   * - pins
     - placed by the same rules: ``clk_core`` at the northwest corner, the
       stream on the strip's west and east edges, the rest on the south edge.
       The stream's pins therefore lie within 49.8 um of the south edge; the
       hand-off LEF gives every position
   * - bumps
     - 8 columns by 5 rows at 50 um, the first at (14.42, 18.26) um. The one
       row over the strip carries 4 VDD and 4 VSS bumps, the four rows over the
       tiles 16 VDD_ARR and 16 VSS
   * - SRAM power
     - eight halves at 3 mW each on top of their Liberty view (35.9 mW with it
       in the workload run), against
       four SRAMs at 5 mW
   * - BIST status
     - BIST_STATUS bits 15:8 flag the half that failed (bit 8 + 2C for memory
       C's bits 63:0, bit 9 + 2C for its bits 127:64); bits 7:4 keep the
       memory's flag, so software written for the released block still works
   * - SRAM timing
     - the halves have a typical view alone, derated 10% each way, so paths
       through them and the views that rest on them are estimates, as in the
       released block

Its register map adds ECC_ADDR at 0x058, CMD bit 9 (ECC_ADDR_CLEAR) and interrupt cause
10 (ECC_OVERRUN), which the interface document gives in the derivative's section. Its
tiles are the spare tile, whose 288 spare cells per tile are tied off, never clocked
and on no scan chain; the SoC's scan rule checks should list ``*spare_*`` flip-flops as
intentionally unscanned. Its strip has no spare cells.

Release 1.5
===========

Release 1.5 (f3d3339) mends four faults of the top and lays both blocks out again. The
tree no longer builds the views of earlier layouts; an SoC that keeps one builds it at
its commit with ``make handoff`` or the release's own hand-off target: ``wight_array``
1.0.1 at ccd5e50, and the derivative's 1.1 at 8166123, 1.2 at 383f048, 1.3 at b1f9c7d
and 1.4 at 8b21486. Against release 1.0.1 of ``wight_array`` and release 1.4 of
``wight_array_w64``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - release 1.5
   * - behaviour at the ports
     - a switch and a load of the active context clear the data path first, so the
       next packet's first commit comes L + 21 cycles after the last tlast commit
       for a lane latency of L steps (65 in the workload's configuration, 8 more
       than before). After a switch, a lost set of the old context no longer stops
       the stream. An ECC read of an uncorrectable word returns all 128 stored bits.
       An AHB reset alone carries out a request that has reached the core as issued.
       The register map is unchanged.
   * - ports, pins, outline, bumps, clocks, modes and UPF
     - the same ports, outline, bumps, clocks, modes and UPF, and pins placed by the
       same floorplan scripts and settings; the hand-off LEF gives every position
   * - GDS, netlists, Liberty, SPEF and SDC
     - new for both tops, from new layouts; the SoC must take the views together.
       The tiles' GDS and views are those of releases 1.0.1 (``wight_array``) and
       1.3 (the spare tile of ``wight_array_w64``)
   * - scan
     - the same 12 chains and ends; the strip's chains are 1,700, 1,700, 1,700 and
       97 flip-flops long in ``wight_array`` and 1,710, 1,710, 1,711 and 97 in
       ``wight_array_w64``, so a tester pattern must be made again for the new
       netlists
   * - spares
     - the derivative's strip has none (release 1.3 to 1.4 had 429); the spare
       tiles keep theirs

What is not signed off
======================

The block counts as signed off only when one ``make signoff`` run passes at
both levels. The tile passes. The top is open on its outline goal (106,872 um2
against 92,500), and the project's utilization check misses the top's 52% target
(27.1%), both because the SRAMs stand upright in a strip 92 um tall (the
specification, Floorplan). ``wight_array_w64`` and its spare tile pass. The
README's table gives the current state of each target, and ``signoff/pending`` lists
every miss with its figure, the derivative's strip without spares among them.
