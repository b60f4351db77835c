20261221-1841-release-stopped
=============================

A first release run of 1.1, ``make release SIGNOFF_ARGS="-j 8" SIGNOFF_LEVELS_AT_ONCE=2
THREADS=8``, started on a fresh clone of 01447f9 with an empty build folder at 18:41:00 UTC. It
was stopped at about 19:00, in the whole sign-off of level eis, whose timing group had passed.

The CI run beside it (``20261221-1849-ci-clean-clone``) failed because the outline of release 1.0
no longer held the grade's netlist at 52%. The layout therefore had to change, and the release is
run again. Until the stop, the flow to the hand-off layout gave a final DEF byte-identical to that
of run ``20261221-1813-final-grade-rtl``, and the project's final checks and the four-state runs
passed.

Not checked: the run gave no sign-off verdict.
