20261221-1849-ci-clean-clone
============================

``.ci/run`` on a clean clone, with an empty HOME, after the grade's RTL changes.

:Run: ``sh .ci/run`` in a fresh clone of 240cf14 (``env -i`` with PATH and an empty HOME),
   18:49:47 to 18:58:25 UTC.
:Commit: 240cf14.
:Results: FAIL, exit 2: the documents, the bench, sign-off's lock, design, bench, coverage and
   mutants checks, the grade's lock, design and bench checks, the index check and the placement
   checks of the three modes passed; ``make targets-check`` failed: ``starting utilisation
   52.59%, not within 0.5 points of 52% (specification, section 9.1)``, the grade's netlist in
   the outline frozen with the RTL of release 1.0 (commit 0834314).
:Decided: The outline is sized from the netlist again (commit 322bc50): the die changes, and the
   bump map and the pin table are written anew from it.
