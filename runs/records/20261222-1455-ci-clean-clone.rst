20261222-1455-ci-clean-clone
============================

``.ci/run`` on a clean clone of main after release 1.3's commit, with an empty HOME, beside the
sign-off runs of run ``20261222-1409-release-1.3-rebuild``.

:Run: ``sh .ci/run`` in a fresh clone of 5f2adfb (``env -i`` with PATH and an empty HOME,
   THREADS at its default of 8), 2026-12-22 14:55:15 to 15:18:21 UTC (23 min 6 s, while two
   sign-off runs of eight jobs shared the machine).
:Commit: 5f2adfb (the commits after 9f91928 before it change the excerpt step, records and a
   hold-buffer table).
:Results: PASS, exit 0: the steps of run ``20261222-0512-ci-clean-clone``, with the checks of
   release 1.3 on their bad inputs (``make checks-bad``: the revision netlist check 4 of 4 bad
   cases, the spare report 9 of 9, the revision check 7 of 7, the metal-only ECO's comparison 10
   cases as expected) and ``make revision-netlist`` on the synthesised netlist (PASS).
:Decided: CI passes on the commit that carries release 1.3 and the excerpt step.
