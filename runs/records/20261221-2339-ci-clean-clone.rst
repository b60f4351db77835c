20261221-2339-ci-clean-clone
============================

``.ci/run`` on a clean clone, with an empty HOME, after the proofs of the fetch units and the
interpolator's random comparison joined ``make test``.

:Run: ``sh .ci/run`` in a fresh clone of f188afa (``env -i`` with PATH and an empty HOME),
   23:39:00 to 23:51:07 UTC (12 min 7 s).
:Commit: f188afa.
:Results: PASS, exit 0: the steps of run ``20261221-2254-ci-clean-clone``, with ``rtl-proofs``
   now also proving ``wfetch-proof``, ``rfetch-req-proof`` and ``rfetch-wr-proof`` (each bad
   case failing) and ``rsmp-interp-compare`` passing (20,000,000 cycles; its bad case caught).
:Decided: CI passes with the proofs of all the units that closed.
