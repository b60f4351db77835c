20261221-1841-release-stopped
=============================

A first release run of 1.1, stopped once the CI run beside it had failed on the outline.

:Run: ``make release SIGNOFF_ARGS="-j 8" SIGNOFF_LEVELS_AT_ONCE=2 THREADS=8`` on a fresh clone of
   01447f9 with an empty build folder, from 18:41:00 UTC; stopped at about 19:00, in the whole
   sign-off of level eis (its timing group had passed).
:Commit: 01447f9.
:Results: The flow to the hand-off layout gave a final DEF byte-identical to that of run
   ``20261221-1813-final-grade-rtl``; the project's final checks and the four-state runs passed.
   No sign-off verdict.
:Decided: Stopped: the outline of release 1.0 no longer held the grade's netlist at 52% (run
   ``20261221-1849-ci-clean-clone``), so the layout changes and the release is run again.
