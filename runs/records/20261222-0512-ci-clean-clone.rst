20261222-0512-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of main after release 1.2, commit 2452b88, under ``env -i``
with PATH and an empty HOME and THREADS at its default of 8, on 2026-12-22 from 05:12:01 to 05:28:05
UTC (16 min 4 s). The commits after 2452b88 change documents and records only.

CI passes on the commit that records release 1.2 (PASS, exit 0), with the steps of run
``20261222-0328-ci-clean-clone``. ``make gate-proofs`` passes its 16 proofs.

Not checked: nothing after placement was run, and the early sign-off is PARTIAL because it leaves
the later checks out.
