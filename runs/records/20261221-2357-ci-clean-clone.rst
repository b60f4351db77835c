20261221-2357-ci-clean-clone
============================

``.ci/run`` on a clean clone, with an empty HOME, after the check of the source fetch's port
rule joined ``make test``.

:Run: ``sh .ci/run`` in a fresh clone of 6570e49 (``env -i`` with PATH and an empty HOME),
   2026-12-21 23:57:09 to 2026-12-22 00:10:55 UTC (13 min 46 s).
:Commit: 6570e49.
:Results: PASS, exit 0: the steps of run ``20261221-2339-ci-clean-clone`` and
   ``rfetch-req-rules`` (the twelve bench runs with the checker bound into ``eis_rfetch_req``,
   no violation; its bad case reports one).
:Decided: CI passes on the commit whose README and status describe this session's tests.
