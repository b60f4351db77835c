20261221-1020-eco-hold-margin-12
================================

ECO stage with a 12 ps hold margin: not taken.

:Run: ``make final`` with ``repair_routed_timing -hold_margin 12`` in ``flow/eco.tcl`` (the
   committed flow has ``-hold_margin 2``), about 10:20 UTC, not signed off (README, open points,
   as committed at e09d00d).
:Commit: Not kept: ``flow/eco.tcl`` was changed in the working tree; the commits of about that
   time are 6dc26bf (10:16 UTC) and b88d1f9 (10:20 UTC), and the README does not say which one
   the trial stood on.
:Results: - The ECO stage's own hold WNS 12.8 ps, against 5.8 ps with the 2 ps margin; hold
     buffers 5,596, against 2,835; 4.6% of cell area, against 2.5% (README at e09d00d, open
     points).
   - Setup WNS, TNS, overflow, DRC count and area: not kept. The ECO stage's folder was written
     again at 10:24 UTC by ``20261221-1023-rebuild-03992b7``, and holds the figures of the 2 ps
     margin (log of the earlier build, ``backend/eco/eco.summary``, written 10:24 UTC).
:Decided: Not taken: the README says that the hold buffers went from 2,835 to 5,596 (2.5% to 4.6%
   of cell area), "so it was not taken". ``flow/eco.tcl`` keeps ``-hold_margin 2``.
