20261222-1419-metal-eco-trial-r13
=================================

The trial metal-only ECO (never released) on a scratch copy of release 1.3's routed layout, and
sign-off's frozen, routing, timing, equivalence and rtl checks on its result.

:Run: ``make metal-eco-trial THREADS=4`` in main at commit 9f91928, ``build/`` a link to
   ``/var/cache/eis-13``, a copy (sign-off folders left out) of the build of run
   ``20261222-1409-release-1.3-rebuild`` taken after its flow and final checks; 2026-12-22
   14:19:28 to 14:35:32 UTC. The stage on a copy of the hand-off layout in ``build/trial/start``
   with ``tests/cases/trial/fix_0x03.tcl``, the scratch RTL (``rtl/`` with
   ``tests/cases/trial/version_0x03.patch``: version byte 0x03) synthesised in
   ``build/trial/synth``, then ``signoff run trial/eis.toml --only frozen,routing,timing,equiv,rtl
   -j 4 --out build/trial/signoff`` (signoff 1.6d).
:Commit: 9f91928 (the stage, the trial's fix, patch and configuration as committed there).
:Results: - Stage (``edit.log``, ``finish.log``, ``compare.log``, ``gds_check.log`` of
     ``build/trial/metal_eco``): 10 edits. Bit 1's net ``_046945_`` from
     ``u_regs.u_rev.u_bit1`` (low tie) to ``spare_rev1_hi`` beside it; ``spare_c18_buf0`` into
     the net ``_016461_`` (driver ``_057495_/SN``, setup slack 302.0 ps at SS; its sink
     ``_057497_/A3`` moved to the new net ``eco_trial_buf``); ``spare_c18_dff0``'s D joined to
     ``_017263_`` (hold slack at D 80.2 ps at SS), SI and SE left on ``spare_c18_tie_lo``, QN
     open. Five touched nets, wired on M2 and M3 alone: ``_016461_`` M2 1.170, M3 0.072 um;
     ``_017263_`` M2 0.659, M3 2.664; ``_046945_`` M2 0.108; ``eco_trial_buf`` M2 1.080, M3
     1.008; ``spare_c18_tie_lo`` (33 pins) M2 6.156, M3 3.132. 62,625 nets held as special wires;
     wiring faults 0, design rule markers 0, antenna violations 0; setup WNS 63.7 ps and hold WNS
     8.2 ps at the layout's 800 ps constraints. Comparison with the start DEF PASS (every held
     net, cell, pin and supply net, and the fill on V3 to Pad, equal); GDS check PASS: of 53
     layers only M2 (76 polygons), V1 (13), V2 (42) and M3 (71) differ.
   - Sign-off (``build/trial/signoff/report.json``): SIGNOFF PARTIAL, 12 checks run, **12
     PASS**: frozen (18 of 18 items: base_layers, clock_tree, pins and outline with 0 changes, and
     every mask from V3 to Pad with 0 changes; ``nets_rerouted`` 5, ``cells_added`` 1,
     ``cells_removed`` 1, ``cells_moved`` 0, ``cells_resized`` 0), routing (6 of 6), parasitics,
     electrical, slack (36 of 36), corners, constrained, clocks, exceptions, sdc, equiv (6 of 6,
     against the synthesis of the 0x03 RTL), rtl (7 of 7, against the 0x03 RTL; 207 of 40,216
     compare points on random cycles). Setup +159.6 ps at SS (func), hold +7.7 ps at FF at 888
     ps; 54,576 timed ends (release 1.3: 54,574; the spare flip-flop's D and the new net's sink).
     The checks not run (``--only``) are listed by sign-off as not run.
:Decided: the metal-only stage works on the released layout as on the spare-cell work's: a fix
   on M1 to M3 with spares, every mask from V3 up and the base layers unchanged, timed, routed and
   proved against the RTL that it implements. Not a release: the scratch RTL, netlist and layout
   stay under ``build/trial/``.
