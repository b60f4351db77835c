20261223-0434-ci-clean-clone
============================

We ran ``sh .ci/run`` in a fresh clone of ``9ae39a5`` under ``env -i`` with PATH and an empty
HOME, from 04:34:55 to 04:43:20 UTC (8 min 25 s), with ``CI_JOBS=6`` on 15 cores, beside the
release run ``20261223-0434-release-1.4``. CI passed (exit 0). This is the first CI run with
``make eco-start-placed``: the synthesized netlist and the placed DEF that CI builds are equal to
release 1.3.1's by SHA-256 (``eco/start_1.3.1.sha256``), and the three bad hash lists that touch
those files failed the check first.

.. code-block:: text

   eco-start-cases: PASS: 3 bad hash lists failed the check
   eco-start-check: PASS: 2 files of build equal to eco/start_1.3.1.sha256: flow/synth/eis_top.v flow/place/place.def
   eco-stall-check: passes (build/eco/stall/before.log, after.log)
   ci: make test exit 0, placement parts exit 0

The placement summary reads setup WNS +43.8 ps and hold WNS -5.0 ps (before the clock tree and
hold repair), 9,184.8 um2 of cells.

Two earlier CI runs of this session, on ``0fd84f0`` (04:12 to 04:21) and ``1466d28`` (04:25 to
04:34), also passed. The second ran the start check and its bad cases as one make call, and under
CI's parallel jobs they shared one file of hash lines, so a bad case could have overwritten the
list that the real check read; ``9ae39a5`` gives each list and log its own name and runs them one
after the other. Those two runs have no record of their own.

Not checked: nothing after placement runs in CI, and the lock check reads N/A in a clean clone.
