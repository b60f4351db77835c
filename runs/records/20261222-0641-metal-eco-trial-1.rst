20261222-0641-metal-eco-trial-1
===============================

The trial on the spare-cell work's layout with renamed tie nets: every check passes but frozen,
which finds a via of a rerouted spare tie net gone from V3 and M4.

:Run: ``make metal-eco-trial THREADS=4`` with ``TRIAL_START`` a copy of that layout, and the
   spare-cell work's RTL, synthesis script and 0x03 patch (06:41 to 06:53 UTC).
:Commit: a109a6f; the layout: the spare-cell work's hand-off layout with the revision ties and
   tie nets named ``spare_c<K>_tie_lo`` (its commit 5e7449e's names).
:Results: - Stage (``edit.log``, ``compare.log``): bit 1 to ``spare_rev1_hi``;
     ``spare_c18_buf0`` into ``_016461_`` (driver slack 300.0 ps at SS); ``spare_c18_dff0``'s D
     on ``_017263_`` (hold +81.2 ps at SS); 5 touched nets with 0.1 to 8.9 um of wire each,
     62,626 held; 0 faults, markers and antenna violations; comparison PASS.
   - Sign-off (``report.json``): equiv PASS (12,892 registers' next states proved against the
     0x03 synthesis), rtl PASS (against the 0x03 RTL; 88 of 40,216 points on random cycles),
     routing and the eight timing checks PASS (setup +160.1 ps, hold +7.7 ps at FF, skew 24.9 ps);
     frozen FAIL: ``layer/V3`` and ``layer/M4``, ``spare_c18_tie_lo`` (VIA34 gone from 130.581
     83.82).
:Decided: A touched net whose start wiring reaches a kept layer can't be routed again without
   changing that mask: the edit step now refuses such a net and the comparison fails on it (a new
   case), and the trial fix takes only spares whose tie net lies on M1 to M3.
