20261221-1412-ci-clean-clone
============================

The CI script on a clean clone after the hand-off work (views, clock report paths, pin table,
integration notes): passes in 10 minutes.

:Run: ``.ci/run`` (``make tools-check``, then ``make ci``) on a clean clone of 4e480ff with an
   empty environment (no HOME), 14:12:50 to 14:23:02 UTC, 10 min 12 s, while a full-frame run
   and a bench check ran beside it.
:Commit: 4e480ff.
:Results: - The documents parse; the bench's twelve runs pass; the index check's three bad
     indices stop at their assertions; sign-off's lock, design, bench, coverage and mutants
     pass (mutants 257 s).
   - Placement checks in both modes, the targets check, the bump-map check and the pin-table
     check pass; their bad inputs: 12 of 12, 10 of 10, 2 of 2 and 1 of 1 fail as they must, and
     the clock report's 6 cases end as they must.
   - Equivalence of the synthesised netlist with the RTL: equal.
   - Early sign-off of the placement: lock, placement, exceptions, constrained and sdc pass
     (SIGNOFF PARTIAL, as ``--early`` gives).
   - Exit 0 (the run's log).
:Decided: ``make ci`` stays the test command, at 10 minutes.
