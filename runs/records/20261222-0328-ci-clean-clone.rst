20261222-0328-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of release 1.2's candidate cc94075, under ``env -i`` with
PATH, an empty HOME and ``THREADS=4``, on 2026-12-22 from 03:28:46 to 03:47:15 UTC (18 min 29 s),
while the release run used eight threads beside it.

An earlier clone of ca5da3b stopped at the index bench, because the gate wrapper was missing beside
the locked file list. The Makefile rule of 6b404df fixed that.

CI passes with release 1.2's RTL, proofs and flow (PASS, exit 0). ``make test`` covered the
documents, the bench's twelve runs, the index check with the gate wrapper beside its locked file
list, sign-off's function checks of both levels, the six survivors' unit benches and the survivor's
proof, the release 1.1 proofs, the sixteen proofs of the clock gates, the interpolator's comparison
and the port-rule check. The flow ran to placement with its checks and their bad inputs, followed by
the equivalence of the synthesised netlist and sign-off's early checks of both levels.

Not checked: nothing after placement was run, and the early sign-off is PARTIAL because it leaves
the later checks out.
