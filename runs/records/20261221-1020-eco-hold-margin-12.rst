20261221-1020-eco-hold-margin-12
================================

``make final`` ran at about 10:20 UTC with ``repair_routed_timing -hold_margin 12`` in
``flow/eco.tcl``, where the committed flow has ``-hold_margin 2``. It was not signed off (README,
open points, as committed at e09d00d). The commit is not kept, because ``flow/eco.tcl`` was
changed in the working tree. The commits of about that time are 6dc26bf (10:16 UTC) and b88d1f9
(10:20 UTC), and the README does not say which one the trial stood on.

The margin nearly doubled the hold buffers for 7 ps of the ECO stage's own hold slack. The README
says that the hold buffers went from 2,835 to 5,596 (2.5% to 4.6% of cell area), "so it was not
taken". ``flow/eco.tcl`` keeps ``-hold_margin 2``.

==========================  ========  ========
figure                      before    after
==========================  ========  ========
hold margin                 2 ps      12 ps
hold WNS (ECO stage)        5.8 ps    12.8 ps
hold buffers                2,835     5,596
share of cell area          2.5%      4.6%
==========================  ========  ========

The figures are those of the README at e09d00d (open points).

Not checked: setup WNS, TNS, overflow, DRC count and area are not kept. The ECO stage's folder
was written again at 10:24 UTC by ``20261221-1023-rebuild-03992b7`` and holds the figures of the
2 ps margin (``backend/eco/eco.summary``).
