20261221-1910-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of the release 1.1 commit dfd152c, under ``env -i`` with PATH
and an empty HOME, from 19:10:01 to 19:23:23 UTC (13 min 22 s), beside the release run
``20261221-1909-release-1.1``.

CI passes on the release commit (PASS, exit 0). It covered the documents, the bench and sign-off's
lock, design, bench, coverage and mutants checks of level eis, the lock, design and bench checks of
level eis_1250, and the index check. The flow ran to placement with the placement checks of func
(888 ps), func_1250 (800 ps) and shift, the floorplan and scan targets, the bump map, the pin table
and every check's bad inputs, followed by the equivalence of the synthesised netlist. Sign-off's
early checks of both levels gave SIGNOFF PARTIAL with every early check passing (the log of the
run).

Not checked: nothing after placement was run, and the early sign-off is PARTIAL because it leaves
the later checks out.
