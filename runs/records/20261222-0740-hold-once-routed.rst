20261222-0740-hold-once-routed
==============================

Hold recovery, third attempt: no hold repair at the tree, only on the global routes and after
routing.

:Run: ``make final THREADS=4`` on commit 627102c with the clock stage's hold repair taken out
   (a scratch edit of ``flow/clock.tcl``, not committed), RTL and netlist of release 1.2,
   2026-12-22 07:30 to 07:40 UTC.
:Commit: 627102c with the scratch edit.
:Results: hold buffers 2 after the tree (hold WNS -52.2 ps left there), 2,582 after routing,
   **3,102** after the ECO stage, 2.1% of the cell area; ECO stage setup WNS +64.8 ps, hold WNS
   +7.2 ps, SLVT 16.2%; overflow 0; no wiring fault or DRC marker.
:Decided: not kept. It saves 180 buffers (0.1% of the cell area) against the second attempt, but
   hands the router a tree with 52 ps of hold missed and leaves the clock stage's shift-hold check
   (``make clock-checks``) nothing to pass; the buffers that the tree's repair puts in on its
   estimates are mostly needed on the routed wires too.
