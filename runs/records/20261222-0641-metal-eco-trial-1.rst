20261222-0641-metal-eco-trial-1
===============================

We ran the trial with ``make metal-eco-trial THREADS=4`` on commit a109a6f, with ``TRIAL_START`` a
copy of the spare-cell work's hand-off layout and the spare-cell work's RTL, synthesis script and
0x03 patch, from 06:41 to 06:53 UTC. That layout has the revision ties and its tie nets are named
``spare_c<K>_tie_lo`` (the names of its commit 5e7449e).

The stage passes (``edit.log``, ``compare.log``). Bit 1 moved to ``spare_rev1_hi``,
``spare_c18_buf0`` went into ``_016461_`` (driver slack 300.0 ps at SS) and ``spare_c18_dff0``'s D
onto ``_017263_`` (hold +81.2 ps at SS). The 5 touched nets have 0.1 to 8.9 um of wire each, 62,626
nets are held, there are 0 faults, markers and antenna violations, and the comparison is PASS.

In sign-off (``report.json``) every check passes but frozen. equiv is PASS (12,892 registers' next
states proved against the 0x03 synthesis), rtl is PASS (against the 0x03 RTL, 88 of 40,216 points on
random cycles), and routing and the eight timing checks are PASS (setup +160.1 ps, hold +7.7 ps at
FF, skew 24.9 ps). frozen is FAIL on ``layer/V3`` and ``layer/M4``, because a via of the rerouted
spare tie net ``spare_c18_tie_lo`` (VIA34 at 130.581 83.82) is gone.

A touched net whose start wiring reaches a kept layer cannot be routed again without changing that
mask. The edit step now refuses such a net and the comparison fails on it (a new case), and the
trial fix takes only spares whose tie net lies on M1 to M3.

Not checked: the frozen check failed on V3 and M4.
