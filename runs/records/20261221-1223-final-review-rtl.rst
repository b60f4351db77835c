20261221-1223-final-review-rtl
==============================

The first layout of the RTL with the review changes (cut frames, bounded array reads, encoder
flags reset), from synthesis to the final layout, and the project's checks on it.

:Run: ``make final THREADS=8`` from an empty build folder at 9f317d9 (12:23 to 12:25 UTC), then
   ``make equiv-final``, ``make fourstate-rtl fourstate-final fourstate-fault``, ``make
   scan-flush`` on the ECO stage, ``make place-checks targets-check checks-bad`` and ``make
   power-sources-check`` (to 12:27 UTC).
:Commit: 9f317d9.
:Results: - Synthesis: 50,384 logic cells (50,544 standard cells); the floorplan gives a core of
     258.34 x 161.46 um (41,711 um2) at 52.0% starting utilisation, against 258.88 x 162.00 um for
     the frozen RTL (the run's floorplan log).
   - ECO stage: setup WNS 38.6 ps, TNS 0.0 ps, hold WNS 8.1 ps; 57,795 cells, cell area 9,428.1
     um2, 3,378 hold buffers (2.9% of cell area), SLVT 10.6%; wiring faults 0, design rule
     markers 0 (the run's log).
   - Equivalence of the final netlist with the RTL (functional mode, without reading x as "don't
     care"): equal. Four-state bench: passes on the RTL and the final netlist, and fails on its
     bad input. Scan flush: 9 chains pass.
   - Placement checks: FAIL, nine macros of the north band outside the core by 12 nm (for
     example ``u_win_a0.u_mem`` to y 163.632 um, core edge 163.620 um): ``place_macro`` puts the
     pins on the M4 tracks and rounded the upper row up.
   - Bump-map check: FAIL until ``make power-sources`` (three feed points move with the die).
:Decided: The bump map was regenerated (667f6e6), and the floorplan brings the north band down a
   track pitch where the snap would lift it past the core (c03bb26).
