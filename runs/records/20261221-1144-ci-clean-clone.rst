20261221-1144-ci-clean-clone
============================

``.ci/run`` (``make tools-check``, then ``make ci``) ran on a clean clone of da28694 with an empty
environment (no HOME), 11:44 to 11:55 UTC, and took 11 min 4 s.

Every step passed and the run exited 0. ``make ci`` is the test command, and at 11 minutes it is
inside the 20-minute aim.

- Sign-off's lock, design, bench, coverage and mutants passed.
- ``make place`` gave setup WNS +70.7 ps and TNS 0 at SS, as ``20261221-0930-place-sad12``.
- The placement checks in both modes, the targets check and the bump-map check passed, and their
  bad inputs (12 of 12, 10 of 10 and 1 of 1) failed as they must.
- The synthesised netlist was equal to the RTL.
- Early sign-off of the placement passed lock, placement, exceptions, constrained and sdc (SIGNOFF
  PARTIAL, as ``--early`` gives).

Not checked: CI stops at placement, so routing, the hand-off layout and the whole sign-off were
not run.
