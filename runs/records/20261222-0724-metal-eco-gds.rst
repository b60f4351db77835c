20261222-0724-metal-eco-gds
===========================

We ran the mask check of the metal-only ECO stage (``flow/metal_eco_gds.py``, as committed at
5cb0a5f right after the run) on the trial's result and on the stand-in fix of release 1.2's layout.
``python3 flow/metal_eco_gds.py`` ran on the start GDS of run ``20261222-0654-metal-eco-trial-2``
and its ``metal_eco.gds`` (2 min 9 s, ended before 07:29 UTC), and its output went to the terminal
alone. Then ``make metal-eco THREADS=4`` ran with ``tests/cases/metal_eco/reroute_fix.tcl`` on the
copy of release 1.2's layout of run ``20261222-0605-metal-eco-r12``, which now ends with the same
check (07:29 to 07:31, 2 min 45 s).

On the trial, the check compared 53 layer and datatype pairs, and every layer is equal but M2 (20/0)
with 33 polygons, V1 (21/0) with 5, V2 (25/0) with 26 and M3 (30/0) with 41. On the stand-in fix
(``gds_check.log``) M2 differs in 8 polygons, V2 in 8 and M3 in 11, the other 50 are equal, and the
DEF comparison passes as in run ``20261222-0605-metal-eco-r12``. The mask check is now part of
``make metal-eco``, so the stage proves that the GDS changes on the fix's masks alone.

Not checked: the trial's check output went to the terminal only and was not kept.
