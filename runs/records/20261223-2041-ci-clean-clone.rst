20261223-2041-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of ``76c36b2``, which adds release 1.5's record and
excerpts (run ``20261223-1846-release-1.5``) to the release commit ``c4c985d``, under ``env -i``
with PATH and an empty HOME, from 20:41 to 20:48 UTC (7 min 2 s), with ``CI_JOBS=6`` on 15 cores
and no other run on the machine. CI passed (exit 0).

.. code-block:: text

   ci: make test exit 0, placement parts exit 0

Not checked: nothing after placement runs in CI, and the lock check reads N/A in a clean clone.
