Surviving mutants: a tile-level bench, sequencer timing runs and a proof
========================================================================

Release 1.0 left two survivors in the tile's draw of 30 mutants and one in the
top's. The specification argued that the tile's two could not reach a port
from the top, but both reach the tile's own ports, so each survivor got a test
that drives the level it lives in. The draws stay as they were: a draw comes
from the text of each expression, and no RTL changed.

Survivors and tests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - survivor
     - test
     - verdict
   * - ``wight_tracker.sv:97``, ``repair_steps[e] == 2'd0`` stuck at 1, in
       the donor rule of the accumulator repair
     - ``wight_tile_ports_tb`` ``+test=repair``: two members of one triple are
       cleared one beat apart, also across a gap in ``ctl_adv``, and each
       member's sums are read out alone by demoting the other two
     - caught
   * - ``wight_tile.sv:89``, reset value of ``dem_mask_q``, bit 0 inverted
     - ``wight_tile_ports_tb`` ``+test=reset``: ``ctl_adv`` high in the first
       cycle after resets of one, two and three cycles, in simplex and
       triplex
     - survives; no input shows it
   * - ``wight_sequencer.sv:125``, ``u_sequencer.count[1]`` inverted
     - ``sequencer_timing_tb`` (four runs) and ``make prove-sequencer-mutant``
     - survives; proved equivalent

The tile-level bench drives only the tile's ports, loads its contexts through
the cfg port, and checks every output in every cycle against a cycle model
written from the interface. The top's bench cannot hold a tile in that state,
since the top holds ``rst_n`` low for 16 cycles and clears a column's elements
in one job.

Why the two survive
-------------------

The demotion mask's reset value is held only in the cycle after ``rst_n`` was
low. In that cycle ``datapath_zero`` loads 0 into every data register and
``local_reset`` holds the tracker in reset, so the mask reaches only the
switch's set registers, which act a cycle later on words that are 0 and
invalid, and a tracker in reset. A side-by-side simulation of the real and the
mutated tile on random inputs, with frequent resets and ``ctl_adv`` high after
each, ran 3.2 million cycles with no difference at any output, while a control
mutant differed within thousands of cycles. That harness was a scratch run and
is not in the repository, and no formal proof was run on the tile.

Inverting bit 1 of the sequencer's counter only reorders the counts inside
each aligned group of four (2, 1, 0, 3, 6, 5, 4, 7, ...). The counter is read
only as ``== 63``, ``[3:0] == 15``, ``[1:0] == 3`` and ``>= 3``, each true on the
same cycles as before. ``make prove-sequencer-mutant`` builds the mutant from
the RTL and proves a miter of both sequencers with SymbiYosys (abc pdr), once
with the asynchronous clear from ``pm_arr_pgood`` sampled and once with it free
between clock edges::

   count[1] sampled: PASS (proved in 4.5 s)
   count[1] async: PASS (proved in 15.4 s)
   count[0] sampled: FAIL (asserted in frame 34)
   count[0] async: FAIL (asserted in frame 67)

The control with bit 0 inverted must fail, or the proof shows nothing, and the
target fails with ``MUTANT_BIT=2``. Sign-off's own proof gave up on this mutant
within its minute, so its draw still lists it as a survivor.

Figures
-------

From ``signoff run signoff/wight_tile.toml --only design,bench,mutants,coverage``
and the same for ``signoff/wight_array.toml``, with the extra benches in:

===================  ===========  ==========  ==========  =========
figure               tile before  tile after  top before  top after
===================  ===========  ==========  ==========  =========
mutants caught, all  28 of 30     29 of 30    29 of 30    29 of 30
control mutants      20 of 20     20 of 20    20 of 20    20 of 20
line coverage        98.1%        99.6%       97.77%      98.17%
branch coverage      97.2%        99.1%       95.68%      96.16%
===================  ===========  ==========  ==========  =========

The extra benches count for mutants and coverage but not at a release, where
only the design's own bench counts. Each has a self-test option that makes it
fail on a wrong expectation (``+selftest=reset``, ``+selftest=donor``,
``+expect_shift=1``), run by hand.

Weaknesses
----------

- The tile-level bench catches the donor mutant under Verilator, which sign-off
  uses. In the four-state simulator, ``+test=repair`` passed on the mutant and also with
  ``+selftest=donor`` on the real RTL, so in that simulator the run does not
  see the repair at all. The cause was not traced.
- The bench's cycle model covers NOP and MULACC, simplex and triplex, and
  operands from the ports; it has no duplex, context switch or
  DATAPATH_CLEAR.
- The sequencer bench times ``pm_arr_on_req`` and ``pm_arr_pgood`` through one
  synchronizer in zero-delay simulation, so the edges are exact there but not
  for a real metastable sample.

Follow-up: a proof for the mask and the simulator difference
------------------------------------------------------------

Both open points above were closed later the same day.

The tile's ``dem_mask_q`` survivor is proved equivalent by ``make
prove-tile-mask-mutant`` (``tests/cases/tile_mask_mutant``), which took 2 min 5 s
on one thread::

    successful proof by k-induction.           (97 s)
    dem_mask_q[0] reset branch, proof: PASS
    failed assertion ... at step 4             (27 s)
    dem_mask_q[0] load branch, control: FAIL

It is a k-induction of depth 3 on a miter of two tiles with shared inputs, from
a start of zeros, in which every register but the mask and the switch's set
registers is also compared. The context records and the multipliers' products
are cut to free inputs shared by both copies, after the script has checked that
neither depends on the mask; ``miter.sby`` states each assumption. The control
inverts the same bit where the register loads ``ctl_dem_mask`` and fails at an
output (``st_set_lost``) at step 4. Sign-off's own proof still gives up within
its minute, so its draw keeps the mutant as a survivor, now proved equivalent.

The simulator difference lay in the tile bench. It declared no time unit, and
its clock waits ``#(low_ps * 1ps)``. Sign-off builds with 1ns/1ps, but the other
simulator's default unit is 1 ns, so the waits rounded to zero, the clock
toggled at time 0 for ever, non-blocking assignments never took effect, and
every register stayed unknown. The judge compared with ``!=``, which is never
true against an unknown, so every run passed, the self-tests included. The
bench now declares 1ns/1ps and judges with ``!==``. That exposed one wrong
expectation: the context store has no reset, so ``st_unchecked`` is unknown
until the active context is written, and the bench's model now judges
``st_set_lost`` and ``st_unchecked`` only once every record in use is written.
Both simulators then give the same verdict on every run tried: the real RTL
passes ``reset``, ``repair`` and ``random`` (seeds 1 and 2), ``+selftest=donor``
and ``+selftest=reset`` fail, and the donor mutant fails ``repair`` and both
random seeds. ``signoff run signoff/wight_tile.toml --only
design,mutants,coverage`` with the fixed bench gave 29 of 30 mutants, 20 of 20
control, 99.6% of lines and 99.1% of branches.

A four-state run of the top's bench showed a related weakness in the locked
top-level bench: its test for a blank SRAM compares with ``==``, so unknown
words count as blank and the bench skips BIST, and the LOAD state's load then
reads unknown words from contexts that the bench never wrote. ECC_CORR then
reads unknown in the ``workload``, ``duplex``, ``triplex`` and ``ecc`` runs
(``tests/cases/four_state_ecc_corr`` holds the probe that traced it, a second top
beside the bench).
Sign-off's simulator starts the SRAM models at zero, which are codewords, so
its runs are not affected. The bench is locked and stays as it is; the ECO's
bench patch compares with ``===``, and the interface now says that software
must run BIST or write every word before the first SET_MEM_VALID. The same
probe saw two of twenty random starts of the RTL stop at time 0 on an assertion
of ``wight_stream_out``, which is guarded by the synchronized reset alone and
fires on random state before the reset has acted; that was not investigated
further.
