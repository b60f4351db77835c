20261222-1455-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of main at 5f2adfb, after release 1.3's commit, under ``env
-i`` with PATH and an empty HOME and THREADS at its default of 8, on 2026-12-22 from 14:55:15 to
15:18:21 UTC (23 min 6 s). Two sign-off runs of eight jobs of run
``20261222-1409-release-1.3-rebuild`` shared the machine. The commits after 9f91928 before 5f2adfb
change the excerpt step, records and a hold-buffer table.

CI passes on the commit that carries release 1.3 and the excerpt step (PASS, exit 0). Besides the
steps of run ``20261222-0512-ci-clean-clone`` it ran the checks of release 1.3 on their bad inputs
(``make checks-bad``): the revision netlist check fails 4 of 4 bad cases, the spare report 9 of 9
and the revision check 7 of 7, and the metal-only ECO's comparison gives its 10 cases as expected.
``make revision-netlist`` on the synthesised netlist is PASS.

Not checked: nothing after placement was run, and the early sign-off is PARTIAL because it leaves
the later checks out.
