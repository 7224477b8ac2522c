=================================
Wight-CGRA checks beside sign-off
=================================

Sign-off judges the tile and the top each on its own, with the tile at the top
reduced to its timing view. Our own checks look at the array as one design: the
top's final netlist with the tile's final netlist under each of its eight
instances, both levels' parasitics, and the targets of the specification that
sign-off does not measure. Each check is a make target in ``scripts/checks.mk``.
It writes its figures as ``key value`` lines to ``build/checks/NAME.txt``, so
that ``signoff/pending`` can cite them by key, and it fails on a miss. A check
whose input is missing, or that stops before its figures, prints ``CANNOT RUN``
and fails too.

Inputs
======

Every check reads what sign-off wrote for the level it judged: the final
netlist and DEF in ``layout/`` and the extracted parasitics in ``parasitics/``
(``SS.spef`` and ``FF.spef``). By default these are ``build/tile/signoff_full``
and ``build/top/signoff_full``. ``TILE_SIGNOFF`` and ``TOP_SIGNOFF`` point the
checks at another run, and each file has its own variable (``TILE_NETLIST``,
``TOP_DEF``, ``TOP_SPEF_DIR`` and so on). The tile's abstract comes from the
top's own setting (``TOP_TILE_LEF``). Every run uses four threads. ``make
checks`` runs both levels' whole sign-off first where it is missing or out of
date; a check run alone reads what is there. ``make checks-w64`` judges the
derivative ``wight_array_w64`` from ``build/top_w64/signoff_full`` and its spare tile
from ``build/tile_spares/signoff_full``, with the derivative's patched RTL where a check
simulates the RTL, and writes to ``build/checks_w64``. It makes both sign-off runs first
and then holds them as they are. With them runs ``make check-spares-tile``, which
measures the spare tile's spares (``scripts/check_spares.py``): the count by kind, the
largest Manhattan distance from any standard cell to the nearest spare of each kind (at
most 30 um), each cluster's cells against the mix, and that every spare input is on its
own cluster's tie net and every spare output open. The scan check counts a spare
flip-flop apart from the chains only while its clock, data, scan enable and scan input
are on that tie net. ``make check-spares-selftest`` and ``make
check-scan-spares-selftest`` run both on test layouts and netlists in
``tests/cases/spares`` and ``tests/cases/scan_spare`` that must pass or fail.
The checks that belonged to the release 1.2 ECO, the strip's spares of release 1.3 and
the metal fix of release 1.4 run at those releases' commits (the release notes).
``make sim-random-start`` runs the top's bench on the RTL from 20 random
register states and needs every run to pass; ``make sim-random-start-selftest``
shows it failing without the assertions' first-reset qualification.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 24 28

   * - target
     - measures
     - limit
     - keys
   * - ``check-flat-timing``
     - worst setup and hold slack over all paths, and over the links between
       tiles, in each mode at SS and FF
     - 0 ps or more; every loaded net annotated
     - ``flat_setup_slack_ps_MODE_CORNER``, ``flat_hold_slack_ps_MODE_CORNER``,
       ``flat_link_*``, ``flat_setup_slack_ps``, ``flat_hold_slack_ps``,
       ``flat_unannotated_nets_MODE_CORNER``
   * - ``check-clock``
     - ``clk_core`` at SS: window over every register of the tiles and the
       strip, mean insertion delay from the port, widest gap between the clock
       pins of neighbouring tiles
     - 100 ps; 600 ps within 30 ps; 20 ps
     - ``clock_skew_ps``, ``clock_insertion_ps``, ``neighbour_skew_ps``
   * - ``check-utilization``
     - tile cells over the tile's core; the top's cells and SRAMs over the
       strip's core; the widest channel between tiles
     - 56% and 52%, each within 2 points; 12 um
     - ``tile_utilization_pct``, ``top_utilization_pct``, ``channel_width_um``
   * - ``check-slvt``
     - SLVT cells as a share of all cells, for the tile, the top and the array
       with eight tiles
     - 32% each
     - ``slvt_pct``, ``slvt_pct_tile``, ``slvt_pct_top``
   * - ``check-clamps``
     - tile outputs that enter the strip without a clamp, top cells on links,
       flip-flops of the health table
     - 0, 0, 144
     - ``unclamped_nets``, ``link_cells``, ``health_flops``, ``clamp_misses``
   * - ``sim-array-off``
     - four-state run of the top's netlist with the array off: outputs and
       registers that go unknown with the tiles' outputs, and control outputs
       unknown after reset. Then VDD_ARR is cut without warning in each
       sequencer state (STATE is ``off`` to ``clamp``), once with the tile's
       netlist under the top's netlist and once on the RTL of both levels, and
       the same is counted over the 300 cycles after the cut (on the RTL, every
       signal of the strip's modules in place of its registers), with the
       sequencer's state at the cut and at the end.
     - 0 each; each cut in the state it was aimed at, and OFF at the end of
       both runs, for all 7 states at each level
     - ``array_off_unknown_outputs``, ``array_off_unknown_registers``,
       ``array_off_unknown_control``,
       ``array_off_cut_STATE_unknown_outputs``,
       ``array_off_cut_STATE_unknown_registers``,
       ``array_off_cut_STATE_unknown_control``,
       ``array_off_cut_STATE_state_at_end``, ``array_off_cut_states``, and the
       same with ``cut_rtl`` and ``unknown_signals`` for the RTL
   * - ``sim-scan``
     - scan shift through the tile's four chains and the array's eight
     - all 12 chains give back their pattern; every scan flip-flop on a chain
     - ``scan_chains_ok``, ``scan_chain_lengths``, ``scan_flops_unchained``
   * - ``sim-bist``
     - March C- started over AHB-Lite with the array off, on the RTL and on the
       top's netlist, each once with fault-free SRAM models and once with one
       cell stuck (SRAM 2 at 1 on the RTL, SRAM 1 at 0 on the netlist). Each
       run reads BIST_STATUS, IRQ_STATUS, STATUS and every SRAM word afterwards,
       and counts the cycles from the command to the interrupt. The tiles are
       the bench's stand-in, whose outputs are 0.
     - no miss in any run: done, the fail bit of the stuck SRAM alone,
       BIST_DONE alone, MEM_VALID clear, ACTIVE_DIRTY set, every word 0 but a
       cell stuck at 1; 2,560 to 2,600 cycles
     - ``bist_RUN_misses``, ``bist_RUN_cycles``, ``bist_RUN_fail_bits``,
       ``bist_RUN_words_read``

For the derivative, ``sim-bist-halves`` takes the place of ``sim-bist``: the
same bench runs once fault-free and once with a stuck cell in each of the eight
256x64 halves, on the RTL (with the derivative's define) and on the final
netlist, and each run must show its own half alone in BIST_STATUS bits 15:8 and
its memory alone in bits 7:4 (``bist_w64_LEVEL_RUN_misses``).

``make checks`` runs all eight, and ``make check-selftest`` runs each on a bad
input (see below).

Flat timing
-----------

Each mode of the top (``func``, ``array_off``, ``scan_shift``) is timed at SS
and at FF in a session of its own, with the top's constraints for that mode and
clocks propagated. The top's parasitics stop at the tiles' pins, and each tile
instance reads the tile's own with ``read_spef -path``. The script keeps to
OpenROAD's commands and runs in the layout tool that ``tools/tools.mk`` names.
The setup figure covers every max-delay check, recovery included. A link is a
path through a tile input that another tile drives. In ``array_off`` the tiles'
clock is stopped, so no link is timed there.

Port budgets count from the mean clock arrival at the registers. Each run
reports that mean over every register of the array
(``flat_mean_arrival_ps_MODE_CORNER``) and over the strip's alone
(``flat_strip_mean_arrival_ps_MODE_CORNER``), which is what the top's own layout
and sign-off see; the gap is what the strip's input hold loses here against the
top's sign-off. ``TRACE="FROM TO REFERENCE"`` times one path against both.

The kit's clock gate, held open by case analysis, would pass no rising edge
because its falling arc carries a condition that disables the default arc.
Like sign-off, the check reads copies of the kit's sequential libraries without
that condition, made in ``build/checks/liberty``. Without them the tiles'
registers go untimed in ``scan_shift``.

Clock
-----

The clock check uses the ``func`` session at SS. Each register counts at the
midpoint of its early and late arrival, as sign-off takes the mean arrival.
Clock gates and the SRAMs are left out. Neighbours are tiles side by side in a
row and the two tiles of a column. The specification gives 600 ps of insertion
delay as a target with no tolerance. The check allows 30 ps either way, the
spread that sign-off allows port registers on ASAP7.

Utilization
-----------

Taps, fill and decap are left out, and scan, clock tree and repair cells count.
The strip's core runs from the core's south edge up to the bottom row of tiles.
The specification states the targets without a tolerance, and the check allows
2 points either way, so that a routed tile is held to its outline from both
sides. The top misses 52% because its SRAMs stand upright; the specification
lists that miss with its cause.

Clamps
------

Every tile output other than a link (N, E and W, and the top row's S) that has
a load in the top must drive exactly one cell, a two-input AND whose other
input is the clamp enable. The enable is the net that most clamps take, through
buffers and an even number of inverters, and it must be made from
``test_mode``, ``pm_arr_pgood`` and the clamp release flip-flop. Each clamp must
sit within 5 um of its pin, the limit of the floorplan check. A link net may
touch only tiles. The health table's flip-flops are found by name
(``u_health_table.copy_[abc]``).

Array off
---------

The top's netlist runs with the kit's cell models and with the tiles replaced
by a model whose every output is unknown. ``pm_arr_pgood`` stays low, so the
sequencer never leaves OFF. After both resets, the bench asks for the array,
offers stream beats and reads and writes registers over AHB for about 400
cycles, while every output bit and every register of the strip is sampled at
each falling edge of ``clk_core``. A second run drives the tiles' outputs at 0.
An output or register counts when it is unknown in the first run and never in
the second, so registers without a reset, which are unknown in both, are not
counted (2,632 in the run below). The control outputs (``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``,
``pm_arr_on_ack``) must be known after reset in both runs.

The bench is ``tb/array_off_tb.sv``. ``scripts/check_sim_models.py`` writes the
tile model and the register probes from the netlists into
``build/checks/array_off``. The kit models RVT cells alone. The LVT and SLVT
cells behave alike, so the runs read wrappers of the RVT models under their
names, which the same script writes to ``build/checks/cells``.

The cut runs (``tb/array_cut_tb.sv``) start with the array on. A wrapper around
the tile's netlist, or around its RTL, passes the tile's outputs until the
bench cuts VDD_ARR, and then drives every output unknown (or 0 in the
comparison run). After BIST clears the SRAMs, the bench loads one tile record
that returns beats, powers the array up through the power manager's handshake
and the AHB commands, and drives the sequencer into the state under test,
with stream traffic in RUN and an orderly power-down for DRAIN and CLAMP.
Then ``pm_arr_pgood`` falls together with the tiles' outputs, and the bench
counts as above over the next 300 cycles. Each of the seven states has its own
run at each level, four at a time.

Scan shift
----------

With ``scan_en`` and ``test_mode`` high and ``pm_arr_pgood`` high (in test mode
the clamps follow it), ``tb/scan_shift_tb.sv`` shifts a random pattern into every
chain for longer than the longest possible chain. For each chain,
``tb/scan_chain_check.sv`` finds the shortest delay at which every later output
bit equals the input bit that many cycles before, inverted or not, since ASAP7's
scan flip-flops have QN alone. That delay is the chain's length, and an unknown
or a mismatching bit after it means a broken chain. The lengths must add up to
every scan flip-flop of the netlists, and top chain k must be eight times tile
chain k.

Results
=======

The checks ran on the whole sign-off runs of both final layouts
(``build/tile/signoff_full`` and ``build/top/signoff_full``, the record "Both
levels rebuilt and signed off" in runs/):

``make -k checks``

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 34

   * - key
     - figure
     - limit
     - note
   * - ``flat_setup_slack_ps``
     - 22.5
     - 0
     - ``func`` at SS, the multiplier stage of element 1 inside tiles (2,0), (3,0) and (0,0), as in the tile's own sign-off
   * - ``flat_hold_slack_ps``
     - 1.2
     - 0
     - ``func`` and ``scan_shift`` at FF, from ``scan_in[5]`` to ``g_channel[3].u_channel.word[9]``
   * - ``flat_link_setup_slack_ps_func_ss``
     - 454.4
     - 0
     -
   * - ``flat_link_hold_slack_ps_func_ff``
     - 82.6
     - 0
     -
   * - ``clock_skew_ps``
     - 75.3
     - 100
     - 33,237 registers, 563.7 to 638.9 ps
   * - ``clock_insertion_ps``
     - 596.9
     - 600 within 30
     -
   * - ``neighbour_skew_ps``
     - 2.2
     - 20
     - ``u_tile_0_0`` and ``u_tile_0_1``
   * - ``tile_utilization_pct``
     - 56.5
     - 56 within 2
     -
   * - ``top_utilization_pct``
     - 27.0
     - 52 within 2
     - miss: upright SRAMs
   * - ``channel_width_um``
     - 10.0
     - 12
     -
   * - ``slvt_pct``
     - 9.6
     - 32
     - tile 10.0, top 6.2
   * - ``unclamped_nets``
     - 0
     - 0
     - 196 tile outputs enter the strip, each with its clamp as the only load
   * - ``clamp_misses``
     - 0
     - 0
     - clamps at most 2.4 um from their pins
   * - ``link_cells``
     - 0
     - 0
     -
   * - ``health_flops``
     - 144
     - 144
     -
   * - ``array_off_unknown_outputs``
     - 0
     - 0
     -
   * - ``array_off_unknown_registers``
     - 0
     - 0
     - 2,632 registers without a reset are unknown in both runs
   * - ``array_off_unknown_control``
     - 0
     - 0
     -
   * - ``array_off_cut_*_unknown_outputs``, ``array_off_cut_*_unknown_registers``, ``array_off_cut_*_unknown_control``
     - 0
     - 0
     - every state, netlist and RTL (run record "Array cut in every sequencer state"); 240 to 2,414 registers without a reset are unknown in both runs
   * - ``array_off_cut_rtl_*_unknown_signals``
     - 0
     - 0
     - 81 to 207 signals without a reset are unknown in both runs
   * - ``array_off_cut_states``, ``array_off_cut_rtl_states``
     - 7, 7
     - 7
     - each cut in its own state (codes 0 to 6 at the cut) and OFF at the end
   * - ``scan_chains_ok``
     - 12
     - 12
     - lengths 879, 879, 879, 880 in the tile; 7,032, 7,032, 7,032, 7,040, 1,698, 1,698, 1,699, 97 at the top
   * - ``bist_*_misses``
     - 0
     - 0
     - fail bits 0x0 and 0x4 on the RTL, 0x0 and 0x2 on the netlist, 2,568 cycles each

Bad inputs
==========

``make check-selftest`` runs ``scripts/check_selftest.sh``. Each case makes a
bad input from the same builds with ``tests/cases/bad_inputs.py`` or
``tests/cases/remove_clamp.tcl``, runs one check on the good build and then on
the bad input, and passes only if the check fails there on the case's key. For
a bad input the key must also differ from the good build's figure, because
some keys already miss on the good build. In the run after the checks above
(``make check-selftest``, 13 passed, 0 failed, with the cut case added) every check failed on its bad
input. The four cases of the hand-off read-backs are listed in the integration
notes.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - check
     - bad input
     - key
     - good, bad
   * - ``check-flat-timing``
     - the top's SS parasitics with the link from ``u_tile_0_0`` ``nb_e_out[0]``
       to ``u_tile_1_0`` 2000 times heavier (``func`` only)
     - ``flat_link_setup_slack_ps_func_ss``
     - 454.4, -10934.4
   * - ``check-clock``
     - a skew limit of 1 ps (``CLOCK_SKEW_LIMIT=1``)
     - ``clock_skew_ps``
     - 75.3, 75.3
   * - ``check-utilization``
     - the top's DEF with column 3 moved 10 um east
     - ``channel_width_um``
     - 10.0, 20.0
   * - ``check-slvt``
     - the tile's netlist with every RVT cell made SLVT
     - ``slvt_pct``
     - 9.6, 69.0
   * - ``check-clamps``
     - the top's DEF without the first clamp that the check found good
     - ``unclamped_nets``
     - 0, 1
   * - ``sim-array-off``
     - the top's netlist without the clamp on ``u_tile_0_0`` ``st_dup_mismatch``
     - ``array_off_unknown_registers``
     - 0, 3
   * - ``sim-array-off``
     - the top's netlist with the asynchronous clear of the clamp release
       flip-flop tied off, so that a cut in RUN or DRAIN leaves the clamps
       open until the sequencer has seen it
     - ``array_off_cut_run_unknown_registers``
     - 0, 642
   * - ``sim-scan``
     - the tile's netlist with the scan input of its 100th scan flip-flop tied
       low
     - ``scan_chains_ok``
     - 12, 10
   * - ``sim-bist``
     - the fault-free RTL run with a cell of SRAM 3 stuck at 1
       (``BIST_CLEAR_PLUSARGS``)
     - ``bist_rtl_clear_misses``
     - 0, 1

