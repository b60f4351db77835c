20261221-1549-ci-clean-clone
============================

``.ci/run`` (``make tools-check``, then ``make ci``) ran on a clean clone of a15f0ec with an empty
environment (no HOME), 15:49:46 to 15:58:55 UTC, after release 1.0. It took 9 min 9 s with nothing
else running.

It ran the same checks as ``20261221-1412-ci-clean-clone``. Each passed, every bad input failed as
it must, and the run exited 0 (the run's log). Nothing changed, and ``make ci`` stays the test
command.

Not checked: CI stops at placement, so routing, the hand-off layout and the whole sign-off were
not run.
