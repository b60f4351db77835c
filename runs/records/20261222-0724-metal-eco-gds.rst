20261222-0724-metal-eco-gds
===========================

The mask check of the metal-only ECO stage (``flow/metal_eco_gds.py``) on the trial's result and on
the stand-in fix of release 1.2's layout.

:Run: ``python3 flow/metal_eco_gds.py`` on the start GDS of run ``20261222-0654-metal-eco-trial-2``
   and its ``metal_eco.gds`` (2 min 9 s, ended before 07:29 UTC; its output went to the terminal
   alone, quoted below); then ``make metal-eco THREADS=4`` with
   ``tests/cases/metal_eco/reroute_fix.tcl`` on the copy of release 1.2's layout of run
   ``20261222-0605-metal-eco-r12``, which now ends with the same check (07:29 to 07:31, 2 min 45 s).
:Commit: 5cb0a5f (the mask check as committed right after the run).
:Results: - Trial (the check's output): 53 layer and datatype pairs compared; M2 (20/0) 33
     polygons, V1 (21/0) 5, V2 (25/0) 26, M3 (30/0) 41 differ; every other layer equal.
   - Stand-in fix (``gds_check.log``): M2 8, V2 8, M3 11 polygons differ; the other 50 equal; the
     DEF comparison passes as in run ``20261222-0605-metal-eco-r12``.
:Decided: The mask check is part of ``make metal-eco``: the stage now proves that the GDS changes on
   the fix's masks alone.
