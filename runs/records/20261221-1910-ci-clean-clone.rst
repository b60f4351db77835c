20261221-1910-ci-clean-clone
============================

``.ci/run`` on a clean clone, with an empty HOME, of the release 1.1 commit.

:Run: ``sh .ci/run`` in a fresh clone of dfd152c (``env -i`` with PATH and an empty HOME),
   19:10:01 to 19:23:23 UTC (13 min 22 s), beside the release run ``20261221-1909-release-1.1``.
:Commit: dfd152c.
:Results: PASS, exit 0: the documents; the bench and sign-off's lock, design, bench, coverage and
   mutants checks of level eis; the lock, design and bench checks of level eis_1250; the index
   check; the flow to placement with the placement checks of func (888 ps), func_1250 (800 ps)
   and shift, the floorplan and scan targets, the bump map, the pin table and every check's bad
   inputs; the equivalence of the synthesised netlist; sign-off's early checks of both levels,
   SIGNOFF PARTIAL with every early check passing (the log of the run).
:Decided: CI passes on the release commit.
