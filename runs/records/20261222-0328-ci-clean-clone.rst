20261222-0328-ci-clean-clone
============================

``.ci/run`` on a clean clone of release 1.2's candidate, with an empty HOME, while the release run
used eight threads beside it.

:Run: ``sh .ci/run`` in a fresh clone of cc94075 (``env -i`` with PATH, an empty HOME and
   ``THREADS=4``), 2026-12-22 03:28:46 to 03:47:15 UTC (18 min 29 s).
:Commit: cc94075.
:Results: PASS, exit 0: ``make test`` (the documents, the bench's twelve runs, the index check
   with the gate wrapper beside its locked file list, sign-off's function checks of both levels,
   the six survivors' unit benches and the survivor's proof, the release 1.1 proofs, the sixteen
   proofs of the clock gates, the interpolator's comparison and the port-rule check), the flow to
   placement with its checks and their bad inputs, the equivalence of the synthesised netlist and
   sign-off's early checks of both levels. An earlier clone of ca5da3b stopped at the index
   bench (the gate wrapper missing beside the locked file list), fixed by the Makefile rule of 6b404df.
:Decided: CI passes with release 1.2's RTL, proofs and flow.
