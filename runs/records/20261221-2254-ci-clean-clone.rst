20261221-2254-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of 1ec0a62, under ``env -i`` with PATH and an empty HOME,
from 22:54:07 to 23:05:52 UTC (11 min 45 s). The unit benches of the mutants check's survivors and
the proofs of the estimator's RTL changes had just joined ``make test``.

CI passes with the new tests (PASS, exit 0). Besides the steps of run
``20261221-2109-ci-clean-clone`` it ran ``tools-check`` with yosys and ``survivors-check``, whose
four benches each pass on ``rtl/`` and catch their survivor. ``survivors-proof`` was proved and its
bad case fails. ``rtl-proofs`` proved ``proof-est-mul`` and ``proof-est`` from the committed release
1.0 copies, and both bad cases fail.

Not checked: nothing after placement was run, and the early sign-off is PARTIAL because it leaves
the later checks out.
