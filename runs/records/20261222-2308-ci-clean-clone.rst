20261222-2308-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of ``3eb85ec`` under ``env -i`` with PATH and an empty
HOME, from 23:08:59 to 23:16:30 UTC (7 min 31 s). The machine has 15 cores, so ``.ci/run`` gave
``CI_JOBS=6``, and ``THREADS`` kept its default of 8. Other sessions ran beside it. The commit
after ``3eb85ec`` adds this record and the documents' lines on it.

CI passed (exit 0). The placement's parts were named first, so synthesis started at once, and
the placement was saved at 23:11:34. The placed netlist was proved at 23:12:22, its planted fault
found at 23:13:16, and the early sign-off of both levels ended at 23:13:54. ``make test`` set the
time: its last benches and proofs ended at 23:13:13, and the sign-off function run that waits for
them ended at 23:16:29. The placement is that of run ``20261222-2028-ci-clean-clone`` (setup WNS
+43.8 ps and TNS 0.0 ps at SS, hold WNS -5.0 ps before the tree, trial global route overflow 0,
cell area 9,184.8 um2), and the targets check gives a die of 263.142 x 166.320 um (43,766 um2).

.. code-block:: text

   eqcheck build/flow/place/place.v: exit 0: EQUIVALENT (exit 0): ...
   equiv-fault: the planted fault was found (exit 1): the check fails on a bad netlist
   SIGNOFF PARTIAL eis (not signed off): 4 passed; not applicable: lock; ...

==========================  ==========================  ==========================
figure                      run 2028 (one after other)  this run (``CI_JOBS=6``)
==========================  ==========================  ==========================
CI                          PASS                        PASS
time                        21 min 45 s                 7 min 31 s
netlist proved              synthesized                 placed, and its fault
==========================  ==========================  ==========================

Not checked: nothing after placement is run by CI, and the time was taken beside other sessions'
runs.
