20261221-2339-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of f188afa, under ``env -i`` with PATH and an empty HOME,
from 23:39:00 to 23:51:07 UTC (12 min 7 s). The proofs of the fetch units and the interpolator's
random comparison had just joined ``make test``.

CI passes with the proofs of all the units that closed (PASS, exit 0). Besides the steps of run
``20261221-2254-ci-clean-clone``, ``rtl-proofs`` now also proves ``wfetch-proof``,
``rfetch-req-proof`` and ``rfetch-wr-proof``, each bad case failing, and ``rsmp-interp-compare``
passes over 20,000,000 cycles with its bad case caught.

Not checked: nothing after placement was run, and the early sign-off is PARTIAL because it leaves
the later checks out.
