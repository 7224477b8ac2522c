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

`make signoff-w64` builds, in order, the tile, the derivative, its release 1.2 ECO and
the release 1.3 spare levels, and runs the whole sign-off of each and the project's
checks on every layout. `doc/release.rst` describes each release.

What is closed: the tile, the derivative and each of its releases are signed off at
every level and mode, with the project's checks passing. What is open: the released
`wight_array` misses its outline goal and the top's utilization target, because its
four SRAMs stand upright (three attempts to turn them failed on their M4 pins,
`runs/2026-12-21-top-sram-escape.rst`); the top bench's blank-memory test in the
locked bench package takes unknown SRAM words as blank in a four-state simulator;
paths through the SRAMs rest on their typical-only model, so they are estimates. Every
miss stands in `signoff/pending` with its figure.

## The released design

The tile, `wight_tile`, is signed off: its whole sign-off run ends SIGNOFF PASS. The top,
`wight_array`, ends SIGNOFF OPEN on one item, its outline goal (106,872 um2 against
92,500), and every other check passes, timing in every mode at SS, TT and FF, DRC, LVS,
IR on all three rails, the mutant draw and the levels check on the tile's run included.
The project's own checks pass except the top's utilization (27.1% against 52%), which has
the same cause as the outline.

The figures below come from `make signoff` run once, as one command, on a clean clone of
release 1.0.1 (commit ccd5e50) with an empty `build/`: both levels to GDS, their whole
sign-off runs and `make -k checks`, in 112 min (`runs/2026-12-22-make-signoff-clean.rst`).
The RTL of the released top is frozen (`runs/2026-12-21-rtl-freeze.rst`).

### Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clk_core period | 943 ps at SS, 5% OCV, 28.3 ps uncertainty | tile setup +23.2 ps, hold +8.6 ps at FF | tile sign-off, `make signoff-tile` |
| top timing, every mode at SS, TT and FF | slack >= 0 | setup +91.8 ps, hold +5.1 ps at FF | top sign-off, `make signoff-top` |
| flat timing across the hierarchy | slack >= 0 | setup +22.5 ps at SS, hold +5.1 ps at FF; neighbour links +453.9 and +82.3 ps | `make check-flat-timing` |
| multiply-accumulates per cycle | 48 simplex, 24 duplex, 16 triplex | 48.0, 24.0, 16.0 | testbench runs workload, duplex, triplex |
| clk_core skew, tiles and strip | <= 100 ps | 74.1 ps over 33,237 registers, 2.6 ps between neighbouring tiles | `make check-clock` |
| clk_core insertion from the corner | 600 ps at SS | 596.7 ps (mean) | `make check-clock` |
| tile utilization | 56% | 56.5% | `make check-utilization` |
| top utilization over the strip | 52% | 27.1%, missed: the SRAMs stand upright (three attempts in `runs/`) | `make check-utilization` |
| outline (`die_area_um2` goal) | tile 7,600 um2, top 92,500 um2 | tile 7,372 um2; top 106,872 um2, missed (same cause) | sign-off goals |
| channels | <= 12 um | 10.0 um | `make check-utilization` |
| SLVT share of all cells | <= 32% | 9.6% (tile 10.0%, top 6.2%) | `make check-slvt` |
| static IR drop at the workload's power | tile 0.4%, top 2.0% | tile 0.16% (11.04 mW); top VDD 1.22%, VDD_ARR 1.10%, VSS 1.18% (131.7 mW, the tiles at their own runs' power) | sign-off ir of each level |
| every tile-to-top net clamped | all 196 | 196 of 196, each clamp the only load, at most 2.4 um from its pin | `make check-clamps` |
| array off, tile outputs unknown | no top output or always-on register unknown | 0 outputs, 0 registers, 0 control outputs unknown, with the array off and after a cut in each of the seven sequencer states | `make sim-array-off` |
| scan chains | every chain shifts | 12 of 12 chains (tile 4, top 8) | `make sim-scan` |
| memory BIST | March C- finds a stuck cell | fail bit of the faulty SRAM alone, on RTL and final netlist | `make sim-bist` |
| mutants caught | sign-off's draw | tile 29 of 30 (control 20 of 20), top 29 of 30 (20 of 20); the survivors change no output (`runs/2026-12-22-surviving-mutants.rst`) | sign-off mutants |
| tile cells | about 28,000 | 23,177 synthesized, 26,494 placed | tile sign-off |
| top cells | about 17,000 | 19,452 synthesized, 24,181 placed | top sign-off |

Figures that rest on the SRAMs' typical-only timing model or on their stated power are
estimates, as sign-off notes.

### Outlines and areas

| level | outline | cells placed | cell area |
|---|---|---|---|
| `wight_tile` | 85.86 x 85.86 um | 26,494 | 3,959 um2 (57.0% of the core by sign-off, 56.5% by our check) |
| `wight_array` | 383.44 x 278.72 um, strip 92 um tall | 24,181 in the strip and channels, eight tiles, four SRAMs | 3,763 um2 of cells in the strip and channels |

The whole array holds 236,133 cells (`make check-slvt`).

## The derivative wight_array_w64

![The routed derivative: eight tiles above a strip 49.8 um tall with eight SRAM halves](doc/pictures/wight_array_w64.png)

`wight_array_w64` is the same array with each context memory built of two 256x64 SRAM
halves (`fakeram_256x64`), which lets the strip drop to the height that its 52%
utilization target gives. Tiles, function, ports, clocks, modes and targets are the
released design's; the define `WIGHT_CTX_W64` selects the memory organisation, and
BIST reports a failing half in BIST_STATUS bits 15:8 (`doc/interface.rst`). The two
halves of each memory face each other across their column's centre line, and the
strip's traffic crosses a half on M6 alone (`runs/2026-12-22-w64-floorplan.rst`).
`make signoff-w64` builds it from a clean checkout with the released tile, and
`make VARIANT=w64 handoff` builds its hand-off views. The released `wight_array` stays
as it is, open on its outline.

**The derivative is signed off.** `make signoff-w64` from a clean clone of commit
8166123 with an empty `build/` ends SIGNOFF PASS for `wight_tile` and for
`wight_array_w64` (30 passed, the outline goal and the record check among them), and
every project check passes (`runs/2026-12-22-w64-signoff.rst`). The figures below are
that run's.

| target | limit | measured | run |
|---|---|---|---|
| top timing, every mode at SS, TT and FF | slack >= 0 | setup +57.9 ps, hold +5.2 ps at FF | sign-off |
| flat timing across the hierarchy | slack >= 0 | setup +22.5 ps at SS, hold +5.2 ps at FF; links +453.6 and +81.6 ps | `make VARIANT=w64 check-flat-timing` |
| multiply-accumulates per cycle | 48, 24, 16 | 48.0, 24.0, 16.0 | testbench |
| clk_core skew, tiles and strip | <= 100 ps | 56.4 ps over 33,241 registers, 3.5 ps between neighbouring tiles | `make VARIANT=w64 check-clock` |
| clk_core insertion from the corner | 600 ps | 596.7 ps (mean) | `make VARIANT=w64 check-clock` |
| top utilization over the strip | 52% | 50.8% | `make VARIANT=w64 check-utilization` |
| outline (`die_area_um2` goal) | 92,500 um2 | 90,691 um2 (383.44 x 236.52 um) | sign-off goals |
| channels | <= 12 um | 10.0 um | `make VARIANT=w64 check-utilization` |
| SLVT share | <= 32% | 9.9% (top 9.2%) | `make VARIANT=w64 check-slvt` |
| static IR drop at the workload's power | top 2.0% | VDD 1.84%, VDD_ARR 0.99%, VSS 1.37% (147.9 mW, the tiles at their own runs' power) | sign-off ir |
| every tile-to-top net clamped | all 196 | 196 of 196 | `make VARIANT=w64 check-clamps` |
| array off and cuts | nothing unknown | 0 outputs, 0 registers, 0 control outputs, after a cut in each of the seven sequencer states | `make VARIANT=w64 sim-array-off` |
| scan chains | every chain shifts | 12 of 12 | `make VARIANT=w64 sim-scan` |
| memory BIST | a stuck cell found in each half | the stuck half's bit alone, in each of the eight halves, on RTL and final netlist | `make VARIANT=w64 sim-bist-halves` |
| mutants caught | sign-off's draw | 29 of 30 (control 20 of 20); the survivor is the released top's, proved equivalent | sign-off mutants |
| top cells | about 17,000 | 19,419 synthesized, 24,888 placed | sign-off |

## Release 1.2: ECC_ADDR on the derivative, as a functional ECO

![The derivative's strip after the ECO: start cells grey, SRAM halves and tiles blue, the ECO's added cells red](doc/pictures/wight_array_w64_eco.png)

Release 1.2 adds one register to `wight_array_w64`: ECC_ADDR at 0x058 holds the SRAM and
word of the first uncorrectable context word that a load, rewrite or scrub found, with
VALID and OVERRUN (`doc/interface.rst`, derivative section). The derivative's base is
frozen, so the change is a functional ECO on its signed-off routed database (`eco/`, which
also describes it): patches of the RTL, the interface and the bench with the model, a
synthesis of the patched RTL, and a scripted stage that imports the changed registers' cones
into the routed layout, places the new cells with every start cell locked, stitches the new
flip-flops into strip scan chain 4, hangs them on flop-tap clock leaves, routes
incrementally, repairs only what sign-off's extraction misses, fills and streams out.
`wight_array` and release 1.1 keep their sources and verdicts, and `make signoff-w64` builds
the tile, release 1.1 and then the ECO. Release 1.2 is commit 383f048 (`doc/release.rst`).

The ECO's configuration `signoff/wight_array_w64_eco.toml` (name `wight_array_w64-eco`)
includes the derivative's locked limits unchanged and keeps ports, pins, pin order, outline,
placement and the clock tree frozen against the derivative's `6_final`, with exceptions only
for the 141 gates that the patch replaces and its 25 new flip-flops (`make check-eco-except`
holds them to the patch). Its sign-off run ends SIGNOFF PASS with 30 checks passed, frozen,
equiv, rtl, levels and goals among them (`runs/2026-12-22-eco-ecc-addr.rst`).

| target | limit | measured | run |
|---|---|---|---|
| ECO cells added (`cells_added`) | <= 372 (patch 248 and half again for buffers) | 348 | sign-off frozen |
| start cells moved (`cells_moved`) | 0 | 0 | sign-off frozen |
| cells removed (`cells_removed`) | <= 141 (the patch's replaced gates) | 141 | sign-off frozen |
| nets rerouted (`nets_rerouted`) | <= 3,200 (four times the 780 nets with new pins) | 2,865 | sign-off frozen |
| ports, pins, pin order, outline, clock tree | unchanged but the listed exceptions | unchanged | sign-off frozen |
| top timing, every mode at SS, TT and FF | slack >= 0 | setup +7.2 ps (through the new report registers), hold +5.3 ps at FF | sign-off |
| static IR drop | top 2.0% | VDD 1.84%, VDD_ARR 0.99%, VSS 1.37% at 148.0 mW | sign-off ir |
| mutants caught | sign-off's draw | 29 of 30 (control 20 of 20); the survivor is the sequencer's, proved equivalent | sign-off mutants |
| coverage | 90% | 98.2% of lines, 96.2% of branches | sign-off coverage |
| top cells | about 17,000 | 19,558 synthesized, 25,095 placed | sign-off |
| flat timing across the hierarchy | slack >= 0 | setup +7.1 ps at SS, hold +5.3 ps at FF | `make checks-eco` |
| clk_core skew and insertion | <= 100 ps; 600 ps | 56.7 ps, 3.5 ps between neighbouring tiles; 596.7 ps | `make checks-eco` |
| top utilization over the strip | 52% | 51.0% | `make checks-eco` |
| SLVT share | <= 32% | 9.9% (top 9.1%) | `make checks-eco` |
| every tile-to-top net clamped | all 196 | 196 of 196 | `make checks-eco` |
| scan chains | every chain shifts | 12 of 12, chain 4 of the strip 1,724 flip-flops (was 1,699) | `make checks-eco` |
| memory BIST | a stuck cell found in each half | each of the eight halves, on the patched RTL and the final netlist | `make checks-eco` |
| array off and cuts | nothing unknown | 0 outputs, 0 registers, 0 control outputs, after a cut in each of the seven sequencer states, on the final netlist and the patched RTL | `make checks-eco` |
| hand-off views | each read back | GDS, LEF, Liberty, netlists, SPEF, SDC and UPF of both levels, no read-back miss | `make handoff-eco` |

`make signoff-w64` on a clean clone of commit 5e16edd gave the same three verdicts and
figures in 104 min, with every check passing except the array-off cut runs on RTL, which
failed to compile from a package-order fault of the ECO's check rule. Commit 0f10b4a mends
the rule, and those runs then passed on the same build (`runs/2026-12-22-eco-ecc-addr.rst`).

## Release 1.3: spare cells on the tile and the strip

![The strip of release 1.3: logic grey, SRAM halves and tiles blue, spare clusters red](doc/pictures/wight_array_w64_spares.png)

Release 1.3 adds spare clusters to the signed-off tile (`doc/pictures/wight_tile_spares.png`)
and to the strip of release 1.2, as a base-layer change, so that the next fix of the
derivative can be made in metal alone (`spares/`, which gives the plan and its derivation).
Each spare input is tied low by its cluster's TIELO cell and every output is open; the spare
flip-flops are on no clock tree and no scan chain. The spares go onto the signed-off
databases with every start cell in place, fill cleared only around them, and the tie nets
routed incrementally. Each level has its own configuration (`signoff/wight_tile_spares.toml`,
`signoff/wight_array_w64_spares.toml`) with the level's locked limits, a `[frozen]` table
against the level's signed-off layout that keeps ports, pins, pin order, outline, placement,
clock tree and logic, and goals from the plan. Figures from the working build's run 7
(`runs/2026-12-23-spares.rst`):

| target | limit | tile | strip | run |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 29 passed | PASS, 31 passed | sign-off; also `--release` |
| spares | about 1% | 288 (1.09%), 16 clusters of 18 | 429 (1.71%), 33 clusters of 13 | `make check-spares-layouts` |
| each kind within 30 um of every standard cell | <= 30 um | 21.9 um | 25.4 um (cells below the tiles) | `make check-spares-layouts` |
| cells added, removed, moved | goals | 272, 0, 0 | 396, 0, 0 | sign-off frozen |
| nets rerouted | <= 200; 400 | 123 | 168 | sign-off frozen |
| setup at SS, hold at FF | slack >= 0 | +23.2 ps, +8.6 ps (as 1.2) | +7.3 ps, +5.3 ps (1.2: +7.2, +5.3) | sign-off |
| power, IR drop | 0.4%; 2.0% | 11.04 mW, 0.16% | 148.0 mW, VDD 1.84%, VDD_ARR 0.99%, VSS 1.37% | sign-off |
| the project's checks | all pass | flat setup +7.1 ps, hold +5.4 ps; skew 56.6 ps; insertion 596.8 ps; utilization 57.1% and 51.3%; SLVT 9.8%; clamps 196 of 196; array off 0 unknown; scan 12 of 12; BIST in every half | | `make checks-spares` |
| a metal-only fix | possible | two spares before a flip-flop's D, no cell changed, clean route | the same | `make trial-metal-fix` |

`make signoff-w64` on a clean clone of 5b9105e ran as one command in 2 h 56 min, exit 0,
with the same verdicts and figures to the last digit; an earlier clone of dba67ec had
stopped on a makefile fault that the working build could not show, and ran to the end after
the fix. On that first clean build, `signoff run --release` of both spare configurations
passed, and `make handoff-spares` built the views of release 1.3 and read them back with no
miss
(`runs/2026-12-23-make-signoff-w64-clean.rst`).

The top's 465 cells outside the strip (the clock trunk, repeaters, tie cells, 64 clamp gates
and the tiles' clock gate) have no spare within 100 um; the coverage target applies to the
tile and the strip. Release 1.3 is commit b1f9c7d (`doc/release.rst`).

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make -j 4 ci THREADS=4

It runs the reference model's self-test, the testbench and its mutants at both levels,
the tile's flow through placement with its gates (no constraint that matches nothing, no
unconnected supply, no illegal macro), the floorplan and scan check of the placed tile,
the equivalence proof of the placed tile against the RTL, and the early sign-off of both
levels. `make signoff` rebuilds both levels from a clean checkout to GDS, ECOs included,
runs the whole sign-off of each and the project's own checks (`doc/checks.rst`), as one
command; each step builds what it reads, and a sign-off run is redone when the content
of what it reads changes. Besides each design's own testbench, sign-off runs two extra
benches, a tile-level bench on the tile's ports (`tb/wight_tile_ports_tb.sv`) and the
sequencer's timing runs (`tb/sequencer_timing_tb.sv`); they count for mutants and
coverage but not at a release. `make prove-sequencer-mutant` and `make
prove-tile-mask-mutant` prove the top's and the tile's surviving mutants equivalent. CI also
runs the release 1.2 ECO's function checks on its patched sources, bench and model, reads
both spare configurations, runs the top's bench from 20 random register states, and the
self-tests of the spare and scan checks (15 to 16 min, `runs/2026-12-22-ci-time.rst`).
`make signoff-w64` builds the tile, the derivative, its ECO and the spare levels and signs
off each, with the project's checks on every layout (`make checks-eco` and `make
checks-spares`), and `make handoff-eco` and `make handoff-spares` build and read back the
hand-off views of releases 1.2 and 1.3.
`make handoff` builds the hand-off views of both levels (GDS, LEF, Liberty, netlists,
SPEF, SDC and UPF) under `build/handoff/` and reads each one back (the integration
notes list them).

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
| `eco/` | the release 1.2 functional ECO of `wight_array_w64`: patches, make rules, patch and layout scripts |
| `spares/` | the release 1.3 spare cells: mix, sites, layout scripts, make rules |
| `upf/` | power intent of both levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, checks, release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools, and their notes |
