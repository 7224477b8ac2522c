Stream output: assertions on random starts
==========================================

The top's bench, run on the RTL from random register values, stopped on the first
``clk_core`` edge (471 ps) on the assertions of ``wight_stream_out``. The bench itself
passed in every run. The design does nothing wrong there. The assertions are enabled
by the synchronized core reset alone, and in these runs that reset is still high on the
first edge.

Cause
-----

The bench holds ``rst_core_n`` low from time 0. In a run from random values the port
starts at 0, so the reset synchronizers see no falling edge and keep their random
outputs until the first ``clk_core`` edge, where the clear branch of their
``always_ff`` takes them to 0. On that edge ``core_rst_n`` is still 1 wherever it was
drawn as 1, and every assertion block guarded by ``if (rst_n)`` checks random state.
In seed 2, for example, ``tlast_push_q`` was 1 and ``closing_count`` was 369, so the
first check of the stream output (a tlast flag pushed while closing beats are pending)
failed. In silicon the asynchronous clear acts on the level, so the synchronizers are
low from power-up and the first edge resets the core.

The stream output is not the only module affected. Ten modules of the top guard their
assertions the same way, and seven of them failed on the first edge in these runs.

Fix
---

The assertion block of each of the ten modules now waits for a first reset. A flag
``reset_seen``, initialized to 0, is set on any edge with ``rst_n`` low, and the checks
run only when ``rst_n`` and the flag are both high. The flag and the block sit under
``ifndef SYNTHESIS``, so the synthesized text is unchanged. A synthesis of
``wight_stream_out`` alone, before and after, gave byte-identical netlists. The
modules are ``wight_stream_out``, ``wight_bist``, ``wight_ctx_channel``,
``wight_flow_ctrl``, ``wight_health_table``, ``wight_lane_fifo``,
``wight_load_ctrl``, ``wight_sequencer``, ``wight_stream_in`` and
``wight_tlast_fifo``.

What a user sees before the first reset is not a fault of the design: the registered
outputs are undefined until their reset has been clocked, as for any synchronous
design, and the reset synchronizers clear asynchronously, so ``s_axis_tready`` is low
from power-up while ``rst_core_n`` is low.

``make sim-random-start`` runs the bench's ``resets`` test from 20 random starts and
needs every run to pass. ``make sim-random-start-selftest`` takes the qualification
out of the stream output again (``tests/cases/stream_out_random_start``) and needs the
runs to fail there. Both read the simulator's random start and the bench's time unit
(1ns/1ps, as in sign-off) from ``tools/sim.mk`` and fail when it gives neither.

Results
-------

Seeds 1 to 20, ``+test=resets``. The counts were the same for the released design and
for ``wight_array_w64`` with ``WIGHT_CTX_W64``.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - RTL
     - starts passed
     - failed in the stream output
     - failed elsewhere
   * - release 1.2
     - 7 of 20
     - 10
     - 13
   * - the stream output alone qualified
     - 7 of 20
     - 0
     - 13
   * - all ten modules qualified (this change)
     - 20 of 20
     - 0
     - 0
   * - this change with the stream output's qualification taken out (self-test)
     - 10 of 20
     - 10
     - 0

With the stream output alone qualified, the figures read::

    random_start_passed 7
    random_start_failed_in_wight_bist 5
    random_start_failed_in_wight_ctx_channel 11
    random_start_failed_in_wight_flow_ctrl 1
    random_start_failed_in_wight_lane_fifo 1
    random_start_failed_in_wight_load_ctrl 1
    random_start_failed_in_wight_sequencer 9
    FAIL random_start_passed 7 (exactly 20)

and with this change, ``make sim-random-start``::

    pass random_start_runs 20 (at least 1)
    pass random_start_passed 20 (exactly 20)

The record "Surviving mutants" saw two failing starts in twenty, but it gives no command
or seeds, so its count can't be compared with these.

To see that the qualified checks still act after the reset, one check of the stream
output was replaced on a copy by one that fails on every output transfer. It failed
from 5.08 us on, in seeds 2 and 7.

Blank-memory test
-----------------

The test that decides whether the bench runs BIST before loading compares raw SRAM
words with ``==``, so unknown words count as blank in a four-state run. It sits in the
locked bench package, and the repository's bench was not changed. The release 1.2 ECO
bench patch already compares with ``===``. Four-state runs of all twelve tests, with
``tests/cases/four_state_ecc_corr`` as a second top to report when BIST starts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - bench
     - BIST before loading
     - tests
   * - ``==`` (repository), both configurations
     - never
     - 8 pass, ``workload``, ``duplex``, ``triplex`` and ``ecc`` fail on ECC_CORR
       reading unknown
   * - ``===`` only (copy), both configurations
     - every test
     - 12 pass
   * - the ECO's patched sources, ``wight_array_w64``
     - every test
     - 12 pass

Commands
--------

- ``make VARIANT=w64 sim-random-start`` and ``make sim-random-start``, first on a copy
  with all ten modules qualified, then on the repository's RTL
- ``make VARIANT=w64 sim-random-start-selftest`` and ``make sim-random-start-selftest``
- ``signoff run signoff/wight_array_w64.toml --only bench``: 16 of 16 items passed
- ``signoff run signoff/wight_array.toml --only lock,design,bench``: all passed
- four-state runs of the twelve tests as in the table above

Every output went to a build folder of its own.

Not run
-------

- Mutants, coverage and the gate-level runs of sign-off were not run with the change
  before it landed; the whole sign-off of every level runs on it in ``make
  signoff-w64``.
- The random starts ran on the RTL only, with one test. No netlist was started from
  random values.
- The top's content stamps hash the RTL, so the next build of either top synthesizes
  again, although the text under ``SYNTHESIS`` is the same.
