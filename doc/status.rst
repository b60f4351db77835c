======================================
Revelstoke-EIS: status and open points
======================================

Release 1.5 is a new layout of the block. Its RTL holds two function changes over release 1.3.1:
the frame captured at a beat that cuts a frame gets identity motion (the cut rule, which release
1.4 made in metal), and the estimator's crop keeps every chroma sample of every tile inside the
CbCr plane (the lower crop limits are formed from ``Ws - 2`` and ``Hs - 2``). The ID register
reads 0x4549_5303. Synthesis, placement, the clock tree and routing are new, while the outline,
the pins and the bump map are release 1.3.1's: the floorplan holds the outline that was handed
off, so the chip's reservation and the block's power feeds do not change.

Release 1.5 is commit ``c4c985d``. Its release run ``20261223-1846-release-1.5``, one ``make
release`` on a fresh clone with an empty build folder, gave SIGNOFF PASS with ``--record`` and
with ``--release`` at both levels. Figures are those of that run unless another run is named.
Each run has a record in ``runs/records/`` and a row in ``runs/runs.csv``. Release 1.4's
metal-only fix (``eco/``, with ``tests/cases/eco_start/``) stays in the tree outside the build
and CI, and runs at its commit ``9ae39a5``.

1. Closed
=========

Both levels pass sign-off, ``eis`` at 1.125 GHz and ``eis_1250`` at 1.25 GHz, under
``signoff/eis.toml`` and ``signoff/eis_1250.toml``, each with ``--record`` and with ``--release``
(faults 11 of 11). Nothing is pending, and the lock holds no pending list.

=====================================================  =====================  =====================
figure                                                 ``eis`` (888 ps)       ``eis_1250`` (800 ps)
=====================================================  =====================  =====================
standard-cell power at the workload (bound)            21.83 mW (24.0)        24.20 mW (26.6)
setup WNS at SS, func / shift                          +158.5 / +490.8 ps     +70.5 / +490.8 ps
hold WNS at FF / SS, func and shift                    +8.4 / +25.5 ps        +8.4 / +25.5 ps
static IR drop, VDD / VSS                              1.08 / 1.16%           1.20 / 1.29%
hold buffers (share of cell area)                      3,120 (2.10%)          same cells
SLVT share of cells                                    12.24%                 same cells
die                                                    43,766 um2             same die
coverage, lines / branches                             99.1 / 98.8%           99.1 / 98.8%
mutants caught, all / control                          29 of 30, 15 of 20     29 of 30, 15 of 20
bench: samples a kcycle, estimate-to-warp cycles       972, 1,085             972, 1,085
=====================================================  =====================  =====================

Earlier releases, their commits and release runs are listed in the README.

What the current layout closes:

- **Chroma inside the plane.** Words 184 and 191 of the estimator's program form the lower crop
  limits half a luma pixel higher, so a chroma pair, which sits at the centre of its 2 x 2 luma
  group, never maps before the CbCr plane (specification, section 14.3.9). The ``geometry`` run
  ends with two frames at the lower crop limit, one with A + B < 1 and one with D + E < 1. With
  the old limits the resampler's box assertion stops it ("tile box starts outside the source
  frame"), and sign-off's faults check holds it to that (``tests/faults/clamp_luma_bounds.patch``).
  Estimate-to-warp latency and throughput did not move: 1,085 cycles and 972 samples a kcycle in
  the bench, 1,265 cycles and 1,000 samples a kcycle over two whole frames (run
  ``20261223-1715-fullframe-chroma``).
- **Cut frames.** The frame captured at a cutting beat gets identity motion. The stall run
  checks it, ``make cut-frame-proof`` proves that the record holds 224 or more for every
  ``EST_MIN_INLIERS`` value after a take with ``blkx_cut`` (its bad case with two forced bits
  ends in a counterexample), and sign-off's faults check takes the rule out
  (``tests/faults/cut_rule_unforced.patch``), which the stall run must catch.
- **Proofs against earlier releases.** The estimator's and the gated units' proofs against
  releases 1.0 and 1.1 take the two function changes and the version byte into their reference
  copies (``tests/cases/proofs/reference_*.patch``) and hold everything else to those releases.
- **Held outline.** The netlist asked for 599 rows of 4,792 sites, and the floorplan keeps the
  handed-off 600 rows of 4,793 sites at a starting utilisation of 51.9%. The bump map, the feed
  points of ``signoff/eis.power.toml`` and the pin table are unchanged.
- **Hold buffers** (design review, rows M5 and H1 to H3). We stitch the chains by clock branch
  and repair hold with the kit's hold cells.
- **Spare cells and the version byte** (rows M1, M2 and M4). 603 spares are placed after the
  stitch and the tie repair: 560 of a 14-type mix in 35 clusters, 35 input ties and 8 opposite
  revision ties. Eight kept ties in ``u_regs.u_rev`` give 0x03, each beside its opposite tie
  (``make revision-check``).
- **Clock gating** (rows P1 to P3 and C1 to C5). 40 register gates stand at one level of the
  tree, and every gated unit is proved against release 1.1's module (``make gate-proofs``).
- **Speed grade** (rows G1 to G4 and R1 to R7). No RTL change adds a cycle, and each changed
  unit but the interpolator is proved against release 1.0's (``make rtl-proofs``).
- **Hand-off.** ``make signoff`` runs the project's checks of the hand-off layout first: bump map
  and pin table, equivalence of the final netlist, scan flush of all 9 chains, clock report at
  both periods, cell report, views and view check (27 of 27), spare report, revision check and
  the four-state runs. ``make views`` writes Liberty views of ``func``, ``func1250`` and
  ``shift`` at SS, TT and FF, an SDC per mode and corner, LEF, GDS, netlist and SPEF.

2. Open and weak points
=======================

2.1 Clock tree and hold
-----------------------

- **Hold margin.** Hold at FF passes by 8.4 ps at both levels, on top of the 10 ps hold
  uncertainty (a scan input, ``u_rsmp.u_slot.act_b[22]``). A block loses 4 to 6 ps of hold in flat chip timing.
- **Hold buffers by end.** Of the 3,120 buffers, 2,425 end at a flop's D, 346 at a scan input
  and 279 at a macro input (run ``20261223-1914-hold-table-r15``). 1,590 of the data inputs'
  buffers sit between different branches, most between gated branches whose mean arrivals at FF
  differ by a few ps (``u_regs.u_cg_est`` into ``u_regs.u_cg_snap``, 372 buffers, +5.2 ps), and
  826 on paths from input ports.
- **Shift hold after the tree.** ``make clock-checks`` (shift hold at FF and hold-buffer share
  after the tree) runs in neither CI nor ``make signoff``. Sign-off times shift hold at FF on the
  final layout.
- **Setup from synthesis.** Synthesis builds each path just fast enough for its aim and counts
  the port budgets from the clock source, so it aims the inner paths at the encoder outputs'
  shortfall. A virtual clock for the port budgets in synthesis was not tried.
- **One layout per change.** Small RTL changes move unrelated ends by tens of ps between
  syntheses. Between release 1.3.1 and this layout, sign-off's setup at 800 ps moved from +71.6
  to +70.5 ps and its hold at FF from +7.7 to +8.4 ps, which says nothing about the two RTL
  changes themselves.

2.2 Spares and metal fixes
--------------------------

- **No spare flip-flop on apb_pclk.** Every cluster has one flip-flop, on ``core_clk``, so a fix
  that needs state on the register file's ``apb_pclk`` side has no spare flop on its clock.
- **Tie nets.** A fix takes a cluster's tie net apart and reroutes the whole net (34 spare inputs
  on each).
- **Spare count.** The count, 1.12% of the logic cells, follows the specification's figure of
  about 1%. Release 1.4's fix needed 4 spares of one cluster.
- **Kit ties read by synthesis only.** The revision wrapper gives the kit's tie cells only under
  a define that synthesis sets. The bench and the four-state runs see the same constants as
  assignments, and the equivalence check of the netlist covers the ties.
- **Release 1.4's scripts.** ``eco/`` and ``tests/cases/eco_start/`` run at ``9ae39a5`` only.
  ``eco/cut_frame.tcl`` names nets of release 1.3.1's netlist and would not apply to this layout.

2.3 Verification
----------------

- **Chroma test.** The bench holds at most twelve runs, so the chroma frames are the last two
  frames of the ``geometry`` run, with per-frame ``OUT_TILES`` on a 1024 x 512 source. With both
  old limits the run stops at the first of them, so sign-off's fault shows the column case
  alone. The row case failed on its own only in a scratch build with word 191 alone changed
  back. The upper chroma bound rests on the derivation in section 14.3.9 and a random check of
  the model (30,000 settings, not committed), not on a bench run.
- **Mutants.** Sign-off's mutants check catches 29 of 30 over all and 15 of 20 in control logic. Each survivor is caught by a
  unit bench in ``tests/survivors/`` (``make survivors-check``), and the one in ``eis_sad_seq``
  is proved to change no output of its unit (``make survivors-proof``). The check cannot draw
  inside ``eis_rsmp_out`` (a 'tool:' keep, tried again without it in run
  ``20261223-2220-mutants-keep-retry`` with the same result), where two planted faults stand in.
- **Proofs of the clock gates.** Each gated unit is proved on a copy in which every gate is
  written as its func-mode enable, so the proofs rest on that model of the kit's latch-based
  gate and leave scan shift out. The block's ports follow from the units' proofs by argument,
  not by a proof of ``eis_top``.
- **Proofs of the speed-grade changes.** ``eis_rfetch_req`` (R6) equals release 1.0's only under
  two port rules, which the bench checks but no proof covers. The interpolator's induction proof
  (R5) is undecided. The proofs read the RTL two-valued through Yosys's front end. Once, with
  CI, a release build and two proofs sharing the machine, the estimator proof's bad case ended
  without a result, and it failed as it must when run again alone.
- **Sign-off's proofs.** The rtl check rests some compare points on 20,000 random cycles, and
  the equivalence check runs without its control rule because the block has two clocks.
- **View check.** Where joint switching makes the hand-off view's worst path of an output start
  at another input than the flat layout's, the check now takes the tolerance from the joint-off
  view's path (``apb_pslverr`` hold at SS on this layout). That branch has no bad case of its
  own.
- **Bench.** The CI runs use frames and grids smaller than the defaults, and the workload run
  covers one row of 60 tiles. No run checks a tag wrap-around, a counter saturating other than
  ``STRAY_COUNT``, or a skip in the same cycle as the active frame's last beat. The full-frame
  run leaves out back-pressure, other read latencies, zoom and shear, resets and errors.
- **Unit benches.** The register file's bench (``tb/unit/regs_tb.sv``) is not run by any make
  target. It passed with ID 0x4549_5303 in Verilator at seed 1 and failed on a copy with version
  0x01. The file lists of ``tb/unit`` do not name the clock-gate wrapper, so each unit bench's
  run adds it, and make warns that the index bench's recipe is overridden.
- **DRC and antennas.** DRC runs on 92 of the die's windows, sign-off's sampling at this size.
  ASAP7's technology LEF has no antenna rules, so the antenna check does not apply.

2.4 Power and SRAM models
-------------------------

- **Frame and shift power not redone.** Sign-off measures power on the workload run alone, which
  keeps the SAD array busy in 86% of its cycles. A whole 4K60 frame is estimated at about 7.2 mW
  of standard cells at level ``eis`` on release 1.2 (``runs/power/frame_power_eis.rst``), and
  shift mode at 14.3 mW on release 1.1 (run ``20261221-2137-power-shift``). Both are the
  project's estimates and were not made again for this layout.
- **Macro power.** Sign-off takes one ``macro_mw`` per macro type, set against the instance with
  the least Liberty power (``runs/signoff/LEVEL/macro_power.txt``).
- **SRAM models.** The macros have a typical timing view only, derated by 10% in the SDC, and
  the kit's abstract power view. Every figure on a macro path and every macro power figure is
  therefore an estimate.
- **Liberty views.** The views cannot carry the resets' bounds that ignore clock latency, and a
  view with a wrong pin capacitance would widen its own tolerance in the view check.

2.5 Function
------------

- **Earlier dies.** Dies before version 0x03 keep the errata of the integration notes, section
  15: the cut frames on version 0x01, and chroma reads outside the CbCr plane on 0x01 and 0x02.
  The chroma reads' work-around, ``CLAMP_LIN`` 0, gives up the rotation and zoom correction; a
  smaller ``SRC_SIZE`` does not help, because the warp's centre moves with it. The project's bench
  has no run of that work-around.
- **Cut frames.** A frame that lacks lines and has no next frame still waits for them.
- **Estimator.** The clamp's fallback zeroes all linear terms of the correction at once, and the
  constant-position Kalman filter follows a pan only through the clamp. A frame whose search is
  skipped gets no tag and no release, and ``SKIP_COUNT[31:16]`` counts it.

2.6 Repository against the requirements
---------------------------------------

- **Open tools in place of the team's.** The top-level bench and the unit benches run in
  Verilator, and the project's sequential proofs in Yosys, where the requirements name the
  simulator and the equivalence tool. No record shows those tools failing at these steps.
- **Tests of the project's own scripts.** ``make checks-bad`` (in CI), ``make backend-checks``,
  ``make hold-table-bad``, ``make equiv-fault`` and ``make fourstate-fault`` run the project's
  checks on bad inputs, with small netlists, DEF files and duty logs under ``tests/cases/``.
- **Record rows.** The two release lanes each write their own level's rows of
  ``runs/signoff.csv``, but a sign-off run rewrites the whole file as it ends, so the file's diff
  is read after each release.
- **Router log lines outside tools/.** ``runs/place/place_congestion.txt`` holds the router's
  congestion table as its log printed it, message numbers included.
- **History.** The first units' specification sections, models and RTL landed in the same
  commits, and the top-level specification landed with the top-level bench, after the top's
  RTL. Four commits change ``tools/`` together with other files, and one earlier commit message
  names the synthesis tool.
- **Locked wording.** The comments of ``signoff/eis.toml`` and ``signoff/eis_1250.toml`` cite the
  integration notes by file name and name the runs behind their power figures, and the lock's
  copy of the bench keeps its account of the checks run on mutated copies of the RTL.
- **Run table.** Rows of ``runs/runs.csv`` read "not kept" where neither the record nor a
  committed file gives the figure.

3. The column count and the cell count
======================================

Logic cells (all standard cells but buffers and ties) at the first synthesis at 0.888 ns, by the
SAD array's column count (``flow/count_cells.py``):

=========  ======  ======  ======  ======  ======  ======
SAD_COLS   6       7       8       9       10      12
=========  ======  ======  ======  ======  ======  ======
cells      43,126  44,281  45,423  46,574  47,914  49,766
=========  ======  ======  ======  ======  ======  ======

We chose 12 columns, the count nearest 50,000, which gives 6,240 cycles a block. The current
netlist, synthesised at 0.800 ns, has 49,683 logic cells at 12 columns. The 603 spares are a
layout provision and are not counted.

4. CI and rebuilding
====================

``.ci/run`` installs what it uses, then runs ``make tools-check`` and ``make ci``:

- ``make test``: the documents parse, the top-level bench's twelve runs and the index check,
  sign-off's lock, design, bench, coverage and mutants checks of level ``eis`` and its lock,
  design and bench checks of level ``eis_1250``, the survivors' unit benches and proof, the
  proofs of the RTL changes, of the cut rule and of the clock gates, the interpolator's random
  comparison and the source fetch's port-rule check.
- From an empty build folder, the flow to placement and its checks: constraints that match
  nothing and unconstrained endpoints in func at 888 and 800 ps and in shift, shift hold at FF
  and the hold-buffer share, macro placement and supply connections, the floorplan and scan
  targets (``make targets-check``), the bump map and the pin table.
- Every project check on its bad inputs (``make checks-bad``), the equivalence of the placed
  netlist (after the scan stitch and repair) with the RTL and the same proof on a copy with a
  planted fault, which must fail (``make equiv-place``, ``make equiv-fault``), the check of the
  synthesised netlist's revision ties, and sign-off's early checks of both levels on the
  placement.

``make ci`` runs ``make test`` and the placement's parts as two make processes side by side, each
with ``CI_JOBS`` jobs (``.ci/run`` gives half the runner's cores, at most six). A clean clone of
``c4c985d`` passed in 10 min 16 s beside the release run (run ``20261223-1846-ci-clean-clone``),
and one of ``76c36b2`` in 7 min 2 s alone (run ``20261223-2041-ci-clean-clone``).
``make test`` sets the time, because its sign-off function run (coverage and mutants, 3 to 5
minutes) starts only after its benches and proofs.

``make results`` rebuilds every result from the committed files: the flow from synthesis to the
hand-off layout, the views and their check, the equivalence proofs, the whole sign-off of both
levels with the excerpts in ``runs/``, and the hold-buffer table (``build/hold/handoff/``). After
its ``--record`` and ``--release`` runs, ``make release`` writes the excerpts in
``runs/signoff/`` and the README picture (``make release-excerpts``). Each stage saves its
database under ``build/`` and is redone only when its inputs change (``flow/stamp.sh``).
``build/`` may be a link to a folder elsewhere and is never committed, and ``make help`` lists
the stages.

The power tables in ``runs/power/`` are written from a sign-off run's folder and the duty runs'
logs, which stay outside the repository. ``make power-duty`` rebuilds the duty logs, and
``make -f runs/power/power.mk power-tables-r12 power-frame`` the tables from a release run's
folder (``R12_SIGNOFF``).
