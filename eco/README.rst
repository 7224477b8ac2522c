ECO: ECC_ADDR on wight_array_w64
================================

Release 1.1 signs off ``wight_array_w64``. Software can read how many
uncorrectable context words the loaders and scrubbers found (ECC_UNCORR and
the ECC_UNCORR interrupt cause), but not where they are, so a repair had to
read all 1,024 words through MEM_CMD. Release 1.2 adds ECC_ADDR, which holds
the location of the first uncorrectable word. The derivative's base is frozen,
so the change is made as a functional ECO on its signed-off routed database.

From release 1.5 on, the derivative is laid out afresh from its sources, to which the
build applies ``rtl.patch``, ``interface.patch`` and ``bench.patch`` of this folder
(``flow/top/derivative.mk``). The ECO's scripts and make rules below are outside the
build; they run at commit 383f048 (release 1.2) with ``make signoff-w64``.

This folder holds the whole change:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``rtl.patch``
     - the RTL change
   * - ``interface.patch``
     - the interface document's ECC_ADDR section, register map and
       contention rows
   * - ``bench.patch``
     - the testbench's ECC_ADDR runs and the model's register
   * - ``wight_array_w64_eco.json``
     - the design, on the patched copy under ``build/eco/src``
   * - ``eco.mk``
     - the make rules
   * - ``cone_patch.py``
     - the netlist patch from the new synthesis
   * - ``base_netlist.tcl``, ``place_route.tcl``, ``repair.tcl``
     - the layout stages
   * - ``check_except.py``
     - the frozen exceptions against the patch
   * - ``picture.py``
     - the picture of the strip with the ECO's cells

The sign-off configuration is ``signoff/wight_array_w64_eco.toml``. It includes
the derivative's locked limits unchanged, under the name
``wight_array_w64-eco``.

The register
------------

ECC_ADDR is at 0x058, read only, in the ``clk_core`` domain, with reset value 0:
[7:0] word, [9:8] SRAM, [16] VALID and [17] OVERRUN. Bits 9:0 have the layout
of MEM_ADDR. The interface document gives the behaviour in full (section
ECC_ADDR of the derivative, and the rows for ECC_ADDR in Registers and
counters). In short:

- A load, a strike reload, a rewrite or a scrub that finds an uncorrectable
  word reports it in the cycle after its check. With VALID at 0, ECC_ADDR
  takes the SRAM and word and sets VALID. With VALID at 1, a report of another
  location sets OVERRUN. A repeated report of the captured word changes
  nothing. A rewrite skips a bad word and meets it again on every pass, so
  counting repeats as overruns would set OVERRUN a few hundred cycles after
  almost every capture.
- Two or more SRAMs reporting in one cycle give the lowest SRAM and OVERRUN.
- COUNTERS_CLEAR clears ECC_ADDR, which then takes the reports of the clear's
  own cycle, as the counters keep the increments of theirs.
- Reads through MEM_CMD and BIST report nothing. A core reset clears ECC_ADDR,
  and an AHB reset alone leaves it.

Implementation
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - change
   * - ``wight_pkg``
     - REG_ECC_ADDR = 0x058
   * - ``wight_ahb_slave``
     - 0x058 joins the register map, so an access to it reaches the core
       instead of answering ERROR
   * - ``wight_array``
     - each channel's registered SRAM address goes to the registers. It holds
       the word's address from the read until the report, because it changes
       only in the channel's idle state, on the edge that ends the reporting
       cycle.
   * - ``wight_core_regs``
     - 13 report flip-flops (the clear, found, several, lowest SRAM and its
       word), 12 ECC_ADDR flip-flops, and the read data for 0x058

The reports are registered with the clear of their own cycle before they act.
In the first layout the capture ran from the clear's decode, which starts at
the AHB slave's address register, through the priority select of the four
channels' addresses into ECC_ADDR in one cycle, and missed setup by 149 ps at
SS on sign-off's parasitics. With the register, one cycle carries the channels'
long wires and the other the clear and the compare. ECC_ADDR then changes on
the edge at which ECC_UNCORR counts the report, one edge after the interrupt
cause.

No port, clock, mode or constraint changes. The new paths are single-cycle
``clk_core`` paths and the clear's decode from the bridge's ``hclk`` registers,
which the existing 943 ps maximum delay of the bridge's qualified crossing
covers.

The layout stage
----------------

The stage starts from the derivative's signed-off ``build/top_w64/6_final.odb``
and writes to ``build/eco``.

#. Synthesis of the patched RTL with the derivative's define. This netlist is
   the ECO's ``files.synth``.
#. The patch (``cone_patch.py``). Both netlists are simulated over 65,536
   patterns, from the same values of every register, macro output and input,
   with the AHB and bridge addresses drawn mostly from the register map and a
   quarter of the patterns each at a chance of 1/2, 1/16, 15/16 and 1/32 for
   a one. Every register, clock gate enable, macro input and output whose
   values differ, and every new register, gets the new netlist's fan-in cone,
   down to the nets of the layout with the same values and the same inputs.
   Gates of the old cones that then drive nothing are removed. An earlier
   version matched on values alone and joined a 24-input OR of the pair alarms
   to a net that is 1 in almost every pattern, which the timing report showed.
#. The new flip-flops become scan flip-flops, as in the derivative's scan swap.
#. Each new cell starts at the mean place of the cells that it connects. A
   start net that the patch taps more than 20 um from its driver gets a
   buffer beside the driver for the new loads. Fill is cleared in a window of
   4 um by 1.2 um around each new cell, and the new cells are legalized with
   every start cell locked.
#. Each new flip-flop joins the nearest leaf of a flop tap's tree that has at
   most 24 sinks. The trees behind the strip's clock gates do not run in every
   cycle, and the gate taps arrive earlier. The leaf nets are dont_touch since
   the tree was built, so the flag is lifted for the moment of the connection.
   The scan enable is that of the nearest start flip-flop.
#. The new flip-flops join scan chain 4, which holds the core registers'
   counters, after the chain member nearest to them, in the derivative's snake
   order. The chain gains 25 flip-flops and keeps its ends.
#. The new cells are sized and buffered on placement parasitics, with the
   start cells dont_touch and locked, and legalized again.
#. The nets whose pins changed lose their wires and are routed again, with
   fill put back ahead of the detailed route. The stage stops if a start cell
   moved.
#. Sign-off extracts the patched layout (``-D stage=5_route``). Repair runs
   only on what that extraction misses, with the start cells held as before,
   and then fill and the final database.

Frozen figures and targets
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - kept
     - meaning
   * - ports
     - no port added, removed or changed
   * - pins, pin_order
     - pin shapes, edges and order
   * - outline
     - die and core
   * - placement
     - no start cell moved or removed, except the gates of the old cones that
       the patch replaces, listed one by one
   * - clock_tree
     - clock cells, places and sinks, except the 25 new flip-flops

``make check-eco-except`` holds the configuration's exceptions to the patch's
own report. The targets come from the patch's size (248 cells, 141 gates
removed, 780 nets with new pins) and are given with their reasons in the
configuration.
