20261222-1556-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of main at 222a512, with release 1.3's records and documents,
under ``env -i`` with PATH and an empty HOME and THREADS at its default of 8, alone on the machine,
on 2026-12-22 from 15:56:39 to 16:17:18 UTC (20 min 39 s). The commit after 222a512 adds this record
and the README's line on it.

CI passes on main after release 1.3 (PASS, exit 0), with the steps of run
``20261222-1455-ci-clean-clone``. The placement is the same (setup WNS +43.8 ps at SS, hold WNS -5.0
ps before the tree, trial global route overflow 0), every bad input of the project's checks fails as
it must, and sign-off's early checks of both levels pass.

Not checked: nothing after placement was run, and the early sign-off is PARTIAL because it leaves
the later checks out.
