20261221-1412-ci-clean-clone
============================

``.ci/run`` (``make tools-check``, then ``make ci``) ran on a clean clone of 4e480ff with an empty
environment (no HOME), 14:12:50 to 14:23:02 UTC, after the hand-off work (views, clock report
paths, pin table, integration notes). It took 10 min 12 s, while a full-frame run and a bench
check ran beside it.

Every step passed and the run exited 0 (the run's log). ``make ci`` stays the test command, at
10 minutes.

- The documents parse, the bench's twelve runs pass, and the index check's three bad indices stop
  at their assertions.
- Sign-off's lock, design, bench, coverage and mutants pass (mutants 257 s).
- The placement checks in both modes, the targets check, the bump-map check and the pin-table
  check pass. Their bad inputs (12 of 12, 10 of 10, 2 of 2 and 1 of 1) fail as they must, and the
  clock report's 6 cases end as they must.
- The synthesised netlist is equal to the RTL.
- Early sign-off of the placement passes lock, placement, exceptions, constrained and sdc (SIGNOFF
  PARTIAL, as ``--early`` gives).

Not checked: CI stops at placement, so routing, the hand-off layout and the whole sign-off were
not run.
