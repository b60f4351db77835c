20261221-1229-final-floorplan-fix
=================================

The flow again after the floorplan fix of the north band.

:Run: ``make final THREADS=8`` at c03bb26 (12:29 to 12:31 UTC), with ``make place-checks``,
   ``make targets-check`` and ``make power-sources-check``.
:Commit: c03bb26.
:Results: - Floorplan: north band top 163.572 um, 0.048 um below the core's edge; the upper macros
     end at 163.584 um (the run's floorplan log).
   - ECO stage: setup WNS 14.2 ps at SS (worst ``u_rsmp.u_interp.m_p1[13]``), TNS 0.0 ps, hold
     WNS 8.2 ps; 57,804 cells, cell area 9,409.9 um2, 3,321 hold buffers (2.9% of cell area),
     SLVT 8.4%; wiring faults 0, design rule markers 0 (the run's log).
   - Placement checks (both modes), targets check (6 of 6) and bump-map check: pass.
:Decided: The ECO's setup slack fell from 38.6 ps (``20261221-1223-final-review-rtl``) to 14.2 ps
   with a placement that moved by the change of the band; the ECO's repair had no setup target.
   See ``20261221-1234-eco-setup-margin-30``.
