20261221-0932-signoff-e99fd89
=============================

Whole sign-off with ``--record``: SIGNOFF PASS.

:Run: ``signoff run signoff/eis.toml -j 8 --record --out build/signoff/eis``, 09:32 to 10:13 UTC
   (README, Status), on the layout that the flow built from the placement of
   ``20261221-0930-place-sad12`` through the clock trees, routing and ECO (the ECO stage saved at
   09:32 UTC).
:Commit: e99fd89 (README, Status). The 48 source files hashed in its report (RTL, bench, SDC,
   ``design.json``, planted faults) equal those of b5e2e42 and of every commit up to 03992b7.
:Results: - SIGNOFF PASS in both modes, func and shift; every group passes but frozen, antenna,
     rebuilt, levels and record, which have no item (``runs/signoff/verdict.txt`` at e99fd89).
   - Setup WNS +52.1 ps (func, SS), TNS 0.0 ps at every mode and corner; hold WNS +1.8 ps (FF),
     +9.5 ps at SS (``runs/signoff/slack.txt`` at e99fd89).
   - DRC deck 0 violations (258 rules on 92 of the die's 459 windows; 56,571 markers in 16 rules
     that stock blocks also break, not judged); routing: 0 opens of 64,370 signal nets, 0 rule
     violations, 0 shorts (log of the earlier build, ``signoff/eis/report.json``, written 10:09
     UTC).
   - Die 43,774.8 um2, core 41,937.9 um2, cell area 9,476.2 um2 (``runs/signoff.csv`` at
     e99fd89); 58,550 placed cells; static IR drop 1.05% (VDD) and 1.10% (VSS); power 93.75 mW
     (``runs/signoff/figures.txt`` at e99fd89).
   - The ECO stage's own figures for this layout: setup WNS 43.0 ps, TNS 0.0 ps, hold WNS 5.8 ps;
     2,835 hold buffers (2.5% of cell area); design rule markers 0 (log of the earlier build, a
     saved copy of the ECO stage, ``eco/eco.summary`` and ``eco/eco.checks``, written 09:32 UTC).
   - Overflow: not kept.
:Decided: Signed off: the figures were recorded in ``runs/signoff.csv`` and the excerpts in
   ``runs/signoff/``, committed at e99fd89; the README's table of targets against measured
   results is read from this run.
