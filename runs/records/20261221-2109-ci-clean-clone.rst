20261221-2109-ci-clean-clone
============================

``.ci/run`` on a clean clone, with an empty HOME, after the release's excerpts and documents.

:Run: ``sh .ci/run`` in a fresh clone of 796852c (``env -i`` with PATH and an empty HOME),
   21:09:17 to 21:19:23 UTC (10 min 6 s).
:Commit: 796852c.
:Results: PASS, exit 0: the same steps as run ``20261221-1910-ci-clean-clone`` (the documents, the
   bench and the function checks of level eis, the lock, design and bench checks of level
   eis_1250, the index check, the flow to placement with its checks and their bad inputs, the
   equivalence of the synthesised netlist, both levels' early sign-off).
:Decided: CI passes on the commit whose README and excerpts describe release 1.1.
