20261221-2109-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of 796852c, the commit whose README and excerpts describe
release 1.1, under ``env -i`` with PATH and an empty HOME, from 21:09:17 to 21:19:23 UTC (10 min 6
s).

CI passes (PASS, exit 0) with the same steps as run ``20261221-1910-ci-clean-clone``: the documents,
the bench and the function checks of level eis, the lock, design and bench checks of level eis_1250,
the index check, the flow to placement with its checks and their bad inputs, the equivalence of the
synthesised netlist and both levels' early sign-off.

Not checked: nothing after placement was run, and the early sign-off is PARTIAL because it leaves
the later checks out.
