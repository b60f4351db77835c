20261222-0627-spares
====================

Spare cells and the revision pairs in the layout, on the RTL with the revision wrapper and the
hold recovery's stitch and delay cells.

:Run: ``make final THREADS=4`` on commit 5e7449e (synthesis to the hand-off layout in the branch's
   build folder), 2026-12-22 06:27 to 06:31 UTC; then ``make spare-report``, ``make
   revision-check``, ``make clock-report REPORT_STAGE=build/backend/eco/eco REPORT_RC=extract``,
   ``make place-checks``, ``make clock-checks``, ``make targets-check`` and ``signoff run
   signoff/eis.toml --only power -j 4 --out build/signoff/spare_power`` (06:31 to 06:37, sign-off
   1.6d, PARTIAL: power alone, passed) on that layout.
:Commit: 5e7449e.
:Results: 603 spare cells (560 of the mix in 35 clusters of 16: 24 on the grid, 5 in the bank
   channels, 6 at the control units; 35 input ties; 8 opposite revision ties), 1.12% of the
   synthesis's 49,824 logic cells, 66.2 um2; largest move since the placement 0.000 um; every
   logic cell within 47.2 (NAND2) to 49.4 um (XOR2) of the nearest spare of each type; the eight
   revision pairs abutting, each tie 0.27 to 0.43 um from its load; spare report and revision check
   PASS. ECO stage: setup WNS +67.4 ps at 800 ps, hold WNS +8.2 ps, 3,050 hold buffers (2.1% of
   the cell area), no wiring fault, DRC marker or antenna violation. Clock report at SS: 692 free
   flops (35 spares), insertion 265.5 ps, skew 62.3 ps, PASS. Placement checks, clock-stage checks
   and scan targets pass (35 spare flops skipped). Sign-off power at level ``eis``:
   ``cell_power_mw`` 21.841 (clock tree 5.094, registers 10.643, logic 6.104; bound 24.0; release
   1.2: 21.808), of which the 603 spares 0.050 mW (the 35 flip-flops' clock pins 0.049, leakage
   0.0005); ``power_mw`` 81.835.
:Also run: a scratch layout script on that run's ``build/flow/scan/scan.odb`` (global placement,
   ``repair_design``, ``pnr::repair_tie_fanout 1.0``, counting the revision wrapper's ties and their
   loads after each), once without and once with ``spares::keep_revision_ties``: without, 5 of the
   8 ties after the electrical repair (those of bits 1, 2 and 4 gone, bit 3's with 4 loads) and none after the tie repair; with, all 8, each with its one load, after both.
:Decided: kept: the spares cost no timing at the stages (placement +43.8 ps, tree +16.1 ps, ECO
   +67.4 ps) and no power beyond their flip-flops' clock pins. The first power run on commit
   17f5aa8's layout stopped at a Verilog netlist with a net and an instance of one name
   (``spare_c0_tiein``): the tie nets were renamed (commit 5e7449e).
