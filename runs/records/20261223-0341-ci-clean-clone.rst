20261223-0341-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of ``b687554``, which adds the release record and the
change of ``make release`` (``70a15f1``) to the release's code, under ``env -i`` with PATH and an
empty HOME, from 03:41:36 to 03:50:26 UTC (8 min 50 s), with ``CI_JOBS=6`` on 15 cores. CI passed
(exit 0), the ECO's stall run, proof and bench checks included.

.. code-block:: text

   eco-stall-check: passes (build/eco/stall/before.log, after.log)
   ci: make test exit 0, placement parts exit 0

Not checked: nothing after placement runs in CI, and the lock check reads N/A in a clean clone.
