20261222-0615-trial-no-revision
===============================

The trial fix on the first routed layout with spare cells that this work could read: no revision
ties yet, so edits 2 and 3 alone; then sign-off's trial checks.

:Run: ``make metal-eco-trial`` stopped in the edit step (``backend: no instance
   u_regs.u_rev.u_bit1``; 06:14 UTC). Then ``make metal-eco`` with a scratch copy of
   ``tests/cases/trial/fix_0x03.tcl`` without edit 1 (06:15 to 06:16), and ``signoff run
   trial/eis.toml --only frozen,routing,timing,equiv,rtl -j 4`` on the result with release 1.2's
   synthesis and ``design.json`` (06:17 to 06:28).
:Commit: 9158250 (its stage and fix files, committed after the run); the layout: the hand-off
   layout of the spare-cell work before the revision wrapper joined it (595 ``spare_*`` cells,
   tie nets named after their tie cells, ``spare_c<K>_tiein``).
:Results: - The first edit of a spare stopped with a database error: the spares are dont_touch.
     With dont_touch lifted around each edit (``fix::unkept``), the stage passed: spare buffer
     ``spare_c18_buf0`` into ``_016131_``, ``spare_c18_dff0``'s D on ``_016167_``, 4 touched nets,
     66,393 held, 0 faults, markers and antenna violations, comparison PASS (``edit.log``,
     ``compare.log``).
   - Sign-off (``report.json``): routing, corners, electrical, slack, clocks, sdc, constrained,
     exceptions PASS (setup +144.6 ps, hold +7.8 ps at FF); frozen, equiv and rtl ERROR: the
     Verilog reader stops where a net and an instance share a name (``spare_c0_tiein``), in the
     start layout too; parasitics FAIL on the 35 such tie nets.
:Decided: The stage lifts dont_touch from a cell and net for the span of an edit. The trial waits
   for a layout with revision ties; the shared name of tie cell and tie net is the spare-cell
   work's to change.
