20261222-2259-ci-parallel-test-first
====================================

We ran ``sh .ci/run`` in a fresh clone of ``4c83bc8``, the first commit with the parallel
``make ci``, under ``env -i`` with PATH and an empty HOME, from 22:59:48 to 23:07:49 UTC (8 min
1 s). The machine has 15 cores, so ``.ci/run`` gave ``CI_JOBS=6``. Other sessions ran beside it.

CI passed (exit 0) with every part of run ``20261222-2224-ci-parts``, the synthesized netlist's
proof replaced by the placed netlist's and its planted fault. ``make test`` was named first among
the parts, and make started its many short benches and proofs before the flow: synthesis ended only
at 23:02:08, two minutes in. The placed netlist was proved at 23:03:12 and its fault found at
23:04:15, and the early sign-off of both levels ended by 23:05:20. The sign-off function run of
``make test``, which waits for every other part of ``make test``, ran last and ended at 23:07:48.
The placement's parts were then named first. The placement's figures are those of run
``20261222-2224-ci-parts`` (setup WNS +43.8 ps, TNS 0.0 ps, hold WNS -5.0 ps, overflow 0, cell
area 9,184.8 um2, die 43,766 um2).

.. code-block:: text

   eqcheck build/flow/place/place.v: exit 0: EQUIVALENT (exit 0): ...
   equiv-fault: the planted fault was found (exit 1): the check fails on a bad netlist
   SIGNOFF PARTIAL eis (not signed off): 4 passed; not applicable: lock; ...

==========================  =======================  =========================
figure                      run 2224 (one by one)    this run (``CI_JOBS=6``)
==========================  =======================  =========================
CI                          PASS                     PASS
time                        23 min 46 s              8 min 1 s
==========================  =======================  =========================

Not checked: nothing after placement is run by CI.
