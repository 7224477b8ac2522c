Per-mode timing of the final databases
======================================

The tile is signed off in two modes (func and scan_shift) and the top in three (func,
array_off and scan_shift), each at SS, TT and FF with extracted parasitics and 5% OCV.
clk_core runs at 943 ps and hclk at 2.5 ns in the mission modes, and every clock at
10 ns in scan shift. The figures below are read from the whole sign-off runs of the final
layouts, and nothing was timed again for this record:

- ``wight_tile``: ``build/tile/signoff_full``, signoff 1.6d, verdict PASS;
- ``wight_array``: ``build/top/signoff_full``, signoff 1.6d, verdict OPEN (28 checks
  passed, ``slack`` among them, and the outline goal ``die_area_um2`` open).

Each run keeps ``timing/MODE/CORNER/sta.tsv`` with one ``slack`` row per timed endpoint
(register inputs, macro pins and output ports), its slack and its startpoint. WNS is the
smallest slack over those rows and agrees with the row ``worst`` and with ``report.json``.
TNS is the sum of the negative slacks over the same rows, and it is 0 everywhere
because no endpoint is negative.

Results
-------

Slacks are in ps. A path is written startpoint → endpoint.

.. list-table::
   :header-rows: 1
   :widths: 7 9 5 7 5 26 7 5 26

   * - level
     - mode
     - corner
     - setup WNS
     - TNS
     - worst setup path
     - hold WNS
     - TNS
     - worst hold path
   * - tile
     - func
     - SS
     - +23.2
     - 0
     - ``g_element[1].u_element.operand_a[3]$_SDFF_PP0_/QN`` →
       ``g_element[1].u_element.stage_product[24]$_SDFF_PP0_/D``
     - +22.8
     - 0
     - ``u_context_store.tile_record[9]$_DFF_P_/QN`` →
       ``u_context_store.g_context[0].tile_slice[8]$_DFF_P_/SI``
   * - tile
     - func
     - TT
     - +122.3
     - 0
     - ``rst_n`` → ``u_cfg_slave.write_data[25]$_SDFF_PP0_/D``
     - +17.0
     - 0
     - ``g_element[3].u_element.stage_product[0]$_SDFF_PP0_/QN`` →
       ``g_element[3].u_element.stage_alu[15]$_SDFF_PP0_/SI``
   * - tile
     - func
     - FF
     - +165.6
     - 0
     - ``rst_n`` → ``u_cfg_slave.write_data[24]$_SDFF_PP0_/D``
     - +8.6
     - 0
     - ``u_context_store.g_context[7].g_part[1].g_beat[0].slice[27]$_DFF_P_/QN`` →
       ``u_context_store.g_context[0].g_part[1].g_beat[0].slice[27]$_DFF_P_/SI``
   * - tile
     - scan_shift
     - SS
     - +8808.5
     - 0
     - as func at SS
     - +22.8
     - 0
     - as func at SS
   * - tile
     - scan_shift
     - TT
     - +8907.6
     - 0
     - as func at TT
     - +17.0
     - 0
     - as func at TT
   * - tile
     - scan_shift
     - FF
     - +8950.9
     - 0
     - as func at FF
     - +8.6
     - 0
     - as func at FF
   * - top
     - func
     - SS
     - +95.9 (estimate)
     - 0
     - ``u_core_regs.mem_data[71]$_SDFFE_PP0P_/QN`` →
       ``u_ctx_mem_0.u_macro/wd_in[126]``
     - +23.2
     - 0
     - ``u_return_stages.stage_q[139]$_DFF_P_/QN`` →
       ``u_tile_status.demote_req_q[38]$_SDFF_PP0_/SI``
   * - top
     - func
     - TT
     - +246.8
     - 0
     - ``scan_in[0]`` → ``u_tile_0_0/scan_in[0]``
     - +13.2
     - 0
     - as func at SS
   * - top
     - func
     - FF
     - +310.9
     - 0
     - ``scan_in[0]`` → ``u_tile_0_0/scan_in[0]``
     - +5.1
     - 0
     - ``u_stream_out.g_lane[0].u_fifo.g_entry[1].entry_q[5]$_DFF_P_/QN`` →
       ``u_stream_out.window_q[67]$_DFF_P_/SI``
   * - top
     - array_off
     - SS
     - +95.9 (estimate)
     - 0
     - as func at SS
     - +23.2
     - 0
     - as func at SS
   * - top
     - array_off
     - TT
     - +287.0
     - 0
     - ``u_stream_out.m_axis_tvalid$_SDFFE_PP0P_/QN`` → ``m_axis_tvalid``
     - +13.2
     - 0
     - as func at SS
   * - top
     - array_off
     - FF
     - +341.1
     - 0
     - ``u_stream_out.m_axis_tvalid$_SDFFE_PP0P_/QN`` → ``m_axis_tvalid``
     - +5.1
     - 0
     - as func at FF
   * - top
     - scan_shift
     - SS
     - +5131.6
     - 0
     - ``ahb_hsize[1]`` → ``u_ahb_slave.state[2]$_DFFE_PP_/D``
     - +23.2
     - 0
     - as func at SS
   * - top
     - scan_shift
     - TT
     - +5326.8
     - 0
     - as scan_shift at SS
     - +13.2
     - 0
     - as func at SS
   * - top
     - scan_shift
     - FF
     - +5435.1
     - 0
     - as scan_shift at SS
     - +5.1
     - 0
     - as func at FF

The tile times 7,234 endpoints in each mode and corner (7,144 register inputs and 90
output ports). The top times 12,644 setup and 11,987 hold endpoints in func, 11,393 and
10,936 in array_off, and 12,664 and 11,995 in scan_shift. Every mode closes at every
corner on both levels. Hold is tightest at FF on both, with 8.6 ps in the tile and 5.1 ps
in the top, and setup at SS, with 23.2 ps in the tile's multiplier stage.

The top's worst setup at SS ends on an SRAM data pin. Sign-off notes that paths touching
``fakeram_256x128`` are estimates, since the SRAM has typical timing views only, so the
95.9 ps is an estimate. The top is also timed through the tile's Liberty views, not flat,
so its rows leave out the paths inside the tiles, and the flat run below covers those.

Excerpts
--------

The tile's worst setup path (``timing/func/SS/setup.rpt``)::

    Startpoint: g_element[1].u_element.operand_a[3]$_SDFF_PP0_
    Endpoint: g_element[1].u_element.stage_product[24]$_SDFF_PP0_
                                            1.0464   data arrival time
                                 -0.0283    1.0917   clock uncertainty
                                  0.0111    1.1028   clock reconvergence pessimism
                                 -0.0333    1.0695   library setup time
                                            0.0232   slack (MET)

The tile's worst hold path (``timing/func/FF/hold.rpt``)::

    Startpoint: u_context_store.g_context[7].g_part[1].g_beat[0].slice[27]$_DFF_P_
    Endpoint: u_context_store.g_context[0].g_part[1].g_beat[0].slice[27]$_DFF_P_
                                            0.1435   data arrival time
                                  0.0100    0.1389   clock uncertainty
                                  0.0055    0.1349   library hold time
                                            0.0086   slack (MET)

The top's worst setup path, the first of group clk_core in ``timing/func/SS/setup.rpt``
(the report lists its path groups in turn, and the group ``path delay`` comes first with
137.8 ps)::

    Startpoint: u_core_regs.mem_data[71]$_SDFFE_PP0P_
    Endpoint: u_ctx_mem_0.u_macro
    Path Group: clk_core
        0.0271    0.0004    1.4060 v u_ctx_mem_0.u_macro/wd_in[126] (fakeram_256x128)
                                 -0.0283    1.5007   clock uncertainty
                                  0.0512    1.5519   clock reconvergence pessimism
                                 -0.0500    1.5019   library setup time
                                            0.0959   slack (MET)

The top's worst hold path (``timing/func/FF/hold.rpt``)::

    Startpoint: u_stream_out.g_lane[0].u_fifo.g_entry[1].entry_q[5]$_DFF_P_
    Endpoint: u_stream_out.window_q[67]$_DFF_P_
                                            0.3795   data arrival time
                                  0.0100    0.4018   clock uncertainty
                                 -0.0334    0.3684   clock reconvergence pessimism
                                  0.0060    0.3744   library hold time
                                            0.0051   slack (MET)

Flat timing across the hierarchy
--------------------------------

``make check-flat-timing`` times the top's final netlist with the tile's netlist under
each of the eight instances, the top's parasitics and the tile's under each instance, in
each mode at SS and FF. It was run on the netlists and parasitics of the two sign-off runs
above, with ``THREADS=4`` and with ``CHECKS`` and ``LIBERTY`` set to a scratch folder
under ``build/``. It passed, and every net with a load was annotated in each session. A
link is a path that ends in a tile input driven by another tile.

==========  ======  ========  ==========  ======  =========
mode        corner  setup     link setup  hold    link hold
==========  ======  ========  ==========  ======  =========
func        SS      +22.49    +454.35     +22.86  +202.2
func        FF      +274.17   +694.9      +1.18   +82.58
array_off   SS      +72.82                +23.28
array_off   FF      +322.53               +5.09
scan_shift  SS      +5131.59  +9239.65    +22.86  +202.2
scan_shift  FF      +5435.12  +9480.2     +1.18   +82.58
==========  ======  ========  ==========  ======  =========

The worst flat figures are ``flat_setup_slack_ps 22.49`` and ``flat_hold_slack_ps
1.18``. The setup path is the tile's own multiplier path of the table above, in
``u_tile_0_0`` and alike in the other seven. With the array off the tiles' clock is
stopped, so no link is timed in that mode. TT is not part of the flat check.

The flat hold at FF is 8.2 ps below sign-off's on the path that sets it::

    Startpoint: scan_in[5] (input port clocked by clk_core)
    Endpoint: g_channel[3].u_channel.word[9]$_DFF_P_
     334.9  334.9   clock network delay (propagated)
       0.0  334.9 v input external delay
            412.7   data arrival time
     394.5  394.5   clock network delay (propagated)
      10.0  404.5   clock uncertainty
       7.1  411.5   library hold time
              1.2   slack (MET)

Sign-off timed the same path at 9.4 ps (its ``sta.tsv`` for func at FF). The SDC counts
the input delay from the clock arrival at ``g_channel[3].u_channel.word[48]``, which the
flat session puts 59.6 ps ahead of the capturing register. Likewise the flat array_off
figure at SS (72.8 ps, ``u_tile_status.set_lost_q[0]`` → ``u_flow_ctrl.outstanding[23]/D``)
is below sign-off's 133.2 ps on that path, with the launch clock at 682.0 ps against the
capture at 560.5 ps. Both paths lie wholly in the top, and we have not traced where the
flat session's clock arrivals part from sign-off's. Both still pass.

Not checked
-----------

The SRAM's timing rests on its typical views, so every path that touches it is an
estimate. The flat check runs at SS and FF only. The sign-off reports were read as they
stand, and no timing was run again.
