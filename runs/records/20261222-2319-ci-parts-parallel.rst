20261222-2319-ci-parts-parallel
===============================

We timed the parts of the parallel ``make ci`` of ``3eb85ec`` in a fresh clone, under ``env -i``
with PATH, an empty HOME and the variables that ``.ci/run`` exports, from 23:19:53 UTC. The run
was ``make ci CI_JOBS=6`` with make's SHELL set to a wrapper outside the repository that wrote the
start and end of every recipe line. Other sessions ran beside it.

CI passed in 534 s, against 451 s for the same commit without the wrapper (run
``20261222-2308-ci-clean-clone``). The times below count from the start of ``make ci``. The
placement's parts were named first, yet synthesis started only at 94 s: make had started the first
short parts of ``make test`` while the synthesis stamp ran, and gave the flow a job only when one
of them ended, and each later stage of the flow waited again. ``make test`` set the time, with
``rfetch-req-rules`` ending at 259 s and the sign-off function run after it. make test and the
placement's parts were then split into two make processes, and the longest parts of ``make test``
named first. The placement gave the figures of run ``20261222-2224-ci-parts`` (setup WNS +43.8 ps,
TNS 0.0 ps, hold WNS -5.0 ps, overflow 0, cell area 9,184.8 um2, die 43,766 um2).

.. code-block:: text

   eqcheck build/flow/place/place.v: exit 0: EQUIVALENT (exit 0): ...
   eqcheck build/flow/place/place.v: exit 1: NOT-EQUIVALENT (exit 1) (build/equiv/fault/run.log)
   SIGNOFF PARTIAL eis (not signed off): 4 passed; not applicable: lock; ...

============================  =====  =====  ==========
part                          start  end    time
============================  =====  =====  ==========
docs-check                    1 s    38 s   37 s
test-1250                     1 s    32 s   31 s
survivors-check               1 s    129 s  128 s
rtl-proofs (estimator)        3 s    147 s  144 s
gate-proofs (16)              17 s   93 s   76 s
rsmp-interp-compare           73 s   139 s  66 s
rfetch-req-rules              74 s   259 s  185 s
bench build and runs          98 s   215 s  117 s
synthesis                     94 s   109 s  15 s
floorplan to placement        137 s  166 s  29 s
placement checks, checks-bad  166 s  180 s  14 s
equiv-place                   176 s  215 s  40 s
equiv-fault                   180 s  288 s  108 s
ci-early (both levels)        166 s  384 s  218 s
sign-off function (eis)       259 s  534 s  275 s
make ci                       0 s    534 s  8 min 54 s
============================  =====  =====  ==========

Not checked: the wrapper adds a little to every recipe line, and the times were taken beside other
sessions' runs.
