Tile: accumulator repair and whole sign-off
===========================================

The design review's DR-21 showed that a MULACC element whose accumulator is upset
keeps losing the vote after its strike reload, because its accumulator stays wrong
until the next invalid slot, and it is then demoted although it is healthy. The tile
now repairs it. When the tracker clears a triplex member's count, the member's
accumulator loads the next value of a partner that agreed with the vote (not demoted,
not cleared by the same command and not under repair itself) for three steps, and its
outvotes in those steps are not counted. The rule is in the specification, the
interface document and the reference model, and the testbench has a directed run for
it inside its ``ecc`` run: an upset in one element of a triplex set during a long
MULACC packet leaves the element healthy with correct results, and a lasting fault in
the same element is still demoted at its second strike.

The same change also let the testbench look at what the earlier mutant draw missed.
Runs were added that plant faults at each element position of duplex and triplex sets
on several switch outputs and tiles and check the exact element, count and status
bits, and that load a different context into every slot.

Layout
------

The tile was synthesized and laid out again from the new RTL with unchanged scripts
(``make gds-tile views-tile THREADS=8``, 5 min 10 s). A second run from a clean build
folder gave the same layout and the same figures. Its whole sign-off
(``signoff run signoff/wight_tile.toml --record -j 8 --out build/tile/signoff_full``,
19 min 49 s) ends::

    PASS  mutants      2 of 2 items passed, 1183 s
    SIGNOFF PASS wight_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The worst setup path is still a multiplier stage (``g_element[1].u_element.operand_a[3]``
to ``stage_product[24]``), now 7.9 ps closer to the limit. The tile is 1.1 points fuller and
its wires are 7% longer; we did not compare the two paths stage by stage. The worst hold path is a
scan shift path in the context store, as before.

Before and after
----------------

Figures are sign-off's, from ``runs/signoff.csv`` before and after this run.

=====================================  ==================  ==================
figure                                 before              after
=====================================  ==================  ==================
synthesized cells                      22,758              23,177
placed cells                           26,372              26,494
cell area                              3,913.2 um2         3,959.5 um2
utilization of the core                55.9%               57.0%
setup, func, SS                        +31.1 ps            +23.2 ps
hold, func, FF                         +8.1 ps             +8.6 ps
timed endpoints                        14,396              14,468
wire length                            167,051 um          178,978 um
power at the workload                  10.64 mW            11.04 mW
static IR drop                         0.13%               0.16%
mutants caught (control)               19 of 30 (16/20)    28 of 30 (20/20)
verdict                                SIGNOFF OPEN        SIGNOFF PASS
=====================================  ==================  ==================

The two survivors are named in the specification's open points::

    survivor 0 (all): rtl/tile/wight_tile.sv:89: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of dem_mask_q
    survivor 28 (all): rtl/tile/wight_tracker.sv:97: 'repair_steps[e] == 2'd0' stuck at 1, in the logic of u_tracker.donor

The first changes the demotion mask's reset value for the one cycle before the top's
first advance, in which no element is used. The second changes the donor choice only
when two partners both qualify, and both then hold the same agreed value.

Not checked
-----------

The mutant draw is the command's default one; ``--seed`` was not used for another draw.
The tile's DRC ran on 36 of the die's 81 windows, as the command chooses.
