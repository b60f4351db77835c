20261222-0654-metal-eco-trial-2
===============================

We ran the trial again after the change of run ``20261222-0641-metal-eco-trial-1``, with ``make
metal-eco-trial THREADS=4`` on commit 45df717 and the same inputs, from 06:54 to 07:06 UTC. All
twelve checks pass, so the stage and its trial do what is asked of them on this layout.

In the stage (``edit.log``, ``finish.log``, ``compare.log``) bit 1's net ``_046945_`` moved from
``u_regs.u_rev.u_bit1`` to ``spare_rev1_hi`` (M2 0.108 um). ``spare_c19_buf0`` went into
``_024057_`` (driver ``_064843_/Y``, setup slack 311.8 ps at SS, sink ``hold8739/A`` on
``eco_trial_buf``). ``spare_c19_dff0``'s D went onto ``_023973_`` (hold +43.3 ps at SS), its SI and
SE onto ``spare_c19_tie_lo``, and QN stays open. 62,626 nets are held, with 0 wiring faults, 0
design rule markers and 0 antenna violations, setup WNS 63.7 ps and hold WNS 8.2 ps at the layout's
800 ps constraints, and the comparison is PASS.

==========================  =======  =======
touched net                 M2 (um)  M3 (um)
==========================  =======  =======
_023973_                    0.054    1.818
_024057_                    0.810    0.126
_046945_                    0.108
eco_trial_buf               0.918    0.162
spare_c19_tie_lo (33 pins)  4.133    3.402
==========================  =======  =======

Sign-off (``report.json``) gives SIGNOFF PARTIAL with 12 checks run and 12 PASS. frozen passes 18 of
18 (base_layers, clock_tree, pins, outline, V3 to Pad), with ``nets_rerouted`` 5, ``cells_added``
and ``cells_removed`` 1 each and ``cells_moved`` 0. routing, parasitics, electrical, slack, corners,
constrained, clocks, exceptions and sdc pass (setup +160.1 ps at SS, hold +7.7 ps at FF), as do
equiv against the 0x03 synthesis and rtl against the 0x03 RTL.

Not checked: the checks outside the trial's twelve were not run (PARTIAL).
