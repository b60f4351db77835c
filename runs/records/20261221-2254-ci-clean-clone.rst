20261221-2254-ci-clean-clone
============================

``.ci/run`` on a clean clone, with an empty HOME, after the unit benches of the mutants check's
survivors and the proofs of the estimator's RTL changes joined ``make test``.

:Run: ``sh .ci/run`` in a fresh clone of 1ec0a62 (``env -i`` with PATH and an empty HOME),
   22:54:07 to 23:05:52 UTC (11 min 45 s).
:Commit: 1ec0a62.
:Results: PASS, exit 0: the steps of run ``20261221-2109-ci-clean-clone``, and besides
   ``tools-check`` with yosys, ``survivors-check`` (four benches, each passing on ``rtl/`` and
   catching its survivor), ``survivors-proof`` (proved; its bad case fails) and ``rtl-proofs``
   (``proof-est-mul`` and ``proof-est`` proved from the committed release 1.0 copies; both bad
   cases fail).
:Decided: CI passes with the new tests.
