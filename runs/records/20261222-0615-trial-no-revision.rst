20261222-0615-trial-no-revision
===============================

This trial ran on the first routed layout with spare cells that this work could read. It had no
revision ties yet, so edits 2 and 3 of the fix ran alone, followed by sign-off's trial checks. The
layout is the hand-off layout of the spare-cell work before the revision wrapper joined it (595
``spare_*`` cells, tie nets named after their tie cells, ``spare_c<K>_tiein``). The stage and fix
files are those of 9158250, committed after the run.

``make metal-eco-trial`` stopped in the edit step at 06:14 UTC, because the instance of edit 1 does
not exist. ``make metal-eco`` then ran with a scratch copy of ``tests/cases/trial/fix_0x03.tcl``
without edit 1 (06:15 to 06:16), and ``signoff run trial/eis.toml --only
frozen,routing,timing,equiv,rtl -j 4`` on the result with release 1.2's synthesis and
``design.json`` (06:17 to 06:28).

.. code-block:: text

   backend: no instance u_regs.u_rev.u_bit1

The first edit of a spare stopped with a database error, because the spares are dont_touch. With
dont_touch lifted around each edit (``fix::unkept``) the stage passed. Spare buffer
``spare_c18_buf0`` went into ``_016131_`` and ``spare_c18_dff0``'s D onto ``_016167_``, with 4
touched nets, 66,393 held, 0 faults, markers and antenna violations and comparison PASS
(``edit.log``, ``compare.log``). The stage now lifts dont_touch from a cell and net for the span of
an edit.

In sign-off (``report.json``) routing, corners, electrical, slack, clocks, sdc, constrained and
exceptions PASS, with setup +144.6 ps and hold +7.8 ps at FF. Frozen, equiv and rtl end in ERROR,
because the Verilog reader stops where a net and an instance share a name (``spare_c0_tiein``), in
the start layout too. Parasitics FAIL on the 35 such tie nets. The trial waits for a layout with
revision ties, and the shared name of tie cell and tie net is the spare-cell work's to change.

Not checked: edit 1 (the revision bit) was not run, and frozen, equiv, rtl and parasitics did not
pass.
