20261222-0605-metal-eco-r12
===========================

We ran the metal-only ECO stage on a copy of release 1.2's hand-off layout, with a fix that needs no
spare, and sign-off's frozen and routing checks on its result. ``make metal-eco THREADS=4
METAL_ECO_IN=<copy of release 1.2's final>/eis_top
METAL_ECO_FIX=tests/cases/metal_eco/reroute_fix.tcl`` ran from 06:05 to 06:06 UTC (38 s). Then
``signoff run trial/eis.toml --only frozen,routing -j 4`` ran from 06:06 to 06:11, with ``-D``
naming that result, the start layout, release 1.2's synthesis and ``design.json``. Last, the same
ran with ``--only frozen`` and ``layers = ["M1", "V1", "M2", "V2", "M3"]`` in a scratch copy of the
configuration (06:11 to 06:12). The stage is as committed at ce538e6 right after the run, and
``trial/eis.toml`` as committed at 9158250.

The fix routes five nets of 0.13 to 2.65 um nearest the core's centre, on M1 to M3 alone
(``_016119_``, ``_016120_``, ``_016138_``, ``_016140_``, ``_016209_``), again on M2 and M3. The
stage holds 66,430 nets as special wires (1,137,213 shapes), and the scratch route has no design
rule marker. After fill there are 0 wiring faults, 0 design rule markers and 0 antenna violations,
with setup WNS 68.2 ps and hold WNS 8.2 ps at the layout's 800 ps constraints, as before (the stage
summary). The comparison with the start passed: every cell, pin and supply net, 66,432 held nets and
the fill on V3 and above are unchanged. The fill on M2 and M3, laid again, came out shape for shape
as before (5,472 and 16,870 shapes). The logs are ``edit.log``, ``finish.log`` and ``compare.log``.

The stage holds everything outside the fix. In sign-off (``report.json``) frozen is PASS with 18 of
18 items (base_layers, clock_tree, pins, outline, and V3 to Pad 0 changes, ``nets_rerouted`` 2
because the other three came back unchanged), and routing is PASS with 6 of 6 (0 opens, 0 shorts, 0
violations). With M1 to M3 under ``layers``, frozen is FAIL on M2, V2 and M3 with 2 changes each (a
VIA23 at a new place on ``_016140_`` and ``_016209_``), and M1 and V1 pass. ``layers`` names the
masks that must stay unchanged, so the trial's configuration lists V3 to Pad there.

===================  =======  =============
check                start    after the fix
===================  =======  =============
setup WNS at 800 ps  68.2 ps  68.2 ps
hold WNS             8.2 ps   8.2 ps
===================  =======  =============

Not checked: only sign-off's frozen and routing checks ran on the result.
