20261222-0619-trial-tie-names
=============================

The whole trial fix on the first routed layout with spares and revision ties, whose tie nets
still had their tie cells' names.

:Run: ``make metal-eco-trial-rtl`` with the spare-cell work's RTL, its synthesis script and the
   0x03 patch (06:19 UTC, synthesis 9 s), ``make metal-eco`` with
   ``tests/cases/trial/fix_0x03.tcl`` (06:19 to 06:20), then ``make metal-eco-trial-signoff``
   (06:28 to 06:40).
:Commit: 9158250; the layout: the spare-cell work's hand-off layout with the revision wrapper
   (eight ``u_regs.u_rev.u_bit*`` ties with ``spare_rev<i>_*`` beside them), tie nets
   ``spare_c<K>_tiein``.
:Results: - Stage (``edit.log``, ``compare.log``): bit 1's net ``_046945_`` moved from
     ``u_regs.u_rev.u_bit1`` to ``spare_rev1_hi``; ``spare_c18_buf0`` into ``net4162``;
     ``spare_c18_dff0``'s D on ``_017249_`` (hold slack there +82.7 ps at SS); 5 touched nets,
     67,048 held; 0 faults, markers, antenna violations; comparison PASS.
   - Sign-off: the same verdicts as run ``20261222-0615-trial-no-revision``: 8 checks
     pass (setup +152.3 ps, hold +7.3 ps at FF), frozen, equiv and rtl ERROR and parasitics FAIL
     on the tie nets named as their tie cells.
:Decided: Nothing new for the stage; the trial waits for the tie nets' new names.
