20261222-0512-ci-clean-clone
============================

``.ci/run`` on a clean clone of main after release 1.2, with an empty HOME.

:Run: ``sh .ci/run`` in a fresh clone of 2452b88 (``env -i`` with PATH and an empty HOME,
   THREADS at its default of 8), 2026-12-22 05:12:01 to 05:28:05 UTC (16 min 4 s).
:Commit: 2452b88 (the commits after it change documents and records only).
:Results: PASS, exit 0: the steps of run ``20261222-0328-ci-clean-clone``; ``make gate-proofs``
   passes its 16 proofs.
:Decided: CI passes on the commit that records release 1.2.
