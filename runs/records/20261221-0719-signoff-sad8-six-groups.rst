20261221-0719-signoff-sad8-six-groups
=====================================

``signoff run`` ran six groups (placement, crossings, electrical, slack, routing and clocks) on the
final layout of ``20261221-0718-final-sad8``, 07:19 to 07:36 UTC. The command line is not kept,
and the groups are those that its report ran. The run has no commit. Its two SDC files, as
hashed in its report, equal those of no commit, and its ``design.json`` equals that of 85edfb0.

The verdict was FAIL in crossings, with 725 crossings that had no ``[[crossing]]`` entry. The
crossings had to be listed. In the next run that checked crossings
(``20261221-0749-signoff-sad12-whole-1``) no crossing was unlisted, and the ``[[crossing]]``
entries, each with its reason, were committed in ``signoff/eis.flow.toml`` at e99fd89. The record
does not say when they were written.

.. code-block:: text

   725 crossings with no [[crossing]] entry: apb_presetn (asynchronous) to u_rst_apb.first (apb_pclk), core_rst_n (asynchronous) to u_rst_core.first (core_clk), ...

Placement, electrical, slack, routing and clocks passed. Setup slack was 45.0 ps (func, SS) and
hold slack 6.0 ps (FF), with every mode and corner at least 0. Routing had 0 opens of 56,457
signal nets, 0 rule violations and 0 shorts. The die was 41,674.8 um2, the core 39,883.0 um2 and
the cell area 8,337.1 um2, with 392,385 um of wire. The figures come from logs of the earlier
build (``backend/signoff.log`` and ``backend/signoff/report.json``).

Not checked: the DRC deck was not run, and the overflow is not kept.
