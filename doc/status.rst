======================================
Revelstoke-EIS: status and open points
======================================

Release 1.4 is release 1.3.1's die with a metal-only functional fix: the frame captured at a
beat that cuts a frame gets identity motion, and the ID register reads 0x4549_5302. The fix
changes the masks V1, M2, V2 and M3 and keeps every cell, its place, the clock tree, the pins, the
outline and every mask from V3 up. The frozen design (``rtl/``, ``tb/``, ``model/``, the cases,
constraints and flow) is release 1.3.1's, so ``make final`` rebuilds release 1.3.1's database byte
for byte. The fix is a script on that database (``eco/cut_frame.tcl``), and its RTL, model, bench
and document changes are one patch (``eco/cut_frame.patch``) that make applies to a copy under
``build/eco/copy/``.

Release 1.4 is commit ``9ae39a5``. Its release run ``20261223-0434-release-1.4``, one ``make
release`` on a fresh clone with an empty build folder, gave SIGNOFF PASS with ``--record`` and
``--release`` for both base levels and both ECO configurations, with no step repeated. Figures
are those of that run unless another run is named. An earlier release run of the same fix,
``20261223-0035-release-1.4`` on ``e061a98``, passed after three of its four ``--release`` runs
were repeated when the kernel stopped them for memory; ``70a15f1`` then limited ``make release``
to two sign-off runs at once. Each run has a record in ``runs/records/`` and a row in
``runs/runs.csv``.

1. Closed
=========

The fixed die passes sign-off at both levels, ``eis`` at 1.125 GHz and ``eis_1250`` at 1.25 GHz,
under ``eco/eis.toml`` and ``eco/eis_1250.toml``, each with ``--record`` and with ``--release``
(faults 10 of 10). Release 1.3.1's die, rebuilt by ``make final``, passes under
``signoff/eis.toml`` and ``signoff/eis_1250.toml`` in the same run. Nothing is pending, and the
lock holds no pending list. The figures below are the fixed die's. The fix moved none of them
from release 1.3.1's by more than 0.1 ps or 0.1%.

=====================================================  =====================  =====================
figure                                                 ``eis`` (888 ps)       ``eis_1250`` (800 ps)
=====================================================  =====================  =====================
standard-cell power at the workload (bound)            21.85 mW (24.0)        24.21 mW (26.6)
setup WNS at SS, func / shift                          +159.7 / +508.1 ps     +71.7 / +508.1 ps
hold WNS at FF, func and shift                         +7.7 ps                +7.7 ps
static IR drop, VDD / VSS                              1.03 / 1.11%           1.14 / 1.23%
hold buffers (share of cell area)                      3,049 (2.08%)          same cells
SLVT share of cells                                    10.89%                 same cells
die                                                    43,766 um2             same die
coverage, lines / branches                             99.1 / 98.8%           99.1 / 98.8%
mutants caught, all / control                          29 of 30, 15 of 20     29 of 30, 15 of 20
bench: samples a kcycle, estimate-to-warp cycles       972, 1,085             972, 1,085
=====================================================  =====================  =====================

Earlier releases, their commits and release runs are listed in the README.

What the current layout closes:

- **Cut frames** (design review, rows E1 to E5). The frame captured at a beat that cuts a frame
  gets identity motion on the fixed die. ``make eco-stall-check`` shows the stall run failing on
  release 1.3.1's RTL and bench with the patched case (estimate 4, ISP frame 7, and its tiles)
  and passing on the patched copy. ``make eco-proof`` proves that the record holds 224 or more
  for every ``EST_MIN_INLIERS`` value after a take with ``blkx_cut``, and its bad case with two
  forced bits ends in a counterexample (0 gives 192).
- **Metal-only fix** (rows E3 and E4). Four spares of cluster 13 and two revision ties, 11
  touched nets on M2 and M3, masks V1, M2, V2 and M3 changed (run
  ``20261222-2250-cut-frame-metal-fix``, again in the release run). Before the fix, ``make
  eco-start-check`` finds the rebuilt synthesis, placement and routed database equal to release
  1.3.1's by SHA-256 (``eco/start_1.3.1.sha256``), and CI holds its netlist and placed DEF to the
  same list (``make eco-start-placed``). Sign-off's frozen check finds no change to the base
  layers, the clock tree, the pins, the outline or any mask from V3 up. The fix's paths have
  +439.5 / +351.5 ps of setup at SS and +57.0 ps of hold at FF at the two periods
  (``runs/signoff/eco_fix_paths.txt``).
- **Hold buffers** (rows M5 and H1 to H3). We stitch the chains by clock branch
  and repair hold with the kit's hold cells, which takes the count from release 1.2's 7,251 to
  3,049, below release 1.1's 3,440, with the hold margins unchanged
  (``runs/hold/hold_table_r13.rst``).
- **Spare cells** (rows M1 and M2). 603 spares are placed after the stitch and the tie repair:
  560 of a 14-type mix in 35 clusters (1.12% of the logic cells), 35 input ties and 8 opposite
  revision ties. The spare flip-flops are sinks of ``core_clk``'s tree. The fix took 4 of them.
- **Version byte in metal** (rows M2 and M4). Eight kept ties in ``u_regs.u_rev`` each abut
  their opposite tie. The fix moved bits 0 and 1, and the ID register reads 0x4549_5302
  (``make eco-revision-check`` on the patched synthesis and on the fixed layout).
- **Clock gating** (rows P1 to P3 and C1 to C5). 40 register gates stand at one level of the
  tree, and every gated unit is proved against release 1.1's module (``make gate-proofs``).
  Release 1.1 drew 34.37 and 38.12 mW of standard-cell power.
- **Speed grade** (rows G1 to G4 and R1 to R7). No RTL change adds a cycle, and each changed
  unit but the interpolator is proved against release 1.0's (``make rtl-proofs``).
- **Full frame.** ``make fullframe`` gives 12,441,593 cycles a frame and 1,265 cycles for every
  estimate on release 1.2's RTL (run ``20261222-0317-fullframe-r12``).
- **Hand-off.** ``make signoff`` runs the project's checks of the hand-off layout first: bump map
  and pin table, equivalence of the final netlist, scan flush of all 9 chains, clock report at
  both periods, cell report, views and view check (27 of 27), spare report, revision check and
  the four-state runs. ``make views`` writes Liberty views of ``func``, ``func1250`` and
  ``shift`` at SS, TT and FF, an SDC per mode and corner, LEF, GDS, netlist and SPEF.

2. Open and weak points
=======================

2.1 Clock tree and hold
-----------------------

- **Hold buffers left.** Of the 3,049 buffers, 2,226 end at a flop's D, mostly between gated
  branches whose mean arrivals differ by about 10 ps at FF (``u_regs.u_cg_est`` into
  ``u_regs.u_cg_snap``, 442). 710 sit on paths from input ports, and 253 sit at macro inputs
  (10 in release 1.2), whose ends were not traced further (run ``20261222-1419-hold-table-r13``).
- **Branch means.** The free buffers are matched to the gates' mean delay before the tree above
  them is built, and the branch means spread 18.6 ps at SS. The gated and free flops' means are
  6.2 ps apart at SS (2.9 ps in release 1.2).
- **Hold margin.** Hold at FF passes by 7.7 ps at both levels, on top of the 10 ps hold
  uncertainty. A block loses 4 to 6 ps of hold in flat chip timing.
- **Shift hold after the tree.** ``make clock-checks`` (shift hold at FF and hold-buffer share
  after the tree) runs in neither CI nor ``make signoff``. It last ran in run
  ``20261222-0627-spares``, and sign-off times shift hold at FF on the final layout.
- **Setup from synthesis.** Synthesis builds each path just fast enough for its aim and counts
  the port budgets from the clock source, so it puts the encoder outputs 37 ps short and aims
  the inner paths at that. A virtual clock for the port budgets in synthesis was not tried, and
  a synthesis derate 5% over the layout's gave 1.5 ps after the tree (run
  ``20261221-1757-synth-derate``). Routing and the ECO stage bring the layout to +67.6 ps at
  800 ps, and sign-off reads +71.6 ps.
- **One layout per change.** Small RTL changes move unrelated ends by tens of ps between
  syntheses, so each before-and-after figure of rows R1 to R7 is weak evidence. The
  interpolator's change (R5) read better after the tree and worse after the ECO stage.
- **Clock-gate enables.** Two enables are deeper than two gate levels (through the AXI master's
  grant) and three start at a port. The worst enable setup is +74.4 ps at 800 ps
  (``m_axi_rvalid`` into ``u_axi.u_cg_rdata``).

2.2 Spares and metal fixes
--------------------------

- **No spare flip-flop on apb_pclk.** Every cluster has one flip-flop, on ``core_clk``, so a fix
  that needs state on the register file's ``apb_pclk`` side has no spare flop on its clock.
- **Tie nets.** A fix takes a cluster's tie net apart and reroutes the whole net (34 spare inputs
  on each). The spares are fixed in place, and every spare but the flip-flops and all 35 tie
  nets are kept from repair.
- **Spare count.** The count, 1.12% of the logic cells, follows the specification's figure of
  about 1%. Nothing measured how many spares a real fix needs.
- **Kit ties read by synthesis only.** The revision wrapper gives the kit's tie cells only under
  a define that synthesis sets. The bench and the four-state runs see the same constants as
  assignments, and the equivalence check of the netlist covers the ties.
- **Fix's wires.** The nearest cluster lies 28 to 37 um from the record bits, so each cfg net
  runs out to the cluster and each new D net back, about 30 um each way on M2 and M3.
  ``blkx_cut``'s own net reaches M4 and M5, so the fix takes its complement on M2 and a spare
  inverter restores it.
- **Frozen cell counts.** Sign-off's frozen check counts a cell only while it is connected, so
  the two revision ties that the fix took count as added and the two it left idle as removed.
  The ECO configurations bound ``cells_added`` and ``cells_removed`` at 2 and ``cells_moved`` and
  ``cells_resized`` at 0. Its ``base_layers`` item finds no change to any cell or fill.
- **Start hashes.** ``eco/start_1.3.1.sha256`` was written from the build of release 1.3.1's
  release run ``20261222-1843-release-1.3.1``, which is not kept; the list and the release runs'
  records are what remain of it. A change to the frozen flow that moves a byte of the netlist or
  the placed DEF fails CI, and one that moves the routed database fails ``make eco-layout``.
- **Hand-copied settings.** The ECO configurations copy each level's power figures and modes and
  the mutants setting from the base configurations, which they cannot include because those
  name the base design file or its faults. A change there must be copied by hand.
- **The copy's paths.** The patched bench names its case folder ``build/eco/copy/`` in full,
  because sign-off runs the bench from the project's root. ``make eco-bench`` refuses to build
  a copy that reads any other folder.
- **Unit bench of the register file.** ``tb/unit/regs_tb.sv`` checks ID 0x4549_5301. The patch
  leaves it alone, because the bench's change is only what the new revision forces in the
  top-level bench, and nothing runs the unit bench on the copy.

2.3 Verification
----------------

- **Mutants.** Sign-off's mutants check catches 29 of 30 over all and 15 of 20 in control logic.
  Each of the six survivors is caught by a unit bench in ``tests/survivors/``
  (``make survivors-check``), and the one in ``eis_sad_seq`` is proved to change no output of its
  unit (``make survivors-proof``). Three survivors show at no port of the top, the register
  file's write enable only in partial results that no instruction reads, and the two that
  release 1.2 added only in cases that the top-level bench does not make. The check cannot draw
  inside ``eis_rsmp_out`` (a 'tool:' keep, tried again without success in run
  ``20261221-2136-mutants-keep-retry``), where two planted faults stand in.
- **Proofs of the clock gates.** Each gated unit is proved on a copy in which every gate is
  written as its func-mode enable, so the proofs rest on that model of the kit's latch-based
  gate and leave scan shift out. The block's ports follow from the units' proofs by argument,
  not by a proof of ``eis_top``. Proofs of the free pipelines compare data only under its valid
  bit, and no data are left free at the block's ports.
- **Proofs of the speed-grade changes.** ``eis_rfetch_req`` (R6) equals release 1.0's only under
  two port rules, which the bench checks but no proof covers. The cache write of R4 has no
  cycle-equal boundary short of the resampler, and the interpolator's induction proof (R5) is
  undecided. In a cycle of reset release 1.0 writes a beat that arrives and release 1.1 drops
  it, which matters only if a read beat can arrive during a core reset. The proofs read the RTL
  two-valued through Yosys's front end.
- **Sign-off's proofs.** The rtl check rests some compare points on 20,000 random cycles, and
  the equivalence check runs without its control rule because the block has two clocks.
- **Bench.** The CI runs use frames and grids smaller than the defaults, and the workload run
  covers one row of 60 tiles. No run checks a tag wrap-around, a counter saturating other than
  ``STRAY_COUNT``, or a skip in the same cycle as the active frame's last beat. The full-frame
  run leaves out back-pressure, other read latencies, zoom and shear, resets and errors. The
  bench is locked, and both levels run it at their own periods.
- **Locked unit benches.** The file lists of ``tb/unit`` do not name the clock-gate wrapper, so
  each unit bench's run adds it. The top Makefile overrides the index bench's rule of
  ``tb/bench.mk`` to add it, and make warns that the recipe is overridden.
- **DRC and antennas.** DRC runs on 92 of the die's windows, sign-off's sampling at this size.
  ASAP7's technology LEF has no antenna rules, so the antenna check does not apply.
- **Unit sizes.** At the frozen RTL ``0cb4d2d``, ``u_regs`` (5,935 cells) and ``u_frame``
  (1,835 cells) were over the specification's estimates of 3,500 and 1,000. They were not
  counted again.

2.4 Power and SRAM models
-------------------------

- **Frame and shift power not redone.** Sign-off measures power on the workload run alone, which
  keeps the SAD array busy in 86% of its cycles. A whole 4K60 frame is estimated at about 7.2 mW
  of standard cells at level ``eis`` on release 1.2 (``runs/power/frame_power_eis.rst``), and
  shift mode at 14.3 mW on release 1.1 (run ``20261221-2137-power-shift``). Both are the
  project's estimates and were not made again for release 1.3.
- **Macro power.** Sign-off takes one ``macro_mw`` per macro type, set against the instance with
  the least Liberty power, so the window banks count up to 0.73 mW over their figure at
  ``eis`` (0.81 mW at ``eis_1250``). The block queue counts 0.002 mW under its figure at both
  levels (``runs/signoff/LEVEL/macro_power.txt``).
- **SRAM models.** The macros have a typical timing view only, derated by 10% in the SDC, and
  the kit's abstract power view. Every figure on a macro path (the one-cycle reads, the macro
  inputs, hold into the macros, the macro lead) and every macro power figure is therefore an
  estimate.
- **Liberty views.** The views cannot carry the resets' bounds that ignore clock latency, and a
  view with a wrong pin capacitance would widen its own tolerance in the view check.

2.5 Function
------------

- **Cut frames.** On the 1.3 die (releases 1.3 and 1.3.1) the frame after a cut frame is
  searched against a quarter-scale copy that the ISP wrote only in part. The integration notes,
  section 15.1, give the erratum and its work-around for a planned cut. The fixed die gives that
  frame identity motion. A frame that lacks lines and has no next frame still waits for them.
- **Bench and the forced bits.** The stall case has 4 blocks, so the bench cannot tell bits 7 to
  5 from bit 7 alone. ``make eco-proof`` covers every register value, and the mutants check on
  the patched copy draws from the whole RTL.
- **Estimator.** The clamp's fallback zeroes all linear terms of the correction at once, and the
  constant-position Kalman filter follows a pan only through the clamp. A frame whose search is
  skipped gets no tag and no release, and ``SKIP_COUNT[31:16]`` counts it.

2.6 Repository against the requirements
---------------------------------------

These points stay open in release 1.4, because fixing them changes a make file, a script or a
locked file, or because they lie in the history or in figures that were not kept.

- **Open tools in place of the team's.** The top-level bench and the unit benches run in
  Verilator, and the project's sequential proofs in Yosys, where the requirements name the
  simulator and the equivalence tool. No record shows those tools failing at these steps, and
  the bench's make file is locked.
- **Tests of the project's own scripts.** ``make checks-bad`` (in CI), ``make backend-checks``,
  ``make hold-table-bad``, ``make equiv-fault`` and ``make fourstate-fault`` run the project's
  checks on bad inputs, with small netlists, DEF files and duty logs under ``tests/cases/``.
  ``make view-check`` is a check of the project's own on the hand-off views. The requirements
  leave out tests of the build scripts and home-made sign-off checkers.
- **Record rows.** The two release lanes each write their own level's rows of
  ``runs/signoff.csv``, but a sign-off run rewrites the whole file as it ends. Runs that ended in
  the same second could lose a row, so the file's diff is read after each release. After run
  ``20261223-0434-release-1.4`` the file was byte-equal to the one committed before it, so both
  ECO rows landed.
- **Router log lines outside tools/.** ``runs/place/place_congestion.txt`` holds the router's
  congestion table as its log printed it, message numbers included. The script that writes it
  takes the table's bounds from ``tools/tools.mk``.
- **History.** The first units' specification sections, models and RTL landed in the same
  commits, and the top-level specification landed with the top-level bench, after the top's
  RTL. Four commits change ``tools/`` together with other files, and one earlier commit message
  names the synthesis tool.
- **Locked wording.** The comments of ``signoff/eis.toml`` and ``signoff/eis_1250.toml`` cite the
  integration notes by file name and name the runs behind their power figures, and
  ``tb/README.rst`` keeps its account of the checks run on mutated copies of the RTL. Both
  folders are locked.
- **Run table.** Rows of ``runs/runs.csv`` read "not kept" where neither the record nor a
  committed file gives the figure, as for the die of most flow runs.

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
netlist, synthesised at 0.800 ns, has 49,824 logic cells at 12 columns. The 603 spares are a
layout provision and are not counted.

4. CI and rebuilding
====================

``.ci/run`` installs what it uses, then runs ``make tools-check`` and ``make ci``:

- ``make test``: the documents parse, the top-level bench's twelve runs and the index check,
  sign-off's lock, design, bench, coverage and mutants checks of level ``eis`` and its lock,
  design and bench checks of level ``eis_1250``, the survivors' unit benches and proof, the
  proofs of the RTL changes and of the clock gates, the interpolator's random comparison and the
  source fetch's port-rule check.
- From an empty build folder, the flow to placement and its checks: constraints that match
  nothing and unconstrained endpoints in func at 888 and 800 ps and in shift, shift hold at FF
  and the hold-buffer share, macro placement and supply connections, the floorplan and scan
  targets (``make targets-check``), the bump map and the pin table.
- Every project check on its bad inputs (``make checks-bad``), the equivalence of the placed
  netlist (after the scan stitch and repair) with the RTL and the same proof on a copy with a
  planted fault, which must fail (``make equiv-place``, ``make equiv-fault``), the check of the
  synthesised netlist's revision ties, and sign-off's early checks of both levels on the
  placement.
- The frozen tree's synthesis and placement held to release 1.3.1's: ``make eco-start-placed``
  compares the netlist and placed DEF with ``eco/start_1.3.1.sha256`` after three bad hash lists
  that must fail.
- The ECO's checks on the patched copy, beside ``make test``: the stall run before and after the
  fix (``make eco-stall-check``), the proof of the record load (``make eco-proof``), and
  sign-off's lock, design and bench checks of ``eco/eis.toml`` and ``eco/eis_1250.toml``. The
  metal-only stage's bad inputs run in ``make checks-bad``. CI builds no routed layout, so the
  metal-only fix itself runs only in ``make signoff``.

``make ci`` runs ``make test`` and the placement's parts as two make processes side by side, each
with ``CI_JOBS`` jobs (``.ci/run`` gives half the runner's cores, at most six). With the ECO's
checks and the start check, a clean clone passed in 8 min 25 s (run
``20261223-0434-ci-clean-clone``) beside a release run and in 6 min 50 s alone (run
``20261223-0755-ci-clean-clone``); with the ECO's checks alone it had
passed in 6 min 45 s (run ``20261223-0043-ci-clean-clone``). Before them, the same CI passed in
7 min 31 s on a quieter machine (run ``20261222-2308-ci-clean-clone``), where the parts one after
another had taken 21 min 45 s (run ``20261222-2028-ci-clean-clone``). ``make test`` sets the
time, because its sign-off function run (coverage and mutants, 3 to 5 minutes) starts only after
its benches and proofs. The placement's parts end within 5 minutes.

``make results`` rebuilds every result from the committed files: the flow from synthesis to the
hand-off layout, the views and their check, the equivalence proofs, the whole sign-off of both
levels and of both ECO configurations with the excerpts in ``runs/``, and the hold-buffer table
(``build/hold/handoff/``). After its ``--record`` and ``--release`` runs, ``make release`` writes
the excerpts in ``runs/signoff/`` (``make release-excerpts``): the base levels' and the ECO
configurations' reports, the README picture of both layouts, the fix's paths as sign-off timed
them, the GDS XOR against the start and the touched nets' wire by layer, and the version check.
``make eco-timing`` times the fix's paths before and after in the project's own timing runs. Each stage saves its database under
``build/`` and is redone only when its inputs change (``flow/stamp.sh``). ``build/`` may be a
link to a folder elsewhere and is never committed, and ``make help`` lists the stages.

The power tables in ``runs/power/`` are written from a sign-off run's folder and the duty runs'
logs, which stay outside the repository. ``make power-duty`` rebuilds the duty logs, and
``make -f runs/power/power.mk power-tables-r12 power-frame`` the tables from a release run's
folder (``R12_SIGNOFF``).
