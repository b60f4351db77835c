20261221-1144-ci-clean-clone
============================

The CI script with the flow to placement and its checks, on a clean clone.

:Run: ``.ci/run`` (``make tools-check``, then ``make ci``) on a clean clone of da28694 with an
   empty environment (no HOME), 11:44 to 11:55 UTC, 11 min 4 s.
:Commit: da28694.
:Results: - Sign-off's lock, design, bench, coverage and mutants: pass.
   - ``make place``: setup WNS +70.7 ps, TNS 0 at SS (as ``20261221-0930-place-sad12``).
   - Placement checks in both modes, the targets check and the bump-map check pass; their bad
     inputs: 12 of 12, 10 of 10 and 1 of 1 fail as they must.
   - Equivalence of the synthesised netlist with the RTL: equal.
   - Early sign-off of the placement: lock, placement, exceptions, constrained and sdc pass
     (SIGNOFF PARTIAL, as ``--early`` gives).
   - Exit 0 (the run's log).
:Decided: ``make ci`` is the test command; at 11 minutes it is inside the 20-minute aim.
