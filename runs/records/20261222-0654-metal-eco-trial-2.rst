20261222-0654-metal-eco-trial-2
===============================

The trial again after the change of run ``20261222-0641-metal-eco-trial-1``: all twelve checks
pass.

:Run: ``make metal-eco-trial THREADS=4``, the same inputs as run
   ``20261222-0641-metal-eco-trial-1`` (06:54 to 07:06 UTC).
:Commit: 45df717.
:Results: - Stage (``edit.log``, ``finish.log``, ``compare.log``): bit 1's net ``_046945_``
     from ``u_regs.u_rev.u_bit1`` to ``spare_rev1_hi`` (M2 0.108 um); ``spare_c19_buf0`` into
     ``_024057_`` (driver ``_064843_/Y``, setup slack 311.8 ps at SS; sink ``hold8739/A`` on
     ``eco_trial_buf``); ``spare_c19_dff0``'s D on ``_023973_`` (hold +43.3 ps at SS), SI and SE
     on ``spare_c19_tie_lo``, QN open. Touched nets: ``_023973_`` M2 0.054, M3 1.818 um;
     ``_024057_`` M2 0.810, M3 0.126; ``_046945_`` M2 0.108; ``eco_trial_buf`` M2 0.918, M3 0.162;
     ``spare_c19_tie_lo`` (33 pins) M2 4.133, M3 3.402. 62,626 nets held; 0 wiring faults, 0
     design rule markers, 0 antenna violations; setup WNS 63.7 ps, hold WNS 8.2 ps at the layout's
     800 ps constraints; comparison PASS.
   - Sign-off (``report.json``): SIGNOFF PARTIAL, 12 checks run, 12 PASS: frozen (18 of 18:
     base_layers, clock_tree, pins, outline, V3 to Pad; ``nets_rerouted`` 5, ``cells_added`` and
     ``cells_removed`` 1 each, ``cells_moved`` 0), routing, parasitics, electrical, slack,
     corners, constrained, clocks, exceptions, sdc (setup +160.1 ps at SS, hold +7.7 ps at FF),
     equiv (against the 0x03 synthesis), rtl (against the 0x03 RTL).
:Decided: The stage and its trial do what the plan asks of them on this layout.
