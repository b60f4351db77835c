20261222-0619-trial-tie-names
=============================

We ran the whole trial fix on the first routed layout with spares and revision ties, whose tie nets
still had their tie cells' names. The layout is the spare-cell work's hand-off layout with the
revision wrapper (eight ``u_regs.u_rev.u_bit*`` ties with ``spare_rev<i>_*`` beside them, tie nets
``spare_c<K>_tiein``), at commit 9158250. ``make metal-eco-trial-rtl`` ran with the spare-cell
work's RTL, its synthesis script and the 0x03 patch (06:19 UTC, synthesis 9 s), ``make metal-eco``
with ``tests/cases/trial/fix_0x03.tcl`` from 06:19 to 06:20, and ``make metal-eco-trial-signoff``
from 06:28 to 06:40.

The stage passes (``edit.log``, ``compare.log``). Bit 1's net ``_046945_`` moved from
``u_regs.u_rev.u_bit1`` to ``spare_rev1_hi``, ``spare_c18_buf0`` went into ``net4162``, and
``spare_c18_dff0``'s D onto ``_017249_`` (hold slack there +82.7 ps at SS). It touched 5 nets and
held 67,048, with 0 faults, markers and antenna violations and comparison PASS.

Sign-off gives the same verdicts as run ``20261222-0615-trial-no-revision``. 8 checks pass (setup
+152.3 ps, hold +7.3 ps at FF), frozen, equiv and rtl end in ERROR, and parasitics FAILs on the tie
nets named as their tie cells. Nothing is new for the stage, and the trial waits for the tie nets'
new names.

Not checked: frozen, equiv, rtl and parasitics did not pass.
