# Wight-CGRA

Wight-CGRA is the fault-tolerant reconfigurable array of a space payload processor. It
takes one 64-bit AXI4-Stream beat per cycle at 1.06 GHz, runs it through 48 processing
elements in eight hardened tiles, and returns one beat per cycle. A context groups
neighbouring elements as simplex, duplex or triplex sets, which checks every result by
lockstep comparison or a 2-of-3 vote, and an element past its error threshold is demoted.
The tiles sit on VDD_ARR, a supply that the board can cut at any time. The top, on the
always-on VDD, holds four SEC-DED context SRAMs with scrubbing, a triplicated health
table, the isolation sequencer and clamps, the stream buffers and an AHB-Lite slave with
memory BIST. The kit is ASAP7, signed off at SS (0.63 V, 100 C) with 5% OCV.

![The routed top: eight tiles above the strip with its four upright SRAMs](doc/pictures/wight_array.png)

**The design is not signed off.** Both levels reach GDS and a whole sign-off run. The
tile's run ends SIGNOFF OPEN, with its mutant check (19 of 30 caught) the one open item.
The top's run passes timing in every mode at SS, TT and FF, routing, DRC, LVS, power and
IR, and is open on the levels, record and mutant items; that run predates the
testbench's twelfth run, with which the top's mutant draw catches 29 of 30 (checked in
CI). What still fails is listed with its figure and cause in `signoff/pending`. The
figures below come from the runs named in the last column on the commit that added this
table: `signoff run` of each level (`build/tile/signoff_full`, `build/top/signoff_full`)
and `make checks` on their final netlists and parasitics. The RTL is frozen
(`runs/2026-12-21-rtl-freeze.rst`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core period | 943 ps at SS, 5% OCV, 28.3 ps uncertainty | tile setup +31.1 ps, hold +8.1 ps at FF | tile sign-off, `make signoff-tile` |
| top timing, every mode at SS, TT and FF | slack >= 0 | setup +27.9 ps, hold +2.4 ps at FF | top sign-off, `make signoff-top` |
| flat timing across the hierarchy | slack >= 0 | setup +27.8 ps at SS, hold +0.2 ps at FF; neighbour links +489.6 and +84.5 ps | `make check-flat-timing` |
| multiply-accumulates per cycle | 48 simplex, 24 duplex, 16 triplex | 48.0, 24.0, 16.0 | testbench runs workload, duplex, triplex |
| clk_core skew, tiles and strip | <= 100 ps | 57.4 ps over 33,093 registers, 2.8 ps between neighbouring tiles | `make check-clock` |
| clk_core insertion from the corner | 600 ps at SS | 594.0 ps (mean) | `make check-clock` |
| tile utilization | 56% | 55.9% | `make check-utilization` |
| top utilization over the strip | 52% | 29.5%, missed: the SRAMs stand upright (`runs/`, turned-SRAM trial) | `make check-utilization` |
| channels | <= 12 um | 10.0 um | `make check-utilization` |
| SLVT share of all cells | <= 32% | 8.9% (tile 9.5%, top 5.8%) | `make check-slvt` |
| static IR drop at the workload's power | tile 0.4%, top 2.0% | tile 0.13% (10.6 mW); top VDD 1.19%, VSS 1.31% (41.3 mW), VDD_ARR not judged at the top | sign-off ir of each level |
| every tile-to-top net clamped | all 196 | 88 of 196, missed: 108 reach their clamp through a repair buffer | `make check-clamps` |
| array off, tile outputs unknown | no top output or always-on register unknown | no output or register unknown from the tiles; m_axis_tlast unknown after reset (open) | `make sim-array-off` |
| scan chains | every chain shifts | 12 of 12 chains (tile 4, top 8) | `make sim-scan` |
| tile cells | about 28,000 | 22,758 synthesized, 26,372 placed | first-synthesis record in `runs/` |
| top cells | about 17,000 | 18,574 synthesized | first-synthesis record in `runs/` |

## Outlines and areas

| level | outline | cells placed | cell area |
|---|---|---|---|
| `wight_tile` | 85.86 x 85.86 um | 26,372 | 3,913 um2 (55.9% of the core) |
| `wight_array` | 383.44 x 278.72 um, strip 92 um tall | 34,684 in the strip and channels, eight tiles, four SRAMs | 4,607 um2 of cells, 64,593 um2 of tiles and SRAMs |

The whole array holds 245,660 cells (`make check-slvt`).

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make -j 3 ci THREADS=4

It runs the reference model's self-test, the testbench and its mutants at both levels,
the tile's flow through placement with its gates (no constraint that matches nothing, no
unconnected supply, no illegal macro), the floorplan and scan check of the placed tile,
the equivalence proof of the placed tile against the RTL, and the early sign-off of both
levels. `make signoff` rebuilds both levels from a clean checkout to GDS, ECOs included,
runs the whole sign-off of each and the project's own checks (`doc/checks.rst`).
`make handoff` collects the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC and
UPF) under `build/handoff/`.

The project needs the sign-off command `signoff`, which is installed on the machine and
judges every level; only its SIGNOFF PASS signs a level off. Synthesis, layout,
simulation and equivalence run on the tools that `tools/README.rst` names, with their
versions and the step that each runs. The open tools (OpenROAD for pictures, KLayout for
the GDS merge, Verilator for the testbench) come with the machine. `build/` should be a
link to a folder under /var/cache.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL: `tile/`, `top/`, the shared package and the wrappers in `common/` |
| `model/` | the reference model that the testbench imports |
| `tb/` | the top-level testbench (`tb/run.sh` runs it alone) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `upf/` | power intent of both levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, checks |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, and their notes |
