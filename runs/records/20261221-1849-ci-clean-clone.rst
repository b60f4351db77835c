20261221-1849-ci-clean-clone
============================

``sh .ci/run`` ran in a fresh clone of 240cf14 (``env -i`` with PATH and an empty HOME), 18:49:47
to 18:58:25 UTC, after the grade's RTL changes.

CI failed with exit 2 in ``make targets-check``. The grade's netlist no longer fits the outline
frozen with the RTL of release 1.0 (commit 0834314) within 0.5 points of the starting utilisation
of 52%. The outline is sized from the netlist again (commit 322bc50), so the die changes, and the
bump map and the pin table are written anew from it.

.. code-block:: text

   starting utilisation 52.59%, not within 0.5 points of 52% (specification, section 9.1)

The documents, the bench, sign-off's lock, design, bench, coverage and mutants checks, the
grade's lock, design and bench checks, the index check and the placement checks of the three
modes passed before the failure.

Not checked: CI stopped at the targets check, and everything after it was not run.
