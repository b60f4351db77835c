20261222-2332-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of ``a672933`` under ``env -i`` with PATH and an empty
HOME, from 23:32:49 to 23:43:28 UTC (10 min 39 s). ``.ci/run`` gave ``CI_JOBS=6`` on the 15 cores.
Other sessions ran sign-off beside it, and the load average stood at about 20 near its end. The
commit after ``a672933`` adds this record and the documents' lines on it.

CI passed (exit 0). With ``make test`` and the placement's parts in two make processes, the flow
no longer waited for a job: the placement was saved at 23:33:36, 47 s in, where run
``20261222-2308-ci-clean-clone`` saved it 2 min 35 s in. The placed netlist was proved at 23:34:46,
its planted fault found at 23:36:28, and the early sign-off of both levels ended at 23:37:27.
``make test`` set the time again: its benches and proofs ended at 23:38:34, and the sign-off
function run that follows them took 4 min 52 s on the loaded machine, against 3 min 16 s in run
``20261222-2308-ci-clean-clone``. The placement is byte-equal to that run's (DEF SHA-256 starting
``7c04964f``): setup WNS +43.8 ps and TNS 0.0 ps at SS, hold WNS -5.0 ps before the tree, trial
global route overflow 0, cell area 9,184.8 um2 and a die of 43,766 um2.

.. code-block:: text

   eqcheck build/flow/place/place.v: exit 0: EQUIVALENT (exit 0): ...
   equiv-fault: the planted fault was found (exit 1): the check fails on a bad netlist
   ci: make test exit 0, placement parts exit 0

==========================  ==================  ==================
figure                      run 2308            this run
==========================  ==================  ==================
make processes              one                 two
placement saved             2 min 35 s in       47 s in
placement parts done        4 min 55 s in       4 min 38 s in
CI                          PASS, 7 min 31 s    PASS, 10 min 39 s
==========================  ==================  ==================

Not checked: nothing after placement is run by CI. The two runs met different loads, so their
totals do not compare the two forms of ``make ci``.
