20261221-1320-signoff-margin-70
===============================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` ran at c217973 with ``build/`` a link to
an empty folder, on the reviewed RTL with the ECO's setup margin at 70 ps. It ran the bump-map
check, the flow from synthesis to the hand-off layout (13:20 to 13:23 UTC), the project's checks
of the hand-off layout (equivalence of the final netlist, scan flush, clock report, cell report)
and the four-state runs (to 13:24), then ``signoff run signoff/eis.toml -j 8 --record --out
build/signoff/eis`` (13:24:30 to 13:59:58 UTC), 39.5 minutes in all.

The verdict was SIGNOFF PASS in both modes, with 29 checks passed and frozen, antenna, rebuilt,
levels and record not applicable. This closed the reviewed RTL. Every hold end is at or above zero
at FF and SS, and the setup slack at SS is above that of the layout signed off before the review
(+52.1 ps, ``20261221-0932-signoff-e99fd89``). This layout became release 1.0. Its excerpts were
committed in ``runs/signoff/`` at c304e75, and the files named below are those of that commit.

.. code-block:: text

   verdict: PASS
   func   SS           75.5        0.0   27307       0       23.6        0.0   26580       0
   func   FF     scan input     12506      7.7  u_est.u_acc.s_u[10]$_SDFFE_PP0P_/SI <- u_est.u_pass.pcol[3]$_SDFFE_PP0P_/QN
     drop/VDD: pass: 1.438 % (at most 3), 10.1 mV at _088289_ (19.062, 37.53)

==========================  =============  =============
figure                      before         after
==========================  =============  =============
ECO setup margin            30 ps          70 ps
setup (func, SS)            +35.4 ps       +75.5 ps
setup (shift, SS)           +591.8 ps      +593.2 ps
hold (FF)                   +8.1 ps        +7.7 ps
hold (SS)                   +25.0 ps       +23.6 ps
hold (TT)                   +13.3 ps       +12.1 ps
cell area (um2)             9,410.2        9,411.3
==========================  =============  =============

The before column is ``20261221-1238-signoff-margin-30``. TNS was 0 and no end failed in either
mode (``runs/signoff/slack.txt``). The worst hold by group at FF was +7.7 ps for scan inputs,
+11.0 ps for synchronisers, +13.1 ps for registers, +14.9 ps for input ports (``scan_in[8]``),
+16.0 ps for macro inputs, +41.2 ps for output ports and +142.8 ps for macro outputs
(``runs/signoff/hold_groups.txt``). The ECO stage reported setup WNS 69.0 ps and hold WNS 7.8 ps
over SS, TT and FF, with 3,322 hold buffers (2.89% of cell area) and SLVT at 8.67% of cells
(``runs/signoff/cell_report.txt``). The IR drop was 1.438% on VDD and 1.108% on VSS with 60 bump
pads (``runs/signoff/ir.txt``). The die was 262.656 x 165.78 um, 43,543.1 um2 (goal at most
44,200), and the core 258.336 x 161.46 um, with 50,384 logic cells at synthesis (50,544
synthesised cells), 93.5 mW of power, 432,981 um of wire and 0 DRC violations on the 92 windows
drawn. Coverage was 99.1% of lines and 98.8% of branches, mutants 30 of 30 and 17 of 20 and
faults 9 of 9. The rtl check rests 206 of 39,253 compare points on 20,000 random cycles.

The project's clock report on the same layout (``runs/signoff/clock_report.txt``) gave an
insertion delay of 265.2 ps to the flops and a skew of 52.7 ps over all core_clk sinks at SS, and
a macro lead of 38.7, 36.4 and 31.0 ps at SS. The worst one-cycle macro reads had a setup of
+185.2 ps (window banks into the SAD columns) and +318.0 ps (source cache into the interpolator)
at SS and a hold of +203.8 and +206.1 ps at FF. The macro inputs' hold was +18.6 to +21.7 ps at
FF.

Not checked: the overflow is not kept.
