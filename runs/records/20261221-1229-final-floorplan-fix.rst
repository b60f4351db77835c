20261221-1229-final-floorplan-fix
=================================

``make final THREADS=8`` ran at c03bb26 (12:29 to 12:31 UTC), after the floorplan fix of the
north band, with ``make place-checks``, ``make targets-check`` and ``make power-sources-check``.

The band now fits. Its top is at 163.572 um, 0.048 um below the core's edge, and the upper macros
end at 163.584 um (the run's floorplan log). The placement checks (both modes), the targets check
(6 of 6) and the bump-map check passed. The ECO's setup slack fell from 38.6 ps
(``20261221-1223-final-review-rtl``) to 14.2 ps with a placement that moved by the change of the
band, because the ECO's repair had no setup target. The setup margin was tried next in
``20261221-1234-eco-setup-margin-30``.

==========================  ========  ========
figure                      before    after
==========================  ========  ========
ECO setup WNS (SS)          38.6 ps   14.2 ps
ECO hold WNS                8.1 ps    8.2 ps
cell area (um2)             9,428.1   9,409.9
hold buffers                3,378     3,321
SLVT                        10.6%     8.4%
==========================  ========  ========

The worst setup end after the fix is ``u_rsmp.u_interp.m_p1[13]``. The ECO stage gave TNS 0.0 ps
with 57,804 cells and hold buffers at 2.9% of cell area, and no wiring fault or design rule
marker (the run's log).

Not checked: the layout was not signed off, and the overflow is not kept.
