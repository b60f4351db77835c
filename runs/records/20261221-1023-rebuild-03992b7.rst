20261221-1023-rebuild-03992b7
=============================

The flow at 03992b7 (README, Status, as committed at 9d5fe7e) redid the placement (stage stamp
10:23 UTC), the clock trees (10:23 UTC), routing (10:23 to 10:24 UTC) and ECO (10:24 to
10:25 UTC), and copied the final layout (10:25 UTC). Synthesis, floorplan, power grid and scan
swap were not redone (their folders are of 09:30 UTC).

The rebuild reproduced the signed-off layout. The placement summary equals
``runs/place/place_summary.txt`` of ``20261221-0930-place-sad12``, and the ECO stage's DEF is
byte-identical to the saved ECO DEF of the signed-off layout (09:32 UTC), compared with ``cmp``
for this record. The README (Status) states that the flow rebuilt at 03992b7 gives a final DEF
byte-identical to the one signed off. This run also wrote over the logs of
``20261221-1020-eco-hold-margin-12``.

The ECO stage gave setup WNS 43.0 ps, TNS 0.0 ps and hold WNS 5.8 ps, with 58,550 cells, a cell
area of 9,476.2 um2 and 2,835 hold buffers (2.5% of cell area). Wiring faults, design rule
markers and antenna violations were 0. The figures come from logs of the earlier build
(``flow/place/place.summary``, ``backend/eco/eco.summary`` and ``eco.checks``).

Not checked: the overflow is not kept.
