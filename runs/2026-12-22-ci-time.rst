CI time with the derivative's function checks
=============================================

``.ci/run`` ran on a clean clone of commit 754b735, with ``build/`` linked to
an empty folder under /var/cache and HOME unset, as CI runs it. It now starts
four slots of four threads (``make -j 4 ci THREADS=4``): the function checks of
the tile, the released top and the derivative, and the tile's flow, the top's
early check, the model's self-test and the sequencer proof.

::

    ci: every check passed
    real    16m16.058s

The run shared the machine with two whole sign-off runs of the derivative
(eight threads between them), so it was slower than it would be alone. Release
1.0's CI took 12 min 22 s with three slots.

With the release 1.2 ECO's function checks and the tile's mask proof
---------------------------------------------------------------------

CI now also runs the ECO's lock, design, bench, mutant and coverage checks on
its patched copy (``ci-function-eco``, after ``make eco-sources``) and ``make
prove-tile-mask-mutant``. ``.ci/run`` ran on a clean clone of commit 0f10b4a,
``build/`` linked to an empty folder under /var/cache, in an environment
that held only PATH, with HOME empty, on an otherwise idle machine::

    ci: every check passed
    real    13m0.420s

The four function checks take the four slots, and the flow checks and the two
proofs follow in the first slot that frees.

With the release 1.3 spare configurations and the random starts
----------------------------------------------------------------

CI now also reads both spare configurations (``ci-spares``: lock and design),
runs the top's bench from 20 random register states with its self-test, and the
self-tests of the spare coverage check and of the scan check's spare rule.
``.ci/run`` ran on a clean clone of commit 0c93850, ``build/`` linked to an empty
folder under /var/cache, in an environment that held only PATH, with HOME empty::

    ci: every check passed
    exit 0 seconds 966

The machine also ran a ``--record`` sign-off of the strip with spares (eight
threads) and, from its tenth minute, the clean-clone ``make signoff-w64``, so the
16 min 6 s are longer than CI alone would take.

The same ``.ci/run`` on a clean clone of commit dba67ec, the head before the
release was named, in the same environment, while the clean-clone ``make
signoff-w64`` of that commit ran its tile and derivative layouts beside it::

    ci: every check passed
    rc=0 secs=878

14 min 38 s, again with the machine shared.

With the release 1.4 metal fix
------------------------------

CI now also runs the metal fix's bench, mutants and coverage
(``ci-function-mfix``) and the self-tests of its chain, wire and mask checks.
``.ci/run`` ran on a clean clone of commit 8b21486, the release's commit, with
``build/`` a folder of the clone under /var/cache, HOME empty, and PATH,
FLOW_HOME and PDK_ROOT the only variables::

    ci: every check passed
    EXIT 0 SECONDS 949

15 min 49 s, with the clean-clone ``make signoff-w64`` of the same commit
running its tile layout and sign-off beside it on eight threads.
