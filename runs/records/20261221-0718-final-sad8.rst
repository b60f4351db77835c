20261221-0718-final-sad8
========================

First final layout built by the make targets, 8 SAD columns.

:Run: ``make clock``, routing, ECO and ``make final`` from the placement copy
   ``backend/snapshot/place.odb`` (07:18 UTC); then, on the ECO stage, the clock report, the cell
   report, the scan flush test and the checks' own bad inputs (07:19 UTC).
:Commit: Not kept: the back-end scripts were committed at 0d99b89, at 07:46 UTC.
:Results: - Clock stage: setup WNS 35.1 ps, hold WNS 5.8 ps. Routing: setup WNS 36.3 ps, TNS 0.0
     ps, hold WNS 6.0 ps. ECO: setup WNS 36.3 ps, TNS 0.0 ps, hold WNS 6.0 ps; wiring faults 0,
     design rule markers 0, antenna violations 0; 51,700 cells, cell area 8,337.1 um2 (log of the
     earlier build, ``backend/make_chain.log``, written 07:18 UTC).
   - Cell report: core 39,883.01 um2, utilisation 53.91%, 2,449 hold buffers (2.50% of cell area),
     SLVT 7.63% of cells: PASS. Clock report at SS: insertion 263.9 ps, skew 58.1 ps over all
     core_clk sinks, SRAM lead 39.6 / 36.0 / 43.2 ps (256x64, 256x128, 256x32): PASS. Scan flush:
     9 of 9 chains pass. The checks' bad inputs: 12 of 12 fail as they must (log of the earlier
     build, ``backend/make_reports.log``, written 07:19 UTC).
   - Overflow: not kept.
:Decided: This layout is the one that the next sign-off read
   (``20261221-0719-signoff-sad8-six-groups``: the same cell count, cell area and core area). The
   record says no more.
