20261222-0720-hold-delay-cells
==============================

Hold recovery, second attempt: the kit's delay cells free for hold repair.

:Run: ``make final THREADS=4`` on commit 627102c (the stitch of run
   ``20261222-0700-stitch-by-branch`` and ``HB1xp67`` to ``HB4xp67``, LVT, free while hold is
   repaired at the tree, global-route and ECO stages), RTL and netlist of release 1.2,
   2026-12-22 07:10 to 07:20 UTC.
:Commit: 627102c.
:Results: hold buffers 1,072 after the tree, 2,760 after routing, **3,282** after the ECO stage
   (HB1xp67 2,314, HB3xp67 411, HB2xp67 336, HB4xp67 41, BUFx2 148, BUFx4 20, BUFx3 12), 2.2% of
   the cell area (release 1.1: 3,440 buffers, 2.95%; release 1.2: 7,251, 6.05%). ECO stage:
   setup WNS +68.2 ps at 800 ps, hold WNS +6.8 ps, SLVT 16.2% (release 1.2: 8.61%); global route
   overflow 0; no wiring fault, DRC marker or antenna violation.
:Decided: kept. The port inputs' and data paths' hold needs (the table's "launched at an input
   port", 1,572 buffers in release 1.2) are met by fewer, longer delay cells. SLVT rose with the
   ECO stage's setup repair (+70 ps margin), within the 28% bound; cell power is judged at
   sign-off.
