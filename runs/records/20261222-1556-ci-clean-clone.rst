20261222-1556-ci-clean-clone
============================

``.ci/run`` on a clean clone of main with release 1.3's records and documents, with an empty HOME,
alone on the machine.

:Run: ``sh .ci/run`` in a fresh clone of 222a512 (``env -i`` with PATH and an empty HOME,
   THREADS at its default of 8), 2026-12-22 15:56:39 to 16:17:18 UTC (20 min 39 s).
:Commit: 222a512 (the commit after it adds this record and the README's line on it).
:Results: PASS, exit 0: the steps of run ``20261222-1455-ci-clean-clone``, the same placement
   (setup WNS +43.8 ps at SS, hold WNS -5.0 ps before the tree, trial global route overflow 0),
   every bad input of the project's checks failing as it must, sign-off's early checks of both
   levels passing.
:Decided: CI passes on main after release 1.3.
