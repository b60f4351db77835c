20261221-0713-trunk-rule-trial-2
================================

The second trial of the clock-trunk rule ran the clock stage (07:13 UTC), the routing stage
(07:14 UTC) and the ECO stage (07:15 to 07:16 UTC) into a trial folder (``backend/trial_ndr2``)
on the same placement copy as the first trial and with the same trunk (the two trunk reports are
equal). The routing log kept 19 nets on M6 and M7. No other setting of the trial is kept. The
commit is not kept (before 0d99b89).

Routing left no design rule marker. The router warned that "the spacing of a non-default rule is
not kept at 2 places" and wrote the wire there as taper (DRT-9920). In the ECO stage the clock
lead of the vector table's gate (``u_cg_vec``) was 28.3 ps, and removing one lead pad gave
43.2 ps. The rule was taken. The flow run through ``make`` at 07:18 UTC
(``20261221-0718-final-sad8``) gives the same figures at the clock, routing and ECO stages.

.. code-block:: text

   the spacing of a non-default rule is not kept at 2 places

==========================  =======  =======
figure                      before   after
==========================  =======  =======
clock lead of ``u_cg_vec``  28.3 ps  43.2 ps
==========================  =======  =======

The clock stage gave setup WNS 35.1 ps and hold WNS 5.8 ps. Routing and the ECO stage both gave
setup WNS 36.3 ps, TNS 0.0 ps and hold WNS 6.0 ps, with no design rule marker. After the ECO the
layout had 51,700 cells and a cell area of 8,337.1 um2, with no wiring fault and no antenna
violation. The figures come from logs of the earlier build (``backend/trial_ndr2/clock.log``,
``route/route.summary``, ``route.checks``, ``route.log``, ``eco/eco.summary``, ``eco.checks`` and
``eco_lead.rpt``).

Not checked: the overflow is not kept, and the record does not keep whether the trial's settings
are exactly those committed at 0d99b89.
