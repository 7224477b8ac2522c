Release 1.4 bench: ECC_ADDR_CLEAR and ECC_OVERRUN
=================================================

Release 1.4 of ``wight_array_w64`` adds two things to the ECC_ADDR of release 1.2 as a
metal-only fix: CMD bit 9, ECC_ADDR_CLEAR, which re-arms ECC_ADDR without clearing a
counter, and interrupt cause 10, ECC_OVERRUN, an event on the rise of ECC_ADDR.OVERRUN.
``mfix/interface.patch`` describes both in ``doc/interface.rst`` and
``mfix/bench.patch`` adds them to the model and the top bench. The ``mfix-sources`` rule
applies them after ``mfix/rtl.patch``, so the bench checks that patch's RTL.

Bench changes
-------------

The bench gets ``CMD_ECC_ADDR_CLEAR`` and ``IRQ_ECC_OVERRUN``, and ``IRQ_ALL`` grows to
0x7FF. The model's new ``ecc_overrun_rise`` gives the event from two successive values of
ECC_ADDR, next to ``ecc_addr_next``, whose clear now stands for either command. The
ECO's aimed clear and the calibration of its scrub pairs are split into tasks
(``aimed_write``, ``plant_scrub_pair``, ``calibrate_scrub_pairs``), which the ECO's
``bist`` run and the new ``ecc_pairs`` run share. ``bist`` now allows ECC_OVERRUN, since
its scrub pairs set OVERRUN.

The three new runs are in the bench's dispatch in ``tb/wight_bench_pkg.sv``, where the
ECO put its checks, so ``tb/wight_array_tb.sv`` is unchanged. They run under the default
watchdog of 40 us, and the longest (``ecc_pairs``) ends at 24,926 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - checks
   * - ``ecc_clear``
     - IRQ_ENABLE and IRQ_STATUS hold bits 10:0. After a cut in mid-traffic (DROPPED 43,
       BROKEN 2 and SUSPECT 113 in the four-state run) the scrubbers capture two locations, OVERRUN rises and
       ECC_OVERRUN is set. ``irq`` follows it through IRQ_ENABLE bit 10 alone, and a W1C
       clears it. A third location while OVERRUN is 1 raises nothing. ECC_ADDR_CLEAR
       empties ECC_ADDR and leaves all five counters. The next capture and overrun raise
       ECC_OVERRUN again. CMD bits 8 and 9 together clear the counters and ECC_ADDR.
   * - ``ecc_pairs``
     - With the array off, pairs of scrub reports one cycle apart are met by aimed writes:
       16 ECC_ADDR_CLEARs, 8 writes of CMD bits 8 and 9, both aimed at the second report
       (SRAM 1 alone or SRAMs 1 and 2), then 20 W1Cs of ECC_OVERRUN aimed at the cycle in
       which OVERRUN rises. Every outcome must be one of the model's (clear before, with
       or after the report) for ECC_ADDR, ECC_UNCORR and ECC_OVERRUN together.
   * - ``ecc_resets``
     - ECC_ADDR_CLEAR as the first access after ``hresetn`` alone and after ``rst_core_n``
       alone, with ECC_ADDR, OVERRUN and ECC_OVERRUN set. The AHB reset keeps ECC_ADDR,
       IRQ_STATUS and IRQ_ENABLE, the core reset clears all three, and a clear once the
       core is ready and one after the scrubbers have run again act.

Aimed writes
------------

The first ``ecc_pairs`` narrowed its window by the address cycle of each clear, as the
ECO's run does, and stopped at the second pair::

    ERROR [ecc_pairs] cycle 13261: clear outcomes contradict each other at cycle 9571 of the pair

Two clears with the same address cycle, less the pair's offset, met the second report
in one pair and the first in the next. The AHB slave raises the bridge's request two
``hclk`` edges after the address phase, and the core takes it on the next ``clk_core``
edge, so the core cycle of a write depends on where the address edge falls inside the
``clk_core`` cycle. The run now places each shot by the time of its address edge, in
cycles with their fraction. A clear then meets the report when its edge falls in a
window one cycle wide, and every outcome bounds the window's start. The W1C shots are
judged against the same window moved on by one cycle, which is where the document puts
the rise of OVERRUN. The ECO's own run keeps its loose window, which it only needs for
the COUNTERS_CLEAR outcomes. The run on the patched RTL reports::

    [ecc_pairs] cycle 12675: scrub period 69 cycles a word (estimate 69.05, 1 periods fit), phase window 4
    [ecc_pairs] cycle 24902: clear shots: 14 before the second report, 7 with it, 3 after; met by ECC_ADDR_CLEAR with SRAM 1 alone 2, with SRAMs 1 and 2 2, by bits 8 and 9 3
    [ecc_pairs] cycle 24902: clear window from 9570.64 to 9571.73 cycles into the pair, 7 clears in it
    [ecc_pairs] cycle 24902: W1C shots: 8 in the cycle of the rise, 2 one cycle later, 1 unclassified

One ECC_ADDR_CLEAR and one write of bits 8 and 9 met SRAMs 1 and 2 with OVERRUN
already at 1, and ECC_OVERRUN stayed clear both times, as the document states.

Runs
----

We made two copies under ``/var/cache`` the way the ``$(MFIX_SRC)/patched`` rule makes
one: ``rtl``, ``tb``, ``model``, ``doc/spec.rst`` and ``doc/interface.rst``, then the
three ECO patches, ``mfix/rtl.patch``, ``mfix/interface.patch`` and
``mfix/bench.patch``. The second copy leaves out ``mfix/rtl.patch``, so it has the RTL
of release 1.2 with the new bench. The fix's three patches applied with no offset or
fuzz. ``eco/interface.patch`` applies two hunks 7 lines down, as it did before.

The four-state runs used the options of the ``simulate`` call in ``tools/sim.mk``, with
the top, sources and bench files of ``eco/wight_array_w64_eco.json`` taken from the copy,
one thread each and four runs at a time::

    $(call simulate,wight_array_tb,LOG,RTL BENCH,$(SIM_LIBRARIES),,+test=NAME $(SIM_TIMESCALE))

with ``SIM_DEFINES=WIGHT_CTX_W64`` and ``THREADS=1``. The Verilator runs used the build
command of sign-off's bench (``build/eco/signoff_full/bench/build.log.cmd``) on the
copy's files, and ran each test as sign-off does, with ``+verilator+seed+1 +test=NAME
+period_ns=0.943``. A run passed when it exited with 0 and its log ended with ``BENCH
PASS``.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - test
     - release 1.4, four states
     - release 1.4, Verilator
     - without ``mfix/rtl.patch``, four states
     - without ``mfix/rtl.patch``, Verilator
   * - ``ecc_clear``
     - pass
     - pass
     - fail, 10 errors
     - fail, 10 errors
   * - ``ecc_pairs``
     - pass
     - pass
     - fail, 2 errors
     - fail, 2 errors
   * - ``ecc_resets``
     - pass
     - pass
     - fail, 12 errors
     - fail, 12 errors
   * - the ECO's twelve
     - pass, 12 of 12
     - pass, 12 of 12
     - not run
     - not run

The ECO's twelve are ``workload`` (48 MAC per cycle), ``duplex`` (24), ``triplex`` (16),
``gaps``, ``switch``, ``mismatch``, ``demotion``, ``ecc``, ``power``, ``resets``,
``bist`` and ``contexts``. The first failures without the RTL patch were::

    ERROR [ecc_clear] cycle 3025: IRQ_ENABLE bits 10:0: register 0024 reads 000003ff, expected 000007ff under mask ffffffff
    ERROR [ecc_pairs] cycle 12720: ECC_OVERRUN not raised by the first calibration pair
    ERROR [ecc_pairs] cycle 12996: ECC_ADDR_CLEAR near the reports of word 51: ECC_ADDR 00030303, ECC_UNCORR 26 and ECC_OVERRUN 0 fit no order (00030333 26 1 before, 00010133 26 0 with the second, 00000000 26 0 after)
    ERROR [ecc_resets] cycle 3884: before hresetn: register 0020 reads 00000000, expected 00000400 under mask 000007ff

The check of CMD bits 8 and 9 together passes on the release 1.2 RTL as well, since that
RTL ignores bit 9 and bit 8 alone gives the required result. The ``ecc_clear`` run fails
there on its other checks. The three new runs also passed with seeds 2 to 5 in four
states.

To see that the runs catch faults in the new logic, we ran them on five changed copies of
the release 1.4 RTL, outside the repository. Every change was caught:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - change to ``wight_core_regs.sv``
     - ``ecc_clear``
     - ``ecc_pairs``
     - ``ecc_resets``
   * - a W1C of bit 10 wins over a rise in the same cycle
     - pass
     - fail
     - pass
   * - ECC_OVERRUN set while OVERRUN is 1, not on its rise
     - fail
     - fail
     - pass
   * - bit 9 also clears the counters
     - fail
     - fail
     - fail
   * - ECC_ADDR_CLEAR acts a cycle late, dropping the report of its cycle
     - pass
     - fail
     - pass
   * - ``irq`` ignores bit 10
     - fail
     - pass
     - fail

Findings
--------

We found no disagreement between ``mfix/rtl.patch`` and the specification of the fix.
Two points rest on a reading of it, and the document now states both:

- A clear that meets two or more reports while OVERRUN is 1 leaves OVERRUN at 1. That is
  no rise, so no ECC_OVERRUN is raised, although the new capture has its own overrun. The
  RTL does this, and ``ecc_pairs`` met the case twice.
- ECC_OVERRUN is set on the same edge as OVERRUN, one edge after the ECC_UNCORR cause for
  the same report. A W1C in the cycle before that edge leaves the bit set.

Sign-off's bench
----------------

Sign-off allows twelve bench runs and the design already has twelve, so the three tests
run inside existing runs: ``ecc_clear`` after ``run_repair`` in ``ecc``, ``ecc_pairs``
after ``run_gaps`` in ``gaps``, and ``ecc_resets`` after ``run_resets`` in ``resets``.
The standalone names stay for debugging. The first composition, with ``ecc_pairs`` in
``bist``, failed in three runs::

    ERROR [ecc] cycle 24658: IRQ_STATUS after clearing every bit: register 0020 reads 00000080, expected 00000000 under mask ffffffff
    ERROR [resets] cycle 7842: before hresetn: register 0020 reads 00000480, expected 00000400 under mask 000007ff
    ERROR [bist] cycle 26824: array off for the scrub pairs: register 001c reads 00000083, expected 00000000 under mask 00000007
    ERROR [bist] cycle 42419: watchdog: run still going after 40000 ns

``power_on_reset`` pulses both resets but leaves ``pm_arr_pgood`` and ``pm_arr_on_req``
as the earlier task left them. With the request still high, the sequencer powers the
array up again after the reset and waits in LOAD for MEM_VALID, so LOAD_WAIT keeps
setting and STATUS reads LOAD. The new task also replaced the allowed interrupt causes of
the earlier one, so in ``ecc`` the DEMOTED of ``run_repair`` was reported as unexpected.
The memories still held the earlier task's contexts and planted words, which the
scrubbers of the new task would meet.

The bench now calls ``fresh_start`` between the two tasks. It stops the feed, waits for
the stream to go quiet, and judges the earlier task's packets and interrupt causes as the
end of a run does. It then asserts both resets, drops the power request and the rail as
at time zero, closes the scoreboard's epoch, clears the interrupt bookkeeping, and runs
``power_on_reset`` and a BIST. The new task starts with its own ``power_on_reset``, as it
does alone. The handover takes about 2,300 cycles, and no check of either task changed.

``ecc_pairs`` needs about 22,000 cycles, and behind ``run_bist_power`` (26,500) it ran
into the 40 us watchdog of ``bist``. ``gaps`` ends at 6,900 cycles, so it hosts
``ecc_pairs`` instead and ``bist`` is back to the ECO's run. Sign-off's bench
(``signoff run signoff/wight_array_w64_mfix.toml --only design,bench``) then passed 16
of 16 items. The twelve runs took 15.0 s of wall time together (234,636 cycles), and the
bench check 38 s with its build. The four-state runs in the table used the options above.

.. list-table::
   :header-rows: 1
   :widths: 12 28 15 15 15 15

   * - run
     - tasks
     - first composition, Verilator
     - now, Verilator
     - now, four states
     - without ``mfix/rtl.patch``, Verilator
   * - ``ecc``
     - ``run_ecc``, ``run_repair``, ``run_ecc_clear``
     - fail, 2 errors
     - pass, 36,368 cycles
     - pass, 39,324 cycles
     - fail, 10 errors
   * - ``gaps``
     - ``run_gaps``, ``run_ecc_pairs``
     - pass (without ``ecc_pairs``)
     - pass, 31,909 cycles
     - pass, 35,000 cycles
     - fail, 2 errors
   * - ``resets``
     - ``run_resets``, ``run_ecc_resets``
     - fail, 3 errors
     - pass, 12,919 cycles
     - pass, 15,570 cycles
     - fail, 12 errors
   * - ``bist``
     - ``run_bist_power``
     - fail, 2 errors
     - pass, 26,543 cycles
     - not run
     - pass
   * - the other eight
     - unchanged
     - pass
     - pass
     - not run
     - pass

For the last column we made a copy without ``mfix/rtl.patch`` as above and pointed copies
of the design file and the sign-off configuration at it, outside the repository. Each
host run failed with the first errors of its test when run alone, for example::

    ERROR [gaps] cycle 19703: ECC_OVERRUN not raised by the first calibration pair
    ERROR [ecc] cycle 27394: IRQ_ENABLE bits 10:0: register 0024 reads 000003ff, expected 000007ff under mask ffffffff
    ERROR [resets] cycle 10623: before hresetn: register 0020 reads 00000000, expected 00000400 under mask 000007ff

The four-state runs of the three host runs on that copy failed with the same counts. The
three host runs also passed in Verilator with seeds 2 to 5, and the standalone
``ecc_clear``, ``ecc_pairs`` and ``ecc_resets`` passed again in both simulators.

Not run
-------

- Of sign-off, only the design and bench groups were run, so the lock, mutants, coverage
  and gate-level runs of the bench were not.
- The four-state runs of the nine runs that host no new test were not repeated.
- After ``hresetn`` the slave holds ``ahb_hreadyout`` low on the first two edges, so the
  bench's first access always ended on edge 3 and was served. The ERROR case of a clear
  on edges 1 and 2 was not reached, as in the ECO's ``resets`` run.
- In four states, only the three host runs were run on the release 1.2 RTL.
- ``wight_array`` was not run, since the patches apply only to the derivative's copy.
- Random starts and the two-state runs of ``tb/run.sh`` were not run.
