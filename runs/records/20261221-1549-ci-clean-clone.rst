20261221-1549-ci-clean-clone
============================

The CI script on a clean clone after release 1.0: passes in 9 minutes.

:Run: ``.ci/run`` (``make tools-check``, then ``make ci``) on a clean clone of a15f0ec with an
   empty environment (no HOME), 15:49:46 to 15:58:55 UTC, 9 min 9 s, with nothing else running.
:Commit: a15f0ec.
:Results: The same checks as ``20261221-1412-ci-clean-clone``, each passing, and every bad input
   failing as it must; exit 0 (the run's log).
:Decided: Nothing; ``make ci`` stays the test command.
