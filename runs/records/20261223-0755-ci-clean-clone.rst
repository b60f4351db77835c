20261223-0755-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of ``b96c751``, which adds release 1.4's record and
excerpts (run ``20261223-0434-release-1.4``) to the release commit ``9ae39a5``, under ``env -i``
with PATH and an empty HOME, from 07:55:51 to 08:02:41 UTC (6 min 50 s), with ``CI_JOBS=6`` on
15 cores and no other run on the machine. CI passed (exit 0), the start check of the netlist and
placed DEF and the ECO's stall run, proof and bench checks included.

.. code-block:: text

   eco-start-check: PASS: 2 files of build equal to eco/start_1.3.1.sha256: flow/synth/eis_top.v flow/place/place.def
   eco-stall-check: passes (build/eco/stall/before.log, after.log)
   ci: make test exit 0, placement parts exit 0

Not checked: nothing after placement runs in CI, and the lock check reads N/A in a clean clone.
