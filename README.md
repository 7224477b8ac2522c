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

## Designs and releases

| design | release | commit | verdict | rebuilt by |
|---|---|---|---|---|
| `wight_tile`, the hardened tile | 1.0.1 | ccd5e50 | SIGNOFF PASS | `make signoff-tile` |
| `wight_tile_spares`, the tile with spare cells, which the derivative uses | 1.3 | b1f9c7d | SIGNOFF PASS | `make signoff-tile-spares` |
| `wight_array`, the released top | 1.5 | f3d3339 | SIGNOFF OPEN on its outline goal; utilization check missed | `make signoff` |
| `wight_array_w64`, the derivative with 256x64 SRAM halves, ECC_ADDR, ECC_ADDR_CLEAR and ECC_OVERRUN | 1.5 | f3d3339 | SIGNOFF PASS | `make signoff-w64` |

Release 1.5 lays both tops out again, so the tree no longer builds the earlier layouts of
the tops. Each is built by checking out its commit and running the command given:
`wight_array` 1.0.1 at ccd5e50 (`make signoff`), and the derivative's 1.1 at 8166123,
1.2 (the ECC_ADDR ECO, `eco/`) at 383f048, 1.3 (spares on the strip) at b1f9c7d and 1.4
(the metal fix, `mfix/`) at 8b21486, each with `make signoff-w64`. The scripts of those
ECOs and of the strip's spares stay in the tree, outside the build and CI.
[doc/release.rst](doc/release.rst) describes each release with its pictures and full
tables of results.

## Targets and results of release 1.5

Release 1.5 mends four faults of the top: stale words after a switch or a flushed load,
a stop on the old context's lost set after SWITCH and ABORT, an ECC read of an
uncorrectable word that did not return the stored check bits, and an AHB reset that
changed the bridge's address and data under a request that the core could still take.
Both tops are new layouts from the same floorplans, and for the SoC their netlists,
Liberty, GDS and scan chains change; ports, outline and bumps do not, and the same rules
place the pins ([doc/integration.rst](doc/integration.rst)). The figures are those of the sign-off and
checks of release 1.5 (`runs/2026-12-24-release-1.5.rst`).

| target | limit | `wight_array` | `wight_array_w64` |
|---|---|---|---|
| verdict | SIGNOFF PASS | OPEN on the outline goal alone, 28 passed | PASS, 29 passed; also with `--release` (30) |
| setup at SS, hold at FF | slack >= 0 | +52.6 ps, +5.1 ps | +59.5 ps, +4.8 ps |
| flat timing across the hierarchy | slack >= 0 | setup +22.5 ps, hold +5.1 ps | setup +22.5 ps, hold +2.6 ps |
| multiply-accumulates per cycle | 48 simplex, 24 duplex, 16 triplex | 48, 24, 16 | 48, 24, 16 |
| clk_core skew, tiles and strip | <= 100 ps | 57.8 ps | 55.7 ps |
| clk_core insertion from the corner | 600 ps | 598.2 ps | 598.9 ps |
| utilization | tile 56%, strip 52% | tile 56.5%, strip 27.1% (missed) | tile 57.1%, strip 50.8% |
| outline (`die_area_um2` goal) | top 92,500 um2 | 106,872 um2 (open) | 90,691 um2 |
| channels | <= 12 um | 10.0 um | 10.0 um |
| SLVT share of all cells | <= 32% | 9.9% | 9.7% |
| static IR drop at the workload's power | top 2.0% | VDD 1.21%, VDD_ARR 1.10%, VSS 1.07% (131.6 mW) | VDD 1.92%, VDD_ARR 0.99%, VSS 1.37% (148.0 mW) |
| every tile-to-top net clamped | all 196 | none unclamped | none unclamped |
| array off and cuts | nothing unknown | 0 unknown | 0 unknown |
| scan chains | every chain shifts | 12 of 12 | 12 of 12 |
| memory BIST | a stuck cell found in each SRAM or half | in every SRAM | in every half |
| mutants caught | sign-off's draw | 96.7%, control 100%; the survivor proved equivalent | 96.7%, control 100%; the survivor proved equivalent |
| coverage | 90% | 98.3% of lines, 96.5% of branches | 98.4% of lines, 96.6% of branches |
| top cells | about 17,000 | 19,419 synthesized | 19,533 synthesized |
| switch gap, packet cost, abort | stated in the specification | L + 21 cycles (65 in the workload's configuration, was 57); 4,144 cycles for 4,096 beats (98.8%); 72 cycles | the same |

The tile is that of release 1.0.1 (setup +23.2 ps, hold +8.6 ps, 11.04 mW, 0.16% IR
drop) and the spare tile that of release 1.3, both rebuilt and signed off again.

## What is closed and what is open

The tile, the spare tile and the derivative are signed off at every level and mode, with
the project's checks passing. The released `wight_array` is not signed off. Every miss
stands in `signoff/pending` with its figure, and these are its rows:

| row | figure | in plain words |
|---|---|---|
| `top_utilization_pct` | 27.1% against 52% | The four SRAMs of `wight_array` stand upright, so its strip is 92 um tall instead of about 53 um. Three attempts to turn them failed on their M4 pins, with 534, 802 and 842 violations (`runs/2026-12-21-top-sram-escape.rst`). |
| `wight_array:goals:die_area_um2` | 106,872 um2 against 92,500 | The outline follows from the same 92 um strip. |
| `strip_spares` | no spare cell in the derivative's strip | The new layout of the derivative has no spares in its strip, where release 1.3 placed 429 within 25.4 um of every strip cell, so a fix of the strip can no longer be made in metal alone. The spare tile keeps its 288 spares in each tile (21.9 um). |

Figures that rest on the SRAMs' typical-only timing model or on their stated power, the
paths through the SRAMs among them, are estimates, as sign-off notes.

## Building and testing

| command | what it does |
|---|---|
| `make -j 4 ci THREADS=4` | the test command, which CI runs from `.ci/run` in about 12 min (`runs/2026-12-24-release-1.5.rst`) |
| `make signoff` | rebuilds the tile and `wight_array` from a clean checkout to GDS and runs the whole sign-off of each and the project's checks (`doc/checks.rst`) |
| `make signoff-w64` | builds and signs off the tile, the spare tile and the derivative, and runs the project's checks on the derivative (`make checks-w64`) |
| `make signoff-tile`, `make signoff-tile-spares`, `make signoff-top`, `make VARIANT=w64 signoff-top` | the whole sign-off run of one level |
| `make handoff`, `make handoff-w64` | builds the hand-off views of `wight_array` and the tile, or of the derivative and the spare tile (GDS, LEF, Liberty, netlists, SPEF, SDC and UPF), under `build/` and reads each one back |
| `tb/run.sh`, `tb/measure_flow.sh` | the top-level bench alone, and the stream timing figures (switch gap, abort, packet cost) from a probe of the flow controller |
| `make prove-sequencer-mutant`, `make prove-tile-mask-mutant` | prove the top's and the tile's surviving mutants equivalent |

CI runs the reference model's self-test, the testbench and its mutants on the tile and
both tops, the tile's flow through placement with its gates (no constraint that matches
nothing, no unconnected supply, no illegal macro), the floorplan and scan check and the
equivalence proof of the placed tile, and the early sign-off of both levels. It also
reads the spare tile's configuration, runs the top's bench from 20 random register states
and the self-tests of the spare and scan checks.

The project needs the sign-off command `signoff`, which is installed on the machine and
judges every level. Only its SIGNOFF PASS signs a level off. Synthesis, layout,
simulation and equivalence run on the tools that [tools/README.rst](tools/README.rst)
names, with their versions and the step that each runs. The open tools (OpenROAD for
pictures, KLayout for the GDS merge, Verilator for the testbench) come with the machine.
`build/` should be a link to a folder under /var/cache.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL: `tile/`, `top/`, the shared package and the wrappers in `common/` |
| `model/` | the reference model that the testbench imports |
| `tb/` | the top-level testbench (`tb/run.sh` runs it alone) |
| `tests/` | the model's self-test, and in `cases/` the inputs of the checks' and proofs' own tests |
| `designs/` | each level's source list for sign-off |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `eco/` | the derivative's ECC_ADDR patches, which the build applies, and the scripts of the release 1.2 ECO, which run at 383f048 |
| `spares/` | the spare cells of release 1.3: mix, sites, layout scripts; the spare tile's rules (`spares.mk`), and the strip's (`strip.mk`), which run at b1f9c7d and 8b21486 |
| `mfix/` | the derivative's ECC_ADDR_CLEAR and ECC_OVERRUN patches, which the build applies, and the scripts of the release 1.4 metal fix, which run at 8b21486 |
| `upf/` | power intent of both levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, checks, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, and their notes |
