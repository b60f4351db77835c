20261223-0043-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of ``e061a98``, the code of release 1.4, under ``env -i``
with PATH and an empty HOME, from 00:43:41 to 00:50:26 UTC (6 min 45 s). The machine has 15
cores, so ``.ci/run`` gave ``CI_JOBS=6``. The release run ``20261223-0035-release-1.4`` was
running its flow and view checks beside it.

CI passed (exit 0) with the ECO's checks in it. They ran beside ``make test`` and did not lengthen
it: the sign-off function run of level ``eis`` ended last, as in run
``20261222-2308-ci-clean-clone``. A run of the same CI on ``12d71f7``, before the variable fix of
``e061a98``, which touches none of CI's parts, passed in 7 min 39 s (00:32:19 to 00:39:58).

.. code-block:: text

   eqcheck build/flow/place/place.v: exit 0: EQUIVALENT (exit 0): ...
   equiv-fault: the planted fault was found (exit 1): the check fails on a bad netlist
   eco-stall-check: before: BENCH FAIL estimate 4 (ISP frame 7) differs from the model: ...
   eco-stall-check: after: BENCH PASS
   eco-proof: proved, induction length 1 (build/eco/proof/fixed.log)
   signoff run eco/eis.toml --only lock,design,bench -j 2 --out build/signoff-eco-function-eis
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 35 s
   ci: make test exit 0, placement parts exit 0

==========================  ===========================  ===========================
figure                      run ``20261222-2308``        this run
==========================  ===========================  ===========================
CI                          PASS                         PASS
time                        7 min 31 s                   6 min 45 s
ECO's checks                none                         stall run, proof, ECO bench
==========================  ===========================  ===========================

Not checked: a clean clone has no ``../shared/lock``, so sign-off's lock check reads N/A in CI and
runs only in the release run. Nothing after placement, and no part of the metal-only fix, runs
in CI.
