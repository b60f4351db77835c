=============================
Revelstoke-EIS: design review
=============================

The architecture of the block was reviewed before design work began, and again each time later
work changed it. Each review worked concrete cases through the plan (area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards), recomputed its budgets and kept only faults that it could show with a
failing case. The fixes are part of the specification, the ports and registers and the unit
interfaces.

Severity is *high* where the block fails its function or a port protocol in ordinary use,
*medium* where it fails in a corner of use or exceeds a budget, and *low* where a margin is lost
or a figure was counted wrongly. Rows marked *n/a* are changes that a measurement called for
after a review.

Bench runs are named by their plusargs (``+test=NAME``) and run in sign-off's ``bench`` check
and in ``make bench``. Two assertions hold in every bench run: the memory model's 4 KB check
(``addr mod 4096 + 32 (arlen + 1) <= 4096`` for every accepted AR) and the resampler's box check
(no sample of a tile reads outside the box fetched for that tile). Tests that ``make ci`` or
``make signoff`` runs pass on the current release. The unit benches of ``tb/unit/`` are run by hand as
their specification sections describe, and any other test outside both names the run that last
ran it.

1. Review of the first specification
====================================

The review hunted three kinds of failure across the whole design: ordinary operation (O),
limits, errors and mode changes (L), and budgets (B).

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - ID
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - O1
     - high
     - With a luma stride of 4,224 bytes, a 4-beat row from x = 3,936 spans bytes 8,160 to
       8,287, across a 4 KB boundary. About 40% of tiles and most windows would send a burst
       that AXI4 forbids.
     - Both fetch units split such a row into two bursts, each with its own table entry and
       beat offset (unit interfaces, section 5.5).
     - The 4 KB assertion; ``+test=geometry`` with strides of 4,224 bytes, so that windows and
       source rows lie across 4 KB boundaries.
   * - O2
     - high
     - Stepping in 1/64-pixel fractions turns a 0.3 degree roll into 0 or 0.9 degree, and a
       sample can fall outside a box computed from the exact parameters. The active cache set
       is then never filled and the output stops for good.
     - Steps and accumulators carry at least 20 fractional bits (22 in the resampler), and the
       box is computed from the same fixed-point values. A miss means only that the set is not
       yet filled.
     - ``+test=geometry`` at 0.2 degree and zoom 1.005, every sample compared with the model;
       the box assertion.
   * - O3
     - medium
     - NV12 interleaves Cb and Cr, so with bank = byte x mod 2 both Cb neighbours lie in one
       bank, in two words of one macro when pair u mod 8 = 7.
     - For CbCr the unit of interleaving is the Cb/Cr pair: bank (pair mod 2, y mod 2), four
       pairs a word.
     - ``+test=geometry``: a chroma ramp with a fractional shift, checked sample by sample over
       every pair position, u mod 8 = 7 included.
   * - O4
     - medium
     - One configuration hand-off at a frame boundary serves units that reach frame k at
       different times. With a buffer address per frame, the search and the warp read the wrong
       buffer.
     - A settings record is captured at each frame's ``s_isp_tuser`` beat, used by the window
       fetch from block 0 on and carried with the estimate to the resampler.
     - ``+test=buffers``: every base address changes every frame, and every AXI read must lie
       in its own frame's buffer.
   * - O5
     - low
     - The clamp checked the cache fit in total bytes, but banks fill by row parity: 8,192 B
       in total can put 2,112 B into the parity-0 banks, whose limit is 2,048 B.
     - Clamp (b) is checked bank by bank:
       ``ceil(HL/2) 2 BL + ceil(HC/2) 2 BC <= 256`` words.
     - ``+test=workload`` at the worst geometry the clamp allows, with the box assertion; a
       case of ``tb/unit/est_tb.sv`` whose box does not fit a set.
   * - L1
     - high
     - A core reset with 32 bursts outstanding leaves the R channel blocked on an old RID, or
       gives an old burst's data to a new ARID 0. A rule of "reset only when idle" cannot be met
       in traffic.
     - The SoC resets the NoC port with ``core_rst_n`` (integration notes). After release the
       master discards and counts R beats with no table entry (``STRAY_COUNT``), and
       ``CTRL.STOP`` with a live ``STATUS.IDLE`` gives an orderly stop.
     - ``+test=core_reset``: a 10-cycle core reset with at least 16 bursts outstanding, out of
       order and interleaved; ``+test=axi_errors`` (``STRAY_COUNT`` saturates).
   * - L2
     - high
     - After a core reset alone the core ran on defaults while APB read back the programmed
       values. A toggle cleared by either reset raised a false interrupt, and two events within
       one APB cycle cancelled.
     - A configuration-valid bit in the core, cleared by its reset, requests the whole shadow
       set. Each interrupt cause is a sticky bit crossed as a four-phase level.
     - ``+test=reset_alone`` (core and APB reset alone, no interrupt after either);
       ``+test=axi_errors`` (two error responses 4 cycles apart give one cause).
   * - L3
     - medium
     - With synchronous reset the port registers clear one edge after ``core_rst_n`` falls, so
       at that edge the ISP, the NoC and the encoder each complete a transfer into logic in
       reset.
     - The four handshake outputs are gated by the registered reset ``rst`` (case 2 of section 2
       replaced the first, asynchronous gate). The tile in flight is cut off and output restarts
       with ``m_enc_tuser``.
     - ``+test=reset_edges +seed=3`` in RTL and in sign-off's ``gatesim`` check: no handshake
       at an edge with ``rst`` high.
   * - L4
     - medium
     - At the bar of 664 samples a kcycle only about 9,400 cycles of slack remain in a frame.
       Encoder back-pressure of 20,000 cycles leaves the next estimate no place, or mixes two
       warps in one frame.
     - A pending parameter slot tagged by frame. A newer estimate replaces a waiting one, and
       the skip is counted (``SKIP_COUNT``) and raises cause SKIP. The design aims at 0.9
       samples a cycle.
     - ``+test=stall`` (20,000 cycles of back-pressure), ``+test=skip`` (1.2 frame periods,
       exactly one skip), ``+test=slot``.
   * - L5
     - medium
     - The limits let a wrong design pass: no bound on ``set_max_delay``, a latency goal read
       from the workload run alone, and no goal on clock insertion or skew.
     - ``max_delay_ns = 0.888`` and a goal on ``bench_max_est_to_warp_cycles`` were added. The
       cell ceiling stays at twice the estimate, since synthesis settings alone move the count
       by half. Skew and insertion are measured by the project's clock report, because
       sign-off's figures leave out the macro clock pins.
     - Sign-off's ``sdc``, ``constrained``, ``exceptions`` and ``goals`` checks;
       ``make clock-report`` against 350 ps and 80 ps.
   * - B1
     - high
     - The block queue (84 um tall) under the 84 um window band needs 168 um of a 156 um core,
       and its back would cover the west pins.
     - The block queue stands at the west end of the north band with its pins facing east, and
       the window group moves east. The west edge below the band stays free for ``s_isp_*``.
     - ``make targets-check``; sign-off's ``placement`` and ``macros`` checks; the trial global
       route of ``make place`` (``runs/place/place_congestion.txt``).
   * - B2
     - high
     - The kit's macro views charge 1.345 pJ each clock edge and sign-off adds ``macro_mw`` on
       top, 111 mW for 18 macros against the requirements' 54 mW.
     - The requirements' figure is each instance's total, so ``macro_mw`` is that figure less
       the Liberty power at the workload, never below 0. The idle sets' clocks are gated.
     - Sign-off's ``power`` check (``power/instances.tsv`` against 3, 4 and 2 mW a macro),
       then ``ir``.
   * - B3
     - medium
     - Each macro group draws about 3 W/mm2. With one feed point a 50 um bump pitch the static
       drop projects to about 5%.
     - Each bump pad feeds over its footprint on the M9 straps, with denser M8/M9 straps over
       the macro groups and several via stacks on every macro.
     - Sign-off's ``ir`` check with the bump map as ``power.sources``;
       ``make power-sources-check``.
   * - B4
     - medium
     - A 200 um trunk from the southwest pin (about 65 ps at SS) on top of about 300 ps of tree
       projects to 366 ps, over 350 ps.
     - The trunk is a line of the clock budget, on M6/M7 with double width and spacing. Clock
       buffers may be SLVT, and clock wires are estimated on M5.
     - ``make clock-report`` at SS, per sink group.
   * - B5
     - low
     - The units sum to 48,500 cells, and hold, clock and repair cells add 3,500 to 7,500 with
       no room left in the floorplan.
     - The 50,000 cells are counted at synthesis, and the floorplan allows 15% more for cells
       that the flow adds.
     - Sign-off figures ``synth_cells`` and ``logic_cells``; ``make util-report`` after
       routing.

The same review recomputed, and found within budget, the reference read (about 670 of 888 ps
with the 10% macro derate and a 30 ps macro lead), the cache read, hold into the macros at FF,
the port budgets, the estimator (1,000 to 1,800 of 2,000 cycles), the tile fill (900 to 1,600 of
2,313 cycles), 9,360 cycles a block at 8 columns, the window bank map, the vector field widths
and the block-queue gap. These are the review's estimates, not measurements.

2. Review of later changes to the specification
===============================================

The specification was reviewed again after the fixes of section 1 (cases 1 to 5). A review of
the signed-off RTL found cases 6 to 8, and each fix came with a test that fails on the frozen RTL
(commit ``0cb4d2d``).

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - ID
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - 1
     - high
     - A featureless scene gives SAD 0 for every candidate. The first candidate wins and a
       full-range vector enters the fit as motion.
     - Each vector word has a valid bit, set only when the block's largest SAD less its
       smallest reaches ``EST_CONTRAST``. Invalid vectors stay out of the fit.
     - ``+test=flat`` (no valid vector, identity motion); flat blocks among textured ones in
       ``tb/unit/sad_tb.sv``.
   * - 2
     - high
     - The first fix of L3 changed the four handshake outputs asynchronously when
       ``core_rst_n`` fell, an untimed change on a synchronous interface.
     - The reset's assertion is synchronised too, and the handshake outputs are gated by the
       registered reset ``rst`` (unit interfaces, section 2).
     - ``+test=reset_edges +seed=3`` in RTL and in sign-off's ``gatesim`` check.
   * - 3
     - high
     - Software writes a 40-bit base address in two APB cycles, so a frame start between them
       captures a new low half with an old high half.
     - Configuration writes change only the APB-side shadow, and ``CTRL.COMMIT`` hands the whole
       set to the core at once. A stated rule decides which frame a commit near ``s_isp_tuser``
       affects.
     - ``+test=buffers``; case 8c of ``tb/unit/regs_tb.sv`` (a hand-over after a core reset).
   * - 4
     - medium
     - No rule said when software may rewrite a source buffer, which the resampler reads long
       after capture, and a skipped frame's buffer is never read.
     - Frame tags of the slots (``FRAME_TAGS``) and release events (``RELEASE``, cause
       RELEASE): a buffer may be rewritten only after its frame's release (ports and registers,
       section 7).
     - ``+test=buffers`` (tags and releases against the frames sent); ``+test=skip`` (the
       release of a skipped frame).
   * - 5
     - medium
     - After an APB reset alone the next frame start was undefined, since the APB side returns
       to defaults while the core holds the programmed set.
     - The core completes the frames already captured, then starts no frame until a new
       commit.
     - ``+test=apb_reset``.
   * - 6
     - high
     - An ISP frame that ends before the last line of its grid leaves its search waiting for a
       grid row that never comes, and the block stops until a core reset.
     - The next frame's ``s_isp_tuser`` ends a cut frame with cause CUT and no estimate. Its
       search is stopped and cleared, and the next frame proceeds as usual.
     - ``+test=stall``: three frames cut short at different points, and the frame after them
       equal to the model. It fails on the frozen RTL.
   * - 7
     - low
     - Two array reads could pass their ends (the beat buffer's head in ``eis_rsmp_out``, bit
       ``k`` of y0 in ``eis_rfetch_req``). No input reaches them, but the equivalence proof held
       only by reading x as "don't care".
     - The head is a case with entry 0 as default, and y0 is widened with zeros. Assertions in
       both modules report a pointer or index past the end (specification, section 14.4).
     - ``make index-check``: each case of ``tests/cases/index/`` must be stopped by its
       assertion; ``make equiv`` without the "don't care" reading.
   * - 8
     - low
     - ``m_enc_tlast`` and ``m_enc_tuser`` came from unreset flags and were unknown for about
       8,400 cycles after power-on reset.
     - The flags of the three beat-buffer entries are reset with the core. The data are not.
     - ``make fourstate-rtl`` and ``make fourstate-final``; both fail on the frozen RTL.

3. Review of the 1.25 GHz speed grade
=====================================

The plan of a faster bin of the same die (one layout built to a 0.800 ns core clock, signed off
as level ``eis`` at 0.888 ns and level ``eis_1250`` at 0.800 ns) was reviewed against release
1.0's figures (G1 to G4). Rows R1 to R7 are the RTL changes that followed, each called for by
the propagated-clock timing of the released RTL at 800 ps (``runs/baseline_800/``). None adds a
cycle, because the locked bench checks ``EST_LATENCY`` exactly.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - ID
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - G1
     - high
     - The fix list came from the ideal-clock placement. With the tree, the macro lead takes
       setup from register-to-macro paths: ``u_axi.h_id`` into the cache's ``addr_in``,
       +70.3 ps at 888 ps, comes to about -18 ps at 800 ps.
     - The ends are taken from the propagated-clock timing and the clock report, and the cache
       write is registered beside the cache group (R4). The lead stays, since it gives the
       macro inputs their hold at FF.
     - The macro-input rows of ``make clock-report`` at 800 ps; sign-off of ``eis_1250``.
   * - G2
     - high
     - The bench checks ``EST_LATENCY`` exactly (1,085 and 1,265 cycles), so any cycle added to
       the estimator fails both levels. The headroom was counted from 1,265, where 1,415 is the
       largest specified.
     - The estimator's decodes are registered in the operand-read cycle of the instruction
       before (R1 to R3), so no cycle is added.
     - The twelve bench runs; ``make fullframe`` (last run ``20261222-0317-fullframe-r12``, on
       release 1.2's RTL).
   * - G3
     - high
     - The shift SDC bounded crossings and resets at 888 ps, while the grade's
       ``max_delay_ns`` (0.800) covers every mode.
     - Every SDC that the grade reads bounds them at 800 ps, the shared shift SDC included.
     - Sign-off of ``eis_1250`` in shift mode (``sdc``, ``constrained``).
   * - G4
     - high
     - A locked pending row ``*`` would let level ``eis`` be listed, so ``make signoff`` could
       end OPEN on the 1.125 GHz bin.
     - The locked row was ``eis_1250:*``. Since release 1.3 the lock holds no pending list.
     - ``signoff lock`` with a row of each level (run ``20261221-1737-lock-pending-rows``);
       sign-off's ``lock`` check.
   * - R1
     - medium
     - The sequencer's program-counter decode fed the register file's write enables and the
       divider in the execute cycle (``u_est.u_seq.pc[3]`` into ``u_est.u_div.rem[2]``, +29.6 ps
       after the tree at 800 ps).
     - The execute controls are decoded from the ROM word in the operand-read cycle and
       registered, and the register file takes a one-hot write select (specification, section
       14.3).
     - ``tb/unit/est_tb.sv``; ``make proof-est`` (outputs equal to release 1.0's in every cycle,
       by induction).
   * - R2
     - medium
     - The next instruction's sources came from the program counter through the ROM in the
       operand-read cycle (``u_est.u_seq.pc[1]`` into ``opb[15]``, +34.5 ps).
     - The sources and read address are registers, loaded when an instruction ends from the
       words at pc + 1 and at the branch target.
     - As R1.
   * - R3
     - low
     - The multiplier decoded its shift and load controls in front of its accumulator
       (``u_est.u_mul.sh2[0]`` into ``acc[33]``, +48.4 ps).
     - The product stage registers the controls already decoded.
     - ``make proof-est-mul``.
   * - R4
     - high
     - G1 as measured: the cache write address ran from ``u_axi.h_id`` through the table read
       and the address sums, +16.1 ps at ``u_src_b3`` after the tree at 800 ps.
     - A register of ``eis_rfetch_wr`` drives the cache write one cycle later, and the end of a
       box's fill follows it (specification, section 14.1).
     - ``make rfetch-wr-proof`` (the same writes one cycle later); ``tb/unit/rsmp_tb.sv``; the
       source-cache rows of ``make clock-report``.
   * - R5
     - medium
     - The interpolator's vertical step read a weight with a fan-out of 20 in front of an adder
       chain (``u_rsmp.u_interp.h_wy[2]`` into ``i_pv[19]``, +23.3 ps).
     - The vertical difference and the product by wy are formed a stage earlier, in the same
       five stages with the same result (specification, section 14.4).
     - ``make rsmp-interp-compare`` (20,000,000 random cycles against the released module). Its
       induction proof (``make rsmp-interp-proof``) is undecided.
   * - R6
     - medium
     - The source fetch chose the plane's fields in front of its 40-bit row address adder
       (``u_rfetch.u_req.row_addr[27]``, +31.2 ps).
     - The plane's fields are loaded into registers as each plane begins, and y0 into a shift
       register.
     - ``make rfetch-req-proof`` (equal under two port rules); ``make rfetch-req-rules``;
       ``make index-check``.
   * - R7
     - low
     - The window fetch's read address took a state decode and a step choice in front of a
       40-bit adder (``u_wfetch.raddr[23]``, +31.7 ps).
     - The step is added in the low 16 bits, and bits 39:16 are taken from raddr or raddr plus
       or minus 1 (specification, section 14.1).
     - ``make wfetch-proof``; ``tb/unit/wfetch_tb.sv``.

4. Review of the power recovery
===============================

The plan to cut the standard cells' power at the workload to 70% of release 1.1's by clock
gating was reviewed against release 1.1's figures (P1 to P3). Rows C1 to C5 are the gates that
followed, each chosen from release 1.1's power by unit (``runs/power/unit_power_eis.rst``) and
the load duty of every register bank in the workload run (``runs/power/duty_eis.rst``). Each
gated unit is proved against release 1.1's module (``make gate-proofs``).

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - ID
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - P1
     - high
     - A gate per bank puts hundreds of gates at leaf level, and unlisted gated nets get no
       balanced tree (72 gates on ASAP7 gave 84 ps of skew). Late gated launches would eat the
       setup margin at 800 ps and cost hold at FF.
     - 40 gates, each on a group of 96 to 661 bits, stand at one level of the tree, with free
       registers behind delay-matched buffers at that level. Every gated and free net is listed
       in the tree run.
     - ``make clock-report`` at SS, TT and FF (gated and free groups); sign-off's ``clocks``
       and timing checks at both levels.
   * - P2
     - medium
     - In shift, ``scan_en`` holds every gate's test enable at 1 and the timer passes no edge
       through such a gate, so the gated registers' shift hold shows first in sign-off.
     - The flow's repair constraints leave ``scan_en`` free, while sign-off's modes hold it by
       case analysis.
     - ``make place-checks``; ``make clock-checks`` (shift hold at FF and hold-buffer share,
       run ``20261222-0627-spares``); ``make scan-flush``; sign-off's shift hold.
   * - P3
     - medium
     - A register-matched proof cannot prove a unit whose new enables let bits differ while
       idle, and the locked bench misses wake-up faults such as valid bits frozen under a gate.
     - Free-pipeline units are proved by a sequential equivalence at their boundary, outputs
       compared where qualified, and valid bits stay ungated.
     - ``make gate-proofs`` (16 proofs, each with its bad cases); the twelve bench runs.
   * - C1
     - n/a
     - ``u_est`` (2,189 flops) loads in at most 0.006 of the cycles, since it works about
       1,085 cycles an estimate.
     - Seven gates, one in each module of the estimator, open while an estimate runs and at
       reset.
     - ``make gates-est-proof``; ``tb/unit/est_tb.sv``.
   * - C2
     - n/a
     - The twelve SAD columns (3,960 flops) load at every edge, though the array searches in
       0.859 of the workload's cycles and about 0.12 of a 4K60 frame's.
     - A gate in each column and one on the array's stage registers, and two in the merge. The
       smaller-SAD compare feeds no enable.
     - ``make gates-sad-proof``; ``tb/unit/sad_tb.sv`` at 8 and 12 columns.
   * - C3
     - n/a
     - The resampler's slot, box unit and output buffer idle most cycles, and its interpolator
       runs at every edge with its input valid 0.370 of the time.
     - Eight gates in the resampler, the source fetch and the window fetch, with the valid bits
       ungated.
     - ``make gates-rsmp-proof gates-rfetch-proof gates-wfetch-proof``;
       ``tb/unit/rsmp_tb.sv``.
   * - C4
     - n/a
     - The register file and the frame sequencer hold banks that load a few times a frame.
     - Five gates in ``u_regs`` (two of them on ``apb_pclk``) and two in ``u_frame``, with the
       synchronisers ungated.
     - ``make gates-regs-proof gates-frame-proof``; ``tb/unit/regs_tb.sv``.
   * - C5
     - n/a
     - The AXI master's table loads in 0.014 of the cycles and its R register in 0.872 while
       empty. The block extractor's pipeline runs with its input valid 0.080 of the time.
     - ``u_cg_table``, ``u_cg_rdata`` (loads at an R handshake only) and
       ``u_blkx.u_cg_pipe``.
     - ``make gates-axi-proof gates-blkx-proof``; ``tb/unit/axi_tb.sv``.

Lesser points taken into the plan: the ``eis_1250`` bar rounded down to 26.6 mW, the saving
estimated from the banks' duty before the RTL changed, banks that load almost every cycle left
ungated, no enable taken from a compare result, and ``macro_mw`` set against the instance with
the least Liberty power. A reset missed under a gate leaves a clean stale value, so the proofs
and the bench's mid-traffic resets catch it rather than the four-state runs.

5. Review of metal-fix readiness and hold recovery
==================================================

The plan for spare cells, the version byte in metal, a metal-only ECO stage with one trial, and
the gated tree's hold buffers recovered at their cause was reviewed against release 1.2's
scripts and reports (M1 to M5). Rows H1 to H3 are the hold changes tried from release 1.2's
hold-buffer table (``runs/hold/hold_table_r12.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - ID
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - M1
     - high
     - A spare scan flip-flop with its clock tied stops the flow: the stitch, the clock stage's
       ``scan_en`` check and the placement check each fail on it, and sign-off reports an
       unclocked register.
     - Spare flip-flops hang on ``core_clk`` before the tree is built, with D, SI and SE tied
       low. The stitch and those checks skip spares by one name pattern (``spare_*``).
     - ``make place-checks``, ``make targets-check`` and ``make clock-report``; sign-off's
       ``constrained`` and ``clocks`` checks at both levels.
   * - M2
     - high
     - The stitch deletes ties and buffers that drive nothing, and the tie repair moves each
       tie beside its load, so the spares and revision ties would be gone or apart before
       routing.
     - The spares go in after the stitch and the tie repair, and both clean-ups skip them and
       the revision wrapper's ties.
     - ``make spare-report`` and ``make revision-check`` on the hand-off layout;
       ``make spare-report-bad`` and ``make revision-check-bad``.
   * - M3
     - high
     - The frozen check with ``base_layers`` alone passes while the router moves neighbours and
       clock trunks, and nothing times, proves or routes the trial.
     - Untouched nets are held as special wiring. The trial's configuration also freezes the
       clock tree, pins, outline and every mask from V3 up, and the trial changes real nets.
     - ``make metal-eco-trial`` with sign-off's frozen, routing, timing, equiv and rtl checks
       (run ``20261222-1419-metal-eco-trial-r13``); ``make metal-eco-check-bad``.
   * - M4
     - medium
     - A high and a low tie per revision bit in the RTL leaves eight tie cells that drive
       nothing.
     - The wrapper holds the tie in use, and the flow places the opposite tie beside it as a
       spare.
     - ``make revision-netlist`` and ``make revision-netlist-bad``; ``make revision-check``.
   * - M5
     - medium
     - A 2 ps hold margin saved 852 buffers but left +1.8 ps at FF, and a block loses 4 to 6 ps
       of hold in flat chip timing.
     - The margins stay as measured (6 ps after routing). The buffers are recovered at their
       cause (H1, H2).
     - ``make hold-table`` (run ``20261222-1419-hold-table-r13``); sign-off's hold at FF in
       both modes.
   * - H1
     - n/a
     - Chains stitched by placement band made 2,991 of 12,827 scan links cross clock branches,
       and those links carried 3,935 of release 1.2's 7,251 hold buffers.
     - The stitch groups scan flops by the clock gate they take and free flops by place, then
       cuts the string into eight equal chains.
     - Run ``20261222-0700-stitch-by-branch`` (7,251 to 3,992 buffers); ``make scan-flush``.
   * - H2
     - n/a
     - Hold repair strung ``BUFx2`` cells on input-port paths and gated-branch paths that need
       tens of ps each.
     - The kit's hold cells ``HB1xp67`` to ``HB4xp67`` are allowed during hold repair and
       barred everywhere else.
     - Run ``20261222-0720-hold-delay-cells`` (3,992 to 3,282 buffers).
   * - H3
     - n/a
     - The tree's hold repair works on placement estimates, so some of its buffers may not be
       needed once routed.
     - Not kept. Repair on the global routes and after routing alone saved 180 buffers, but
       handed the router a tree with 52 ps of hold missed.
     - Run ``20261222-0740-hold-once-routed``.

Lesser points taken into the plan: sign-off times scan inputs in func mode too, so the hold
table goes by pin class and branch rather than by mode, and the trial uses a scratch
configuration of level ``eis`` because a configuration takes the locked limits of its own name.
The spares' leakage and the spare flip-flops' clock power count in ``cell_power_mw``.

6. Review of the metal-only fix of the frame after a cut frame
==============================================================

The plan for release 1.4 was reviewed against release 1.3.1's RTL, bench, model, the trial
configuration of the metal-only stage and sign-off's documents. The fix gives identity motion to
the frame captured at a beat that cuts a frame, on release 1.3.1's die with metal changes alone.
Release 1.5 holds the fix in the RTL (``rtl/eis_frame.v``), and the ECO's scripts and
configurations in ``eco/`` run at commit ``9ae39a5``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 30 26

   * - ID
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - E1
     - high
     - The locked bench checks ID 0x4549_5301 with a full mask in ``start_run`` and again across
       the APB and core resets. With version 0x02 every run stops on the ID, and gate runs and
       mutants with it.
     - For release 1.4 the expected ID and the folder the cases are read from changed in
       ``eco/cut_frame.patch`` alone, applied to the copy, and ``tb/`` stayed equal to the lock.
       The run file ``tb/eis_runs.svh`` is not among the locked files, and the bench expects
       0x4549_5303 with every check kept.
     - Every run of ``make bench`` and of sign-off's ``bench`` check at both levels. At commit
       ``9ae39a5``, the bench check of ``eco/eis.toml`` and ``eco/eis_1250.toml`` on the
       patched copy.
   * - E2
     - high
     - The bench reads ``tests/cases/top/NAME`` from a fixed path. Kept at release 1.3.1, the
       stall case expects frame 7's motion and the fixed RTL fails it. Regenerated in place, the
       base levels fail it on release 1.3.1's RTL.
     - The RTL holds the fix, so the stall case is regenerated in place and expects identity
       motion for frame 7. For release 1.4 the regenerated cases lived in the patched copy.
     - The ``stall`` run in ``make bench`` and in sign-off's ``bench`` check at both levels.
   * - E3
     - medium
     - ``[frozen]`` ``layers`` lists the masks that must stay. Listing the fix's masks there
       instead failed frozen on M2, V2 and M3 in run ``20261222-0605-metal-eco-r12``, and held no
       mask from V3 up.
     - ``layers`` lists V3 and M4 up to the bump layer. The fix's masks (V1, M2, V2 and M3) are
       named in the reason and in the integration notes.
     - The frozen check of ``eco/eis.toml`` and ``eco/eis_1250.toml`` at commit ``9ae39a5``.
   * - E4
     - medium
     - Included from the base level, the function settings bring faults that patch ``rtl/`` with
       no build step. The ECO's bench compiles the copy, so a planted fault is never seen, and a
       fault that takes the fix out fails the same way.
     - The ECO configurations carry their own mutant keep and faults. Each fault rebuilds the
       patched copy after it is planted, and one takes the fix out of the patch
       (``tests/faults/cut_frame_unforced.patch``) and must fail the stall run. The base levels'
       faults include ``tests/faults/cut_rule_unforced.patch``, which takes the cut rule out
       of ``rtl/eis_frame.v`` and must fail the stall run.
     - The faults check of the base levels under ``--release``. At commit ``9ae39a5``, that of
       both ECO configurations.
   * - E5
     - medium
     - The stall case has 4 blocks and ``EST_MIN_INLIERS`` 3, so any forced value above 4
       passes it. Bit 7 forced on the reset value 24 gives 152, and 160 used vectors of a 16 x 12
       grid still solve. Bits 7 and 6 forced on 64 give 192, and 192 used vectors solve.
     - Bits 7 to 5 are forced, which gives at least 224 for every register value. A property
       proof on ``eis_frame`` covers all 256 values.
     - ``make cut-frame-proof`` in ``make rtl-proofs`` (with a bad case forcing bits 7 and 6
       only, which must end in a counterexample); sign-off's mutants check.

The review also worked through these cases and found them correct: frame 7 of the stall run is
captured at frame 6's cut; frames 5 and 6 are forced as well but give no estimate; a cut in the
cycle in which a search starts, and several cuts in a row, end as before; and one spare cluster
holds the OR functions that the fix needs.
