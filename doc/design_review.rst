==========================
Wight-CGRA design review
==========================

Before any design work, the plan was reviewed against the requirements alone.
The reviewers worked concrete cases through it (area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards), recomputed its budgets, and reported only
faults that they could show with a failing case. DR-01 to DR-19 come from that
review. A later review of the revised plan found DR-20 to DR-24. The fixes of
both are part of the specification and the interface document.

A finding is serious when it would have given wrong results, a hang, lost data
or a missed target, and minor when it was a narrower case or a budget
correction.

The last column names what covers each case: a run of the top-level testbench
(``+test=NAME``), a record in runs/ (named by its title), or one of the
project's checks, whose results the checks document records. It does not say that the
case passes. Results and figures come from the runs recorded in runs/ and in
the README. Of the findings on the release 1.2 ECO, the release 1.3 spares and the
release 1.4 metal fix (DR-33 to DR-57), those covered by a bench run are covered by the
derivative's bench, which keeps those runs. Those covered by a check, a frozen
comparison or a hand-off of those layouts (``make checks-eco``, ``make
check-spares-layouts``, ``make checks-mfix`` and the like) are covered at those
releases' commits (383f048, b1f9c7d and 8b21486), since release 1.5 lays the derivative
out afresh.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 33 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - ``s_axis_tvalid`` drops for one cycle while the array steps with invalid
       slots. The bubble takes a place in each lane's FIR delay line, and the
       next 11 outputs of each lane mix samples from both sides of the gap.
       Beat counts stay right, so nothing flags it.
     - serious
     - adv rises only to commit a beat that is already in the input buffer, with
       room in the lane FIFOs. The array steps without input only to flush (after
       tlast, before a switch or a load of the active context, on FLUSH), with
       zero data, so each packet starts from a zero state.
     - gaps
   * - DR-02
     - A 12-tap FIR over both tiles of a column needs the sample and the partial
       sum to go north and the result to come south, three streams on one link
       each way. The 48 multiply-accumulates per cycle and the peak-power
       workload cannot run.
     - serious
     - Two 6-tap filters in series in each column (bottom tile, top tile, result
       back through the bottom tile's switch). Duplex runs 3 + 3 taps and
       triplex 2 + 2.
     - workload (``FIGURE macs_per_cycle``, 48), duplex (24), triplex (16)
   * - DR-03
     - ``ctl_ctx_sel`` changes in all tiles on one cycle while about 35 beats
       per lane are in flight at different taps. Beats mix two contexts, and a
       switch from simplex to duplex makes the new comparators see old results,
       which stalls the stream and counts against healthy elements.
     - serious
     - A switch happens only on a flushed array: the open packet is finished,
       the array flushed, the data path cleared when it has stepped since the
       last clear, all tiles switched in one cycle, and the stream resumed five
       cycles later.
     - switch
   * - DR-04
     - ``m_axis_tready`` is low for 20 cycles. An upset result register, frozen
       by its clock gate, is reported by its voter in every cycle, the count
       saturates and a healthy element is demoted by one upset. A held duplex
       mismatch likewise demotes both elements.
     - serious
     - Voters, comparators and the tracker count only in checked slots (adv
       high, a valid word). Duplex mismatches count per pair and raise an alarm
       for software, with no automatic demotion.
     - demotion (outvotes), mismatch (pair counts and alarms)
   * - DR-05
     - The scrubber reads a word, an AHB write of a new word wins the next
       cycle, and the scrubber then writes back its copy of the old word. The
       old word is a valid codeword, so the loss is silent and the next load
       installs old coefficients.
     - serious
     - The scrubber holds its SRAM from its read to its write-back, and the AHB
       write waits.
     - ecc
   * - DR-06
     - Both elements of a duplex pair are demoted, or a demoted element is used
       in a simplex set. Its lane never holds a valid word, the assembler never
       sends a beat, the other lanes back up, and ``s_axis_tready`` stays low
       with no interrupt.
     - serious
     - ``st_set_lost`` is raised for a set without a healthy member in the
       active context, and the top handles it like a mismatch (stop and
       interrupt). An abort reloads the active contexts.
     - demotion
   * - DR-07
     - ``pm_arr_pgood`` glitches low for 300 ps. A raw clamp drops one lane
       word, the synchronizer misses the pulse, and the sequencer stays in RUN.
       Lane 0 is then one word behind the others for good.
     - serious
     - The clamp enable is a release flip-flop that a low ``pm_arr_pgood`` clears
       asynchronously and only the sequencer sets. The sequencer takes its cut
       indication from it, so each clamp event is a handled cut.
     - power
   * - DR-08
     - ``pm_arr_on_ack`` fell on leaving RUN, so the power manager cut VDD_ARR
       while the array was still draining, and each orderly power-down became a
       cut without warning. DRAIN could also wait forever under back-pressure.
     - serious
     - The acknowledgement falls only in OFF, once the clamps are set, the
       tiles' clock is gated and their inputs are parked. DRAIN ends after at
       most 4,096 cycles, and at once on a mismatch.
     - power
   * - DR-09
     - The 50 um bump pitch is shared by two rails, so a VDD_ARR bump feeds
       about 5,000 um². At about 1.6 W/mm² the top's drop alone is near 2.5%,
       over the 1.8% that the first split gave it, and the strip's one bump row
       carries the SRAMs' 20 mW on a few VDD bumps.
     - serious
     - The 2.4% at peak is split 0.4% to the tile and 2.0% to the top. M8 and M9
       carry VDD_ARR and VSS over the tiles and VDD and VSS over the strip,
       each channel gets VDD from an M9 track at its centre, and bumps are
       modelled as pads. A grid-only IR run preceded each outline.
     - records "Tile grid-only IR estimate and strap pitch" and "Top grid:
       grid-only static IR before the outline", and the tile's sign-off IR in
       "Tile ECO and first whole sign-off", and sign-off IR of both levels on
       the final layouts in "Both levels rebuilt and signed off" (top VDD
       1.22%, VDD_ARR 1.10%, VSS 1.18%)
   * - DR-10
     - The SRAM's signal pins are small M4 squares on a long edge, and M4 is
       horizontal. Turned a quarter, they can only be reached by a via from M5
       whose M4 enclosure may overlap the macro's M4 obstruction. Left upright,
       the SRAM needs a strip of about 90 um, and the top's utilization falls to
       about 25% against 52%.
     - serious
     - A trial route of one turned SRAM left one short on each of its 267
       signal pins, so the SRAMs stand upright (MY, pins facing east) in a
       92 um strip. The top's 52% utilization target is listed as missed
       because of the SRAM's shape (27.2% placed, 30.5% routed).
     - record "Turned context SRAM: trial route", macro orientation in the CI
       floorplan check
   * - DR-11
     - A cut or an abort under back-pressure dropped ``m_axis_tvalid`` without a
       transfer, which AXI4-Stream forbids, and threw away checked beats.
     - minor
     - A presented beat always completes. An abort or DRAIN discards only the
       tiles and lane stages, and the lane FIFOs drain. A cut also empties the
       FIFOs behind the presented beat, for the reason in DR-24.
     - mismatch, power (stream protocol assertions)
   * - DR-12
     - ``rst_core_n`` arrives just before an edge while ``s_axis_tready`` is
       high. The source completes a transfer that the reset then clears.
     - minor
     - ``s_axis_tready`` falls asynchronously with the core reset.
     - resets
   * - DR-13
     - VDD_ARR sags below the tiles' corner before ``pm_arr_pgood`` falls, and a
       false ``st_demote_req`` is committed to the health table, which keeps it
       across the cut.
     - minor
     - A request commits only after a 256-cycle hold-off (241 ns), longer than
       the ``pm_arr_pgood`` delay plus the synchronizer, and a cut drops it. The
       SoC must drop ``pm_arr_pgood`` within 235 ns.
     - demotion (a cut inside the hold-off)
   * - DR-14
     - BIST runs while the array is off. Power returns, LOAD reads the March C-
       patterns (all-zero words are valid codewords), and the tiles enter RUN
       with zero contexts.
     - minor
     - BIST clears MEM_VALID, which software sets again after rewriting the
       contexts, and LOAD waits for it.
     - bist
   * - DR-15
     - The three copies of the health table have the same next state and reset,
       so synthesis merges them and the table loses its upset protection.
     - minor
     - Synthesis keeps all 144 flip-flops.
     - ``check-clamps`` (health-table flip-flop count), and the CI floorplan
       check
   * - DR-16
     - Neighbouring tiles that split at the centre of the tree share little
       clock. 5% OCV on about 450 ps of unshared clock adds about 22 ps of hold
       pessimism at FF on 340 link bits, which the 20 ps neighbour skew left out.
     - minor
     - The link hold budget includes the OCV term, 52 ps in all, of which each
       tile covers 26 ps.
     - ``check-flat-timing`` (links between tiles)
   * - DR-17
     - The outline was sized before the scan flip-flops (0.073 um² more each)
       and the growth from the clock tree and repair, which take a tile from 56%
       to over 60%.
     - minor
     - The outline is sized from the scan-swapped area with 10% for growth. The
       tile is 85.86 um and routes at 55.9%.
     - record "Tile outline at eight contexts"
   * - DR-18
     - The stream budgets of 535 and 490 ps leave out OCV and clock spread,
       which leave about 457 and 407 ps in practice.
     - minor
     - The specification derives the budgets with derates and spread (457 and
       407 ps for the derated data path). Registering at the port stands.
     - sign-off timing of the top's ports in every mode, in the record "Both
       levels rebuilt and signed off" (setup +95.9 ps at SS, hold +5.1 ps at
       FF)
   * - DR-19
     - The tile's size table summed to 26,000 cells, not 28,000.
     - minor
     - Element 3,300 cells and control 2,200 cells. The first synthesis then
       gave 22,758 cells at eight contexts, and nothing was added.
     - record "First synthesis and the number of contexts"
   * - DR-20
     - VDD_ARR is cut during RESET or LOAD. The release flip-flop is 0 until RUN,
       so its clear shows nothing, and the array later runs with tiles that
       missed their reset and loads.
     - serious
     - A second flip-flop on VDD, ``arr_alive``, is set on leaving POWER_UP and
       cleared asynchronously by a low ``pm_arr_pgood``. Synchronized, it is the
       cut indication in all later states. It is kept out of scan.
     - power, bist (each with a cut during LOAD)
   * - DR-21
     - One upset context bit makes a healthy triplex element lose every vote.
       Its count reaches the threshold within as many cycles, far sooner than
       the background rewrite repairs the bit, and the element is demoted for
       good.
     - serious
     - Two strikes. At the first threshold crossing the tile's active context is
       reloaded and the element's count cleared, and only a second crossing
       demotes it. In triplex the clear also repairs the element: for three
       steps its accumulator takes the next value of a partner that is neither
       demoted, nor named in the same clear, nor being repaired, and its
       outvotes do not count. A healthy MULACC element then stays in service,
       and a lasting fault is still demoted at the second strike.
     - demotion, ecc (accumulator repair), model self-test
   * - DR-22
     - After BIST in RUN, the background rewrite loads erased (all-zero, valid)
       words into the active contexts. Software edits of the active context's
       SRAM words are likewise copied one word at a time into a running array.
     - serious
     - While MEM_VALID is clear, rewrites, reloads, loads and commits wait. A
       dirty flag for each context, set by AHB writes to its words and by BIST,
       blocks rewrites and strike reloads of the active context until a flushed
       reload of it.
     - bist, ecc
   * - DR-23
     - The stream resumes in the middle of a packet after an abort. The delay
       lines mix samples from both sides of the discarded beats, and the
       packet's tlast can be lost.
     - serious
     - The packet is broken: the input discards its remaining beats through
       its tlast, its output ends with a closing beat (data 0, tlast 1), and
       BROKEN and DROPPED count it.
     - mismatch
   * - DR-24
     - Results computed while VDD_ARR collapses, before ``pm_arr_pgood`` falls,
       are still delivered from the output buffer as checked data.
     - serious
     - On a cut the lane FIFOs are emptied except the presented beat, and the
       beats sent in the 256 cycles before the cut was seen are counted as
       suspect.
     - power

Derivative wight_array_w64
==========================

The plan of the derivative, whose context memories are each two 256x64 halves
in a strip 48.6 um tall, got the same kind of review against the requirements,
the released plan and the derivative's floorplan, power and clock plan. It found
DR-25 to DR-32. Three did not stand once checked against the layout (DR-25,
DR-29 and DR-30), and two (DR-26 and DR-27) were found true by the first whole
sign-off run; the table says why.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 33 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-25
     - With VDD straps only at every other M9 track (19.17 um apart), one of
       the four VDD bumps over the strip lies over no VDD strap, and the
       nearest working bump is 100 um away.
     - serious
     - None needed: over the strip every M9 track that is not VSS carries VDD,
       9.586 um apart, so each 16 um bump covers one or two VDD straps (the
       estimate's 28 feed points for 4 bumps). The grid estimate now stops on
       any bump that covers no strap of its net, and did so with 0.5 um pads.
     - the record "Derivative wight_array_w64: strip height, halves and the route"
   * - DR-26
     - The strip's peak power leaves out the Liberty power of the four added
       SRAM instances, 1.56 mW each at 1.06 GHz with the clock free-running,
       so VDD could draw up to 59 mW instead of 47 mW.
     - minor
     - Found true: sign-off counts each half at its Liberty power plus the
       limits' 3 mW, about 4.5 mW, and the derivative's macros draw 136.2 mW
       against 120.3 mW in the released top. The grid estimate was run both
       ways (1.81% with 3 mW a half, 1.96% with 4.56 mW), and sign-off's drop
       on VDD is 1.84%, under the top's 2.0%.
     - sign-off ir; the same record
   * - DR-27
     - Each half's clock pin is 25 fF, and a pair hung on one register leaf
       after the tree adds about 80 ps to that leaf and a slew near the
       macro's 227 ps limit.
     - serious
     - Found true: the first whole run failed the clock slew limit, 133 ps
       against 60 ps at TT, where both halves of memory 2 had landed on one
       BUFx4 leaf with ten flip-flops. Each SRAM clock pin that shares a leaf
       with another now gets a BUFx4 of its own beside its pin.
     - sign-off clocks; check-clock
   * - DR-28
     - The strip's groups are padded to 625 ps, 25 ps past the 600 ps target,
       which spreads strip and tiles 29.5 ps apart.
     - minor
     - Kept from the released design, whose clock check read 596.9 ps of
       insertion over all 33,237 registers: the strip's late aim balances the
       tiles' registers, which the tree reaches earlier.
     - check-clock
   * - DR-29
     - Rows in the 12 um gap between a pair's halves get no well taps, since
       rows under 14 um beside a macro get none.
     - minor
     - None needed: each of the 156 rows in every gap ends in a tap cell at both
       sides (the end caps are the kit's tap cell), counted on the derivative's
       floorplan.
     - the same record
   * - DR-30
     - The plan says that the strip branch of the clock is shorter and the
       tiles sit 43 um lower, but the trunk and the run from the array's centre
       to the strip are unchanged.
     - minor
     - The wording was wrong; the tree's buffers are placed from the floorplan
       by query, and its padding follows the measured arrivals.
     - check-clock
   * - DR-31
     - A 10% derate on the SRAM's typical view does not cover SS, where the
       kit's own cells slow down by 1.35 to 1.5 times.
     - minor
     - As in the released design, paths through the SRAMs are estimates, and
       the integration notes say so. A read captured beside the halves keeps
       about 500 ps at the estimated 1.5 times.
     - the integration notes
   * - DR-32
     - The plan's 3,754 um2 of strip cells depends on which released figure is
       used.
     - minor
     - It is the released top's routed cells as the utilization check counts
       them (27.1% in release 1.0.1); the derivative's own figure replaces it.
     - check-utilization

ECO of release 1.2: ECC_ADDR
============================

The plan of the functional ECO that adds ECC_ADDR to the signed-off
``wight_array_w64`` (the ECO's own description in ``eco/``) was reviewed before
the RTL patch, against the requirements, the interface document, the RTL and
the derivative's signed-off database. The review confirmed that a channel's
SRAM address holds the failing word in the cycle of its report, for loads,
strike reloads, rewrites and scrubs, also with BIST or a memory command
waiting, and that the counters' clear rows hold. It found DR-33 to DR-41.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 33 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-33
     - "The nearest clk_core leaf" can be a gate tap's leaf, two stages early,
       or a leaf behind a channel's word clock gate, which runs only in
       S_CAPTURE and S_CORRECT, so a flip-flop there would never capture a
       report. All 12 could also land on one leaf of 20 sinks.
     - serious
     - Only leaves of the flop taps' trees are taken, each with at most 24
       sinks.
     - sign-off equiv and clocks, ``make check-clock`` on the ECO
   * - DR-34
     - Every clock net of the signed-off database is dont_touch, so the
       connection of a new clock pin stops with an error.
     - minor
     - The stage lifts the flag for the moment of the connection and sets it
       again.
     - the layout stage (``make route-eco``)
   * - DR-35
     - Every free site of the start database holds fill, so with all start
       cells locked nothing can be legalized, and fill put back after the
       route breaks spacing to the wires.
     - serious
     - Fill is cleared in windows around the new cells and put back ahead of
       the detailed route. Sign-off's placement keep leaves fill out, which a
       first run showed.
     - sign-off frozen, routing and drc
   * - DR-36
     - The derivative's repair locks only unchanged cells, so a resized start
       cell can move in legalization.
     - serious
     - The ECO's repairs run with the start cells dont_touch and locked, and
       the stage stops if a start cell moved.
     - sign-off frozen (cells_moved goal)
   * - DR-37
     - Sign-off cannot read the database format of the layout tool, and the
       ECO would overwrite its own start if it wrote to the derivative's
       folder.
     - minor
     - The frozen start is the derivative's ``6_final.def``, and the ECO
       writes to ``build/eco``.
     - sign-off frozen
   * - DR-38
     - A rewrite skips a bad word and meets it again on its next pass, about
       every 400 cycles, and scrubbing and load retries repeat reports too.
       Whether a repeat sets OVERRUN was not stated.
     - serious
     - A report of the captured word itself leaves ECC_ADDR as it is, and only
       another location sets OVERRUN (a row of the contention table).
     - ``+test=ecc`` of the ECO's bench
   * - DR-39
     - No bench plan: the released bench never reads 0x058, so mutants of the
       new logic would survive, and nothing runs the scan and placement checks
       on the ECO's netlist.
     - serious
     - The bench patch adds the ECC_ADDR runs, and ``make checks-eco`` runs the
       project's checks on the ECO's layout.
     - sign-off bench and mutants, ``make checks-eco``
   * - DR-40
     - Chains 4 and 5 overlap where the core registers sit, so "the nearest
       chain" can name either, and neither the scan enable nor the place in
       the snake order is said.
     - minor
     - The chain is the one that holds the counters (chain 4), the new
       flip-flops go in after the nearest member, and their scan enable is
       that of the nearest start flip-flop.
     - ``make sim-scan`` on the ECO
   * - DR-41
     - The plan said that ECC_ADDR and the counter take a report on different
       edges in two places, and gave no row for a core reset or an AHB reset
       meeting a report.
     - minor
     - The interface now names each edge, and the contention table has the
       reset rows. The reports were later registered for timing, so ECC_ADDR
       and ECC_UNCORR take a report on the same edge.
     - ``+test=resets`` of the ECO's bench

Spare cells of release 1.3
==========================

The spare plan (``spares/``) was reviewed against the requirements, the plan's
own scripts and configurations, the project's checks and the first trial
layouts of both levels with spares. The review came after those trial layouts,
not before them, and its fixes went into the layouts that are signed off. It
confirmed the coverage figures, the tie-offs, dont_touch on every spare and tie
net in both databases, the frozen figures, the spare tile's abstract and clock
latency, and that flat timing, the clock check and the array-off comparison
leave the spare flip-flops out. It found DR-42 to DR-51. A finding is serious
here when a spare would be unusable or a check would pass a fault, and minor
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 33 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-42
     - The top's 465 cells outside the strip get no spares: their nearest spare
       lies 100 to 207 um away, and among them are the 64 clamp gates of the upper
       row of tiles and the tiles' clock gate. The plan called them buffers,
       inverters and tie cells only.
     - minor
     - None in the layout: the coverage limit is set for the tile and the strip,
       and a fix in the channels would use the strip's spares over a long wire.
       The plan now names those cells and the distance.
     - ``make check-spares-layouts`` (judges the strip, counts the rest)
   * - DR-43
     - The scan check exempted every flip-flop named ``spare_*``, so a spare put
       to use by a fix and left off the chains passed.
     - serious
     - A spare counts apart only while its clock, data, scan enable and scan
       input are on its site's tie net.
     - ``make check-scan-spares-selftest``, ``make sim-scan`` on the spares
   * - DR-44
     - The mix was built around AO22, OA22, AOI22 and OAI22, which the levels
       hardly use, and the small cluster had no three-term cell and one
       inverter, though SDFHx1 has only QN.
     - serious
     - The mix follows the netlists' own counts: AO32, AO221, OA211 and OA332,
       AOI21 and OAI21 in the small cluster, and two inverters in every cluster.
     - ``make check-spares-layouts`` (count by kind)
   * - DR-45
     - The plan's metal fix moved a spare pin off the tie net, but the spares are
       dont_touch, so the tool refuses the change (ODB-0370).
     - serious
     - The plan says that a fix clears dont_touch on the spare and its tie net
       first and sets it again before any repair.
     - ``make trial-metal-fix``: on a copy of each level, a NAND with one input
       on TIEHI and an inverter of one cluster go in front of a flip-flop's
       data pin, with no cell added, moved or resized and a clean route
   * - DR-46
     - The repair round removed and refilled all fill, so 274 start fill cells of
       the strip changed outside every spare window.
     - minor
     - The repair puts the start fill back by name and place wherever no added
       cell stands.
     - sign-off frozen of the strip with spares (fill outside the windows is not
       judged by a check)
   * - DR-47
     - The goals had no minimum, so a missing cluster passed, and the maximum
       was derived from a count that sign-off does not use (it counts one cell a
       site fewer).
     - minor
     - Each ``cells_added`` goal has a minimum and a maximum from sign-off's own
       count.
     - sign-off goals
   * - DR-48
     - The repair's log counted only rerouted nets that still had a wire, and
       said 0 where one net was rerouted.
     - minor
     - It counts every net whose pins changed; the records quote sign-off's
       ``nets_rerouted``.
     - sign-off frozen
   * - DR-49
     - The plan said that an OAI22 with one input tied high serves as an OAI21,
       which gives a NOR2, and gave the spare tile's Liberty as within 0.1 ps
       where it moves by up to 0.25 ps.
     - minor
     - Both texts corrected; the plan now gives the low ties that drop a term.
     - the plan (``spares/README.rst``)
   * - DR-50
     - The SoC's netlists gain 289 flip-flops that are never clocked and on no
       chain, which its scan rule checks would flag, and nothing told the SoC.
     - minor
     - The integration notes list them by name and count.
     - ``make handoff-spares``
   * - DR-51
     - The spare check's self-test had no case for ``--under``, on which the
       strip's figure rests.
     - minor
     - Two cases: a cell above the macro that is not judged, and a missing macro
       that fails.
     - ``make check-spares-selftest``

Metal-only fix of release 1.4
=============================

The fix plan (``mfix/README.rst``) was reviewed against the requirements, the plan's
script, the RTL patch, its configuration, the start and fixed netlists and layouts. The
review read the plan after the first trial routes, not before them. It worked the nets
found by query, the next state of each changed register in reset, on a W1C that meets an
event, on IRQ_ENABLE writes, on CMD writes with bits 9:8 at each of their four values and
on reads, the reset and clock of the two spare flip-flops, the scan chain, the tight path
and the held layers, and found them right apart from DR-52 to DR-55. DR-56 and DR-57 came
from the first trial runs of sign-off and of the spare check. A finding is serious here
when a check would fail or a claim of the release would be wrong, and minor otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 33 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-52
     - The route changed M7 and V6 on the overrun's D net, which gained two pins
       and was routed anew, while the plan held M7 and V6.
     - serious
     - The rise takes rst_n as its third input, so each overrun net gains one
       pin. After three routes that tried to keep M7 (``mfix/README.rst``), the
       plan holds M8, M9 and V7 to V9, and the route stage fails when a held layer
       changes.
     - ``mfix/route_diff.py`` in ``make final-mfix``; sign-off frozen
   * - DR-53
     - The plan said that the +7.3 ps path to ``report_word[0]`` keeps every net
       of its cone, but its register's rst_n net gains a pin and is routed anew.
     - minor
     - The text says so; the path's slack is measured on the fixed layout.
     - sign-off slack
   * - DR-54
     - An unchanged neighbour gained an M6 wire, where the plan said that
       neighbours move on M2 to M5 alone.
     - minor
     - Nets that may make way are held to M2 to M5 in the route.
     - ``mfix/route_diff.py``
   * - DR-55
     - The plan described the enable's kept term as low on a write; it is high
       on a write outside reset.
     - minor
     - Text corrected.
     - the plan
   * - DR-56
     - A TIEHI spare tied to a used gate counted as an added cell: sign-off's
       start netlist leaves out a cell with no connection.
     - serious
     - No TIEHI is used; an unneeded input repeats another input of its term.
     - sign-off goals (``cells_added`` 0)
   * - DR-57
     - The first choice of spares took the NAND2, AO32, AOI21, flip-flop and both
       inverters of two neighbouring sites, leaving cells 36 to 44 um from the next
       spare of those kinds.
     - minor
     - Neighbouring sites never give the same kind; the gates were spread over
       sites 04, 05, 08 and 21.
     - ``make check-spares-mfix``

Cases not covered
=================

The BIST fail bits cannot be exercised through the ports, because every word
that AHB writes is one that the array then holds. The BIST simulation therefore
plants single stuck-at cells in the SRAM's simulation model (the record "Final
netlists: scan shift and BIST"). Address and coupling faults are not planted.
