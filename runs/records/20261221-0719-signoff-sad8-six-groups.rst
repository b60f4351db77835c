20261221-0719-signoff-sad8-six-groups
=====================================

Sign-off of six groups on the first final layout, 8 SAD columns.

:Run: ``signoff run`` on the final layout of ``20261221-0718-final-sad8``, with the groups
   placement, crossings, electrical, slack, routing and clocks, 07:19 to 07:36 UTC. The command
   line is not kept; the groups are those that its report ran.
:Commit: None: its two SDC files, as hashed in its report, equal those of no commit; its
   ``design.json`` equals that of 85edfb0.
:Results: - Verdict FAIL, in crossings: ``725 crossings with no [[crossing]] entry: apb_presetn
     (asynchronous) to u_rst_apb.first (apb_pclk), core_rst_n (asynchronous) to u_rst_core.first
     (core_clk), ...``. Placement, electrical, slack, routing and clocks pass (log of the earlier
     build, ``backend/signoff.log``, written 07:36 UTC).
   - Setup slack 45.0 ps (func, SS), hold slack 6.0 ps (FF); every mode and corner at least 0.
     Routing: 0 opens of 56,457 signal nets, 0 rule violations, 0 shorts. Die 41,674.8 um2, core
     39,883.0 um2, cell area 8,337.1 um2, wire length 392,385 um (``backend/signoff/report.json``,
     written 07:36 UTC).
   - DRC deck: not run. Overflow: not kept.
:Decided: The crossings had to be listed. In the next run that checked crossings
   (``20261221-0749-signoff-sad12-whole-1``) no crossing was unlisted; the ``[[crossing]]``
   entries, each with its reason, were committed in ``signoff/eis.flow.toml`` at e99fd89. The
   record does not say when they were written.
