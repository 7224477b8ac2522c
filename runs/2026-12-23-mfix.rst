Metal-only fix of the strip: ECC_ADDR_CLEAR and ECC_OVERRUN
============================================================

Release 1.4 wires 16 spare cells of release 1.3's strip into ``u_core_regs``, with no cell
added, removed, moved or resized, for CMD bit 9 (ECC_ADDR_CLEAR) and interrupt cause 10
(ECC_OVERRUN). ``mfix/README.rst`` gives the plan: the spares used, the nets found by
query, the reset, clock and scan of the two new flip-flops, and the layers. This record
gives the runs that decided it, all on the working build from release 1.3's signed-off
strip (``build/strip_spares/6_final.odb``), with four threads for the layout and eight or
ten for sign-off.

The plan as run
---------------

The edit's report (``build/mfix/reports/fix_plan.txt``) of the final run names the nets that
the queries found, the spares used, and every net cut from a pin or joined to one::

    report clear: eco_cell96 (AND3x1_ASAP7_75t_R) pin B carries bridge_wdata[8]
    IRQ_STATUS write strobe: _10077_
    IRQ_ENABLE write strobe, inverted: _10532_
    read selects, inverted: IRQ_STATUS _08768_, IRQ_ENABLE _08801_
    read data bit 10: _23332_ A1, inverted value _08982_
    reset (low active) for spare_21_ao32_0: net2793, its driver 23.8 um away
    reset (high active) for spare_08_aoi21_0: net2803, its driver 24.2 um away
    clk_core leaves: 136
    spare_04_flop_0 clock: clknet_leaf_25_clk_flop_tap_1_24640, its buffer 1.1 um away
    spare_08_flop_0 clock: clknet_leaf_21_clk_flop_tap_2_24644, its buffer 2.2 um away
    scan: u_core_regs.irq_status\[9\]$_SDFF_PP0_ -> spare_04_flop_0 -> spare_08_flop_0 -> u_core_regs.irq_enable\[5\]$_SDFFE_PP0P_
    spares used: 16, spare_04_aoi21_0 spare_04_flop_0 spare_04_inv_0 spare_04_inv_1 spare_04_nand2_0 spare_05_ao32_0 spare_05_inv_0 spare_05_oai21_0 spare_08_aoi21_0 spare_08_flop_0 spare_08_inv_0 spare_08_nand2_0 spare_08_nor2_0 spare_08_oa211_0 spare_21_ao32_0 spare_21_buf_0
    constant low: spare_05_oai21_0/A2
    nets that lose a pin: 8, _00297_ _08983_ _20735_ eco_tap_net33 spare_04_tie_lo spare_05_tie_lo spare_08_tie_lo spare_21_tie_lo
    nets that gain a pin: 33, _00297_ _00639_ _00640_ _00641_ _08768_ _08801_ _08982_ _10077_ _10532_ _20735_ clknet_leaf_21_clk_flop_tap_2_24644 clknet_leaf_25_clk_flop_tap_1_24640 eco_net1 eco_net27 mfix_ecc_addr_clear_bits mfix_irq_enable_10 mfix_irq_enable_10_held mfix_irq_enable_10_inverted mfix_irq_enable_10_next mfix_irq_enable_10_read mfix_irq_level_next mfix_irq_status_10 mfix_irq_status_10_inverted mfix_irq_status_10_kept mfix_irq_status_10_next mfix_irq_status_10_next_local mfix_irq_status_select mfix_read_10 mfix_read_10_inverted mfix_wdata_10 net2596 net2793 net2803
    keeps its layers: _08768_ (M2-M7)
    keeps its layers: eco_net1 (M2-M7)
    keeps its layers: eco_net27 (M2-M7)
    timing-critical, on its own layers: mfix_irq_status_10_next (M4-M7)

Equivalence first
-----------------

The edit was written before any route, and sign-off's equivalence check ran on the edited
layout with ``--only equiv``: 6 of 6 items passed, against the synthesis of the patched
RTL, with the spare flip-flops under their own names. A random-pattern compare of all
endpoints (``eco/cone_patch.py --compare-only``) had agreed before it.

Route
-----

The router moves neighbouring wires on every layer to make way, and neither dont_touch nor
a layer range on the neighbours stopped it. The runs that led to the route of the plan:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - route
     - nets rerouted
     - result
   * - changed nets free, neighbours free
     - 146
     - M6 changed on 108 nets, M7 on 84
   * - changed nets on M2 to M5, neighbours free (with and without dont_touch)
     - 142 to 147
     - M6 on 40, M7 on 11: gained nets with upper wires were routed anew
   * - every other net held as special wires
     - 40
     - 3 to 10 end-of-line markers at the pins of the used cluster, whose M2 tracks held
       nets filled
   * - nets with wires above M5 held, the rest free on M2 to M5, changed nets on their own
       layers
     - 45 to 90
     - no marker; only changed nets reach M6 and M7
   * - the same with blockages on M7 over the fix's area
     - 90
     - 17,830 markers against held wires in the router's session, and the QN net's 0.26 um
       jog on M7 remained

The fourth route is the plan's. The router's session writes only the nets that it was free to
move, ``mfix/splice_def.py`` puts them into the edited DEF, and the final stage checks the
whole layout (``check_wiring`` 0 faults, ``detailed_route -check_only`` 0 violations) and
compares every net's wires with release 1.3's (``mfix/route_diff.py``).

Trial sign-off runs
-------------------

The first ``--only`` runs of sign-off on the routed layout failed in two places:

- ``frozen``: 17 except names matched no change. Only a flip-flop that joins the clock tree
  is a change of a kept item; a spare that takes functional nets in place of its tie net is
  a change of wires alone. The except list holds the two flip-flops.
- ``goals``: ``cells_added`` 3. The three TIEHI spares that the first edit used are written
  into the start netlist without connections, so sign-off takes them as new. The edit uses
  no TIEHI: an unneeded input repeats another input of its term.

The spare check on the remaining spares (``make check-spares-mfix``) then failed: the first
choice took the NAND2, AO32, AOI21, flip-flop and both inverters of sites 04 and 05, 13 um
apart, and left cells 35.6 to 43.6 um from the next spare of five kinds. With no two
neighbouring sites giving the same kind, every kind is again within 29.0 um (AO32).

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - choice
     - sign-off setup (SS)
     - sign-off hold (FF)
     - flat setup
   * - rise at 21, next value at 04, ``irq_level`` gate at 08
     - -29.7 ps
     - +5.3 ps
     - not run
   * - the same, two long nets on M4 to M7
     - -1.0 ps
     - +5.4 ps
     - not run
   * - the same, with site 21's buffer on the rise
     - +6.5 ps
     - +5.0 ps
     - -36.8 ps (array off, SS)
   * - next value with the rise at 21 and its buffer, ``irq_level`` gate at 05
     - +8.3 ps
     - +5.4 ps
     - +1.5 ps

The first three missed on the path from ``ecc_addr_word[7]`` through the overrun's next
value to ``irq_level``, over about 110 um of wire and three spare gates::

    eco_cell26/Y (NOR2x1)            1.1964   overrun's next value
    spare_21_ao32_0/Y (AO32x2)       1.3138   rise, 13.9 fF of wire to site 04
    spare_04_ao32_0/Y (AO32x2)       1.4259   irq_status[10] next, to site 08
    spare_08_ao32_0/Y (AO32x2)       1.4972   irq_level next
    irq_level/D                      1.4983   slack -0.9 ps

Flat timing then showed the old ``irq_level`` logic, which passes the new gate too, short in
the array-off mode, because the gate at site 08 lay 25 um from the flip-flop and 31 um from
the old gate. The final choice computes ``irq_status[10]``'s next value with the rise in one
AO32 beside the overrun's gate, drives the long net with the cluster's buffer on M4 to M7,
and puts the ``irq_level`` gate at site 05, between the old gate and the flip-flop::

    _34672_/Y (AO32x1)               1426.2   old irq_level next
    spare_05_ao32_0/Y (AO32x2)       1491.3   new irq_level next
    irq_level/D                      1491.5   slack +1.5 ps (flat, array off, SS)

The derivative's tightest path of release 1.3, +7.3 ps into ``report_word[0]``, is not the
worst path now; sign-off's worst setup is +8.3 ps.

Sign-off
--------

``signoff run signoff/wight_array_w64_mfix.toml -j 10 --record`` on the final layout::

    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS wight_array_w64-mfix: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3 strip
     - release 1.4 strip
   * - setup at SS, hold at FF
     - +7.3 ps, +5.3 ps
     - +8.3 ps, +5.4 ps
   * - cells added, removed, moved, resized
     - 396, 0, 0, (not a goal)
     - 0, 0, 0, 0
   * - nets rerouted (goal)
     - 168 (400)
     - 90 (103)
   * - frozen items
     - ports, pins, pin order, outline, placement, clock tree, logic
     - ports, pins, pin order, outline, placement, base layers, clock tree, M8, M9, V7,
       V8, V9
   * - synthesized cells (the reference netlist)
     - 19,558 (release 1.2's)
     - 19,152
   * - power, IR drop VDD, VDD_ARR, VSS
     - 148.0 mW, 1.84%, 0.99%, 1.37%
     - 148.0 mW, 1.84%, 0.99%, 1.37%
   * - clock skew, latency (sign-off's figures)
     - 56.7 ps, 595.9 ps
     - 55.8 ps, 597.3 ps
   * - mutants, control mutants, lines, branches
     - 96.7%, 100%, 98.3%, 96.3%
     - 96.7%, 100%, 98.3%, 96.4%

The release 1.3 column comes from the fresh clean build of release 1.3
(``runs/2026-12-23-make-signoff-w64-clean.rst``), whose report gives the skew, latency and
coverage figures.

The project's checks
--------------------

``make checks-mfix`` on the same build gave 159 judgements, none missed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - release 1.3 (clean build)
     - release 1.4
   * - flat setup, hold
     - +7.13 ps, +5.37 ps
     - +1.53 ps, +5.41 ps
   * - clk_core skew, insertion, neighbours
     - 56.6 ps, 596.8 ps
     - 55.8 ps, 597.0 ps, 3.5 ps
   * - utilization, tile and strip; SLVT
     - 57.1%, 51.3%; 9.8%
     - 57.1%, 51.3%; 9.8%
   * - clamps; array off and cuts
     - 196 of 196; 0 unknown
     - 0 unclamped; 0 unknown
   * - scan chains; lengths
     - 12 of 12; strip chain 9 1,700
     - 12 of 12; strip chain 9 1,702 (``make check-chains-mfix``)
   * - spare flip-flops off the chains
     - 289
     - 287
   * - BIST by half, RTL and netlist
     - every half
     - every half
   * - spares left, farthest cell from each kind
     - 429, 25.4 um
     - 413, 29.0 um (AO32)
   * - masks that change (``make masks-mfix-compare``)
     - base layers and metal of release 1.2
     - M1 to M7 and V1 to V6; M8, M9 and V7 to V9 held, base layers unchanged

The flat setup margin of +1.5 ps is the old ``irq_level`` path in the array-off mode, which
now passes the new gate at site 05.

Not run
-------

No scan shift or BIST simulation ran on the first choices of spares; they ran on the final
layout only. The clean clone's run is recorded in
``runs/2026-12-23-make-signoff-w64-mfix-clean.rst``.
