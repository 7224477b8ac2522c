Top bench: blank-memory test in four states
===========================================

Before it loads contexts, the top bench reads one raw word from SRAM 0 and one from
SRAM 3 in ``clear_memory`` (``tb/wight_bench_pkg.sv``). It skips BIST when both words
are all zeros or all ones. The test compared the words with ``==``. In a four-state run
the SRAM models start unknown, so the condition was unknown, the ``if`` was not taken
and the memory counted as blank. BIST never ran, the loads and the scrubber then read
unknown words, and ECC_CORR read unknown. Four of the twelve tests failed on that, as
the record "Stream output: assertions on random starts" found.

Fix
---

The four compares are now ``===``. A word counts as blank only when every bit is known
and equal, so an unknown word sends the bench through BIST first. Sign-off's simulator
starts the SRAM models at zero, and zero words are still blank there, so sign-off's runs
take the same path as before.

The release 1.2 ECO's bench patch carried the same change in a hunk of its own. That hunk
would no longer apply, so it was taken out of ``eco/bench.patch``. The hunk above it,
which extends the comment of ``clear_memory``, stays. The hunk changed no line count,
so the line numbers of the later hunks still hold.

We checked the patches on a fresh copy made the way the ``$(ECO_SRC)/patched`` rule
makes it (``rtl``, ``tb``, ``model``, ``doc/spec.rst`` and ``doc/interface.rst``):

- ``eco/rtl.patch`` and ``eco/interface.patch`` applied, then ``patch -p1 --dry-run``
  of ``eco/bench.patch`` passed on every file with no offset or fuzz, and so did the
  patch itself.
- The patched ``tb/wight_bench_pkg.sv`` is byte-identical to the one that a clean
  build had patched before this change, and so is the rest of the patched tree.
- ``mfix/rtl.patch`` passed its dry run on that tree and then applied.

Runs
----

Each test ran on the RTL in four states, with no random start, through the ``simulate``
call of ``tools/sim.mk``. The sources, libraries and time unit are those of the
random-start rule in ``scripts/analyses.mk``, and only the options differ::

    $(call simulate,wight_array_tb,LOG,$(RANDOM_START_RTL) $(RANDOM_START_BENCH),$(SIM_LIBRARIES),,+test=NAME $(SIM_TIMESCALE))

Every run had one thread, with four runs at a time. ``wight_array_w64`` took
``SIM_DEFINES=WIGHT_CTX_W64`` and ``tb/fakeram_256x64.sv``. The twelve names are the
bench's list in ``designs/wight_array.json``. A run passed when it exited with 0 and
its log ended with ``BENCH PASS``. The "before" runs took the bench package as it was,
with ``==``. We ran all 24 runs of ``===`` a second time with
``tests/cases/four_state_ecc_corr`` as a second top, and BIST started in every one of
them. In ``workload`` the probe printed::

    PROBE cycle 148: raw MEM read, SRAM 0 word 21 gives xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    PROBE cycle 246: raw MEM read, SRAM 3 word 60 gives xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
    PROBE cycle 317: BIST started

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - test
     - ``==``, released
     - ``===``, released
     - ``==``, ``wight_array_w64``
     - ``===``, ``wight_array_w64``
   * - ``workload``
     - fail
     - pass, 48 MAC per cycle
     - fail
     - pass, 48 MAC per cycle
   * - ``duplex``
     - fail
     - pass, 24 MAC per cycle
     - fail
     - pass, 24 MAC per cycle
   * - ``triplex``
     - fail
     - pass, 16 MAC per cycle
     - fail
     - pass, 16 MAC per cycle
   * - ``gaps``
     - pass
     - pass
     - pass
     - pass
   * - ``switch``
     - pass
     - pass
     - pass
     - pass
   * - ``mismatch``
     - pass
     - pass
     - pass
     - pass
   * - ``demotion``
     - pass
     - pass
     - pass
     - pass
   * - ``ecc``
     - fail
     - pass
     - fail
     - pass
   * - ``power``
     - pass
     - pass
     - pass
     - pass
   * - ``resets``
     - pass
     - pass
     - pass
     - pass
   * - ``bist``
     - pass
     - pass
     - pass
     - pass
   * - ``contexts``
     - pass
     - pass
     - pass
     - pass
   * - total
     - 8 of 12
     - 12 of 12
     - 8 of 12
     - 12 of 12

The four "before" failures were the same as in the earlier record::

    ERROR [workload] cycle 5936: ECC_CORR after a clean run: register 0034 reads xxxxxxxx, expected 00000000 under mask ffffffff
    ERROR [ecc] cycle 5549: loader corrects three words: ECC_CORR x, ECC_UNCORR 0, expected 3 and 0

With ``===``, the steady window of ``workload`` starts at 5,323 ns instead of 2,801 ns,
because BIST now runs before the loads. The throughput figures did not change.

The ECO's patched sources (``wight_array_w64``) also passed all twelve tests in four
states. ``signoff run signoff/wight_array.toml --only design,bench`` and the same for
``signoff/wight_array_w64.toml`` passed, with 14 of 14 design items and 16 of 16 bench
items in each. Their ``bench_steady_start_ns`` is 2801, the start without BIST, since
sign-off's zero SRAM start still counts as blank.

Not run
-------

- The lock check was not run. It compares ``tb/wight_bench_pkg.sv`` and will report
  this change.
- Mutants, coverage and the gate-level runs of the bench were not run with the change.
- The two-state runs of ``tb/run.sh`` were not run.
