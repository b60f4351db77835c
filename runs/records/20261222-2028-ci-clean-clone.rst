20261222-2028-ci-clean-clone
============================

``.ci/run`` ran on a clean clone of ``be72060`` (release 1.3.1's records on top of ``00dbebe``)
with an empty HOME, alone on the machine, from 20:28:26 to 20:50:11 UTC (21 min 45 s). It was run
again after run ``20261222-1803-ci-clean-clone`` had failed on two exception reasons.

Every step passed: ``make test`` (106 documents parse, the bench and sign-off's lock, design,
bench, coverage and mutants checks, the unit benches and proofs), the flow to placement with its
checks and their bad inputs, equivalence of the synthesized netlist, the revision check, and
sign-off's early runs of both levels. The exceptions check that had failed now passes.

.. code-block:: text

   SIGNOFF PARTIAL eis (not signed off): 4 passed; not applicable: lock; ...
   SIGNOFF PARTIAL eis_1250 (not signed off): 4 passed; not applicable: lock; ...

==========================  =========================  ======================
figure                      run 1803 (``690f981``)     this run (``be72060``)
==========================  =========================  ======================
CI                          FAIL (early exceptions)    PASS
time                        19 min 32 s to the fault   21 min 45 s
==========================  =========================  ======================

Not checked: nothing after placement is run by CI. The time is above the 20-minute aim.
