20261222-0605-metal-eco-r12
===========================

The metal-only ECO stage on a copy of release 1.2's hand-off layout, with a fix that needs no
spare, and sign-off's frozen and routing checks on its result.

:Run: ``make metal-eco THREADS=4 METAL_ECO_IN=<copy of release 1.2's final>/eis_top
   METAL_ECO_FIX=tests/cases/metal_eco/reroute_fix.tcl`` (06:05 to 06:06 UTC, 38 s), then
   ``signoff run trial/eis.toml --only frozen,routing -j 4`` with ``-D`` naming that result, the
   start layout, release 1.2's synthesis and ``design.json`` (06:06 to 06:11), then the same with
   ``layers = ["M1", "V1", "M2", "V2", "M3"]`` in a scratch copy of the configuration, ``--only
   frozen`` (06:11 to 06:12).
:Commit: ce538e6 (the stage as committed right after the run); ``trial/eis.toml`` as committed
   at 9158250.
:Results: - Stage (its logs ``edit.log``, ``finish.log``, ``compare.log``): five nets of 0.13 to
     2.65 um nearest the core's centre on M1 to M3 alone (``_016119_``, ``_016120_``,
     ``_016138_``, ``_016140_``, ``_016209_``) routed again on M2 and M3; 66,430 nets held as
     special wires (1,137,213 shapes); no design rule marker in the scratch route; after fill
     0 wiring faults, 0 design rule markers, 0 antenna violations; setup WNS 68.2 ps, hold WNS
     8.2 ps (the stage summary, at the layout's 800 ps constraints), as before; the comparison
     with the start passed: every cell, pin and supply net, 66,432 held nets, and the fill on V3
     and above unchanged; the fill on M2 and M3 laid again came out shape for shape as before
     (5,472 and 16,870 shapes).
   - Sign-off (``report.json``): frozen PASS, 18 of 18 items (base_layers, clock_tree, pins,
     outline, and V3 to Pad 0 changes; ``nets_rerouted`` 2, the other three came back
     unchanged); routing PASS, 6 of 6 (0 opens, 0 shorts, 0 violations).
   - With M1 to M3 under ``layers``: frozen FAIL on M2, V2 and M3, 2 changes each (``_016140_``
     and ``_016209_``: a VIA23 at a new place); M1 and V1 pass.
:Decided: The stage holds everything outside the fix; ``layers`` names the masks that must stay
   unchanged, so the trial's configuration lists V3 to Pad there.
