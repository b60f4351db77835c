20261221-0932-signoff-e99fd89
=============================

The whole sign-off with ``--record`` was ``signoff run signoff/eis.toml -j 8 --record --out
build/signoff/eis``, 09:32 to 10:13 UTC, on commit e99fd89 (README, Status). It read the layout
that the flow built from the placement of ``20261221-0930-place-sad12`` through the clock trees,
routing and ECO (the ECO stage saved at 09:32 UTC). The 48 source files hashed in its report
(RTL, bench, SDC, ``design.json``, planted faults) equal those of b5e2e42 and of every commit up
to 03992b7.

The verdict was SIGNOFF PASS in both modes, func and shift. Every group passed but frozen,
antenna, rebuilt, levels and record, which had no item. The layout was signed off. The figures
were recorded in ``runs/signoff.csv`` and the excerpts in ``runs/signoff/``, both committed at
e99fd89, and the README's table of targets against measured results is read from this run.

.. code-block:: text

   verdict: PASS
   mode   corner  setup_wns  setup_tns    ends failing   hold_wns   hold_tns    ends failing
   func   FF          221.1        0.0   27279       0        1.8        0.0   26554       0
   func   SS           52.1        0.0   27279       0        9.5        0.0   26554       0

==============================  ===========================================================
figure                          result
==============================  ===========================================================
setup WNS (func, SS)            +52.1 ps, TNS 0.0 ps at every mode and corner
hold WNS                        +1.8 ps (FF), +9.5 ps (SS)
DRC deck                        0 violations (258 rules on 92 of the die's 459 windows)
markers not judged              56,571 in 16 rules that stock blocks also break
routing                         0 opens of 64,370 signal nets, 0 rule violations, 0 shorts
die, core, cell area            43,774.8, 41,937.9 and 9,476.2 um2
placed cells                    58,550
static IR drop                  1.05% (VDD), 1.10% (VSS)
power                           93.75 mW
==============================  ===========================================================

The verdict and the slack are ``runs/signoff/verdict.txt`` and ``slack.txt`` at e99fd89, the
areas ``runs/signoff.csv`` and the rest ``runs/signoff/figures.txt`` at e99fd89. The DRC and
routing figures come from a log of the earlier build (``signoff/eis/report.json``). The ECO stage
itself gave setup WNS 43.0 ps, TNS 0.0 ps and hold WNS 5.8 ps, with 2,835 hold buffers (2.5% of
cell area) and no design rule marker (a saved copy of the ECO stage, ``eco/eco.summary`` and
``eco/eco.checks``).

Not checked: the overflow is not kept.
