20261221-1238-signoff-margin-30
===============================

The whole sign-off of the first layout of the reviewed RTL, with the ECO's setup margin at 30 ps:
SIGNOFF PASS; superseded by the layout with a 70 ps margin.

:Run: ``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` at db09c63 (bump-map check, the
   flow, the four-state runs, then ``signoff run signoff/eis.toml -j 8 --record --out
   build/signoff/eis``), 12:38 to 13:07 UTC. Its rewrite of ``runs/signoff.csv`` was not
   committed.
:Commit: db09c63 (the layout of ``20261221-1234-eco-setup-margin-30``).
:Results: - SIGNOFF PASS: 29 checks passed; frozen, antenna, rebuilt, levels and record not
     applicable (the run's log and report).
   - Setup +35.4 ps (func, SS), +591.8 ps (shift, SS); hold +8.1 ps at FF, +25.0 ps at SS, +13.3
     ps at TT, no failing end in either mode. Worst hold by group at FF: scan inputs +8.1 ps,
     synchronisers +11.0 ps, registers +13.1 ps, input ports +14.9 ps (``scan_in[8]``), macro
     inputs +16.2 ps, output ports +41.3 ps, macro outputs +142.5 ps (the run's timing
     sessions, grouped by ``flow/signoff_excerpt.py``).
   - IR drop VDD 1.44%, VSS 1.11% (60 bump pads; the signed-off layout of e99fd89 had 70 and
     1.05% / 1.10%); die 262.656 x 165.78 um, 43,543.1 um2 (goal at most 44,200); cell area
     9,410.2 um2; 50,384 logic cells at synthesis; power 93.5 mW; DRC 0 violations.
   - Coverage 99.1% of lines, 98.8% of branches; mutants 30 of 30 and 17 of 20; faults 9 of 9.
:Decided: Every hold end is at or above zero at FF and SS, but the setup slack at SS fell from
   +52.1 ps (``20261221-0932-signoff-e99fd89``) to +35.4 ps; the layout with a 70 ps margin
   (``20261221-1248-eco-setup-margins``) was signed off next.
