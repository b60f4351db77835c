20261221-0718-final-sad8
========================

This was the first final layout built by the make targets, at 8 SAD columns. ``make clock``,
routing, ECO and ``make final`` ran from the placement copy ``backend/snapshot/place.odb`` at
07:18 UTC. The clock report, the cell report, the scan flush test and the checks' own bad inputs
then ran on the ECO stage at 07:19 UTC. The commit is not kept, because the back-end scripts were
committed at 0d99b89, at 07:46 UTC.

Every check passed. This layout is the one that the next sign-off read
(``20261221-0719-signoff-sad8-six-groups``, with the same cell count, cell area and core area).
The record says no more.

==========================  ==========  ==========  ==========
figure                      clock       routing     ECO
==========================  ==========  ==========  ==========
setup WNS                   35.1 ps     36.3 ps     36.3 ps
TNS                                     0.0 ps      0.0 ps
hold WNS                    5.8 ps      6.0 ps      6.0 ps
==========================  ==========  ==========  ==========

After the ECO there were no wiring faults, design rule markers or antenna violations, with
51,700 cells and a cell area of 8,337.1 um2. The cell report passed with a core of 39,883.01 um2,
a utilisation of 53.91%, 2,449 hold buffers (2.50% of cell area) and SLVT at 7.63% of cells. The
clock report at SS passed with an insertion delay of 263.9 ps, a skew of 58.1 ps over all
core_clk sinks and an SRAM lead of 39.6, 36.0 and 43.2 ps (256x64, 256x128, 256x32). All 9 scan
chains flushed, and 12 of 12 bad inputs of the checks failed as they must. The figures come from
logs of the earlier build (``backend/make_chain.log`` and ``backend/make_reports.log``).

Not checked: the overflow is not kept.
