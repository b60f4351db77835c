20261222-0720-hold-delay-cells
==============================

This is the second attempt at hold recovery, with the kit's delay cells free for hold repair. We ran
``make final THREADS=4`` on commit 627102c, which holds the stitch of run
``20261222-0700-stitch-by-branch`` and frees ``HB1xp67`` to ``HB4xp67`` (LVT) while hold is repaired
at the tree, global-route and ECO stages, with the RTL and netlist of release 1.2, on 2026-12-22
from 07:10 to 07:20 UTC.

The port inputs' and data paths' hold needs (the table's "launched at an input port", 1,572 buffers
in release 1.2) are met by fewer, longer delay cells, so the change is kept. At the ECO stage the
3,282 hold buffers are HB1xp67 2,314, HB3xp67 411, HB2xp67 336, HB4xp67 41, BUFx2 148, BUFx4 20 and
BUFx3 12. Setup WNS is +68.2 ps at 800 ps and hold WNS +6.8 ps, with global route overflow 0 and no
wiring fault, DRC marker or antenna violation. SLVT rose with the ECO stage's setup repair (+70 ps
margin) but stays within the 28% bound.

================================  ===========  ===========  ========
figure                            release 1.1  release 1.2  this run
================================  ===========  ===========  ========
hold buffers after the tree                                 1,072
hold buffers after routing                                  2,760
hold buffers after the ECO stage  3,440        7,251        3,282
hold buffer share of cell area    2.95%        6.05%        2.2%
SLVT                                           8.61%        16.2%
================================  ===========  ===========  ========

Not checked: cell power was left to sign-off.
