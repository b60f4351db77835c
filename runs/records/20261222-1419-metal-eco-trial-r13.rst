20261222-1419-metal-eco-trial-r13
=================================

We ran the trial metal-only ECO, which is never released, on a scratch copy of release 1.3's routed
layout, with sign-off's frozen, routing, timing, equivalence and rtl checks on its result. ``make
metal-eco-trial THREADS=4`` ran in main at commit 9f91928 (the stage, the trial's fix, patch and
configuration as committed there) on 2026-12-22 from 14:19:28 to 14:35:32 UTC. ``build/`` was a link
to ``/var/cache/eis-13``, a copy (sign-off folders left out) of the build of run
``20261222-1409-release-1.3-rebuild`` taken after its flow and final checks. The stage ran on a copy
of the hand-off layout in ``build/trial/start`` with ``tests/cases/trial/fix_0x03.tcl``, and the
scratch RTL (``rtl/`` with ``tests/cases/trial/version_0x03.patch``, version byte 0x03) was
synthesised in ``build/trial/synth``. Then ``signoff run trial/eis.toml --only
frozen,routing,timing,equiv,rtl -j 4 --out build/trial/signoff`` ran (signoff 1.6d).

The stage made 10 edits (``edit.log``, ``finish.log``, ``compare.log``, ``gds_check.log`` of
``build/trial/metal_eco``). Bit 1's net ``_046945_`` moved from ``u_regs.u_rev.u_bit1`` (low tie) to
``spare_rev1_hi`` beside it. ``spare_c18_buf0`` went into the net ``_016461_`` (driver
``_057495_/SN``, setup slack 302.0 ps at SS), and its sink ``_057497_/A3`` moved to the new net
``eco_trial_buf``. ``spare_c18_dff0``'s D joined ``_017263_`` (hold slack at D 80.2 ps at SS), with
SI and SE left on ``spare_c18_tie_lo`` and QN open. 62,625 nets are held as special wires, with 0
wiring faults, 0 design rule markers and 0 antenna violations, setup WNS 63.7 ps and hold WNS 8.2 ps
at the layout's 800 ps constraints. The comparison with the start DEF is PASS (every held net, cell,
pin and supply net, and the fill on V3 to Pad, equal). The GDS check is PASS, because of 53 layers
only M2 (76 polygons), V1 (13), V2 (42) and M3 (71) differ.

=============================  =======  =======
touched net (M2 and M3 alone)  M2 (um)  M3 (um)
=============================  =======  =======
_016461_                       1.170    0.072
_017263_                       0.659    2.664
_046945_                       0.108
eco_trial_buf                  1.080    1.008
spare_c18_tie_lo (33 pins)     6.156    3.132
=============================  =======  =======

Sign-off (``build/trial/signoff/report.json``) gives SIGNOFF PARTIAL with 12 checks run and 12 PASS.
frozen passes 18 of 18 items: base_layers, clock_tree, pins and outline with 0 changes, and every
mask from V3 to Pad with 0 changes, with ``nets_rerouted`` 5, ``cells_added`` 1, ``cells_removed``
1, ``cells_moved`` 0 and ``cells_resized`` 0. routing (6 of 6), parasitics, electrical, slack (36 of
36), corners, constrained, clocks, exceptions and sdc pass, as do equiv (6 of 6, against the
synthesis of the 0x03 RTL) and rtl (7 of 7, against the 0x03 RTL, 207 of 40,216 compare points on
random cycles). Setup is +159.6 ps at SS (func) and hold +7.7 ps at FF at 888 ps.

==========  ===========  =======================================================
figure      release 1.3  trial
==========  ===========  =======================================================
timed ends  54,574       54,576 (the spare flip-flop's D and the new net's sink)
==========  ===========  =======================================================

The metal-only stage works on the released layout as on the spare-cell work's. A fix on M1 to M3
with spares leaves every mask from V3 up and the base layers unchanged, and is timed, routed and
proved against the RTL that it implements. It is not a release, and the scratch RTL, netlist and
layout stay under ``build/trial/``.

Not checked: the checks left out by ``--only`` are listed by sign-off as not run.
