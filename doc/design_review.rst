=====================================
Revelstoke-EIS: design review
=====================================

The architecture of the block was reviewed before design work began, against the Revelstoke-EIS
Statement of Work and the first version of the specification alone. Each review worked concrete
cases through the specification (ordinary operation, prefix O; limits, errors and mode changes,
prefix L; budgets, prefix B) and reported only faults it could show with a failing case. The
specification was then fixed; the fixes are part of it (``specification.rst``, ``interface.rst``,
``units.rst``). Later changes to the architecture were reviewed the same way (section 2).

The column *state* says what exists in the repository now; rows of sections 1 and 2 cite the runs
of release 1.0, whose excerpts stand in the history of ``runs/signoff/`` (release 1.1 keeps one
folder a level there). "Not yet written" means that the script,
run or check named in the row does not exist yet; "not yet run" means that it exists and no result
of it is recorded. Bench runs are the runs of the top-level bench (``tb/eis_tb.sv``, runs in
``tb/eis_runs.svh``), named by their plusargs (``+test=<name>``); sign-off items are named by their
check. "Passes" for a bench run means that it printed ``BENCH PASS`` in the ``bench`` check of the
recorded sign-off run ``signoff run signoff/eis.toml -j 8 --record --out build/signoff/eis`` (09:32
to 10:13 UTC on 2026-12-21, on commit e99fd89, whose RTL is that of 09:08 UTC), which built the
bench in Verilator and ran all twelve runs; those runs use frame and grid sizes smaller than the
defaults, set through the registers. Sign-off results are those of the same run: verdict PASS in
both modes, ``func`` and ``shift`` (``runs/signoff/verdict.txt``, ``runs/signoff/figures.txt``
and ``runs/signoff.csv`` as committed at e99fd89). Placement results are those of
``make place`` on the same RTL, in ``runs/place/`` (excerpts written at 09:41 UTC). In the same
sign-off run the ``coverage`` check measured 99.0% of lines (2,391 of 2,415) and 98.7% of branches
(1,259 of 1,276), and the ``mutants`` check caught 30 of 30 mutants over all the logic and 17 of 20
in control logic; the three that survive are in ``eis_rsmp_box`` (the box's ``fld_y``),
``eis_est_pass`` (``col_b``) and ``eis_sad_seq`` (``dy_base``). They survive at release 1.1 too,
with a fourth in ``eis_est_rf`` (``we``); each has a unit bench in ``tests/survivors/`` that
catches it, and the one in ``eis_sad_seq`` a proof that it changes no output of its unit
(``make survivors-check``, ``make survivors-proof``). On release 1.2's gated RTL the check
catches 29 of 30 and 15 of 20 (run ``20261222-0216-r12-first``): the four again, and two new
ones, in ``eis_rsmp_slot`` (``act_ty``) and ``eis_est`` (``run_tag``), each with a unit bench
that catches it (``tests/survivors/README.rst``). On release 1.3's RTL it catches the same 29
of 30 and 15 of 20, the same six surviving (run ``20261222-1409-release-1.3-rebuild``).

Every bench run also carries two assertions that several rows rely on: the memory model's 4 KB
assertion (``addr mod 4096 + 32 (arlen + 1) <= 4096`` for every accepted AR) and the resampler's
box assertion (no sample of a tile reads outside the source box fetched for that tile).

1. Review of the first specification
====================================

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
       twelve runs.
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
       held in all twelve runs.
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
       flight (integration notes, section 4). After release the master also accepts, discards
       and counts any R beat whose RID has no table entry (``STRAY_COUNT``, cause STRAY).
       ``CTRL.STOP`` and a live ``STATUS.IDLE`` give an orderly stop.
     - ``+test=core_reset``: core reset for 10 cycles with at least 16 bursts outstanding,
       returned out of order and interleaved; an ISP frame 100 cycles after release; the
       discarded-beat count, no early AR, and the next output frame equal to the model.
     - Stray handling in ``eis_axi``; ``CTRL.STOP`` and ``STATUS.IDLE`` in ``eis_regs`` and
       ``eis_frame``. ``+test=core_reset`` passes (5 stray beats taken and counted).
       ``+test=axi_errors`` passes; in it ``STRAY_COUNT`` stays at 0xffff after 65,537 stray
       beats.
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
       later review of the specification (section 2, case 2) replaced it: the reset's assertion is also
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
       ``+test=reset_edges +seed=3`` passes in RTL, and in gate simulation: the sign-off
       ``gatesim`` check ran it, as every run, on the synthesised and on the final netlist,
       each from three random starts and from all ones, and it passed in all eight.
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
       ``+test=slot`` passes: frame 1's estimate waits in the pending slot while output frame 0
       is held, and is taken while frame 2 is estimated; frame 1's warp uses its own tiles.
       The largest ``FIGURE est_to_warp_cycles`` over the twelve runs is 1,085 (workload).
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
       ``signoff validate signoff/eis.toml``: valid (08:28 UTC). In the recorded sign-off run
       the ``sdc`` (23 of 23 items), ``constrained`` (19 of 19) and ``exceptions`` (3 of 3)
       checks pass on the routed layout in both modes: 18 exceptions with a reason each, 2,900
       excepted and 53,154 timed endpoints, ``max_delays_ns`` 0.888; both goals pass (972
       samples per 1,000 cycles, at least 664; 1,085 cycles, at most 2,000). ``SAD_COLS`` = 12
       in ``eis_top``: 51,784 logic cells at synthesis (``runs/place/synth_cell_count.txt``;
       sign-off figure ``logic_cells``). The project's clock report on the routed layout
       (``runs/signoff/clock_report.txt``): insertion at most 271.5 ps at SS (limit 350 ps),
       skew 57.1 ps over all 11,752 ``core_clk`` sinks at SS (limit 80 ps).
   * - B1
     - high
     - The first floorplan stacked ``u_blkq`` (84 um tall) under the 84 um window band: 168 um
       against a 156 um core, and the macro's back would cover the west edge's pins.
     - ``u_blkq`` at the west end of the north band, pins facing east into its own channel;
       window group moved east; the west edge below the north band stays free for the
       ``s_isp_*`` pins (specification, section 9).
     - Floorplan script; sign-off ``placement`` and ``macros`` checks; global route at the
       channel mouths.
     - Floorplan script ``flow/floorplan.tcl``. In the recorded sign-off run the ``placement``
       check (4 of 4 items: all instances placed, inside the die, legal, taps) and the
       ``macros`` check (15 of 15: inside, on the grid, no overlap, supply, LEF, Liberty and
       model of each macro type) pass on the routed layout. The trial global route of ``make place``
       (``runs/place/place_congestion.txt``) ends with no overflow on any layer (10.7% of the
       resources used); its tightest area, (112.9, 159.6) to (115.1, 161.9) um at 119% of what
       detailed routing can fill, lies over ``u_win_a3`` at the north edge, not at a channel
       mouth, and 0.3% of the die is above 100%. The report gives no figure for each channel
       mouth. The routed layout has no open net and no routing violation (sign-off
       ``routing``).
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
     - Clock gates of the idle sets in ``eis_top``; ``macro_mw`` per macro type from the
       macros' Liberty power at the workload (integration notes, section 10.5). Recorded
       sign-off run, each macro's Liberty power from ``power/instances.tsv`` plus its type's
       ``macro_mw`` (``runs/signoff/macro_power.txt`` at e99fd89): block queue 3.999 mW (figure 4),
       vector table 2.001 mW (figure 2), cache set B 3.000 to 3.001 mW and cache set A
       3.064 mW (figure 3), window banks 3.703 to 3.735 mW (figure 3); 60.0 mW for the 18
       macros against 54 mW. Sign-off takes one ``macro_mw`` per macro type, set against the
       ``fakeram_256x64`` instance with the least Liberty power (a cache set B bank); the
       window banks, whose Liberty power is higher, are therefore counted at 3.70 to 3.74 mW,
       over their 3 mW figure. Total power 93.75 mW (sign-off ``power``, workload, TT).
   * - B3
     - medium
     - Each macro group draws about 3 W/mm2; with one feed point per 50 um bump pitch the
       static drop projects to about 5%, over the 3% limit.
     - Each bump pad feeds over its footprint on the M9 straps; denser M8/M9 straps over the
       two macro groups; several via stacks on every macro (specification, section 11;
       integration notes, section 10).
     - Sign-off ``ir`` with the bump map as ``power.sources``; ``ir_drop_pct`` per rail and the
       voltage map at both groups.
     - Power-grid script ``flow/pdn.tcl``; bump map in the integration notes, section 10.3, and
       feed points in ``signoff/eis.power.toml``. Recorded sign-off ``ir`` check
       (``runs/signoff/ir.txt`` at e99fd89; static, macros at the powers of B2): ``ir_drop_pct``
       1.045% on VDD and 1.105% on VSS (limit 3%), both at clock buffers in the west of the
       logic band. At the macros: window group 0.48 to 0.75% (VDD) and 0.44 to 0.67% (VSS);
       cache group 0.46 to 0.73% (VDD) and 0.37 to 0.89% (VSS); block queue 0.82% and 0.69%;
       vector table 0.39% and 0.29%. The file holds a map of the drop over the die per rail.
   * - B4
     - medium
     - The trunk from the southwest clock pin to the centre (about 200 um, about 65 ps at SS) on
       top of about 300 ps for a tree of this size projects to 366 ps, over the 350 ps limit.
     - The trunk is a line of the clock budget, on M6/M7 with double width and spacing; clock
       buffers may be SLVT (counted in the 28%); clock wires estimated on M5's resistance
       (specification, section 10).
     - Clock tree at SS; the project's clock report per sink group.
     - Clock tree script ``flow/clock.tcl`` and report script ``flow/clock_report.py``. On the
       routed layout of the recorded sign-off run (``runs/signoff/clock_report.txt``), insertion
       at SS per sink group: flops 271.5 ps, ``fakeram_256x64`` 227.5 ps,
       ``fakeram_256x128`` 219.9 ps, ``fakeram7_256x32`` 226.4 ps (limit 350 ps); skew over all
       ``core_clk`` sinks 57.1 ps (limit 80 ps); the macros' lead on the flops 35.7 to 43.2 ps
       (planned 30 to 50 ps). ``apb_pclk``: 107.4 ps.
   * - B5
     - low
     - The unit table summed to 48,500 cells; hold, clock and repair cells add 3,500 to 7,500
       cells and 8 to 24% of area, with no room in the floorplan.
     - The 50,000 cells are counted at synthesis; the floorplan allows 15% more for cells the
       flow adds (specification, section 9).
     - Cell count and area after synthesis with scan, and after routing (sign-off figures).
     - Synthesis: 51,897 standard cells, 51,784 of them logic cells (all but buffers and
       ties), 12,549 registers (``runs/place/synth_cell_count.txt``; sign-off figures
       ``synth_cells`` and ``logic_cells``). Placement with scan: 55,436 cells with 5,956
       physical cells and 18 macros, 9,091.4 um2 (``runs/place/place_summary.txt``). After
       routing (``runs/signoff/cell_report.txt``): 58,550 standard cells (taps, filler and
       decap cells left out), 9,476.2 um2, 6,653 (12.8%) more than at synthesis; utilisation
       53.99% of the 41,937.9 um2 core; hold buffers 2,835 cells, 2.51% of cell area (limit
       10%); SLVT 8.01% of cells (limit 28%).

The same review recomputed the following and found them within budget: the reference read
(about 670 ps of 888 ps with the 10% macro derate and the macro clock 30 ps early), the cache
read, hold into the macros at the FF corner, the port budgets, the estimator (about 1,000 to
1,800 of 2,000 cycles), the tile fill (900 to 1,600 cycles of 2,313 at the bar), 9,360 cycles a
block at N = 8 (6,240 at the chosen N = 12; specification, section 13.1), the window bank map,
the vector field widths and the block-queue gap. These are estimates of the review, not
measurements.

2. Review of later changes to the specification
===============================================

The specification as a whole was reviewed again after the fixes of section 1. It found five more
cases (1 to 5). Their fixes are part of ``units.rst`` (sections 2, 3, 5.3 and 6) and of this
specification. A review of the signed-off run found two more (6 and 7), each fixed in the RTL
after the freeze with a bench run that fails on the frozen RTL (commit 0cb4d2d) and passes after
the fix.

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
     - As for L3. ``+test=reset_edges +seed=3`` passes in RTL and in gate simulation
       (sign-off ``gatesim``).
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
     - ``+test=buffers``: frame tags and releases against the frames sent. ``+test=skip``: the
       skip, its count, and the release of the skipped frame with its tag (``RELEASE`` read after
       the cause, with the encoder held so that no other release comes between).
     - ``FRAME_TAGS`` and ``RELEASE`` in ``eis_regs``, ``eis_frame`` and ``eis_rsmp_slot``.
       ``+test=buffers`` and ``+test=skip`` pass (``make bench``, 2026-12-21 about 10:50 UTC; the
       skip release check fails on a copy of the RTL without the release on skip). Weakness: a
       frame whose search is skipped gets no tag, so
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
   * - 6
     - high
     - An ISP frame that ends before the last line of its grid (a frame cut short at a sensor
       mode change) left its search waiting for a grid row that never came: the next frame's
       rows then never matched the awaited row, the block extractor held ``s_isp_tready`` low
       on the next grid row, and the block stopped until a core reset.
     - The next frame's ``s_isp_tuser`` beat ends a cut frame: cause CUT (``IRQ_STATUS`` bit
       6); no estimate; a waiting record is dropped as a skipped search; a running search is
       stopped (no further window or block, the work under way completes, then the window
       sets, the estimator's sums and the queued row of the cut frame are cleared, and the
       copy of the frame before is released as at any search end); the next frame proceeds as
       usual (specification, section 7.4; interface specification, sections 3.1, 5.14, 6
       and 7).
     - ``+test=stall``: three frames cut short while output frame 3 is part-way out, one
       during the search of its first grid row with reads outstanding, one whose record waits,
       one during its window reads; the whole frame after them gets tag 6 and its estimate
       and output equal the model's; ``SKIP_COUNT``, ``RELEASE`` and the cause CUT are
       checked, and no other run may raise CUT.
     - Stopped search in ``eis_frame``, ``eis_blkx``, ``eis_wfetch``, ``eis_sad`` and
       ``eis_est``; cause CUT in ``eis_regs``. ``+test=stall`` fails on the frozen RTL (a
       copy of 0cb4d2d's ``rtl/`` built with the same bench): ``BENCH FAIL the search of cut
       frame 4 did not end: no release of the copy of frame 3 within 40,000 cycles``; it
       passes with the fix (``make bench``, 2026-12-21 about 11:35 UTC).
   * - 7
     - low
     - Three array reads could pass the end of their arrays: the head of the three-entry beat
       buffer in ``eis_rsmp_out`` (data and flags, read at a 2-bit pointer) and bit ``k`` of
       the 13-bit y0 in ``eis_rfetch_req`` (4-bit index). No input reaches the bad index, but
       the read gives x in simulation, and the equivalence proof holds only by reading x as
       "don't care".
     - The beat buffer's head is a case with one item per entry and entry 0 as the default;
       y0 is widened to 16 bits with zeros above bit 12 before the bit is read. Assertions in
       both modules report a pointer at 3 and an index above 12 in a multiply step
       (specification, section 14.4).
     - ``make index-check`` (in ``make test``): the index bench passes with no case, and each
       case of ``tests/cases/index/`` (the index forced past the end for one cycle) must stop
       it with its assertion; the twelve bench runs.
     - ``make index-check`` passes (2026-12-21 about 12:20 UTC): ``rd_ptr_3`` and ``wr_ptr_3``
       stopped by ``eis_rsmp_out: beat buffer pointer past the third entry``, ``k_13`` by
       ``eis_rfetch_req: row multiplier bit index past bit 12``; the twelve runs pass. On the
       frozen RTL (the index bench built with 0cb4d2d's two modules) no case is stopped:
       ``k_13`` ends with ``BENCH PASS`` (the read past bit 12 goes unseen), ``rd_ptr_3``
       with ``BENCH FAIL`` on beat 2 (data x in the four-state simulator, 0 in Verilator).
       The reference for the equivalence proof no longer names x at these reads, and the
       proof of the synthesised netlist without the "don't care" reading of x gave
       EQUIVALENT (2026-12-21 about 11:55 UTC, RTL of 14c384d).
   * - 8
     - low
     - ``m_enc_tlast`` and ``m_enc_tuser`` come from the flags of the head of the beat buffer,
       which had no reset: after the power-on reset they were unknown until the three entries
       had been written, about 8,400 core cycles, while ``m_enc_tvalid`` was low.
     - The flags of the three entries are reset with the core (``eis_rsmp_out``); the data are
       not. Interface specification, section 3.3: ``m_enc_tlast`` and ``m_enc_tuser`` are 0
       from the reset until the first beat.
     - ``make fourstate-rtl`` and ``make fourstate-final`` (``tests/fourstate/``): the nine
       control outputs sampled every cycle after both resets, the core reset alone and the APB
       reset alone, in mid-traffic; run by ``make signoff``.
     - On the frozen RTL and on the netlist built from it, ``fourstate-rtl`` and
       ``fourstate-final`` fail with ``m_enc_tlast unknown (x) at 64.824 ns (core_clk cycle 73,
       phase both)``; with the fix ``fourstate-rtl`` passes (2026-12-21 about 12:35 UTC).

3. Review of the 1.25 GHz speed grade
=====================================

The plan of a faster bin of the same die (one layout built to a 0.800 ns core clock, signed off as
level ``eis`` at 0.888 ns and as level ``eis_1250`` at 0.800 ns; specification, section 15) was
reviewed against the released figures before the work (rows G1 to G4). The RTL changes that
followed are rows R1 and up, each with the report that called for it: the released RTL built
against the 800 ps SDC, timed after the clock tree at SS with propagated clocks, scan flops, clock
gates, 5% derates and 25 ps uncertainty (``runs/baseline_800/clock_stage_ends.txt``, run
``20261221-1724-base-800-frozen-outline``), sign-off's own timing of the same RTL at 800 ps
(``runs/baseline_800/signoff_ends.txt``, run ``20261221-1710-signoff-1250-base``) and the clock
report at both clocks (``runs/baseline_800/clock_report.txt``). No RTL change adds a cycle at a
port or to the estimate: the locked bench checks ``EST_LATENCY`` exactly.

.. list-table::
   :header-rows: 1
   :widths: 4 6 27 27 20 16

   * - case
     - sev.
     - failing case
     - fix
     - test or run
     - state
   * - G1
     - high
     - The list of paths to fix came from the ideal-clock placement; with the tree, the SRAMs'
       clock lead takes setup from every register-to-macro-input path: ``u_axi.h_id`` into the
       source cache's ``addr_in``, +70.3 ps at SS at 888 ps on the released layout, comes to about
       -18 ps at 800 ps.
     - The ends to fix are taken from the propagated-clock timing and the clock report; the
       cache write (enable, set, address and data) leaves a register of the source fetch beside
       the cache group (row R4); the lead stays (30 to 50 ps), since it gives the macro inputs
       their hold at FF.
     - The clock report's macro-input rows at 800 ps; sign-off of ``eis_1250``.
     - See R4; both levels SIGNOFF PASS in run ``20261221-1909-release-1.1`` (setup +61.4 ps
       at SS at 800 ps).
   * - G2
     - high
     - The locked bench checks ``EST_LATENCY`` exactly (1,085 cycles at the 4 x 3 grid, 1,265
       at 16 x 12); any estimator cycle added by a timing fix fails both levels. The headroom
       was counted from 1,265, where 1,415 is the specified largest.
     - The estimator's fixes add no cycle: its decodes are registered in the operand-read cycle
       of the instruction before (rows R1 to R3).
     - The twelve bench runs (``FIGURE est_to_warp_cycles``) and ``make fullframe`` on the
       changed RTL.
     - ``make bench``: 1,085 in the workload run, every run as before; ``make fullframe``:
       1,265 cycles for every estimate, 12,441,593 cycles a frame (rows R1 to R3).
   * - G3
     - high
     - The shift SDC bounded the crossings and resets at 888 ps; the grade's ``max_delay_ns``
       (0.800) is the longest ``set_max_delay`` of any mode, so its constraints check would fail
       in shift.
     - Every SDC that the grade reads bounds them at 800 ps: ``constraints/eis_func_1250.sdc``
       and the shared ``constraints/eis_shift.sdc`` (800 ps is within level ``eis``'s 888).
     - Sign-off of ``eis_1250``, shift mode (``sdc``, ``constrained``).
     - Passes in run ``20261221-1710-signoff-1250-base`` (``sdc`` 23 of 23,
       ``max_delays_ns`` 0.8).
   * - G4
     - high
     - A locked pending row ``*`` would let the released level be listed, so ``make signoff``
       could end OPEN on the 1.125 GHz bin.
     - The locked row is ``eis_1250:*``; nothing of ``eis`` can be listed but rows whose reason
       starts 'tool:'.
     - ``signoff lock`` with a row of ``eis`` (must fail) and one of ``eis_1250`` (must pass).
     - Run ``20261221-1737-lock-pending-rows``: LOCK FAIL with ``eis:slack``, LOCK PASS with
       ``eis_1250:slack``.
   * - R1
     - medium
     - The estimator sequencer's program-counter decode fed the register file's write enables
       and the pass unit's controls in the execute cycle: ``u_est.u_seq.pc[0]`` into
       ``u_est.u_rf.mem[6][29]`` +21.6 ps, into ``u_est.u_pass.cur_y[1]`` +22.7 ps, ``pc[3]``
       into ``u_est.u_div.rem[2]`` +29.6 ps after the clock tree at 800 ps; sign-off's worst end
       of the released RTL at 800 ps (``u_est.u_seq.pc[3]`` into ``u_est.u_rf.mem[3][5]``,
       +53.7 ps after the ECO, 638 register-file ends under +100 ps).
     - The execute controls (adder mode, result select, shift field, flag sets, branch and
       target, multiplier, divider and pass controls, waits) are decoded from the ROM word in
       the operand-read cycle and registered; the register file takes a one-hot write select
       (specification, sections 14.3.5 and 14.3.10).
     - Unit bench ``tb/unit/est_tb.sv``, ``make bench``, ``make equiv``, the clock stage at
       800 ps; ``make proof-est`` (``tests/proofs/``): ``eis_est``'s outputs equal release
       1.0's in every cycle under any inputs, by induction.
     - ``u_est.u_rf`` from +21.6 to +85.1 ps at the clock stage; unit bench 28 frames with the
       same cycles (1,264, 1,414 at most, 1,084); bench and equivalence pass; proved (R1 to R3
       within ``eis_est``).
   * - R2
     - medium
     - The next instruction's sources and read address came from the program counter through
       the ROM in the operand-read cycle: ``u_est.u_seq.pc[1]`` into ``u_est.u_seq.opb[15]``
       +34.5 ps, into ``opa[4]`` +42.6 ps after the clock tree.
     - The sources and the read address are registers, loaded when an instruction ends from
       two more ROM reads (the word at pc + 1 and at the branch target); pc is 0 while idle, so
       a start takes word 0's sources.
     - As R1.
     - ``u_est.u_seq`` from +34.5 to +69.9 ps at the clock stage; the same tests pass.
   * - R3
     - low
     - The multiplier's last stage decoded its shift and load/subtract controls in front of its
       accumulator: ``u_est.u_mul.sh2[0]`` into ``u_est.u_mul.acc[33]`` +48.4 ps.
     - The product stage registers the last stage's controls already decoded (a one-hot shift
       and the load and subtract flags).
     - As R1; ``make proof-est-mul``: ``eis_est_mul`` equal to release 1.0's at its ports.
     - +54.2 ps (+52.3 in the last run, where the path starts at the one-hot select); proved.
   * - R4
     - high
     - G1 as measured: the source cache's write address came from ``u_axi.h_id`` through the
       outstanding table's read (``ent_tag``, ``ent_beat``), the source fetch's address sums and
       the bank port's choice: ``u_src_b3.u_mem/addr_in[5]`` +16.1 ps after the clock tree at
       800 ps (the block's worst end there); in the clock report of the routed layout the
       source-cache inputs +67.8 ps at 800 ps, of which the clock arrivals take 68.2 ps.
     - A register of ``eis_rfetch_wr`` holds the cache write (enable, set, row parity, address,
       both 64-bit words) and drives it one cycle after the beat's half; the written-beat count
       moves with it, so the end of a box's fill (``rf_box_done``, ``rf_busy``) follows the
       delayed write; ``rf_rsp_ready`` and the stray and error counts are unchanged
       (specification, section 14.1). The lead stays.
     - The bench, ``tb/unit/rsmp_tb.sv`` (one cycle more a frame, the same samples per 1,000
       cycles), the set read/write assertion of ``eis_rsmp_bank``, the clock report's
       source-cache input rows, ``make fullframe``; ``make rfetch-wr-proof``: the same cache
       writes as release 1.0's one cycle later, ``rf_rsp_ready`` equal in every cycle.
     - Source-cache inputs from +59.1 to +195.7 ps at SS at 800 ps on the routed layout of the
       change alone; on the release layout (run ``20261221-1909-release-1.1``) +125.8 ps, hold
       at FF +19.6 ps, lead 46.2 ps, against +67.8 ps on the released RTL at 800 ps. Bench 972
       and 1,085; full frame as before.
   * - R5
     - medium
     - The interpolator's vertical step read a weight with a fan-out of 20 in front of an adder
       chain: ``u_rsmp.u_interp.h_wy[2]`` into ``i_pv[19]`` +23.3 ps after the clock tree, and
       ``m_p0[13]`` +26.6 ps (a difference in front of a 6-bit product).
     - h0 and the vertical difference dv = 64 (p01 - p00) + wx ((p11 - p01) - (p10 - p00)) are
       formed side by side from differences registered a stage before, and the product by wy is
       taken in two 3-bit parts a stage before their sum: the same five stages and the same
       result in every cycle (specification, section 14.4).
     - The bench and ``tb/unit/rsmp_tb.sv``; ``make rsmp-interp-compare``: a comparison with
       the released module over 20,000,000 random cycles, with no difference (first run outside
       the repository, now in ``make test``); the induction proof (``make rsmp-interp-proof``)
       is undecided and not counted.
     - +33.8 ps after the clock tree with the change alone; on its routed layout +48.2 ps
       against +58.8 ps before: the change is kept for the clock stage, where the end was.
   * - R6
     - medium
     - The source fetch chose the plane's box fields, base and stride in front of its 40-bit row
       address adder: ``u_rfetch.u_req.row_addr[27]`` +31.2 ps, ``outstanding[8]`` +31.6 ps
       after the clock tree.
     - The plane's fields are loaded into registers as each plane begins, and y0 into a shift
       register whose top bit a multiply step adds; an assertion reports a frame start during a
       box (specification, section 14.1).
     - ``make index-check``, ``tb/unit/rsmp_tb.sv``, the bench, ``make fullframe``;
       ``make rfetch-req-proof``: the unit's outputs equal release 1.0's under two rules of its
       port protocol, which the bench's runs check (``make rfetch-req-rules``, the unit's
       assertion; ``tests/proofs/README.rst``).
     - +37.3 and +55.2 ps after the clock tree with the change alone; proved under the rules.
   * - R7
     - low
     - The window fetch's read address took a state decode and a step choice in front of a
       40-bit adder: ``u_wfetch.raddr[23]`` +31.7 ps after the clock tree.
     - The step (at most 16 bits) is added in the low 16 bits; bits 39:16 are taken from raddr,
       raddr + 1 or raddr - 1 by the low carry and the step's sign (specification,
       section 14.1).
     - ``tb/unit/wfetch_tb.sv``, the bench; ``make wfetch-proof``: every register and output
       equal to release 1.0's in every cycle, under any inputs.
     - +53.3 ps after the clock tree with the change alone; proved.

4. Review of the power recovery (release 1.2)
=============================================

The plan to cut the standard cells' power to 70% of release 1.1's by clock gating
(specification, sections 10.1, 10.2 and 11) was reviewed against release 1.1's figures and
sign-off's documentation before the work (rows P1 to P3 and the lesser points below). The
RTL changes that followed are rows C1 to C5, each with the measurement that called for it: the
power by unit of release 1.1 (``runs/power/unit_power_eis.rst``, from sign-off's
``power/instances.tsv`` of run ``20261221-1909-release-1.1``) and the load duty of every
register bank in the workload run (``runs/power/duty_eis.rst``, run
``20261222-0205-power-duty``); ``runs/power/README.rst`` estimates the bar from them
(about 21.2 mW against 24.0 at level eis). Each changed unit is proved against release 1.1's
module (``make gate-proofs``, ``tests/proofs/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 6 27 27 20 16

   * - case
     - sev.
     - failing case
     - fix
     - test or run
     - state
   * - P1
     - high
     - A gate per bank of eight bits or more, cloned beside each bank, puts hundreds of gates at
       leaf level; with an own trunk, a net behind a gate gets a tree only if listed, and gated
       branches are not balanced (72 gates on ASAP7: 84 ps of skew). With the macros 30 to 50
       ps ahead, the flops have 30 to 50 ps of the 80 ps; a 298-flop SAD column needs a buffer
       level below its gate. Late gated launches eat the +26.4 ps at 800 ps, port registers
       leave sign-off's 5% window, ungated-to-gated paths lose hold at FF.
     - 40 register gates, each on a group of 96 to 661 bits of one unit (specification, section
       10.1); the gates at one level of the tree (level L), free registers through delay-matched
       free buffers at that level, the trees below level L built first with every gated and free
       net listed, the root's tree built on them (section 10.2); the clock report has gated and
       free flops as groups.
     - ``make clock-report`` at SS, TT and FF; ``gates.rpt`` of the tree run; sign-off's
       clocks and timing at both levels; hold at FF.
     - See the state row below the table (run ``20261222-0216-r12-first``).
   * - P2
     - medium
     - In shift, ``scan_en`` = 1 holds every gate's test enable at 1, and the timer passes no
       edge through such a gate: the flow leaves the gated registers' shift paths untimed, and
       their hold at FF shows first in sign-off, with hold buffers added late.
     - The flow's repair constraints leave ``scan_en`` free (as in release 1.1); sign-off's
       modes hold it by case analysis; the placement checks time shift mode at FF and the
       hold buffers' share at placement and after the clock tree.
     - ``make place-checks``, ``make clock-checks`` (shift hold at FF, every scan-in pin with a
       hold check, hold-buffer share) and their bad cases; sign-off's shift hold at FF; the
       scan flush on the netlist.
     - Scan flush 9 of 9 chains; shift hold in sign-off at both levels (run
       ``20261222-0216-r12-first``).
   * - P3
     - medium
     - Step 2 adds an enable where release 1.1 had none: a register-matched proof sees every such
       bit differ while idle and cannot prove the unit; "data free where the interface allows"
       contradicted "cycle-equal at every port"; the locked bench misses wake-up faults (valid
       bits frozen under a gate return as ghost rows).
     - Step-2 units proved by a sequential equivalence at the unit's boundary, outputs compared
       where qualified, induction over the pipeline's depth plus one where needed; valid bits
       ungated; the claim is equality at every port in every cycle except data free while
       unqualified, listed in the interface specification (section 3.7: none at the block's
       ports).
     - ``make gate-proofs`` (16 proofs with their bad cases, among them a pipeline opened one
       cycle late and a gate that misses its reset); the bench's twelve runs and the full-frame
       run on the gated RTL.
     - Proved unit by unit; the block's ports follow by argument, not by a proof of ``eis_top``.
   * - C1
     - -
     - ``u_est`` (2,189 flops, 3.04 mW of registers, 1.38 mW of tree at level eis) loads at duty
       0.000 to 0.006: it works about 1,085 cycles an estimate.
     - Seven gates, one in each module of the estimator (rec, rf, seq, mul, div, pass, sum),
       open while an estimate runs and at reset; each bank keeps its own enable (step 1).
     - ``make gates-est-proof`` (register-matched, a three-line invariant, two bad cases), the
       estimator's release 1.1 proofs on the gated copy, ``tb/unit/est_tb.sv``, the bench.
     - Proved; gates open 0.021 of the workload.
   * - C2
     - -
     - The twelve SAD columns (3,960 flops, 8.40 mW of registers) load at every edge though the
       array searches in 0.859 of the workload's cycles (and about 0.12 of a 4K60 frame's); the
       merge's 606 flops load at 0.466.
     - A gate in each column and one on the array's stage registers, open while a stage holds or
       takes a valid row (step 2); in the merge, a gate on the group's scan and one on the
       block's result (step 1); the smaller-SAD compare feeds no enable.
     - ``make gates-sad-proof`` (column, top, merge; each with its bad case), ``tb/unit/sad_tb.sv``
       at N = 8 and 12, the bench, ``make fullframe``.
     - Proved; columns open 0.859 of the workload.
   * - C3
     - -
     - ``u_rsmp`` (1,622 flops, 2.30 mW of registers): slot, box unit and output buffer idle most
       cycles, the stepper loads at 0.110, the interpolator and address pipeline run at every edge
       with their input valid 0.370; ``u_rfetch.u_req`` loads at 0.212 and ``u_wfetch`` at
       0.026.
     - Eight gates: slot, box unit, stepper, output buffer, request sequencer and window fetch
       (step 1); interpolator and address pipeline (step 2, valid bits ungated).
     - ``make gates-rsmp-proof gates-rfetch-proof gates-wfetch-proof``, the release 1.1 fetch
       proofs and the interpolator's random comparison on the gated copy,
       ``tb/unit/rsmp_tb.sv``, ``wfetch_tb.sv``, ``index_tb.sv``, the bench, ``make
       fullframe``.
     - Proved; the request sequencer's and window fetch's enables are deeper than two gate
       levels (the AXI master's grant), timed at the gates by sign-off.
   * - C4
     - -
     - ``u_regs`` and ``u_frame`` hold configuration, record and status banks that load a few
       times a frame (duty 0.000 to 0.046).
     - Five gates in ``u_regs`` (three on ``core_clk``, two on ``apb_pclk``) and two in
       ``u_frame`` (step 1); the synchronisers ungated.
     - ``make gates-regs-proof gates-frame-proof``, ``tb/unit/regs_tb.sv`` (seeds 1 to 12), the
       bench.
     - Proved.
   * - C5
     - -
     - ``u_axi``'s table (duty 0.014) and its R input register (loaded in 0.872 of the cycles
       while empty), ``u_blkx``'s free pipeline (input valid 0.080).
     - ``u_cg_table`` (step 1), ``u_cg_rdata`` (the R register loads at an R hand-shake only,
       step 2), ``u_blkx.u_cg_pipe`` (step 2, valid bits ungated).
     - ``make gates-axi-proof gates-blkx-proof`` (three and one bad cases),
       ``tb/unit/axi_tb.sv``, ``blkx_tb.sv``, ``wfetch_tb.sv``, the bench.
     - Proved; ``u_cg_rdata``'s enable starts at the port ``m_axi_rvalid``, timed at the gate by
       sign-off.

Lesser points taken into the plan and what became of them: the eis_1250 bar rounded down (26.6
mW); the saving estimated from the enabled banks' duty before the RTL changes
(``runs/power/README.rst``); banks that load almost every cycle stay ungated
(``u_rfetch.u_wr``, the synchronisers, the valid bits); the compare-result enables are not used
(the merge's gate opens on its scan state, the pass's on the estimator's busy); the SLVT and
hold-buffer shares rise as the netlist shrinks (section 16 of the specification); coverage and
mutants held to their bars; the locked pending row is the lock's; shift power stays about as
released; a missed reset leaves a clean stale value, so the proofs (from any state that meets
their invariants, with ``rst`` free in every cycle) and the bench's resets in mid-traffic catch
it; ``macro_mw`` against the instance with the least Liberty power.

5. Review of metal-fix readiness and hold recovery (release 1.3)
================================================================

The plan for release 1.3, spare cells, the version byte in metal, a metal-only ECO stage with a
trial, and the gated tree's hold buffers recovered at their cause, was reviewed against release
1.2's scripts and reports and sign-off's documentation before the work (rows M1 to M5). The rows H1
to H3 are the changes tried from release 1.2's hold-buffer table (``runs/hold/hold_table_r12.rst``,
run ``20261222-0605-hold-table-r12``), each with the run that judged it. Release 1.3's figures
are those of its release runs on commit 9f91928 (``20261222-1123-release-1.3`` and
``20261222-1409-release-1.3-rebuild``: SIGNOFF PASS at both levels, with ``--release`` too).

.. list-table::
   :header-rows: 1
   :widths: 4 6 27 27 20 16

   * - case
     - sev.
     - failing case
     - fix
     - test or run
     - state
   * - M1
     - high
     - A spare scan flip-flop with its clock tied stops the released flow: the stitch takes every
       scan flop into a chain by its clock and fails on one clocked by nothing; the clock stage
       requires ``scan_en`` at every scan flop; the placement check fails on a scan input with
       no hold check; sign-off's constraint checks report an unclocked register.
     - Each spare flip-flop's clock pin is joined to ``core_clk``'s port net before the tree is
       built and joins the nearest free group (specification, sections 10.2 and 17.3); its D,
       SI and SE are tied low. The stitch, the clock stage's ``scan_en`` check, the shift-hold
       check and the scan targets' count skip the spares by one name pattern
       (``eis_spare_pattern``, ``spare_*``, in ``flow/setup.tcl``; section 17.4).
     - ``make place-checks``, ``make clock-checks`` and ``make targets-check`` on the
       spare-carrying layout (run ``20261222-0627-spares``); the clock report; sign-off's
       ``constrained`` and ``clocks`` at both levels.
     - Closed: the 35 spare flip-flops are sinks of the clock report (free flops) and clocked
       registers in sign-off (``constrained`` 19 of 19, ``clocks`` 16 of 16 at both levels);
       their clock pins drew 0.049 mW in run ``20261222-0627-spares``, inside
       ``cell_power_mw`` (release 1.3: 21.845 mW at ``eis``, bound 24.0).
   * - M2
     - high
     - The stitch deletes every tie that drives nothing and every buffer or inverter with an open
       output, and the tie repair puts a copy of each tie beside its load: unused revision ties
       and spare buffers and inverters are gone, or no longer side by side, before routing.
     - The spares go in after the stitch and the tie repair (``flow/spares.tcl``, called by
       ``flow/place.tcl``); both clean-ups skip the spares' pattern and the revision wrapper's
       ties (``eis_revision_ties``); the spares but the flip-flops are kept from later repair.
     - ``make spare-report`` and ``make revision-check`` on the hand-off layout (in ``make
       final-checks``); ``make spare-report-bad`` and ``make revision-check-bad`` (in ``make
       checks-bad``, run by CI), each failing on its bad inputs.
     - Closed: 603 spares (560 of the mix in 35 clusters, 35 input ties, 8 opposite revision
       ties), largest move since the placement 0.000 um; the eight revision bits each abut their
       opposite tie (``runs/signoff/spare_report.txt``, ``revision_check.txt``).
   * - M3
     - high
     - The frozen check with ``base_layers`` alone passes while the router moves neighbours and
       the clock trunks on every layer up to M7; nothing times, routes or proves the trial, and a
       spare-to-spare path exercises no real net.
     - The metal-only stage (``make metal-eco``, ``flow/metal_eco.tcl``, ``flow/metal_eco.mk``)
       holds every untouched net as special wiring in a scratch router session; the scratch
       configuration ``trial/eis.toml`` (level ``eis``'s locked limits) keeps ``base_layers``,
       ``clock_tree``, ``pins``, ``outline`` and every mask from V3 up; the trial moves revision
       bit 1 to its high tie, puts a spare buffer into a real net and joins a spare flip-flop's
       D to another.
     - ``make metal-eco-trial`` on a copy of release 1.3's routed layout, sign-off's frozen,
       routing, timing, equiv and rtl checks on it with its own ``--out`` (run
       ``20261222-1419-metal-eco-trial-r13``); the stage's comparison on its bad cases (``make
       metal-eco-check-bad``); the trial's result against the 0x01 RTL (run
       ``20261222-0707-trial-rtl-0x01``, on the spare-cell work's layout).
     - Closed: 12 of 12 checks pass on release 1.3's layout, the frozen check 18 of 18 with 0
       changes from V3 up; only M2, V1, V2 and M3 differ in the GDS. Open points in the
       integration notes, section 14.5.
   * - M4
     - medium
     - A high and a low tie per revision bit inside the RTL wrapper leaves eight tie cells driving
       nothing, against "every cell serves the function".
     - The wrapper (``rtl/eis_revision.v``) holds one kept tie per bit, the one in use; the
       flow places the opposite tie beside it as a spare (``spare_rev<i>_hi`` or ``_lo``).
     - ``make revision-netlist`` on the synthesised netlist (the eight ties give 0x01, each read
       by its bit) and ``make revision-netlist-bad``; ``make revision-check`` on the layout.
     - Closed: the ID register reads 0x4549_5301; the bench and the equivalence pass unchanged.
   * - M5
     - medium
     - Cutting the hold margin to save buffers: run ``20261221-1144`` with a 2 ps margin left
       +1.8 ps at FF and saved 852 buffers, and a block loses 4 to 6 ps of hold in flat chip
       timing, so hold would fail at integration while the count stays far above 3,440.
     - The margins stay as measured (5 ps at the tree, 2 ps on the global routes, 6 ps after
       routing; specification, section 11); the buffers come back at their cause (rows H1 and
       H2).
     - The hold-buffer tables of release 1.2 and 1.3 (``runs/hold/``, runs
       ``20261222-0605-hold-table-r12`` and ``20261222-1419-hold-table-r13``); sign-off's hold
       at FF in both modes.
     - Closed: 3,049 hold buffers (2.1% of the cell area; release 1.2 7,251 and 6.05%, release
       1.1 3,440 and 2.95%); hold +7.7 ps at FF in func and shift at both levels.
   * - H1
     - -
     - Release 1.2's chains were stitched by placement band: 2,991 of the 12,827 scan links
       joined flops of two clock branches and carried 3,935 of the 7,251 hold buffers, the 9,836
       links within one branch 335.
     - The stitch groups the scan flops by the clock gate whose clock they take and the free
       flops by place (the clock stage's free groups), strings the groups and cuts the string
       into eight equal chains, the scan ports unchanged (specification, section 12).
     - Run ``20261222-0700-stitch-by-branch`` (release 1.2's netlist): 41 links across branches,
       hold buffers 7,251 to 3,992; the scan flush of every chain; sign-off's shift timing.
     - Kept. Release 1.3: 41 links across branches with 28 buffers on them; 528 buffers at scan
       inputs in all (release 1.2: 4,300).
   * - H2
     - -
     - The hold repair strung ``BUFx2`` cells (the weak sizes barred): the input ports' paths
       (1,572 buffers in release 1.2, from ``m_axi_rdata`` and ``s_isp_tdata``) and the data
       paths between gated branches need tens of ps each.
     - The kit's hold buffers ``HB1xp67`` to ``HB4xp67`` (LVT) are free while hold is repaired
       and barred everywhere else (specification, section 11).
     - Run ``20261222-0720-hold-delay-cells``: 3,992 to 3,282 on release 1.2's netlist; hold
       +6.8 ps after the ECO stage.
     - Kept. Release 1.3: 3,045 of the 3,049 are hold cells; 710 buffers on paths launched at an
       input port (release 1.2: 1,572).
   * - H3
     - -
     - The tree's hold repair works on placement estimates; some of its buffers might not be
       needed once routed.
     - Hold repaired on the global routes and after routing only, none at the tree.
     - Run ``20261222-0740-hold-once-routed`` (a scratch edit of the clock stage, not
       committed): 3,102 buffers.
     - Not kept: 180 buffers fewer (0.1% of the cell area) for a tree handed to the router
       with 52 ps of hold missed and a shift-hold check left with nothing to pass.

What still limits the count (``runs/hold/hold_table_r13.rst``): 2,226 of the 3,049 buffers end at
a flop's D, mostly between gated branches whose mean arrivals differ by about 10 ps at FF
(``u_regs.u_cg_est`` into ``u_regs.u_cg_snap``, 442; ``u_rsmp.u_slot.u_cg_slot`` into
``u_rfetch.u_req.u_cg_req``, 303); 710 sit on paths from input ports; 253 at macro inputs, which
release 1.2 did not have (10) and which were not traced further.

Lesser points taken into the plan and what became of them: the 20.7 ps is the spread of all
branch means at SS, free ones included (release 1.3's tree: 18.6 ps, ``gates.rpt`` of the clock
stage); sign-off times scan inputs in func mode too, so the hold table goes by pin class and
branch, not by mode; the free groups are formed after the stitch, so the stitch groups free
registers by position; a configuration takes the locked limits of its own name, so the trial's
is a scratch configuration of level ``eis`` (``trial/eis.toml``); the spares' leakage and the
spare flip-flops' clock power enter ``cell_power_mw`` (0.050 mW in run
``20261222-0627-spares``), judged against its bound; "trial" in place of "rehearsal".
