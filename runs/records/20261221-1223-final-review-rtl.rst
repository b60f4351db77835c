20261221-1223-final-review-rtl
==============================

This was the first layout of the RTL with the review changes (cut frames, bounded array reads,
encoder flags reset). ``make final THREADS=8`` ran from an empty build folder at 9f317d9, 12:23 to
12:25 UTC, followed by ``make equiv-final``, ``make fourstate-rtl fourstate-final
fourstate-fault``, ``make scan-flush`` on the ECO stage, ``make place-checks targets-check
checks-bad`` and ``make power-sources-check`` (to 12:27 UTC).

Two checks failed. The placement check found nine macros of the north band outside the core by
12 nm (for example ``u_win_a0.u_mem`` at y 163.632 um against the core edge at 163.620 um),
because ``place_macro`` puts the pins on the M4 tracks and rounded the upper row up. The bump-map
check failed until ``make power-sources``, because three feed points move with the die. The bump
map was regenerated (667f6e6), and the floorplan now brings the north band down a track pitch
where the snap would lift it past the core (c03bb26).

Synthesis gave 50,384 logic cells (50,544 standard cells), and the floorplan a core of 258.34 x
161.46 um (41,711 um2) at 52.0% starting utilisation, against 258.88 x 162.00 um for the frozen
RTL (the run's floorplan log). The ECO stage gave setup WNS 38.6 ps, TNS 0.0 ps and hold WNS
8.1 ps, with 57,795 cells, a cell area of 9,428.1 um2, 3,378 hold buffers (2.9% of cell area) and
SLVT at 10.6%, and no wiring fault or design rule marker (the run's log). The final netlist was
equal to the RTL (functional mode, without reading x as "don't care"). The four-state bench
passed on the RTL and the final netlist and failed on its bad input, and all 9 scan chains
flushed.

Not checked: the layout was not signed off, and the overflow is not kept.
