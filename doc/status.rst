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

- **Release 1.3** is commit ``9f91928``: spare cells and the version byte in metal for a fix
  after tape-out, a metal-only ECO stage with its trial, and the gated tree's hold buffers
  recovered at their cause; one layout signed off as both speed grades. On a fresh clone of it,
  ``make release`` (run ``20261222-1123-release-1.3``) gave SIGNOFF PASS with ``--release`` at
  both levels; the same command on another fresh clone after the machine was replaced (run
  ``20261222-1409-release-1.3-rebuild``) gave the same figures and the committed excerpts
  (verdicts and times in the README and the runs' records). Standard cells 21.85 mW at
  ``eis`` and 24.21 mW at ``eis_1250`` (bounds 24.0 and 26.6); setup +159.6 and +71.6 ps at SS;
  hold +7.7 ps at FF in both modes; die 263.142 x 166.320 um = 43,766 um2. Nothing is on the
  pending list; ``tb/`` is the lock's.
- **Hold buffers** (design review, section 5, rows M5 and H1 to H3): release 1.2's 7,251 traced
  to their ends (``runs/hold/hold_table_r12.rst``): 3,935 on the 2,991 scan links across clock
  branches, 1,572 on paths from input ports. The chains stitched by clock branch (41 links across
  branches) and the kit's hold cells in hold repair take release 1.3 to **3,049** buffers, 2.08%
  of the cell area (release 1.1: 3,440, 2.95%), with the hold margins unchanged
  (``runs/hold/hold_table_r13.rst``). A third attempt, no hold repair at the tree, saved 180 more
  and was not kept.
- **Spare cells** (specification, section 17; rows M1 and M2): 603 cells, 560 of a 14-type mix
  in 35 clusters (grid, macro channels, control units), 1.12% of the synthesis's logic cells,
  inserted after the stitch and the tie repair, tied, fixed in place; 35 spare flip-flops on
  ``core_clk``'s tree, sinks of the clock report; the spare report and its bad inputs.
- **Version byte in metal** (rows M2 and M4): eight kept ties in ``u_regs.u_rev``, each with its
  opposite tie abutting it; ``make revision-netlist`` and ``make revision-check`` with their bad
  inputs; the ID register reads 0x4549_5301, the bench and the equivalence unchanged.
- **Metal-only ECO stage and trial** (integration notes, section 14; row M3): ``make metal-eco``
  on the routed database with every untouched net held; the trial on a copy of release 1.3's
  layout (version 0x03, a spare buffer into a net, a spare flip-flop's D joined) passed sign-off's
  frozen (0 changes from V3 up), routing, timing, equiv and rtl checks, 12 of 12, with a scratch
  configuration of level ``eis`` (run ``20261222-1419-metal-eco-trial-r13``). Not a release.
- **Release 1.2** is commit ``ca5da3b``: the power recovery by clock gating, one layout signed off
  as both speed grades. On a fresh clone of it with an empty build folder, ``make release`` (run
  ``20261222-0306-release-1.2``) ran ``make signoff`` with ``--record``: the flow to the hand-off
  layout, every project script passing, then the whole sign-off of level ``eis`` and of level
  ``eis_1250``; then ``signoff run --release`` of both levels side by side (verdicts in the README
  and the run's record). Its standard cells draw 21.81 mW at level ``eis`` and 24.17 mW at
  ``eis_1250`` at the bench's workload (``cell_power_mw``; bounds 24.0 and 26.6 mW; release 1.1
  34.37 and 38.12 mW): the bound is met at the first attempt, nothing is on the pending list.
- **Measured before the RTL changes** (``runs/power/``): release 1.1's power by unit, split into
  tree, registers and logic (from sign-off's ``power/instances.tsv``, each group's sum equal to
  sign-off's), and every register bank's load duty in the workload run; the estimate of the bar
  from them (21.2 mW at ``eis``) came within 0.6 mW of the measured 21.81.
- **RTL: 40 register clock gates** (specification, section 10.1; design review, section 4, rows
  C1 to C5), step 1 on idle banks and step 2 on the free pipelines with their valid bits ungated,
  each enable from registers or shallow logic (the worst enable setup at the gates +70.1 ps at
  800 ps, from the port ``m_axi_rvalid``); each changed unit proved against release 1.1's module
  by induction with its bad cases (``make gate-proofs``, 16 proofs); the locked bench's twelve runs
  with its figures unchanged (972 samples a kcycle, 1,085 cycles), ``make fullframe`` (1,265
  cycles), the unit benches of ``tb/unit`` in Verilator and the four-state simulator (with the
  gate wrapper beside the locked file lists), the four-state runs of the RTL and the final
  netlist with release 1.1's port digest.
- **Layout** (run ``20261222-0216-r12-first``; the release's final DEF is byte-identical): die
  263.034 x 166.050 um = 43,677 um2 from the netlist at 52%; the gates at one level of the tree
  with free buffers (insertion 262.3 ps, skew 62.6 ps at SS, gated and free flops' means 2.9 ps
  apart); setup +157.5 ps (``eis``) and +69.5 ps (``eis_1250``) at SS, hold +8.0 ps at FF; hold
  buffers 6.0% of the cell area, SLVT 8.6% of cells; IR 1.15% and 1.27% (worst rail).
- **Release 1.1** is commit ``dfd152c`` (run ``20261221-1909-release-1.1``: SIGNOFF PASS at both
  levels, then ``--release`` PASS; setup +149.4 ps and +61.4 ps at SS, hold +6.5 ps at FF, die
  44,079 um2, standard cells 34.37 and 38.12 mW). It is rebuilt by ``git checkout dfd152c`` and
  ``make release`` (or ``make signoff``) from an empty build folder.
- **Release 1.1's figures in detail** follow (run ``20261221-1909-release-1.1``).
- **Level eis** (core_clk 888 ps): setup +149.4 ps at SS (func), +489.7 ps (shift); hold +6.5 ps
  at FF and +22.9 ps at SS, every group of ends at or above zero
  (``runs/signoff/eis/hold_groups.txt``); IR drop 1.10% (VDD) and 1.18% (VSS); power 94.4 mW at
  the workload; die 264.168 x 166.86 um, 44,079 um2 (goal at most 44,200 um2).
- **Level eis_1250** (core_clk 800 ps): setup +61.4 ps at SS (func), +489.7 ps (shift); hold
  +6.5 ps at FF and +22.9 ps at SS, every group of ends at or above zero
  (``runs/signoff/eis_1250/hold_groups.txt``); IR drop 1.22% (VDD) and 1.31% (VSS) with the
  macros at 3.33, 4.44 and 2.22 mW; power 104.7 mW at the workload; the same die.
- **Project checks of the hand-off layout** (``make signoff`` runs them first): the bump map and
  the pin table against the layout, the equivalence of the final netlist with the RTL, the scan
  flush of every chain, the clock report at both periods (insertion 279.3 ps and skew 56.0 ps at
  SS, lead 43.1 to 46.4 ps; the one-cycle macro reads +81.9 ps and +234.3 ps at 800 ps), the cell
  report (hold buffers 2.95% of cell area, SLVT 6.17% of cells), the views against the flat
  layout, and the four-state runs of the RTL and the final netlist with their bad input.
- **RTL changes of the 1.25 GHz grade** (design review, section 3): each called for by the
  propagated-clock timing of the released RTL built at 800 ps (``runs/baseline_800/``), none adding
  a cycle: the estimator's decodes registered a cycle ahead (R1 to R3), the source cache's write
  registered beside the cache group (R4, the review's G1: source-cache inputs from +67.8 to
  +125.8 ps at 800 ps), the interpolator rebalanced (R5), the source fetch's plane registers (R6),
  the window fetch's split address adder (R7). The bench's twelve runs give the released figures
  (972 samples a kcycle, 1,085 cycles), and ``make fullframe`` 12,441,593 cycles a frame and 1,265
  cycles for every estimate (run ``20261221-1813-final-grade-rtl``). After the clock tree the
  release layout's setup WNS at SS at 800 ps is +26.4 ps (``runs/signoff/clock_stage_ends.txt``).
- **The RTL changes of release 1.1 against release 1.0, by proof** (``tests/proofs/``, ``make
  rtl-proofs``, in ``make test``): by induction from a start of zeros, with each proof seen to
  fail on its bad case, ``eis_est`` (rows R1 to R3) and ``eis_est_mul`` (R3) have outputs equal
  to release 1.0's in every cycle under any inputs, ``eis_wfetch`` (R7) every register and
  output; ``eis_rfetch_req`` (R6) equal outputs under two rules of its port protocol;
  ``eis_rfetch_wr`` (R4) the same cache writes one cycle later. The interpolator (R5) is
  compared on 20,000,000 random cycles (``make rsmp-interp-compare``); its proof is undecided.
- **Survivors of the mutants check**: each of the four has a unit bench that catches it
  (``tests/survivors/``, ``make survivors-check``), and the one in ``eis_sad_seq`` a proof that
  it changes no output of its unit (``make survivors-proof``).
- **Release 1.0** is commit ``6e5b249`` (1.125 GHz, its own layout and die of 43,543 um2): on a
  fresh clone of it, ``make signoff`` gave SIGNOFF PASS and ``signoff run signoff/eis.toml
  --release`` SIGNOFF PASS (run ``20261221-1424-release-1.0``). It is rebuilt by ``git checkout
  6e5b249`` and ``make signoff`` from an empty build folder.
- **Hand-off.** Liberty views of three modes (``func`` at 888 ps, ``func1250`` at 800 ps,
  ``shift``) at SS, TT and FF with the clock insertion of both clocks, standalone SDC per mode and
  corner, LEF, GDS, netlist, SPEF (``make views``); ``make view-check`` compares each view with the
  flat layout within a tolerance computed for each port from what a view cannot carry (integration
  notes, section 11.4); the integration notes, with a section on the grade (section 12).

2. Open and weak points
=======================

Release 1.3 (its own points first):

- **Hold buffers, what is left.** Of release 1.3's 3,049, 2,226 end at a flop's D, mostly between
  gated branches whose mean arrivals differ by about 10 ps at FF (``u_regs.u_cg_est`` into
  ``u_regs.u_cg_snap``, 442; ``u_rsmp.u_slot.u_cg_slot`` into ``u_rfetch.u_req.u_cg_req``, 303);
  710 sit on paths from input ports; 253 at macro inputs, against 10 in release 1.2, not traced
  further. The branches' means were not matched closer than the tree gives (spread 18.6 ps at
  SS), and the gated and free flops' means moved 6.2 ps apart at SS (2.9 in release 1.2).
- **Spares.** The mix has one flip-flop a cluster, on ``core_clk``: a fix in the register file's
  ``apb_pclk`` side that needs state has no spare flop on its clock. A fix takes a cluster's
  tie net apart and routes it again whole (34 spare inputs on each), and the electrical repair
  leaves those 35 tie nets as they are, since they are kept. Spares are fixed in place, and only
  the flip-flops are left to the tree builder (every other spare and the tie nets are kept from
  repair). The count, 1.12% of the logic cells, is the plan's "about 1%"; nothing measured how
  many a real fix needs.
- **Version byte.** The wrapper's kit tie cells are read by synthesis alone (a define of the
  synthesis script); the bench and the four-state runs of the RTL see the same constants as
  assignments, and the equivalence of the netlist with the RTL covers the ties.
- **Metal-only trial.** One trial fix at level ``eis`` alone (``trial/eis.toml``), not at the
  1.25 GHz grade; the trial configuration copies level ``eis``'s sections by hand (integration
  notes, section 14.5, with the stage's other open points).

Release 1.2:

- **Clock gates, proofs.** Each gated unit is proved against release 1.1's module on a copy in
  which each gate is written as the enable it is in func mode (``gates_as_enables.py``): the
  proofs rest on that model of the kit's latch-based gate and leave scan shift out; the
  equivalence of the netlist with the RTL covers the gates themselves with ``scan_en`` at 0. The
  block's ports follow from the units' claims by argument, not by a proof of ``eis_top``; the
  four-state runs of the final netlist give release 1.1's port digest, and the bench its figures.
  Step-2 proofs compare data only under its valid: the data left free are listed in the interface
  specification (section 3.7; none at the block's ports).
- **Enables.** Two enables are deeper than two gate levels (the request sequencer's and the window
  fetch's, through the AXI master's grant) and three start at a port (``m_axi_rvalid``,
  ``s_isp_tvalid``, the APB side's); sign-off times them at the gates: the worst enable setup is
  +70.1 ps at 800 ps (``m_axi_rvalid`` into ``u_axi.u_cg_rdata``).
- **Tree.** The free buffers at the gates' level are matched to the gates' mean delay before the
  tree above them is built, so the branches' means spread 20.7 ps at SS (``gates.rpt``); the free
  groups are uneven (two groups of 353 and 304 registers on this netlist). ``make clock-checks``
  (shift hold and hold-buffer share after the tree) is not in CI.
- **Hold buffers** grew from 3,440 (2.95% of cell area) to 7,251 (6.0%), since the gated
  branches' paths need them: they take part of the saving back in logic power (6.34 to 6.56 mW
  at ``eis``). Release 1.3 takes them to 3,049 (2.08%; logic 6.11 mW at ``eis``).
- **Locked unit benches.** The file lists of ``tb/unit`` (locked) do not name the gate wrapper;
  each unit bench's run adds ``rtl/eis_clk_gate.v`` and the bench's model of the kit's gate cell
  (the units' specification sections give the commands), and the top Makefile builds the index
  bench so, in place of ``tb/bench.mk``'s rule (make warns that it overrides it).
- **Power figures.** Sign-off measures the workload run only, which keeps the SAD array busy 86%
  of its cycles; a whole 4K60 frame is estimated (about 7.2 mW of standard cells at ``eis``,
  ``runs/power/frame_power_eis.rst``), at level ``eis`` only, with the data activity outside the
  SAD columns kept at the workload's. Shift-mode power was not measured again for release 1.2.
- **Mutants.** On release 1.2's RTL sign-off's mutants check catches 29 of 30 over all and 15 of
  20 in control logic (bars 85% and 70%, run ``20261222-0216-r12-first``): six survivors, each
  caught by a unit bench in ``tests/survivors/`` (``make survivors-check``); the two new ones
  (``u_rsmp.u_slot.act_ty`` loading at every opening of its gate, ``u_est.run_tag`` at every
  frame start) change their unit's outputs only in cases the top-level bench does not make (a
  pending estimate dropped during a frame with a different tile-row count; a search stopped and
  started again within one estimate).

Carried from release 1.1:

- **Hold margin.** The worst hold end at FF is +7.7 ps at both levels in release 1.3 (+8.0 ps in
  release 1.2, +6.5 ps in release 1.1; on top of the 10 ps hold uncertainty).
- **Setup after the clock tree.** In release 1.2 the worst end after the tree is +14.6 ps at
  800 ps (the flow's clock stage; +68.2 ps after the ECO, +69.5 ps in sign-off). In release 1.1,
  at 800 ps the release layout's worst ends after the tree were
  +26.4 ps (the AR address register ``u_axi.ar_addr_q``) and +31.7 to +33.4 ps (the estimator's
  pass, divider, multiplier and accumulators, the resampler's box); routing and the ECO take the
  layout to +48.6 ps and sign-off reads +61.4 ps. Synthesis builds each path just fast enough
  for its aim and spends the rest on area, and its estimate counts the port budgets from the clock
  source, so it puts the encoder outputs 37 ps short (FLOW-040, FLOW-046) and aims the inner paths
  at that; a virtual clock for the port budgets in synthesis was not tried. A synthesis derate 5%
  over the layout's gave 1.5 ps after the tree (run ``20261221-1757-synth-derate``).
- **RTL changes measured on one layout each.** Small RTL changes move unrelated ends by tens of ps
  from one synthesis to the next, so a single before-and-after figure per end is weak evidence;
  the interpolator's change (R5) read better after the tree and worse after the ECO on its own
  layout. Its equality with the released module rests on the bench and on 20,000,000 random
  cycles (``make rsmp-interp-compare``): its induction proof is undecided (no solver tried
  decided the step wx x - wx y = wx (x - y) within minutes; ``tests/proofs/README.rst``).
- **Proofs of the RTL changes, limits.** ``eis_rfetch_req`` (R6) equals release 1.0's only under
  two rules of its port protocol, which the bench's runs check (``make rfetch-req-rules`` and
  the unit's assertion) but no proof covers for the resampler; the proofs cover the units, not ``eis_top``; the cache write of R4 has no
  cycle-equal boundary short of the resampler (one cycle more a frame, as specified); in a cycle
  of reset release 1.0 writes a beat that arrives and release 1.1 drops it, which matters only
  if a read beat can arrive during a core reset. The proofs read the RTL through Yosys's front
  end, two-valued.
- **Liberty views.** Since release 1.2 the view check carries the timer's joint-input share
  measured per port from raw views written beside the hand-off views (integration notes, section
  11.4), in place of the stage-delay allowance at the three APB inputs that pass through to
  ``apb_pslverr``; the views cannot carry the resets' bounds that ignore clock latency; a view with
  a wrong pin capacitance would widen its own tolerance.
- **Macro power in the IR analysis.** Sign-off takes one ``macro_mw`` per macro type, set against
  the instance with the least Liberty power, so the window banks count up to 0.73 mW over their
  figure at level ``eis`` (0.81 mW at ``eis_1250``; integration notes, section 10.5). In the
  release run the block queue counted 0.003 / 0.008 mW under its 4 / 4.44 mW; its ``macro_mw``
  was raised after the release (commit ``4afd356``), and the whole sign-off of both levels on
  the same layout passed with it counting 4.000 / 4.440 mW (run
  ``20261221-2138-signoff-macro-mw``).
- **Mutants (release 1.1).** Sign-off's mutants check, which runs the locked top-level bench alone, catches 29
  of 30 over all and 17 of 20 in control logic (run ``20261221-1909-release-1.1``). The survivors:
  ``u_est.u_rf.we`` stuck at 1 (new with release 1.1's register file: the one-hot write select of
  row R1 holds its word through the instruction, so the mutant writes partial results before the
  final one, and from reading the RTL no instruction reads its destination before it ends), and
  the three control survivors of release 1.0 in ``eis_est_pass``, ``eis_rsmp_box`` and
  ``eis_sad_seq`` (``tb/README.rst``). Each now has a unit bench in ``tests/survivors/`` that
  catches it (``make survivors-check``, in ``make test``); those of the three control survivors
  catch them only through a rule that the RTL defines and the specification leaves open (a held
  field, a load cycle, an internal register), since the three show at no port of the top. The
  ``eis_sad_seq`` survivor is proved to change no output of its unit under any inputs
  (``make survivors-proof``); the others' equivalence at the top rests on reading the RTL and on
  the unit runs, not on proof. The mutants check cannot draw inside ``eis_rsmp_out`` (a 'tool:'
  keep, tried again without it in run ``20261221-2136-mutants-keep-retry``: the unmutated RTL
  still fails as the check reads it; two planted faults stand in, 9 of 9 faults caught).
- **Proofs.** Sign-off's rtl check rests some compare points on 20,000 random cycles rather than
  proof; the equivalence check runs without its control rule (two clocks).
- **DRC** ran on 92 of the die's windows (sign-off's sampling at this size); ASAP7's technology
  LEF has no antenna rules. The macros have a typical timing view only (10% derate in the SDC).
- **Bench.** The CI runs use frame and grid sizes smaller than the defaults; the workload run
  covers a full row of 60 tiles. No run checks a tag wrap-around, counter saturation other than
  ``STRAY_COUNT``, or a skip in the same cycle as the active frame's last beat. The full-frame run
  (``make fullframe``, outside CI) covers two whole frames at the register defaults, and leaves
  out encoder back-pressure, other read latencies, zoom and shear, resets and errors
  (``tb/README.rst``). The bench is that of release 1.0, locked; both levels run it, at 0.888 and
  0.800 ns.
- **Shift-mode power** (integration notes, section 10.2), 14.3 mW on the release 1.1 layout (run
  ``20261221-2137-power-shift``), is an estimate of the project's at an assumed activity, not a
  sign-off figure.
- **Cut frames.** A frame shorter than its grid is ended by the next frame's ``s_isp_tuser``
  (cause CUT, specification section 7.4); the frame after it is searched against the
  quarter-scale copy that its ``REF_BASE`` names, which the ISP wrote only in part, and a frame
  that lacks lines with no next frame still waits for them.
- **Estimator.** The clamp's fallback zeroes all linear terms of the correction at once, and the
  constant-position Kalman filter follows a pan only through the clamp. A frame whose search is
  skipped gets no tag and no release (``SKIP_COUNT[31:16]`` counts it; ``interface.rst``).
- **Unit sizes.** At the frozen RTL ``0cb4d2d``, ``u_regs`` (5,935 cells) and ``u_frame``
  (1,835) were over the specification's estimates (section 3.1: 3,500 and 1,000); not counted
  again since.
- **Style.** The requirements hold no paragraph headed 'Style.'; the repository follows the rule
  that an RTL file begins with one short sentence and other files have no header block.

3. The column count and the cell count
======================================

Logic cells (all standard cells but buffers and ties) of synthesis at 0.888 ns, and at 0.800 ns
for release 1.1 (``tools/synth.tcl``, ``flow/count_cells.py``), by column count of the SAD array:

=====================================================  ======  ======  ======  ======  ======  ==========
SAD_COLS                                               6       7       8       9       10      12
=====================================================  ======  ======  ======  ======  ======  ==========
first synthesis sweep, RTL of 07:07 UTC (build only)   43,126  44,281  45,423  46,574  47,914  **49,766**
frozen RTL ``0cb4d2d`` (``build/sweep/nN``, 10:25)                                     47,642  **51,784**
RTL after its review, ``c217973`` (13:20 UTC)                                                  **50,384**
release 1.1, ``dfd152c``, at 0.800 ns (19:09 UTC)                                              **51,183**
=====================================================  ======  ======  ======  ======  ======  ==========

12 came nearest 50,000 at the first synthesis and is still the nearest; it sets 6,240 cycles a
block. The first placed synthesis, at 8 columns, is committed as it was then in the history of
``runs/place/`` (commit ``d749db0``: 45,423 logic cells, placed setup WNS +67.7 ps, TNS 0 at
SS); the placement excerpts in ``runs/place/`` now are those of the hand-off layout's placement.

4. CI and rebuilding
====================

``.ci/run`` installs what it uses and runs ``make tools-check`` and ``make ci``: the documents
parse, the top-level bench's twelve runs (Verilator), sign-off's lock, design, bench, coverage
and mutants checks of level ``eis`` and the lock, design and bench checks of level ``eis_1250``,
the unit benches of the mutants check's survivors and the survivor proof (``tests/survivors/``),
the proofs of release 1.1's RTL changes and of release 1.2's clock gates (``make gate-proofs``),
the interpolator's random comparison and the check of the source fetch's port rule on the
bench's runs (``tests/proofs/``), the index check of ``eis_rsmp_out`` and ``eis_rfetch_req``,
then from an empty build folder the flow to placement, the placement checks of func at 888 and
800 ps and shift (constraints matching nothing, unconstrained endpoints, macro placement, supply
connections),
the floorplan and scan targets, the bump map and the pin table against the layout, every check
of the project's on its bad inputs, the equivalence of the synthesised netlist with the RTL, and
sign-off's early checks of both levels on the placement. Run times are in the records of the CI runs
(``runs/records/``). The power tables (``runs/power/``) are written from a sign-off run's folder
and the duty runs' logs, which stay outside the repository: ``make power-duty`` rebuilds the duty
logs from the committed files, ``make -f runs/power/power.mk power-tables-r12 power-frame`` the
tables from a release run's folder (``R12_SIGNOFF``).

``make results`` rebuilds every result from the committed files: synthesis, floorplan, power
grid, scan, placement, clock tree, routing, ECO and the hand-off layout, the views and their
check, the equivalence proofs, the whole sign-off of both levels and the excerpts in ``runs/``,
then the hand-off layout's hold-buffer table (``build/hold/handoff/``; the committed tables in
``runs/hold/`` are copies of such tables) and the trial metal-only ECO with its sign-off
(``build/trial/``). Each stage saves
its database under ``build/`` and is redone only when its inputs' content changes (``flow/stamp.sh``).
``build/`` may be a link to a folder elsewhere; it is never committed. ``make help`` lists the
stages.
