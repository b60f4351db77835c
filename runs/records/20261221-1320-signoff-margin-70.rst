20261221-1320-signoff-margin-70
===============================

The whole sign-off, from an empty build folder, of the reviewed RTL with the ECO's setup margin at
70 ps: SIGNOFF PASS in both modes, the layout whose figures ``runs/signoff/`` holds.

:Run: ``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` at c217973, with ``build/`` a link
   to an empty folder: the bump-map check, the flow from synthesis to the hand-off layout (13:20
   to 13:23 UTC), the project's checks of the hand-off layout (equivalence of the final netlist,
   scan flush, clock report, cell report) and the four-state runs (to 13:24), then ``signoff run
   signoff/eis.toml -j 8 --record --out build/signoff/eis`` (13:24:30 to 13:59:58 UTC). 39.5
   minutes in all.
:Commit: c217973.
:Results: - SIGNOFF PASS: 29 checks passed; frozen, antenna, rebuilt, levels and record not
     applicable (the run's log and ``runs/signoff/verdict.txt``).
   - Setup +75.5 ps (func, SS), +593.2 ps (shift, SS), TNS 0; hold +7.7 ps at FF, +23.6 ps at
     SS, +12.1 ps at TT, no failing end in either mode (``runs/signoff/slack.txt``). Worst hold by
     group at FF: scan inputs +7.7 ps, synchronisers +11.0 ps, registers +13.1 ps, input ports
     +14.9 ps (``scan_in[8]``), macro inputs +16.0 ps, output ports +41.2 ps, macro outputs
     +142.8 ps (``runs/signoff/hold_groups.txt``).
   - The ECO stage of the flow reported setup WNS 69.0 ps and hold WNS 7.8 ps over SS, TT and FF;
     3,322 hold buffers (2.89% of cell area), SLVT 8.67% of cells
     (``runs/signoff/cell_report.txt``).
   - IR drop VDD 1.438%, VSS 1.108% (60 bump pads, ``runs/signoff/ir.txt``); die 262.656 x
     165.78 um, 43,543.1 um2 (goal at most 44,200); core 258.336 x 161.46 um; cell area 9,411.3
     um2; 50,384 logic cells at synthesis (50,544 synthesised cells); power 93.5 mW; wire 432,981
     um; DRC 0 violations on the 92 windows drawn.
   - Coverage 99.1% of lines, 98.8% of branches; mutants 30 of 30 and 17 of 20; faults 9 of 9;
     the rtl check rests 206 of 39,253 compare points on 20,000 random cycles.
   - Clock report (the project's, on the same layout, ``runs/signoff/clock_report.txt``):
     insertion at SS 265.2 ps (flops), skew over all core_clk sinks 52.7 ps at SS; macro lead
     38.7 / 36.4 / 31.0 ps at SS; worst one-cycle macro read setup +185.2 ps (window banks into
     the SAD columns) and +318.0 ps (source cache into the interpolator) at SS, hold +203.8 and
     +206.1 ps at FF; macro inputs hold +18.6 to +21.7 ps at FF.
:Decided: The closure of the reviewed RTL: every hold end at or above zero at FF and SS, with
   setup slack at SS above that of the layout signed off before the review (+52.1 ps,
   ``20261221-0932-signoff-e99fd89``). This layout is the one handed over.
