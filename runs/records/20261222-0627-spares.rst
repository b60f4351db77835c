20261222-0627-spares
====================

We built the layout with spare cells and the revision pairs, on the RTL with the revision wrapper
and the hold recovery's stitch and delay cells. ``make final THREADS=4`` ran on commit 5e7449e,
synthesis to the hand-off layout in the branch's build folder, on 2026-12-22 from 06:27 to 06:31
UTC. Then ``make spare-report``, ``make revision-check``, ``make clock-report
REPORT_STAGE=build/backend/eco/eco REPORT_RC=extract``, ``make place-checks``, ``make
clock-checks``, ``make targets-check`` and ``signoff run signoff/eis.toml --only power -j 4 --out
build/signoff/spare_power`` ran on that layout from 06:31 to 06:37 (sign-off 1.6d, PARTIAL, power
alone, passed).

The first power run, on commit 17f5aa8's layout, stopped at a Verilog netlist with a net and an
instance of one name (``spare_c0_tiein``). The tie nets were renamed in commit 5e7449e.

The layout holds 603 spare cells: 560 of the mix in 35 clusters of 16 (24 on the grid, 5 in the bank
channels, 6 at the control units), 35 input ties and 8 opposite revision ties. They are 1.12% of the
synthesis's 49,824 logic cells and 66.2 um2. The largest move since the placement is 0.000 um. Every
logic cell lies within 47.2 (NAND2) to 49.4 um (XOR2) of the nearest spare of each type. The eight
revision pairs abut, each tie 0.27 to 0.43 um from its load. The spare report and the revision check
PASS.

The spares are kept, because they cost no timing at the stages (placement +43.8 ps, tree +16.1 ps,
ECO +67.4 ps) and no power beyond their flip-flops' clock pins. At the ECO stage setup WNS is +67.4
ps at 800 ps and hold WNS +8.2 ps, with 3,050 hold buffers (2.1% of the cell area) and no wiring
fault, DRC marker or antenna violation. The clock report at SS passes with 692 free flops (35
spares), insertion 265.5 ps and skew 62.3 ps. The placement checks, clock-stage checks and scan
targets pass, with the 35 spare flops skipped.

=================================  ===========  ====================
figure                             release 1.2  this run
=================================  ===========  ====================
cell_power_mw at eis (bound 24.0)  21.808       21.841
clock tree, registers, logic                    5.094, 10.643, 6.104
of which the 603 spares                         0.050 mW
power_mw                                        81.835
=================================  ===========  ====================

The spares' 0.050 mW is 0.049 mW in the 35 flip-flops' clock pins and 0.0005 mW of leakage.

We also ran a scratch layout script on that run's ``build/flow/scan/scan.odb`` (global placement,
``repair_design``, ``pnr::repair_tie_fanout 1.0``), counting the revision wrapper's ties and their
loads after each step, once without and once with ``spares::keep_revision_ties``. Without it, 5 of
the 8 ties are left after the electrical repair (those of bits 1, 2 and 4 gone, bit 3's with 4
loads) and none after the tie repair. With it, all 8 are left after both, each with its one load.

Not checked: sign-off ran the power check alone (PARTIAL).
