Both levels rebuilt and signed off
==================================

Both levels were rebuilt from the committed files into an empty ``build/`` and put
through their whole sign-off runs and the project's checks. The tile passes. The top is
open on its outline goal alone, and the project's checks pass but for the top's
utilization, which has the same cause.

What was run
------------

The steps are those of ``make signoff``, run one by one so that each sign-off run could
take ``--record``. The design inputs are those of commit cb7847b, and the top's
sign-off configuration that of commit 6895d53 (see below).

===========================================================================  ===========
command                                                                      wall time
===========================================================================  ===========
``make gds-tile views-tile THREADS=8``                                       5 min 10 s
``signoff run signoff/wight_tile.toml --record -j 8 --out build/tile/...``   19 min 49 s
``make gds-top`` (four threads)                                              10 min 15 s
``signoff run signoff/wight_array.toml --record -j 8 --out build/top/...``   52 min 12 s
``make -k checks`` (four threads)                                            about 6 min
===========================================================================  ===========

The top's flow ran beside the tile's sign-off, and the checks beside a CI run. The tile
and the top came out with the same figures as the layouts of the day before, to the last
digit of the flow's reports (tile setup +14.7 ps; top setup +87.4 ps, hold +4.0 ps,
neighbouring tile pins 2.5 ps).

Verdicts::

    SIGNOFF PASS wight_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.0687e+05 (at most 92500) [open: 106,872 um2 against 92,500: ...]
    SIGNOFF OPEN wight_array (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``levels`` check passed on the tile's run, and its ``ir`` check judged VDD_ARR
at the 112 bump points over the tiles, with each tile drawing the 11.04 mW of its own
run.

The top's configuration named no power window in its first whole run, so the strip's
power was averaged over the whole workload run, start-up included, where the tile's was
taken over the steady window. The top's ``[power]`` now takes the same window, and a
second whole run of the same layout (52 min 12 s, beside other work) replaced the first.
It gave the same verdict and the same figures but power and IR: 131.60 mW against
129.16 mW, VDD 1.22% against 1.12% and VSS 1.18% against 1.08%. The figures below are
the second run's.

Figures
-------

=====================================  ====================  ============================
figure                                 ``wight_tile``        ``wight_array``
=====================================  ====================  ============================
setup, worst mode, SS                  +23.2 ps              +95.9 ps
hold, worst mode, FF                   +8.6 ps               +5.1 ps
timed endpoints                        14,468                34,976
synthesized cells                      23,177                19,452
placed cells                           26,494                24,149
cell area                              3,959.5 um2           3,754.1 um2
die area (goal)                        7,372 um2 (7,600)     106,872 um2 (92,500), missed
power at the workload                  11.04 mW              131.60 mW
static IR drop                         0.16% (0.4%)          VDD 1.22%, VDD_ARR 1.10%,
                                                             VSS 1.18% (2.0%)
router violations, DRC                 0, 0                  0, 0
mutants caught (control)               28 of 30 (20 of 20)   29 of 30 (20 of 20)
line and branch coverage               98.1%, 97.2%          97.8%, 95.7%
=====================================  ====================  ============================

The project's checks (``build/checks``), each against its limit:

=================================  ===========================================  ======
check                              figures                                      result
=================================  ===========================================  ======
``check-flat-timing``              setup +22.5 ps (SS), hold +1.2 ps (FF);      pass
                                   links +454.4 and +82.6 ps
``check-clock``                    window 75.3 ps, insertion 596.9 ps,          pass
                                   neighbours 2.2 ps
``check-utilization``              tile 56.5%, top 27.0%, channels 10.0 um      fail
``check-slvt``                     9.6% (tile 10.0%, top 6.2%)                  pass
``check-clamps``                   196 of 196, none unclamped, 2.4 um at most   pass
``sim-array-off``                  0 outputs, 0 registers, 0 control unknown    pass
``sim-scan``                       12 of 12 chains                              pass
``sim-bist``                       four runs, fail bits 0x0, 0x4, 0x0, 0x2      pass
=================================  ===========================================  ======

Release runs
------------

Each level then had a release run with the files of commit 6895d53 (the tile's are
unchanged since cb7847b), which applies the release bars and
compares the figures with ``runs/signoff.csv`` (``signoff run signoff/NAME.toml --release
-j 6 --out build/LEVEL/signoff_release``, 34 min 41 s for the tile and 59 min 51 s for
the top, beside other work)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS wight_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL wight_array (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

A release allows no open item, so the top's outline goal fails it.

Open items
----------

``signoff/pending`` holds two rows, both from the upright SRAMs: the top's outline goal
and the project's top utilization figure. The three attempts to turn the SRAMs are in
the records "Top: turned SRAM trial" and "Top: escapes for the turned SRAM's pins".

Not checked
-----------

- ``make signoff`` was not run as one command. Its steps were run with the same
  settings, and the sign-off runs added ``--record``.
- DRC ran on the windows that the command draws: 36 of the tile's 81 and 219 of the
  top's 1,092.
- The equivalence check of the final netlist against the RTL is not a full proof at
  either level: 174 of 10,637 compare points in the tile and 560 of 17,300 in the top
  rest on 20,000 random cycles.
- Paths that touch the SRAMs, and the top's power and IR drop, rest on the SRAMs'
  typical-only model and their stated power, so they are estimates.
- Flat hold at FF is +1.2 ps, from the input ``scan_in[5]`` to a flip-flop of the
  strip's context channel (``g_channel[3].u_channel.word[9]``), where sign-off's worst
  hold at the top is +5.1 ps. We did not compare the two timings of that path.
