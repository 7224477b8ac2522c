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
| `wight_array`, the released top | 1.0.1 | ccd5e50 | SIGNOFF OPEN on its outline goal; utilization check missed | `make signoff` |
| `wight_array_w64`, the derivative with 256x64 SRAM halves | 1.1 | 8166123 | SIGNOFF PASS | `make signoff-w64` |
| `wight_array_w64-eco`, ECC_ADDR as a functional ECO | 1.2 | 383f048 | SIGNOFF PASS | `make signoff-w64` |
| `wight_tile_spares` and `wight_array_w64-spares`, spare cells on the tile and the strip | 1.3 | b1f9c7d | SIGNOFF PASS for both | `make signoff-w64` |

[doc/release.rst](doc/release.rst) describes each release with its pictures and full tables of results.

## Targets and results of release 1.3

Release 1.3 adds spare cells to the signed-off tile and strip of release 1.2. A clean clone
repeated the working build's figures to the last digit in one `make signoff-w64` of 2 h 56 min.
Where release 1.3 keeps a figure that an earlier release measured, that release is named.

| target | limit | measured | run |
|---|---|---|---|
| verdict | SIGNOFF PASS | tile PASS, 29 passed; strip PASS, 31 passed; both also with `--release` | `runs/2026-12-23-spares.rst`, `runs/2026-12-23-make-signoff-w64-clean.rst` |
| setup at SS, hold at FF | slack >= 0 | tile +23.2 ps, +8.6 ps; strip +7.3 ps, +5.3 ps | `runs/2026-12-23-spares.rst` |
| flat timing across the hierarchy | slack >= 0 | setup +7.1 ps, hold +5.4 ps | `runs/2026-12-23-spares.rst` |
| multiply-accumulates per cycle | 48 simplex, 24 duplex, 16 triplex | 48.0, 24.0, 16.0 (release 1.1) | `runs/2026-12-22-w64-signoff.rst` |
| clk_core skew, tiles and strip | <= 100 ps | 56.6 ps | `runs/2026-12-23-spares.rst` |
| clk_core insertion from the corner | 600 ps | 596.8 ps | `runs/2026-12-23-spares.rst` |
| utilization | tile 56%, strip 52% | tile 57.1%, strip 51.3% | `runs/2026-12-23-spares.rst` |
| outline (`die_area_um2` goal) | tile 7,600 um2, top 92,500 um2 | tile 7,372 um2 (release 1.0); top 90,691 um2 (release 1.1), both frozen since | `runs/2026-12-21-final-signoff.rst`, `runs/2026-12-22-w64-signoff.rst` |
| channels | <= 12 um | 10.0 um (release 1.1) | `runs/2026-12-22-w64-signoff.rst` |
| SLVT share of all cells | <= 32% | 9.8% | `runs/2026-12-23-spares.rst` |
| static IR drop at the workload's power | tile 0.4%, top 2.0% | tile 0.16% (11.04 mW); top VDD 1.84%, VDD_ARR 0.99%, VSS 1.37% (148.0 mW) | `runs/2026-12-23-spares.rst` |
| every tile-to-top net clamped | all 196 | 196 of 196 | `runs/2026-12-23-spares.rst` |
| array off and cuts | nothing unknown | 0 unknown | `runs/2026-12-23-spares.rst` |
| scan chains | every chain shifts | 12 of 12 | `runs/2026-12-23-spares.rst` |
| memory BIST | a stuck cell found in each half | in every half | `runs/2026-12-23-spares.rst` |
| mutants caught | sign-off's draw | 29 of 30 (control 20 of 20), the survivor proved equivalent (release 1.2) | `runs/2026-12-22-eco-ecc-addr.rst` |
| coverage | 90% | 98.2% of lines, 96.2% of branches (release 1.2) | `runs/2026-12-22-eco-ecc-addr.rst` |
| spares | about 1% | tile 288 (1.09%), strip 429 (1.71%) | `runs/2026-12-23-spares.rst` |
| each spare kind within 30 um of every standard cell | <= 30 um | tile 21.9 um, strip 25.4 um | `runs/2026-12-23-spares.rst` |
| a metal-only fix | possible | two spares before a flip-flop's D, no cell changed, clean route | `runs/2026-12-23-spares.rst` |
| hand-off views | each read back | 48 judgements, no miss | `runs/2026-12-23-make-signoff-w64-clean.rst` |
| tile cells | about 28,000 | 23,177 synthesized, 26,494 placed (release 1.0.1) | `runs/2026-12-22-make-signoff-clean.rst` |
| top cells | about 17,000 | 19,558 synthesized, 25,095 placed (release 1.2) | `runs/2026-12-22-eco-ecc-addr.rst` |

## What is closed and what is open

The tile, the derivative and each of its releases are signed off at every level and mode,
with the project's checks passing. The released `wight_array` is not signed off. Every
miss stands in `signoff/pending` with its figure, and these are its rows:

| row | figure | in plain words |
|---|---|---|
| `top_utilization_pct` | 27.1% against 52% | The four SRAMs of `wight_array` stand upright, so its strip is 92 um tall instead of about 53 um. Three attempts to turn them failed on their M4 pins, with 534, 802 and 842 violations (`runs/2026-12-21-top-sram-escape.rst`). |
| `wight_array:goals:die_area_um2` | 106,872 um2 against 92,500 | The outline follows from the same 92 um strip. |

Figures that rest on the SRAMs' typical-only timing model or on their stated power, the
paths through the SRAMs among them, are estimates, as sign-off notes. The top's 465 cells
outside the strip have no spare within 100 um, so the spare coverage target applies to the
tile and the strip alone.

## Building and testing

| command | what it does |
|---|---|
| `make -j 4 ci THREADS=4` | the test command, which CI runs from `.ci/run` in 15 to 16 min (`runs/2026-12-22-ci-time.rst`) |
| `make signoff` | rebuilds the tile and `wight_array` from a clean checkout to GDS, ECOs included, and runs the whole sign-off of each and the project's checks (`doc/checks.rst`) |
| `make signoff-w64` | builds and signs off, in order, the tile, the derivative, its release 1.2 ECO and the release 1.3 spare levels, with `make checks-eco` and `make checks-spares` on their layouts |
| `make signoff-tile`, `make signoff-top` | the whole sign-off run of one level |
| `make handoff` | builds the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC and UPF) under `build/handoff/` and reads each one back |
| `make VARIANT=w64 handoff`, `make handoff-eco`, `make handoff-spares` | the same for releases 1.1, 1.2 and 1.3 |
| `make prove-sequencer-mutant`, `make prove-tile-mask-mutant` | prove the top's and the tile's surviving mutants equivalent |

CI runs the reference model's self-test, the testbench and its mutants at both levels,
the tile's flow through placement with its gates (no constraint that matches nothing, no
unconnected supply, no illegal macro), the floorplan and scan check and the equivalence
proof of the placed tile, and the early sign-off of both levels. It also runs the release
1.2 ECO's function checks, reads both spare configurations, runs the top's bench from 20
random register states and the self-tests of the spare and scan checks.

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
| `eco/` | the release 1.2 functional ECO of `wight_array_w64`: patches, make rules, patch and layout scripts |
| `spares/` | the release 1.3 spare cells: mix, sites, layout scripts, make rules |
| `upf/` | power intent of both levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, checks, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, and their notes |
