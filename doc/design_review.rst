=====================================
Revelstoke-EIS: design review
=====================================

The architecture of the block was reviewed before design work began, against the Revelstoke-EIS
Statement of Work and the architecture plan alone. Each review worked concrete cases through the
plan (ordinary operation, prefix O; limits, errors and mode changes, prefix L; budgets, prefix B)
and reported only faults it could show with a failing case. The plan was then fixed; the fixes
are part of this specification (``specification.rst``, ``interface.rst``, ``units.rst``). Later
changes to the architecture were reviewed the same way (section 2).

The column *state* says what exists in the repository now. "Not yet written" means that the
script, run or check named in the row does not exist yet; "not yet run" means that it exists and
no result of it is recorded. Bench runs are the runs of the top-level bench (``tb/eis_tb.sv``,
runs in ``tb/eis_runs.svh``), named by their plusargs (``+test=<name>``); sign-off items are
named by their check. "Passes" for a bench run means that it printed ``BENCH PASS`` in one
``make bench`` of all eleven runs in Verilator at 08:27 UTC on 2026-12-21, on the RTL of that
time; those runs use frame and grid sizes smaller than the defaults, set through the registers.
Flow and sign-off results are those recorded in ``runs/place/`` (07:45 UTC).

Every bench run also carries two assertions that several rows rely on: the memory model's 4 KB
assertion (``addr mod 4096 + 32 (arlen + 1) <= 4096`` for every accepted AR) and the resampler's
box assertion (no sample of a tile reads outside the source box fetched for that tile).

1. Review of the architecture plan
==================================

Severity: *high*, the block fails its function or a port protocol in ordinary use; *medium*, it
fails in a corner of use or a budget is exceeded; *low*, a margin is lost or a figure was counted
wrongly.

.. list-table::
   :header-rows: 1
   :widths: 5 6 27 27 20 15

   * - ID
     - sev.
     - failing case
     - fix, or reason for none
     - test or run
     - state
   * - O1
     - high
     - A fetch row crosses a 4 KB boundary. With a luma stride of 4,224 bytes the boundary in
       row 1 lies at x = 3,968; a 4-beat row from x = 3,936 spans bytes 8,160 to 8,287. About
       40% of tiles and most 80-row windows would send a burst that crosses 4 KB, which AXI4
       forbids.
     - Both fetch units split a row at a 4 KB boundary into two bursts, each with its own entry
       in the outstanding table and its own beat offset (``units.rst`` section 5.5; the
       interface specification, section 5.3).
     - The 4 KB assertion in every run (bench memory model, and assertions in the AXI master);
       ``+test=geometry``: luma and reference strides of 4,224 bytes, so that windows and
       source rows lie across 4 KB boundaries.
     - Split in ``eis_wfetch`` and ``eis_rfetch_req``. ``+test=geometry`` passes, with 16 window,
       6 luma and 6 chroma bursts ending at a 4 KB boundary; the 4 KB assertion held in all
       eleven runs.
   * - O2
     - high
     - The resampler stepped in 1/64-pixel fractions: a 0.3 degree roll becomes 0 or 0.9
       degree, the error grows to 30 pixels over a row, and a sample can fall outside a box
       computed from the exact parameters. Nothing then fills the active cache set and the
       output stops for good.
     - Steps and position accumulators carry at least 20 fractional bits (the resampler uses
       22); only the top 6 become the interpolation weights. The box is computed from the same
       fixed-point values as the stepping. A miss means only "set not yet filled". The box
       assertion checks that no sample leaves its box (specification, section 5.3).
     - ``+test=geometry``: rotation of 0.2 degree and zoom 1.005 between frames, every output
       sample compared with the model; the box assertions of the resampler in every run.
     - Stepping and box in ``eis_rsmp_step``, ``eis_rsmp_box``; assertions in
       ``eis_rsmp_addr`` and ``eis_rsmp_box``. ``+test=geometry`` passes; the box assertions
       held in all eleven runs.
   * - O3
     - medium
     - In NV12 the CbCr plane interleaves Cb and Cr bytes. With bank = byte x mod 2 both
       horizontal Cb neighbours sit in one bank, and in two words of one single-port macro
       when the pair index u mod 8 = 7: the 2 x 2 read cannot be made in one cycle.
     - For CbCr the unit of interleaving is the Cb/Cr pair: bank (pair mod 2, y mod 2), four
       pairs a word (``units.rst`` section 7).
     - ``+test=geometry``: the chroma ramp with a fractional shift, checked sample by sample
       against the model, so every pair position of a word, u mod 8 = 7 among them.
     - Bank map in ``eis_rsmp_addr``. ``+test=geometry`` passes.
   * - O4
     - medium
     - One configuration hand-off "at a frame boundary" served units that handle frame k at
       different times: block 0's window of frame k+1 is fetched before frame k+1 starts, and
       the warp of frame k runs across that start. With a buffer address per frame the search
       and the warp read the wrong buffer.
     - A per-frame settings record captured at the frame's ``s_isp_tuser`` beat, used by the
       window fetch from block 0 on, carried with the estimate and taken by the resampler when
       it starts the frame (``units.rst`` sections 3 and 4; specification, sections 6 and 7).
     - ``+test=buffers``: every base address and the reference stride change every frame, and
       the bench checks that every AXI read of each unit lies in that unit's own frame's
       buffer.
     - Record in ``eis_frame``. ``+test=buffers`` passes.
   * - O5
     - low
     - The clamp checked the cache fit in total bytes, but the banks fill by row parity:
       128 B x 41 rows + 128 B x 23 rows is 8,192 B in total, yet 2,112 B fall in the
       parity-0 banks (limit 2,048 B).
     - Clamp (b) is written bank by bank: a box fits a set when
       ``ceil(HL/2) 2 BL + ceil(HC/2) 2 BC <= 256`` words (``units.rst`` section 7).
     - ``+test=workload`` runs at the worst geometry the clamp allows, with the resampler's box
       assertion (a box larger than a set fails the run). The estimator's unit bench has a case
       whose box does not fit a set (section 14.3.11 of the specification).
     - Clamp (b) bank by bank in the estimator (section 14.3.9). ``+test=workload`` passes.
       The estimator's unit bench is reported passing in its section; not run here.
   * - L1
     - high
     - A core reset alone with 32 bursts outstanding: after release either the R channel blocks
       on an old RID, or a new ARID 0 takes the old burst's data. "Reset only when idle" cannot
       be met in traffic.
     - The SoC resets this master's NoC port with ``core_rst_n``, so the NoC drops the reads in
       flight (integration notes, section 3). After release the master also accepts, discards
       and counts any R beat whose RID has no table entry (``STRAY_COUNT``, cause STRAY).
       ``CTRL.STOP`` and a live ``STATUS.IDLE`` give an orderly stop.
     - ``+test=core_reset``: core reset for 10 cycles with at least 16 bursts outstanding,
       returned out of order and interleaved; an ISP frame 100 cycles after release; the
       discarded-beat count, no early AR, and the next output frame equal to the model.
     - Stray handling in ``eis_axi``; ``CTRL.STOP`` and ``STATUS.IDLE`` in ``eis_regs`` and
       ``eis_frame``. ``+test=core_reset`` passes (5 stray beats taken and counted).
   * - L2
     - high
     - A reset of one domain alone broke the crossings: after a core reset the core ran on
       defaults while APB read back the programmed values; a toggle cleared by either reset
       raised a false interrupt; two events within one APB cycle cancelled.
     - A core configuration-valid bit, cleared by the core reset, with a request for the whole
       shadow set; each interrupt cause a sticky bit crossed as a four-phase level; edge logic
       loads after its own reset without setting a cause (specification, section 8.3;
       interface specification, section 8).
     - ``+test=reset_alone``: core reset alone after one frame and again after two more (no
       interrupt, the first ARADDR is the programmed window); APB reset alone with causes set
       (none set after). ``+test=axi_errors``: two error responses 4 cycles apart (one
       cause).
     - Crossings in ``eis_regs``. ``+test=reset_alone`` and ``+test=axi_errors`` pass.
   * - L3
     - medium
     - With synchronous reset the port registers clear one edge after ``core_rst_n`` falls, so
       at that edge the ISP, the NoC (AR and R) and the encoder each complete a transfer into
       logic that is in reset.
     - First fix: the four handshake outputs gated by the asynchronously asserted reset. The
       later review of the plan (section 2, case 2) replaced it: the reset's assertion is also
       synchronised, and ``s_isp_tready``, ``m_axi_arvalid``, ``m_axi_rready`` and
       ``m_enc_tvalid`` are each the AND of their register and the inverse of the registered
       reset ``rst``. No handshake completes at an edge at which the logic behind the port is
       in reset; a transfer at the two edges between ``core_rst_n`` falling and ``rst`` rising
       completes into logic not yet in reset and is lost with it, as any data in flight. The
       tile in flight is cut off and output restarts with ``m_enc_tuser`` on the next frame.
     - ``+test=reset_edges +seed=3``: ``core_rst_n`` falls and rises at random points within a
       cycle with the ISP, the memory and the encoder ready; monitors count handshakes at edges with
       ``rst`` high (must be 0) and check that the handshake outputs change only at edges, in
       RTL and in gate simulation (sign-off ``gatesim``).
     - Port gates in ``eis_top`` and the units; ``eis_reset_sync`` synchronises both edges.
       ``+test=reset_edges +seed=3`` passes in RTL; gate simulation not yet run.
   * - L4
     - medium
     - At the bar of 664 samples per 1,000 cycles only about 9,400 cycles of slack remain in a
       frame; encoder back-pressure of 20,000 cycles leaves frame k+1's estimate no place, or
       makes frame k's last tiles use frame k+1's warp.
     - A pending parameter slot tagged by frame; a newer estimate replaces a waiting one, the
       older frame's warp is skipped, counted (``SKIP_COUNT``) and raises cause SKIP. The
       design aims at 0.9 samples a cycle or more. The sign-off bar stays at the Statement of
       Work's 664.
     - ``+test=stall``: ``m_enc_tready`` low for 20,000 cycles (no tile mixes two parameter
       sets, latency at most 2,000 cycles). ``+test=skip``: low for 1.2 frame periods (exactly
       one skip, ``s_isp_tready`` unaffected).
     - Pending slot in ``eis_rsmp_slot``. ``+test=stall`` and ``+test=skip`` pass.
   * - L5
     - medium
     - The sign-off limits let a wrong design pass: no bound on ``set_max_delay`` (5 ns on a
       crossing would pass); the latency goal read only the workload run; a cell ceiling of
       100,000 allows 150,000 with the flow's additions; no goal on clock insertion or skew.
     - Added ``max_delay_ns = 0.888`` and a goal on ``bench_max_est_to_warp_cycles`` (the
       largest over all runs). No change to the cell ceiling: it is twice the estimate because
       synthesis settings alone move the count by half; ``SAD_COLS`` is set to come nearest
       50,000 and the count is reported. No goal for skew and insertion: the sign-off command's
       figures count only registers, not macro clock pins, so the project's clock report
       measures them per sink group.
     - ``signoff validate signoff/eis.toml``; the sign-off ``sdc`` check with the committed SDC;
       the project's clock report against 350 ps and 80 ps.
     - Limits in ``signoff/eis.limits.toml`` (``max_delay_ns``, both goals);
       ``signoff validate signoff/eis.toml``: valid (08:28 UTC). The sign-off ``sdc``,
       ``constrained`` and ``exceptions`` checks pass on the placed layout
       (``runs/place/early_signoff.txt``). ``SAD_COLS`` = 12 in ``eis_top``, recorded there at
       49,766 logic cells at synthesis. Clock report script written
       (``flow/clock_report.py``); no result recorded.
   * - B1
     - high
     - The first floorplan stacked ``u_blkq`` (84 um tall) under the 84 um window band: 168 um
       against a 156 um core, and the macro's back would cover the west edge's pins.
     - ``u_blkq`` at the west end of the north band, pins facing east into its own channel;
       window group moved east; the west edge below the north band stays free for the
       ``s_isp_*`` pins (specification, section 9).
     - Floorplan script; sign-off ``placement`` and ``macros`` checks; global route at the
       channel mouths.
     - Floorplan script ``flow/floorplan.tcl``. The sign-off ``placement`` check passes on the
       placed layout, taps only (``runs/place/early_signoff.txt``); ``macros`` check and global
       route at the channel mouths not yet run.
   * - B2
     - high
     - Macro power counted twice: the kit's views charge 1.345 pJ at each clock edge (3.03 mW
       at 1.125 GHz) and sign-off adds ``macro_mw`` on top: 111 mW for 18 macros against the
       Statement of Work's 54 mW.
     - The Statement of Work's figure is each instance's total; ``macro_mw`` (removed from the
       locked limits) is that figure less the Liberty power at the workload, never below 0;
       the idle sets' clocks are gated (specification, section 11).
     - Sign-off ``power``: each macro's row in ``power/instances.tsv`` against 3, 4 and 2 mW;
       then sign-off ``ir``.
     - Clock gates of the idle sets in ``eis_top``. The macros' Liberty power at the workload
       from one sign-off run, and the ``macro_mw`` values set from it, are in the integration
       notes, section 7.4; no complete sign-off report is recorded yet.
   * - B3
     - medium
     - Each macro group draws about 3 W/mm2; with one feed point per 50 um bump pitch the
       static drop projects to about 5%, over the 3% limit.
     - Each bump pad feeds over its footprint on the M9 straps; denser M8/M9 straps over the
       two macro groups; several via stacks on every macro (specification, section 11;
       integration notes, section 7).
     - Sign-off ``ir`` with the bump map as ``power.sources``; ``ir_drop_pct`` per rail and the
       voltage map at both groups.
     - Power-grid script ``flow/pdn.tcl``; bump map in the integration notes, section 7.2, and
       feed points in ``signoff/eis.power.toml``. No sign-off ``ir`` result recorded yet.
   * - B4
     - medium
     - The trunk from the southwest clock pin to the centre (about 200 um, about 65 ps at SS) on
       top of about 300 ps for a tree of this size projects to 366 ps, over the 350 ps limit.
     - The trunk is a line of the clock budget, on M6/M7 with double width and spacing; clock
       buffers may be SLVT (counted in the 28%); clock wires estimated on M5's resistance
       (specification, section 10).
     - Clock tree at SS; the project's clock report per sink group.
     - Clock tree script ``flow/clock.tcl`` and report script ``flow/clock_report.py``; no
       result recorded.
   * - B5
     - low
     - The unit table summed to 48,500 cells; hold, clock and repair cells add 3,500 to 7,500
       cells and 8 to 24% of area, with no room in the floorplan.
     - The 50,000 cells are counted at synthesis; the floorplan allows 15% more for cells the
       flow adds (specification, section 9).
     - Cell count and area after synthesis with scan, and after routing (sign-off figures).
     - Synthesis: 45,585 standard cells (``runs/place/synth_cell_count.txt``); placement with
       scan: 49,072 cells, 8,020.8 um2 (``runs/place/place_summary.txt``). After routing: not
       yet recorded.

The same review recomputed the following and found them within budget: the reference read
(about 670 ps of 888 ps with the 10% macro derate and the macro clock 30 ps early), the cache
read, hold into the macros at the FF corner, the port budgets, the estimator (about 1,000 to
1,800 of 2,000 cycles), the tile fill (900 to 1,600 cycles of 2,313 at the bar), 9,360 cycles a
block at N = 8, the window bank map, the vector field widths and the block-queue gap. These are
estimates of the review, not measurements.

2. Review of later changes to the plan
======================================

The plan as a whole was reviewed again after the fixes of section 1. It found five more cases.
Their fixes are part of ``units.rst`` (sections 2, 3, 5.3 and 6) and of this specification.

.. list-table::
   :header-rows: 1
   :widths: 4 6 27 27 20 16

   * - case
     - sev.
     - failing case
     - fix
     - test or run
     - state
   * - 1
     - high
     - A featureless scene (sky, a plain wall) gives SAD 0 for every candidate; the first
       candidate in search order wins and a full-range vector enters the fit as if it were
       motion.
     - A valid bit in each vector word: the block's largest SAD less its smallest SAD must
       reach the programmed threshold ``EST_CONTRAST``. Invalid vectors are left out of the
       sums and of the refit (``units.rst`` section 5.3).
     - ``+test=flat``: a uniform scene gives no valid vector and identity motion
       (``STATUS.EST_IDENT``). Flat and low-contrast blocks among textured ones: in the SAD
       array's unit bench (specification, section 14.2), not in a top-level run.
     - Valid bit in ``eis_sad_merge``. ``+test=flat`` passes (no valid vector, identity
       motion).
   * - 2
     - high
     - The first fix of L3 changed the four handshake outputs asynchronously when
       ``core_rst_n`` fell: ``s_isp_tready``, ``m_axi_arvalid``, ``m_axi_rready`` and
       ``m_enc_tvalid`` could fall between clock edges into neighbours that keep running,
       an untimed change on a synchronous interface.
     - The reset's assertion is synchronised too (two ``core_clk`` edges); the handshake
       outputs are gated by the registered reset ``rst``, an ordinary synchronous path timed
       with the port budgets (``units.rst`` section 2).
     - ``+test=reset_edges +seed=3`` (as for L3).
     - As for L3. ``+test=reset_edges +seed=3`` passes in RTL.
   * - 3
     - high
     - A frame could capture half-updated 40-bit buffer addresses: software writes
       ``*_BASE_LO`` and ``*_BASE_HI`` in two APB cycles, and a frame start between them
       takes a new low half with an old high half.
     - A commit bit: configuration writes change only the APB-side shadow; ``CTRL.COMMIT``
       hands the whole shadow set to the core at once; ``STATUS.COMMIT_PENDING`` shows the
       hand-over; a stated rule decides which frame a commit near ``s_isp_tuser`` affects
       (interface specification, sections 5.10 and 5.11).
     - ``+test=buffers``: every base address changes every frame; a commit seen complete just
       before a frame's first beat applies to that frame, one written after it to the next.
       Commits in the few cycles around the beat, where either outcome is allowed, are not
       driven.
     - Commit and shadow hold in ``eis_regs``; record in ``eis_frame``. ``+test=buffers``
       passes. A hand-over that the core asks for after a core reset is sent only while the
       shadow holds no write made since the last commit; otherwise the next commit answers it
       (interface specification, section 5.10). Unit bench ``regs_tb`` case 8c passes, and
       fails with that condition removed.
   * - 4
     - medium
     - No rule said when software may rewrite a source buffer: the resampler reads frame k's
       buffer long after frame k's capture ends, and a skipped frame's buffer is never read.
     - Frame tags of the active and pending parameter slots (``FRAME_TAGS``) and release events
       (``RELEASE`` and cause RELEASE): a buffer may be rewritten only after its frame's
       release (interface specification, section 7).
     - ``+test=buffers``: frame tags and releases against the frames sent. The release of a
       skipped warp is not checked by a run (``+test=skip`` checks the skip and its count).
     - ``FRAME_TAGS`` and ``RELEASE`` in ``eis_regs``, ``eis_frame`` and ``eis_rsmp_slot``.
       ``+test=buffers`` passes. Weakness: a frame whose search is skipped gets no tag, so
       software keeps its table from tags to buffers with ``SKIP_COUNT[31:16]``.
   * - 5
     - medium
     - After an APB reset alone the frame start was undefined: the APB side returns to defaults
       while the core still holds the programmed set.
     - As for case 3: the core completes the frames already captured with the configuration it
       holds, then starts no frame until a new commit (interface specification, section 8.2).
     - ``+test=apb_reset``: APB reset alone while frame 1 is searched; the frames already
       captured complete; the next frame is not captured; after new settings and a commit
       frames start again.
     - ``cfg_valid`` cleared in the core while the APB side is in reset (``eis_regs``).
       ``+test=apb_reset`` passes.
