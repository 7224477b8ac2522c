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
| `wight_array_w64-mfix`, ECC_ADDR_CLEAR and ECC_OVERRUN from the strip's spares, in metal alone | 1.4 | 8b21486 | SIGNOFF PASS | `make signoff-w64` |

[doc/release.rst](doc/release.rst) describes each release with its pictures and full tables of results.

## Targets and results of release 1.4

Release 1.4 adds ECC_ADDR_CLEAR (CMD bit 9) and the ECC_OVERRUN interrupt (IRQ_STATUS and
IRQ_ENABLE bit 10) to the strip of release 1.3 by rewiring its spare cells, in metal alone.
For the SoC, the strip's masks M1 to M7 and V1 to V6 change, with the top's netlist and
Liberty; pins, outline, bumps and the tile do not ([doc/integration.rst](doc/integration.rst)).
Where release 1.4 keeps a figure that an earlier release measured, that release is named.

| target | limit | measured | run |
|---|---|---|---|
| verdict | SIGNOFF PASS | strip PASS, 30 passed (frozen, equiv, levels and goals among them), also with `--release` (31) on a fresh clean clone's build; tile as release 1.3 | `runs/2026-12-23-mfix.rst`, `runs/2026-12-23-make-signoff-w64-mfix-clean.rst` |
| metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0; 90 nets rerouted (goal 103) | `runs/2026-12-23-mfix.rst` |
| masks that change | fewest; M8, M9 and their vias held | M1 to M7 and V1 to V6; base layers, M8, M9, V7 to V9 unchanged | `runs/2026-12-23-mfix.rst` |
| setup at SS, hold at FF | slack >= 0 | strip +8.3 ps, +5.4 ps; tile +23.2 ps, +8.6 ps (release 1.3) | `runs/2026-12-23-mfix.rst` |
| flat timing across the hierarchy | slack >= 0 | setup +1.5 ps, hold +5.4 ps | `runs/2026-12-23-mfix.rst` |
| multiply-accumulates per cycle | 48 simplex, 24 duplex, 16 triplex | 48, 24, 16 | `runs/2026-12-23-mfix.rst` |
| clk_core skew, tiles and strip | <= 100 ps | 55.8 ps | `runs/2026-12-23-mfix.rst` |
| clk_core insertion from the corner | 600 ps | 597.0 ps | `runs/2026-12-23-mfix.rst` |
| utilization | tile 56%, strip 52% | tile 57.1%, strip 51.3% | `runs/2026-12-23-mfix.rst` |
| outline (`die_area_um2` goal) | tile 7,600 um2, top 92,500 um2 | tile 7,372 um2 (release 1.0); top 90,691 um2 (release 1.1), both frozen since | `runs/2026-12-21-final-signoff.rst`, `runs/2026-12-22-w64-signoff.rst` |
| channels | <= 12 um | 10.0 um (release 1.1) | `runs/2026-12-22-w64-signoff.rst` |
| SLVT share of all cells | <= 32% | 9.8% | `runs/2026-12-23-mfix.rst` |
| static IR drop at the workload's power | tile 0.4%, top 2.0% | tile 0.16% (release 1.3); top VDD 1.84%, VDD_ARR 0.99%, VSS 1.37% (148.0 mW) | `runs/2026-12-23-mfix.rst` |
| every tile-to-top net clamped | all 196 | none unclamped | `runs/2026-12-23-mfix.rst` |
| array off and cuts | nothing unknown | 0 unknown | `runs/2026-12-23-mfix.rst` |
| scan chains | every chain shifts | 12 of 12; the strip chain with the new flip-flops two longer | `runs/2026-12-23-mfix.rst` |
| memory BIST | a stuck cell found in each half | in every half | `runs/2026-12-23-mfix.rst` |
| mutants caught | sign-off's draw | 96.7%, control 100%; the survivor proved equivalent (release 1.2) | `runs/2026-12-23-mfix.rst` |
| coverage | 90% | 98.3% of lines, 96.4% of branches | `runs/2026-12-23-mfix.rst` |
| spares left within 30 um of every cell | <= 30 um | tile 21.9 um (release 1.3); strip 29.0 um (AO32) over 413 spares | `runs/2026-12-23-mfix.rst` |
| tile cells | about 28,000 | 23,177 synthesized, 26,494 placed (release 1.0.1) | `runs/2026-12-22-make-signoff-clean.rst` |
| top cells | about 17,000 | 19,152 synthesized; placed cells those of release 1.3, none added | `runs/2026-12-23-mfix.rst` |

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
| `make signoff-w64` | builds and signs off, in order, the tile, the derivative, its release 1.2 ECO, the release 1.3 spare levels and the release 1.4 metal fix, with `make checks-eco`, `make checks-spares` and `make checks-mfix` on their layouts |
| `make signoff-tile`, `make signoff-top` | the whole sign-off run of one level |
| `make handoff` | builds the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC and UPF) under `build/handoff/` and reads each one back |
| `make VARIANT=w64 handoff`, `make handoff-eco`, `make handoff-spares`, `make handoff-mfix` | the same for releases 1.1, 1.2, 1.3 and 1.4 |
| `make prove-sequencer-mutant`, `make prove-tile-mask-mutant` | prove the top's and the tile's surviving mutants equivalent |

CI runs the reference model's self-test, the testbench and its mutants at both levels,
the tile's flow through placement with its gates (no constraint that matches nothing, no
unconnected supply, no illegal macro), the floorplan and scan check and the equivalence
proof of the placed tile, and the early sign-off of both levels. It also runs the release
1.2 ECO's and the release 1.4 fix's function checks, reads both spare configurations,
runs the top's bench from 20 random register states and the self-tests of the spare,
scan, chain, wire and mask checks.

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
| `mfix/` | the release 1.4 metal-only fix: patches, the netlist edit and route, make rules |
| `upf/` | power intent of both levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, checks, release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, and their notes |
