20261223-1846-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of ``c4c985d``, the commit of release 1.5, under ``env -i``
with PATH and an empty HOME, from 18:46:35 to 18:56:51 UTC (10 min 16 s), with ``CI_JOBS=6`` on
15 cores. The release run ``20261223-1846-release-1.5`` started beside it, and two sign-off runs
of the same layout were still running until about 18:57. CI passed (exit 0).

.. code-block:: text

   cut-frame-proof: proved, induction length 1 (build/proofs/cut_frame/fixed.log)
   gates-frame-proof: passes
   gates-regs-proof: passes
   gates-est-proof: passes
   proof-est: passes
   +test=geometry               BENCH PASS                               cpu 2.882 s
   equiv-fault: the planted fault was found (exit 1): the check fails on a bad netlist
   ci: make test exit 0, placement parts exit 0

The earlier clean clone of ``2dd4888`` (18:03, not recorded as a run of its own) failed in
sign-off's design check of level ``eis_1250``, "bench/runs: 13 runs (at most 12)", after the
chroma test had been added as a thirteenth run. Commit ``453b946`` folds that test into the
``geometry`` run.

Not checked: nothing after placement runs in CI, and the lock check reads N/A in a clean clone.
