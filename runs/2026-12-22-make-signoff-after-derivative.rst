Make signoff of the released design after the derivative's flow changes
=======================================================================

Release 1.0.1 was signed off from commit ccd5e50. The derivative's work then
changed shared flow scripts in ways meant to leave the released build as it
was: a per-pin SRAM clock buffer where two SRAM pins share a leaf, the variant
settings of the top's steps, and the derivative's checks. To show that the
released design still builds to the same result, ``make signoff`` was run once
more as one command on a clean clone of e989308, the last commit of release 1.1,
with ``build/`` linked to an empty folder under /var/cache and an empty HOME.

::

    git clone ... && git checkout e989308
    ln -s /var/cache/wight-clean-build build
    HOME=$(mktemp -d) time make signoff

The command took 66 min 4 s on a machine that also ran the derivative's layout
and sign-off for part of that time. It ends with status 2 from the top's
utilization check, as the pending list expects.

Verdicts
--------

::

    SIGNOFF PASS wight_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.0687e+05 (at most 92500) [open: ...]
    SIGNOFF OPEN wight_array (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults
    FAIL top_utilization_pct 27.1 (52 within 2)

The lock check was not applicable in this clone, because the locked copies of the
specification's files were not beside it. In the working checkout it passes
for both levels (the release 1.1 records). Every other check ran.

Figures against release 1.0.1
-----------------------------

=====================================  =================  =================
figure                                 release 1.0.1      this run
=====================================  =================  =================
tile setup at SS                       +23.2 ps           +23.2 ps
tile hold at FF                        +8.6 ps            +8.6 ps
tile cells, synthesized                23,177             23,177
tile power, IR drop                    11.04 mW, 0.16%    11.04 mW, 0.16%
tile mutants, all / control            29 of 30 / 20      29 of 30 / 20
top setup at SS                        +91.8 ps           +91.8 ps
top hold at FF                         +5.1 ps            +5.1 ps
top cells, synthesized                 19,452             19,452
top power                              131.66 mW          131.66 mW
top mutants, all / control             29 of 30 / 20      29 of 30 / 20
flat setup at SS / hold at FF          +22.5 / +5.1 ps    +22.5 / +5.1 ps
clock skew / insertion / neighbours    74.1 / 596.7 /     74.1 / 596.7 /
                                       2.6 ps             2.6 ps
utilization, tile / top                56.5% / 27.1%      56.5% / 27.1%
SLVT share, all / tile / top           9.6 / 10.0 /       9.6 / 10.0 /
                                       6.2%               6.2%
clamped outputs                        196                196
scan chains that shift                 12 of 12           12 of 12
array off and cuts, unknown outputs    0                  0
=====================================  =================  =================

The record check passed on both levels (20 and 21 figures within 2% of
``runs/signoff.csv``). The survivors of the mutant draws are the two of release
1.0.1, the tile's ``dem_mask_q`` reset value and the sequencer's ``count[1]``.

What was not run
----------------

The hand-off views were not rebuilt from this clone.
