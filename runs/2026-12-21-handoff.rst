Hand-off views of both levels
=============================

``make handoff THREADS=4`` built the hand-off views of both levels from the rebuilt
layouts and their whole sign-off runs (the record "Both levels rebuilt and signed off")
on commit 241596e, and read each one back. It took 1 min 44 s and ended with every
read-back figure within its limit, 48 in all. The integration notes list the views and
how each is made.

=======================  ==============================  ==============================
view                     ``wight_tile``                  ``wight_array``
=======================  ==============================  ==============================
GDS                      46.5 MB, one top cell           99.7 MB, one top cell, the
                                                         tile placed 8 times
netlist, supply netlist  3.6 MB, 6.4 MB                  3.0 MB, 13.2 MB
LEF                      supplies on M6                  supplies on M9
Liberty SS, TT, FF       218 setup and 218 hold paths    253 setup and 253 hold paths
                         each                            each
SPEF SS, TT, FF          sign-off's                      sign-off's
SDC                      func, scan_shift                func, array_off, scan_shift
UPF                      one domain                      PD_TOP and PD_ARRAY
=======================  ==============================  ==============================

From ``build/checks/handoff_*.txt``::

    handoff_tile_clock_to_output_ps_SS 263.7
    handoff_tile_clock_to_output_ps_TT 192.2
    handoff_tile_clock_to_output_ps_FF 150.5
    handoff_array_clock_to_output_ps_SS 98.5
    handoff_array_clock_to_output_ps_FF 53.4
    handoff_array_gds_unprefixed_cells 0
    handoff_array_gds_block_differences 0
    handoff_array_gds_block_instances 8
    handoff_array_upf_missing_elements 0
    handoff_array_supply_pin_misses 0

The earliest clock-to-output of each view falls from SS to TT to FF, so no view took
another corner's delays. ``make check-selftest`` then showed each of the four
read-backs failing on its bad input (12 passed, 0 failed, with the other checks' cases).

The top's final DEF has the nets VDD, VDD_ARR and VSS but no supply ports, so the
hand-off sessions add the three ports, with a pin on each M9 strap of their net,
before they write the abstract, the supply netlist and the Liberty views. The top's
flow itself was not changed.

Not checked
-----------

- The array's Liberty views rest on the SRAM's typical-only model and are estimates.
- The GDS was not compared with the netlists here; sign-off's LVS of each level did
  that on the GDS before the cells were renamed.
- The UPF was read by the layout tool's ``read_upf``. OpenROAD's own ``read_upf``
  stops at ``set_scope`` on both files.
- The views were not loaded into an SoC's flow, and a mirrored copy of the block was
  not built.
