Top: first placement at the slow corner
=======================================

The top was synthesized with the tiles and SRAMs as macros of their timing
views (``make synth-top``), floorplanned around the tile's own abstract,
given its grid, and placed timing-driven at SS with the functional
constraints (``make place-top``). With the tile at 85.86 um the die is 383.44
by 278.72 um: a 92 um strip with the four upright SRAMs, 10 um channels and
5 um margins round the tiles. The strip's 5,174 flip-flops were swapped for
scan flip-flops after the floorplan and stitched by domain and place after a
first placement: chains 4 to 6 hold 1,693 clk_core flip-flops each, chain 7
the 95 of hclk. Each of the 196 tile outputs that enter the strip has one gate as its
only load, and that gate is placed 1 um outside the tile's pin.

Cause and fix
-------------

The first placement, with the stand-in tile and no timing repair, missed
setup by 170 ps on one path. The AHB bridge's raw SRAM write runs from the
core registers through the SEC-DED encoder to all four SRAMs, and the
farthest SRAM's parity bit got the long wire::

    Startpoint: u_core_regs.mem_data[2]$_SDFFE_PP0P_
    Endpoint: u_ctx_mem_0.u_macro
     ...  ^ u_ctx_mem_0.u_macro/wd_in[127] (fakeram_256x128)   1034.3
                             -169.6   slack (VIOLATED)

Setup repair after the electrical repair fixed it by sizing and buffering.
With the tile's own slow view the paths into and out of the tiles are timed
too, and the placement meets setup with margin.

=========================================  ===========  ==========  ==========
run                                        setup WNS    setup TNS   hold WNS
=========================================  ===========  ==========  ==========
stand-in tile, no setup repair             -169.6 ps    -169.6 ps   12.3 ps
stand-in tile, setup repair                +39.1 ps     0           44.1 ps
tile's own views (81 um), setup repair     +65.1 ps     0           9.6 ps
tile's own views (85.86 um), setup repair  +73.7 ps     0           29.0 ps
=========================================  ===========  ==========  ==========

Slacks are at SS with ideal clocks and wires estimated from the placement.
The placed cells cover 3,793 um2, which with the SRAMs fills 27.2% of the
strip's core, and 3.0% of the cells are SLVT. ``make check-top`` finds the
tiles, channels, upright SRAMs, pin sides, clamps and chains as planned, and
fails only on that utilization.

The early sign-off run on the placed DEF passes (SIGNOFF PARTIAL): lock, the
tap rule, sdc (30 items), constrained (26) and exceptions in all three modes,
with the tile's views copied to ``build/top/tile_views`` so that they held
still during the run::

    signoff run signoff/wight_array.toml --early build/top/3_place.def \
        -D tile_views=build/top/tile_views -j 4

    PASS  constrained  26 of 26 items passed, 225 s
    PASS  sdc          30 of 30 items passed, 225 s
    SIGNOFF PARTIAL wight_array (not signed off): 5 passed; ...

Not checked
-----------

- The repository has no ``designs/wight_array.json`` yet, so the run above
  used a copy of the configuration whose ``design`` points at a local design
  file in the build folder; ``make early-top`` fails until the real one
  exists.
- Synthesis merged each clamp with the gate behind it (an AND3 of the enable,
  the tile's output and a strip signal), so the clamp is no gate of its own.
  The merged gate is placed beside the pin, but the clamp structure that the
  plan asks for needs ``wight_clamp`` kept through synthesis.
- The array-off mode holds the sequencer's release and alive flip-flops by
  case analysis on their output pins, which name synthesis's registers.
- No clock tree, routing or hold repair was run, and the fast corner was not
  timed.
