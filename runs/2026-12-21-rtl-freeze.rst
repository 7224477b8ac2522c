RTL freeze
==========

The RTL is frozen at the commit "Reset m_axis_tlast, so no control output is unknown
after reset". From here on an RTL change needs a reason from a report, a review or a
failing test, and the layouts of both levels were made from this RTL (the top's
synthesis of 12:34 and the tile's, whose RTL last changed with the number of contexts).

What the last runs asked of the RTL
-----------------------------------

============================================  ==============================================
finding                                       change
============================================  ==============================================
141 tile outputs with no clamp cell of their  each clamp is an instantiated kit AND gate that
own (``make check-clamps``)                   synthesis keeps
``m_axis_tlast`` unknown after reset          its register takes the reset
(``make sim-array-off``)
five testbench findings on the AHB slave,     fixed in the top, each run passing since
stream input, flush and load retry
============================================  ==============================================

Coverage
--------

Coverage now runs in CI with the mutants. On the frozen RTL with the twelve runs of
the testbench:

============  =================  ==================
level         lines              branches
============  =================  ==================
wight_array   97.7% (limit 90)   95.4% (limit 90)
wight_tile    97.1% (limit 90)   94.8% (limit 90)
============  =================  ==================

The top's figures come from ``signoff run signoff/wight_array.toml --only coverage``
and the tile's from ``--only mutants,coverage`` with the first eleven runs.

Mutants
-------

============  ===================  =====================
level         all (26 of 30)       control (14 of 20)
============  ===================  =====================
wight_array   29 of 30             20 of 20
wight_tile    19 of 30 (open)      16 of 20
============  ===================  =====================

The top's one survivor inverts bit 1 of the sequencer's counter, which changes the
count only inside aligned groups of four that every comparison agrees on, so no port
shows it. The tile's survivors stay in ``signoff/pending`` with their cause.
