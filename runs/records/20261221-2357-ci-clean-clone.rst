20261221-2357-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of 6570e49, under ``env -i`` with PATH and an empty HOME,
from 2026-12-21 23:57:09 to 2026-12-22 00:10:55 UTC (13 min 46 s), after the check of the source
fetch's port rule joined ``make test``.

CI passes (PASS, exit 0) on the commit whose README and status describe this session's tests.
Besides the steps of run ``20261221-2339-ci-clean-clone`` it ran ``rfetch-req-rules``: the twelve
bench runs with the checker bound into ``eis_rfetch_req`` show no violation, and its bad case
reports one.

Not checked: nothing after placement was run, and the early sign-off is PARTIAL because it leaves
the later checks out.
