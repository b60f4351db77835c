======================================
Revelstoke-EIS: status and open points
======================================

What is closed and what is open, in more detail than the README, with the run that each figure
comes from (records in ``runs/records/``, one a run, and the table ``runs/runs.csv``).

.. contents:: Sections
   :depth: 1
   :local:

1. Closed
=========

- **Release 1.0** is commit ``6e5b249`` (tag ``v1.0``): on a fresh clone of it with an empty
  build folder, ``make signoff`` gave SIGNOFF PASS in both modes with every project script
  passing, and ``signoff run signoff/eis.toml --release`` gave SIGNOFF PASS (run
  ``20261221-1424-release-1.0``, 14:24 to 15:42 UTC on 2026-12-21).
- **Sign-off.** ``make signoff`` from an empty build folder at commit ``c217973`` (run
  ``20261221-1320-signoff-margin-70``, 13:20 to 14:00 UTC on 2026-12-21) gave SIGNOFF PASS in both
  modes, ``func`` and ``shift``, with nothing on the pending list, and the release run repeated it
  with the same figures: setup +75.5 ps at SS, hold
  +7.7 ps at FF and +23.6 ps at SS, every hold end at or above zero (by group of ends in
  ``runs/signoff/hold_groups.txt``), die 43,543 um2 against the goal of at most 44,200 um2. Before
  the sign-off, ``make signoff`` runs the project's own checks of the hand-off layout: the bump
  map and the pin table against the layout, the equivalence of the final netlist with the RTL,
  the scan flush of every chain, the clock report (insertion, skew, lead and the one-cycle macro
  paths), the cell report (utilisation, hold-buffer and SLVT shares), the hand-off views against
  the flat layout, and the four-state runs of the RTL and the final netlist with their bad input.
- **RTL after its freeze** (the design review table, ``doc/design_review.rst``, rows of the
  review of the frozen RTL): frames cut short by the ISP end at the next ``s_isp_tuser`` (cause
  CUT, ``+test=stall``); the three array reads that could pass the end of their arrays are
  bounded and asserted (``make index-check``); the encoder stream's ``tlast`` and ``tuser`` are
  known after reset (the four-state runs, ``tests/fourstate/``).
- **Hand-off.** Liberty views of both modes at SS, TT and FF with the clock insertion of both
  clocks, standalone SDC per mode and corner, LEF, GDS, netlist, SPEF (``make views``, checked by
  ``make view-check``); the integration notes (``doc/integration.rst``).

2. Open and weak points
=======================

- **Liberty views.** The views cannot carry the reset inputs' bounds that ignore clock latency;
  at ``scan_in[6]`` and ``scan_in[7]``, whose nets run far, they read hold up to 4.5 ps better
  than the flat layout. The view check's tolerance (6 ps) was set after its largest difference
  (5.2 ps) was seen. Integration notes, section 11.
- **Hold margin.** The worst hold end at FF is +7.7 ps, at a scan input, on top of the 10 ps hold
  uncertainty; the ECO stage repairs hold with a 6 ps margin. The project's clock report reads the
  macro inputs' hold 2 to 5 ps above sign-off's; sign-off's figures are the ones to use.
- **Macro power in the IR analysis.** Sign-off takes one ``macro_mw`` per macro type, set against
  the instance with the least Liberty power, so the window banks count up to 0.74 mW over their
  3 mW (60.0 mW for the 18 macros against 54 mW; integration notes, section 10.5).
- **IR drop.** 1.44% (VDD) and 1.11% (VSS) of the 3% per rail inside the block, with the bump
  map of 60 pads that the power-grid step writes for the current die (it was 70 pads and 1.05% /
  1.10% on the die signed off before the review); what is left for the levels above is in the
  integration notes, section 10.4. The shift mode's power is an estimate of the project's
  (``make power-shift``), not a sign-off figure.
- **Mutants.** Three mutants of the control draw survive (noted in ``tb/README.rst`` with the
  reason no port shows them); the mutants check cannot draw inside ``eis_rsmp_out``, whose beat
  assembly its Yosys netlist misreads (``[[mutants.keep]]`` in ``signoff/eis.toml``, reason
  starting 'tool:'; tried again without it on signoff 1.6d, run ``20261221-1544-mutants-keep-retry``:
  the unmutated RTL still fails as the check's netlist reads it). Standing in: two planted faults there, which sign-off's faults check
  requires the bench to catch (9 of 9 caught in run ``20261221-1320-signoff-margin-70``).
- **Proofs.** Sign-off's rtl check rests 206 of 39,253 compare points on 20,000 random cycles
  rather than proof; the equivalence check runs without its control rule (two clocks).
- **DRC** ran on 92 of the die's 459 windows (sign-off's sampling at this size); ASAP7's
  technology LEF has no antenna rules, so the antenna check has nothing to judge. The macros
  have a typical timing view only (10% derate in the SDC), so paths at the macros are estimates
  at SS and FF.
- **Bench.** The CI runs use frame and grid sizes smaller than the defaults (set through the
  registers); the workload run covers a full row of 60 tiles. No run checks a tag wrap-around,
  counter saturation other than ``STRAY_COUNT``, or a skip in the same cycle as the active
  frame's last beat. The full-frame run (``make fullframe``, outside CI,
  record ``20261221-1357-fullframe``) covers two whole 3840 x 2160 frames at the register
  defaults, and leaves out encoder back-pressure, other read latencies, zoom and shear, resets
  and errors (``tb/README.rst``).
- **Cut frames.** A frame shorter than its grid is ended by the next frame's ``s_isp_tuser``
  (cause CUT, specification section 7.4); the frame after it is searched against the
  quarter-scale copy that its ``REF_BASE`` names, which the ISP wrote only in part, and a frame
  that lacks lines with no next frame still waits for them.
- **Estimator.** The clamp's fallback zeroes all linear terms of the correction at once, and the
  constant-position Kalman filter follows a pan only through the clamp. A frame whose search is
  skipped gets no tag and no release (``SKIP_COUNT[31:16]`` counts it; ``interface.rst``).
- **Unit sizes.** At the frozen RTL ``0cb4d2d``, ``u_regs`` (5,935 cells) and ``u_frame``
  (1,835) were over the specification's estimates (section 3.1: 3,500 and 1,000); not counted
  again on the RTL after its review.
- **Style.** The requirements hold no paragraph headed 'Style.'; the repository follows the rule
  that an RTL file begins with one short sentence and other files have no header block.

3. The column count and the cell count
======================================

Logic cells (all standard cells but buffers and ties) of synthesis at 0.888 ns
(``tools/synth.tcl``, ``flow/count_cells.py``), by column count of the SAD array:

=====================================================  ======  ======  ======  ======  ======  ==========
SAD_COLS                                               6       7       8       9       10      12
=====================================================  ======  ======  ======  ======  ======  ==========
first synthesis sweep, RTL of 07:07 UTC (build only)   43,126  44,281  45,423  46,574  47,914  **49,766**
frozen RTL ``0cb4d2d`` (``build/sweep/nN``, 10:25)                                     47,642  **51,784**
RTL after its review, ``c217973`` (13:20 UTC)                                                  **50,384**
=====================================================  ======  ======  ======  ======  ======  ==========

12 came nearest 50,000 at the first synthesis and is still the nearest; it sets 6,240 cycles a
block. The first placed synthesis, at 8 columns, is committed as it was then in the history of
``runs/place/`` (commit ``d749db0``: 45,423 logic cells, placed setup WNS +67.7 ps, TNS 0 at
SS); the placement excerpts in ``runs/place/`` now are those of the hand-off layout's placement.

4. CI and rebuilding
====================

``.ci/run`` installs what it uses and runs ``make tools-check`` and ``make ci``: the documents
parse, the top-level bench's twelve runs (Verilator), sign-off's lock, design, bench, coverage
and mutants checks, then from an empty build folder the flow to placement, the placement checks
(constraints matching nothing, unconstrained endpoints, macro placement, supply connections),
the floorplan and scan targets, the bump map and the pin table against the layout, every check
of the project's on its bad inputs, the equivalence of the synthesised netlist with the RTL, and
sign-off's early checks on the placement. Run times are in the records of the CI runs
(``runs/records/``).

``make results`` rebuilds every result from the committed files: synthesis, floorplan, power
grid, scan, placement, clock tree, routing, ECO and the hand-off layout, the views and their
check, the equivalence proofs, the whole sign-off and the excerpts in ``runs/``. Each stage saves
its database under ``build/`` and is redone only when its inputs' content changes (``flow/stamp.sh``).
``build/`` may be a link to a folder elsewhere; it is never committed. ``make help`` lists the
stages.
