Release 1.2: the ECC_ADDR ECO on the signed-off wight_array_w64
================================================================

Release 1.2 adds ECC_ADDR to ``wight_array_w64`` as a functional ECO on the
derivative's signed-off routed database (``eco/``). The derivative of release
1.1 was rebuilt in the working build first (``make signoff-tile`` and ``make
VARIANT=w64 signoff-top``, both SIGNOFF PASS with release 1.1's figures), and
every run below starts from its ``build/top_w64/6_final.odb``.

Targets from the patch
----------------------

The patch was computed from the synthesized netlist before the first layout
run, and its report (``build/eco/patch.txt``) gave the ECO's size. The last
patch, with the reports registered, reads::

    endpoints: 7034 in the new netlist, 7009 in the base
    changed: 15
    added: 25
    new cells: 223
    new flip-flops: 25
    removed cells: 141
    reconnected endpoints: 15
    base nets reused: 335
    matches refused for other inputs: 3

The 15 changed endpoints are ``bridge_rdata[0..9,16,17]`` (the read data for
0x058) and the AHB slave's ``state[0]``, ``state[2]`` and ``resp_q`` (0x058 no
longer answers ERROR). The targets in the configuration follow from these
figures: at most 372 cells added (248 and half as many again for isolation and
repair buffers), 141 removed, none moved, and at most 3,200 nets rerouted
(about four times the 780 nets whose pins the ECO changes). The layout runs
below came before the targets were written into the configuration.

Layout runs
-----------

Each run was judged on sign-off's extraction of the patched layout
(``-D stage=5_route``) before the repair, and then on the final layout by the
stage's own extraction, except run 5, whose final figure is sign-off's.

========================================  ==========  ==========  ===========
run                                       patched     final       cells added
                                          setup (ps)  setup (ps)  and removed
========================================  ==========  ==========  ===========
1: cones matched on values alone          -348.5      -336.8      205 / 137
2: matches also need the same inputs      -149.2      -10.1       208 / 137
3: reports registered (RTL)               -137.1      -16.2       248 / 141
4: new cells sized before the route       -74.2       -15.1       not counted
5: start nets tapped through a buffer     +7.1        +7.2 (sign-  348 / 141
                                                      off)
========================================  ==========  ==========  ===========

Run 1. The worst path ran from ``u_tile_status.pair_alarm_q[3]`` through
start gates into the new ECC_ADDR flip-flops, which the RTL does not have. The
patch had reused the D net of ``u_core_regs.irq_status[2]`` for a net of the new
netlist because both gave the same values on every pattern: that D net is the
reset-qualified OR of 24 pair alarms, which random patterns make 1 almost
always. Patterns now come a quarter each at a chance of 1/2, 1/16, 15/16 and
1/32 for a one, and a match also needs the same registers, inputs and macro
pins in both fan-in cones. Three matches were refused on that ground.

Run 2. The worst path went from the clear's decode (``core_ready`` and the
bridge's address) through the capture enable of ECC_ADDR and the priority
select of the four channels' addresses, with x1 gates driving 12 to 17 fF.
The RTL now registers each cycle's reports and clear before they act (13
flip-flops), so the channels' long wires and the clear's decode fall in
separate cycles. ECC_ADDR then changes on the edge at which ECC_UNCORR counts a
report. The review's rows and the interface were updated, and the bench checks
the new order.

Runs 3 and 4. The new gates kept the x1 sizes that synthesis gave them for
short wires, and the start flip-flops of the channels (``ecc_uncorrectable``,
``sram_address``) drove the new loads across the strip. Sizing the new cells on
placement parasitics before the route (run 4) left 12 to 27 slew misses on start
nets, such as ``_06530_``, whose INVx1 driver now also fed two pins of
``eco_cell148`` 20 um away. In run 5 every start net that the patch taps more
than 20 um from its driver gets a buffer beside the driver for the new loads
(58 nets), and the patched layout met timing before any repair.

Sign-off
--------

Three whole runs of ``signoff/wight_array_w64_eco.toml`` on the layout of
run 5, all SIGNOFF PASS:

- ``signoff run ... --record`` (``build/eco/signoff_record``), which wrote the
  19 rows of ``runs/signoff.csv``: 30 passed, record not applicable;
- ``make signoff-eco`` (``build/eco/signoff_full``), after the bench patch's
  ``===`` and the document edits, 37 min: 31 passed, record 21 of 21;
- ``signoff run ... --release`` (``build/eco/signoff_release``): 31 passed.

::

    PASS  frozen       7 of 7 items passed, 75 s
            note: placement: frozen.except allows 141 changes
            note: clock_tree: frozen.except allows 25 changes
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS wight_array_w64-eco: 31 passed; not applicable: antenna, rebuilt, faults

=====================================  ==================  ==================
figure                                 release 1.1         release 1.2 ECO
=====================================  ==================  ==================
setup at SS                            +57.9 ps            +7.2 ps
hold at FF                             +5.2 ps             +5.3 ps
synthesized / placed cells             19,419 / 24,888     19,558 / 25,095
power at the workload                  147.9 mW            148.0 mW
IR drop VDD / VDD_ARR / VSS            1.84 / 0.99 /       1.84 / 0.99 /
                                       1.37%               1.37%
mutants, all / control                 29 of 30 / 20       29 of 30 / 20
lines / branches covered                                   98.2% / 96.2%
cells_added / removed / moved          (start)             348 / 141 / 0
nets_rerouted                          (start)             2,865
=====================================  ==================  ==================

The die, the outline and the pins are those of release 1.1, which the frozen
check compares. The only survivor of the mutant draw is the sequencer's
``count[1]``, proved equivalent; the one mutant drawn in the new logic
(``report_clear`` stuck at 0) was caught by ``+test=bist``.

Worst paths through the new logic
---------------------------------

At SS, 13 of the 15 worst setup paths of the main mode run through the ECO's
cells, all from channel 2's ``ecc_uncorrectable`` register into the report
register ``report_word``, across the strip from the east clock branch to the
west one::

    g_channel[2].u_channel.ecc_uncorrectable -> u_core_regs.report_word[0]   +7.2 ps
    g_channel[2].u_channel.ecc_uncorrectable -> u_core_regs.report_word[2]  +14.8 ps
    g_channel[2].u_channel.ecc_uncorrectable -> u_core_regs.report_word[4]  +19.3 ps
    g_channel[2].u_channel.ecc_uncorrectable -> u_core_regs.report_word[5]  +29.3 ps

The path is the priority select of the four channels' addresses: the flag's
tap buffer ``eco_tap15``, then ``eco_cell114`` (AO32x2), two AND gates, an
AO32x2 and an AO221x2, 790 ps of data against a capture clock 110 ps earlier than
the launch. The clear's decode into the read data (``bridge_addr`` to
``bridge_rdata``) keeps +80.7 ps under the bridge's 943 ps maximum delay. None
of the ten worst hold paths at FF touches the new logic.

From a clean clone
------------------

``make signoff-w64`` ran once as one command on a clean clone of commit
5e16edd, with ``build/`` linked to an empty folder under /var/cache and an
empty HOME, in 103 min 50 s, sharing the machine with the working build's runs::

    SIGNOFF PASS wight_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS wight_array_w64: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS wight_array_w64-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    make[2]: *** [scripts/checks.mk:164: sim-array-off] Error 2

The lock check was not applicable there, since the locked copies were not
beside the clone; it passes in the working checkout. Every figure of the three
runs equals the working build's, and all 257 judgements of the project's checks
on the derivative and the ECO passed. The command still ended with an error:
the array-off cut runs on RTL failed to compile, because the ECO's checks gave
the patched top RTL but the project's tile list, so the unpatched package came
last and REG_ECC_ADDR was missing. Commit 0f10b4a gives the tile's list from the
patched copy too. With it, ``make checks-eco`` passed in the working build, and
the same runs on the clean clone's build, with the list that the fixed rule
gives, passed all 61 judgements of ``sim-array-off``. ``make handoff-eco`` on
the clean build then built the views of both levels and read them back, 48
judgements and no miss. The whole command was not run again after 0f10b4a.

What was not run
----------------

The ECO's bench was run in sign-off's simulator only. Its four-state behaviour
rests on the released bench's runs with the same ``===`` change, which passed
16 of 16 runs in the other simulator.
