20261221-1144-eco-hold-margin-6
===============================

``make final THREADS=4`` ran on a clean clone of 585d5c0 with the ECO's hold margin raised from 2
to 6 ps in ``flow/eco.tcl`` (11:44 to 11:48 UTC), on the layout of
``20261221-1108-rebuild-5880c70``. ``signoff run signoff/eis.toml --only slack -j 4`` then ran on
its final layout (11:51 to 11:58 UTC). The commit is 585d5c0 with that one change in the working
tree.

The three-corner session sees the port paths 4 ps better than sign-off, and the extra 4 ps of
margin over the stage's own view covers them. It cost 852 hold buffers (0.7% of cell area) and no
setup slack, and it was taken. The worst hold ends at FF are now scan links inside ``u_regs`` and
``u_est``, and the input port ``s_isp_tuser`` no longer leads. The 12 ps trial
(``20261221-1020-eco-hold-margin-12``) had cost 2,761 buffers.

==========================  ========  ========
figure                      before    after
==========================  ========  ========
hold margin                 2 ps      6 ps
ECO setup WNS               43.0 ps   43.0 ps
ECO hold WNS                5.8 ps    8.1 ps
hold buffers                2,835     3,687
share of cell area          2.5%      3.2%
cell area (um2)             9,476.2   9,540.1
sign-off setup (func, SS)   +52.1 ps  +52.3 ps
sign-off hold (FF)          +1.8 ps   +7.9 ps
sign-off hold (SS)          +9.5 ps   +24.4 ps
==========================  ========  ========

The ECO stage gave TNS 0.0 ps, with no wiring fault, design rule marker or antenna violation (the
run's log).

Not checked: only the slack group of sign-off was run, and the overflow is not kept.
