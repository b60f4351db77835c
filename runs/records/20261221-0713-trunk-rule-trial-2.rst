20261221-0713-trunk-rule-trial-2
================================

Clock-trunk rule, second trial, 8 SAD columns.

:Run: The clock stage (07:13 UTC), the routing stage (07:14 UTC) and the ECO stage (07:15 to
   07:16 UTC) into a trial folder (``backend/trial_ndr2``), on the same placement copy as the first
   trial and with the same trunk (the two trunk reports are equal); the routing log kept 19 nets
   on M6 and M7. No other setting of the trial is kept.
:Commit: Not kept (before 0d99b89).
:Results: - Clock stage: setup WNS 35.1 ps, hold WNS 5.8 ps (log of the earlier build,
     ``backend/trial_ndr2/clock.log``, written 07:13 UTC).
   - Routing: setup WNS 36.3 ps, TNS 0.0 ps, hold WNS 6.0 ps; design rule markers 0
     (``backend/trial_ndr2/route/route.summary``, ``route.checks``, 07:14 UTC); the router
     warned that "the spacing of a non-default rule is not kept at 2 places" and wrote the wire
     there as taper (DRT-9920, ``route.log``).
   - ECO: setup WNS 36.3 ps, TNS 0.0 ps, hold WNS 6.0 ps; 51,700 cells, cell area 8,337.1 um2;
     wiring faults 0, design rule markers 0, antenna violations 0
     (``backend/trial_ndr2/eco/eco.summary``, ``eco.checks``, 07:16 UTC). The clock lead of the
     vector table's gate (``u_cg_vec``) was 28.3 ps; one lead pad was removed, giving 43.2 ps
     (``eco_lead.rpt``, 07:16 UTC).
   - Overflow: not kept.
:Decided: Taken: the flow run through ``make`` at 07:18 UTC (``20261221-0718-final-sad8``) gives
   the same figures at the clock, routing and ECO stages. Whether the trial's settings are exactly
   those committed at 0d99b89 is not kept.
