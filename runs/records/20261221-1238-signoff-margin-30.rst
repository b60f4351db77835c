20261221-1238-signoff-margin-30
===============================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` ran at db09c63, 12:38 to 13:07 UTC, on
the layout of ``20261221-1234-eco-setup-margin-30`` (the first layout of the reviewed RTL, with
the ECO's setup margin at 30 ps). It ran the bump-map check, the flow, the four-state runs, then
``signoff run signoff/eis.toml -j 8 --record --out build/signoff/eis``. Its rewrite of
``runs/signoff.csv`` was not committed.

The verdict was SIGNOFF PASS, with 29 checks passed and frozen, antenna, rebuilt, levels and
record not applicable (the run's log and report). Every hold end is at or above zero at FF and
SS, but the setup slack at SS fell from +52.1 ps (``20261221-0932-signoff-e99fd89``) to +35.4 ps.
The layout with a 70 ps margin (``20261221-1248-eco-setup-margins``) was signed off next, and this
one was superseded.

==========================  =============  =============
figure                      before         after
==========================  =============  =============
setup (func, SS)            +52.1 ps       +35.4 ps
IR drop VDD / VSS           1.05% / 1.10%  1.44% / 1.11%
bump pads                   70             60
==========================  =============  =============

The before column is the layout signed off at e99fd89. Setup in shift mode at SS was +591.8 ps,
and hold +8.1 ps at FF, +25.0 ps at SS and +13.3 ps at TT, with no failing end in either mode.
The worst hold by group at FF was +8.1 ps for scan inputs, +11.0 ps for synchronisers, +13.1 ps
for registers, +14.9 ps for input ports (``scan_in[8]``), +16.2 ps for macro inputs, +41.3 ps for
output ports and +142.5 ps for macro outputs (the run's timing sessions, grouped by
``flow/signoff_excerpt.py``). The die was 262.656 x 165.78 um, 43,543.1 um2 (goal at most
44,200), with a cell area of 9,410.2 um2, 50,384 logic cells at synthesis, 93.5 mW of power and 0
DRC violations. Coverage was 99.1% of lines and 98.8% of branches, mutants 30 of 30 and 17 of 20,
and faults 9 of 9.

Not checked: the overflow is not kept.
