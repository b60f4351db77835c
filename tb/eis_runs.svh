// The runs of the top-level bench, one task each, chosen by +test=NAME.

// -------------------------------------------------------------------------------------
// Events seen through IRQ_STATUS, and the estimates
// -------------------------------------------------------------------------------------
int     est_seen = 0;               // estimates checked (index into est_frame)
bit     est_check = 1'b1;           // compare the estimates with the model
int     est_latency_max = 0;
longint est_cycle [0:MAX_EST-1];    // cycle at which each estimate was seen
int     est_lat [0:MAX_EST-1];      // EST_LATENCY[15:0] of each estimate
int     irq_frame_done = 0;
int     irq_skip = 0;
int     irq_axi_err = 0;
int     irq_release = 0;
int     irq_stray = 0;
int     irq_cut = 0;
longint cut_seen_cycle = -1;        // cycle at which the first CUT cause was read
bit     skip_allowed = 1'b0;
bit     cut_allowed = 1'b0;
bit     axi_err_allowed = 1'b0;
bit     stray_allowed = 1'b0;
int     ctrl_run = 1;               // CTRL value of the run (ENABLE)
int     last_release = 0;
int     skip_release = -1;          // RELEASE read after the first RELEASE cause seen at or
                                    // after the first SKIP cause (-1: none yet)
longint skip_release_cycle = -1;    // cycle of that read
longint skip_seen_cycle = -1;       // cycle at which the first SKIP cause was read

function automatic longint sext(longint v, int bits);
  longint m;
  m = longint'(1) << (bits - 1);
  v = v & ((longint'(1) << bits) - 1);
  return (v ^ m) - m;
endfunction

task automatic check_estimate();
  int a, b, clo, chi, d, e, flo, fhi, st, inl, lat;
  longint c, f;
  int n;
  int base;
  wait_pclk(12);
  apb_read(R_EST_A, a);
  apb_read(R_EST_B, b);
  apb_read(R_EST_C_LO, clo);
  apb_read(R_EST_C_HI, chi);
  apb_read(R_EST_D, d);
  apb_read(R_EST_E, e);
  apb_read(R_EST_F_LO, flo);
  apb_read(R_EST_F_HI, fhi);
  apb_read(R_STATUS, st);
  apb_read(R_EST_INLIERS, inl);
  apb_read(R_EST_LATENCY, lat);
  c = sext({27'd0, chi[4:0], clo}, 37);
  f = sext({27'd0, fhi[4:0], flo}, 37);
  n = est_seen;
  est_cycle[n < MAX_EST ? n : MAX_EST - 1] = cyc;
  est_lat[n < MAX_EST ? n : MAX_EST - 1] = lat & 16'hFFFF;
  $display("estimate %0d at cycle %0d: A %0d B %0d C %0d D %0d E %0d F %0d, ident %0d, inliers %0d of %0d valid, latency %0d cycles",
           n, cyc, sext(a, 25), sext(b, 25), c, sext(d, 25), sext(e, 25), f, (st >> 3) & 1, inl & 255, (inl >> 8) & 255, lat & 16'hFFFF);
  if ((lat & 16'hFFFF) > est_latency_max) est_latency_max = lat & 16'hFFFF;
  if ((lat & 16'hFFFF) == 0) error($sformatf("EST_LATENCY of estimate %0d reads 0", n));
  if (((lat >> 16) & 16'hFFFF) < (lat & 16'hFFFF)) error("EST_LATENCY[31:16] is below the last latency");
  if ((a >> 25) != 0 || (b >> 25) != 0 || (d >> 25) != 0 || (e >> 25) != 0 || (chi >> 5) != 0 || (fhi >> 5) != 0)
    error("reserved bits of the EST_* registers are set");
  est_seen++;
  if (!est_check) return;
  if (n >= n_est) begin
    error($sformatf("estimate %0d: more estimates than the %0d expected", n, n_est));
    return;
  end
  base = 8 * n;
  if (sext(a, 25) != sext(est_words[base + 0], 25) || sext(b, 25) != sext(est_words[base + 1], 25)
      || c != sext(est_words[base + 2], 37) || sext(d, 25) != sext(est_words[base + 3], 25)
      || sext(e, 25) != sext(est_words[base + 4], 25) || f != sext(est_words[base + 5], 37)) begin
    error($sformatf("estimate %0d (ISP frame %0d) differs from the model: A %0d B %0d C %0d D %0d E %0d F %0d",
                    n, est_frame[n], sext(est_words[base + 0], 25), sext(est_words[base + 1], 25),
                    sext(est_words[base + 2], 37), sext(est_words[base + 3], 25), sext(est_words[base + 4], 25),
                    sext(est_words[base + 5], 37)));
  end
  if (((st >> 3) & 1) != est_words[base + 6][0])
    error($sformatf("estimate %0d: STATUS.EST_IDENT %0d, model %0d", n, (st >> 3) & 1, est_words[base + 6][0]));
  if (est_words[base + 7][16] && (inl & 255) != est_words[base + 7][7:0])
    error($sformatf("estimate %0d: %0d inliers, model %0d", n, inl & 255, est_words[base + 7][7:0]));
  if (est_words[base + 7][17] && ((inl >> 8) & 255) != est_words[base + 7][15:8])
    error($sformatf("estimate %0d: %0d valid vectors, model %0d", n, (inl >> 8) & 255, est_words[base + 7][15:8]));
endtask

// Read IRQ_STATUS once, act on its causes and clear them.
task automatic poll_events();
  int st;
  bit irq_at_read;
  apb_read(R_IRQ_STATUS, st);
  // apb_irq in the access cycle is OR(IRQ_STATUS & IRQ_ENABLE) of the cycle whose IRQ_STATUS
  // the read returns (ports and registers, section 3.5).
  irq_at_read = apb_irq_q;
  if (irq_at_read !== ((st & irq_en_model) != 0))
    error($sformatf("apb_irq %b while IRQ_STATUS reads 0x%08x with IRQ_ENABLE 0x%08x", irq_at_read, st, irq_en_model));
  if (st == 0) return;
  if ((st & ~IRQ_ALL) != 0) error($sformatf("IRQ_STATUS 0x%08x has reserved bits set", st));
  if (st & IRQ_EST_DONE) check_estimate();
  if (st & IRQ_FRAME_DONE) irq_frame_done++;
  if (st & IRQ_SKIP) begin
    if (irq_skip == 0) skip_seen_cycle = cyc;
    irq_skip++;
    if (!skip_allowed) error("cause SKIP raised where no warp is skipped");
  end
  if (st & IRQ_AXI_ERR) begin
    irq_axi_err++;
    if (!axi_err_allowed) error("cause AXI_ERR raised where no error response was given");
  end
  if (st & IRQ_RELEASE) begin
    irq_release++;
    apb_read(R_RELEASE, last_release);
    if (irq_skip > 0 && skip_release < 0) begin
      skip_release = last_release;
      skip_release_cycle = cyc;
    end
  end
  if (st & IRQ_STRAY) begin
    irq_stray++;
    if (!stray_allowed) error("cause STRAY raised where no stray beat was given");
  end
  if (st & IRQ_CUT) begin
    if (irq_cut == 0) cut_seen_cycle = cyc;
    irq_cut++;
    if (!cut_allowed) error("cause CUT raised where no frame was cut short");
  end
  apb_write(R_IRQ_STATUS, st);
endtask

// The events are polled by a process of their own while poll_on is set.
bit poll_on = 1'b0;
bit poll_busy = 1'b0;

initial begin
  forever begin
    wait (poll_on);
    poll_busy = 1'b1;
    poll_events();
    poll_busy = 1'b0;
    wait_pclk(2);
  end
end

// Stop the polling (where a run reads IRQ_STATUS itself).
task automatic poll_pause();
  poll_on = 1'b0;
  wait (!poll_busy);
endtask

task automatic wait_est(int n, longint limit);
  longint start;
  start = cyc;
  while (est_seen < n) begin
    @(posedge core_clk);
    if (cyc - start > limit) fail_now($sformatf("estimate %0d (ISP frame %0d) not seen", n - 1, est_frame[n - 1]));
  end
endtask

// -------------------------------------------------------------------------------------
// Resets and start-up
// -------------------------------------------------------------------------------------

// Both resets, from the start of the run.
task automatic reset_both();
  core_rst_n = 1'b0;
  apb_presetn = 1'b0;
  wait_core(8);
  wait_pclk(3);
  checks_on = 1'b1;
  wait_core(4);
  #(0.1);
  core_rst_n = 1'b1;
  wait_pclk(1);
  #(1.7);
  apb_presetn = 1'b1;
  wait_pclk(3);
  wait_core(4);
endtask

// Core reset alone, for n cycles; core_rst_n falls and rises at the given fractions of a
// period after an edge.
task automatic core_reset(int n, real fall_at, real rise_at);
  @(posedge core_clk);
  #(fall_at * core_period_ns);
  core_rst_n = 1'b0;
  repeat (n) @(posedge core_clk);
  #(rise_at * core_period_ns);
  core_rst_n = 1'b1;
endtask

// Settings, first buffers, interrupts, commit with ENABLE: the core may capture frames.
task automatic start_run();
  mem_build();
  reset_both();
  apb_expect(R_ID, -1, 32'h4549_5303, "ID");
  apb_expect(R_STATUS, ST_CFG_VALID | ST_SHADOW_VALID | ST_COMMIT_PENDING, 0, "STATUS after both resets");
  program_static();
  program_bases(0);
  apb_write(R_IRQ_ENABLE, IRQ_ALL);
  ctrl_run = int'(param[P_ENABLE]);
  commit(ctrl_run);
  apb_expect(R_STATUS, ST_CFG_VALID, ST_CFG_VALID, "STATUS.CFG_VALID after the first commit");
  poll_on = 1'b1;
endtask

// ISP frames j0..j1 at the frame period from t0; after each frame's first beat is accepted
// the next frame's buffers are programmed and committed.
task automatic run_frames(int j0, int j1, longint t0);
  for (int j = j0; j <= j1; j++) begin
    isp_send(j, t0 + longint'(j - j0) * frame_period);
    wait_tuser(j, 4 * frame_period + 200000);
    if (j + 1 < n_frames) begin
      program_bases(j + 1);
      commit(ctrl_run);
    end
  end
endtask

task automatic print_est_figure();
  if (est_seen > 0) $display("FIGURE est_to_warp_cycles %0d", est_latency_max);
endtask

// Final checks common to every run.
task automatic end_checks();
  int d;
  if (est_check && est_seen != n_est) error($sformatf("%0d estimates seen, %0d expected", est_seen, n_est));
  if (hs_in_reset != 0) error($sformatf("%0d transfers completed with rst high", hs_in_reset));
  if (enc_frames_done > 0 && irq_frame_done == 0 && poll_on) error("no FRAME_DONE cause for the output frames");
  if (est_seen > 0 && irq_release == 0 && poll_on) error("no RELEASE cause in a run with estimates");
  $display("transfers: %0d ISP, %0d AR, %0d R, %0d encoder; %0d bursts at most outstanding, %0d beats out of order, %0d interleaved",
           hs_isp, hs_ar, hs_r, hs_enc, outstanding_max, ooo_beats, interleaved_beats);
  $display("output frames %0d complete, %0d cut; estimates %0d; %0d APB accesses", enc_frames_done, enc_frames_cut, est_seen, apb_accesses);
  for (int j = 0; j < n_frames; j++) begin
    if (isp_stall[j] != 0) $display("ISP frame %0d waited %0d cycles for s_isp_tready", j, isp_stall[j]);
  end
  print_est_figure();
endtask

// -------------------------------------------------------------------------------------
// workload: one full row of 60 tiles at the worst geometry the clamp allows, m_enc_tready
// high, 400-cycle reads, the search of the next frame running; prints both figures.
// -------------------------------------------------------------------------------------
task automatic run_workload();
  longint first;
  longint last;
  longint samples;
  int tiles;
  stage = "workload";
  start_run();
  // Frames 0 to 4 back to back; after each first beat the next frame's settings are
  // committed (frame 5's while frame 4 waits for its search; frame 5 is never sent).
  for (int j = 0; j < 5; j++) begin
    isp_send(j, cyc + 10);
    wait_tuser(j, 2000000);
    program_bases(j + 1);
    commit(ctrl_run);
  end
  // Output frame 3 is the measured row: 60 tiles while frame 4 is searched.
  wait_est(4, 2000000);
  ar_window_open = 1'b1;
  while (enc_n < 3 || (enc_n == 3 && enc_beat == 0)) @(posedge core_clk);
  // While frame 3 is warped and frame 4 searched, the active tag is frame 3's.
  wait_pclk(20);
  apb_expect(R_FRAME_TAGS, 32'h0000_01FF, 32'h0000_0103, "FRAME_TAGS while frame 3 is warped");
  wait_out_frames(4, 4000000);
  ar_window_open = 1'b0;
  first = enc_first[3];
  last = enc_last[3];
  tiles = frame_tiles(3);
  samples = longint'(tiles) * 1536;
  $display("output frame 3: %0d tiles, %0d samples from cycle %0d to %0d; %0d window reads meanwhile",
           tiles, samples, first, last, ar_q_in_window);
  if (tiles != 60) error($sformatf("the measured output frame has %0d tiles, not a row of 60", tiles));
  if (ar_q_in_window == 0) error("the search of the next frame made no reads during the measured row");
  $display("FIGURE out_samples_per_kcycle %0d", (samples * 1000) / (last - first + 1));
  wait_est(5, 2000000);
  // Frames 3 and 4 search a 4 x 3 grid and fit it with a refit: the path estimator's
  // specification (cycles from the last vector write) gives 1,084 cycles to est_done for a
  // 4 x 3 grid, and u_frame counts one more for the pending-slot load.
  for (int n = 3; n <= 4; n++) begin
    if (est_lat[n] != 1085) error($sformatf("EST_LATENCY of estimate %0d (4 x 3 grid) is %0d cycles, the specification gives 1,085", n, est_lat[n]));
  end
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// geometry: luma stride 4224 and reference stride 4224 (windows and source rows across
// 4 KB boundaries), rotation 0.2 degree and zoom 1.005 between frames, an outlier object,
// the chroma ramp checked sample by sample. Frames 2 and 3 take the translation correction
// to the lower end of its range with 15 x 1 and then 1 x 31 tiles, with A + B < 1 and then
// D + E < 1, so that the least luma corner lies half a pixel inside the left and then the top
// edge; the chroma box of every tile stays inside the CbCr plane (the box assertion, the
// memory model's buffer check). From frame 2 on, reads are answered after 5 to 40 cycles.
// -------------------------------------------------------------------------------------
task automatic run_geometry();
  stage = "geometry";
  isp_valid_pct = 90;
  start_run();
  // A new read latency every cycle from frame 2 on, so that each burst gets its own.
  fork
    begin
      wait (isp_tuser_cycle[2] >= 0);
      forever begin
        @(negedge core_clk);
        mem_latency = rand_range(5, 40);
      end
    end
  join_none
  run_frames(0, n_frames - 1, cyc + 10);
  wait_est(n_est, 4 * frame_period);
  wait_out_frames(n_out, 4 * frame_period);
  $display("bursts ending at a 4 KB boundary: %0d window, %0d luma, %0d chroma", split_4k[BUF_Q], split_4k[BUF_Y], split_4k[BUF_C]);
  if (split_4k[BUF_Q] == 0) error("no window row was split at a 4 KB boundary");
  if (split_4k[BUF_Y] == 0) error("no luma row was split at a 4 KB boundary");
  $display("reads: %0d window, %0d luma, %0d chroma bursts", reads_of_kind[BUF_Q], reads_of_kind[BUF_Y], reads_of_kind[BUF_C]);
  if (reads_of_kind[BUF_C] == 0) error("no chroma read");
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// buffers: every base address and the reference stride change every frame; each frame's
// reads lie in its own buffers (memory checks); a commit seen complete just before a frame's
// first beat applies to that frame, a commit written after it to the next; frame tags and
// releases; CTRL.STOP and STATUS.IDLE.
// -------------------------------------------------------------------------------------
task automatic run_buffers();
  int tags;
  int rel;
  stage = "buffers";
  enc_duty = 60;
  start_run();
  for (int j = 0; j < n_frames - 1; j++) begin
    stage = $sformatf("buffers: frame %0d", j);
    if (j >= 1) begin
      // Tags while frame j - 1 is warped.
      wait_est(j, 3 * frame_period);
      while (enc_n < j && enc_beat == 0) @(posedge core_clk);
      wait_pclk(20);
      apb_read(R_FRAME_TAGS, tags);
      if (enc_n == j - 1 && (((tags >> 8) & 1) != 1 || (tags & 255) != j - 1))
        error($sformatf("FRAME_TAGS 0x%08x while ISP frame %0d (tag %0d) is warped", tags, j - 1, j - 1));
      wait_until(isp_tuser_cycle[j - 1] + frame_period - 3000);
      // Frame j's settings, committed again just before its first beat: a commit seen
      // complete before the beat is driven applies to that frame.
      program_bases(j);
      commit(ctrl_run);
      // Before frame 2, the next frame's settings are written without a commit: the shadow
      // alone changes, and frame 2 uses its committed set (memory checks, data).
      if (j == 2 && j + 1 < n_frames) program_bases(j + 1);
    end
    isp_send(j, cyc + 1);
    wait_tuser(j, 200000);
    // A commit written right after the first beat is accepted applies to the next frame only:
    // frame j reads none of frame j + 1's buffers (memory checks).
    if (j + 1 < n_frames - 1) begin
      program_bases(j + 1);
      commit(ctrl_run);
    end
  end
  stage = "buffers: end";
  wait_est(n_est, 3 * frame_period);
  wait_out_frames(n_out, 3 * frame_period);
  wait_until(cyc + 3000);
  apb_read(R_RELEASE, rel);
  // Unit interfaces, section 6: RELEASE[7:0] is the last frame whose source buffers were released,
  // RELEASE[15:8] the last frame whose quarter-scale copy was released (the copy of frame
  // k - 1 is released when the search of frame k ends).
  if ((rel & 255) != n_out - 1 || ((rel >> 8) & 255) != n_out - 2 || ((rel >> 16) & 1) != 1)
    error($sformatf("RELEASE 0x%08x after the last frame, expected source tag %0d and copy tag %0d", rel, n_out - 1, n_out - 2));
  if (irq_release == 0) error("no RELEASE cause seen");
  apb_read(R_FRAME_TAGS, tags);
  if (((tags >> 8) & 1) != 0 || ((tags >> 24) & 1) != 0) error($sformatf("FRAME_TAGS 0x%08x with no frame in the resampler", tags));
  // STOP: the next frame is not captured; the block goes idle.
  stage = "buffers: stop";
  apb_write(R_CTRL, ctrl_run | CTRL_STOP);
  wait_pclk(4);
  isp_send(n_frames - 1, cyc + 1);
  wait_isp_done(n_frames - 1, 200000);
  wait_until(cyc + 2000);
  apb_expect(R_STATUS, ST_IDLE, ST_IDLE, "STATUS.IDLE with STOP set");
  if (q_owner_max >= n_frames - 1) error("a frame sent with STOP set was searched");
  apb_write(R_CTRL, ctrl_run);
  apb_expect(R_SKIP_COUNT, -1, 0, "SKIP_COUNT");
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// core_reset: core reset alone for 10 cycles with at least 16 bursts outstanding, returned
// out of order and interleaved; stray beats after release; no AR before the next frame;
// an ISP frame 100 cycles after release; the next output frame equals the model.
// -------------------------------------------------------------------------------------
task automatic run_core_reset();
  longint rel;
  int d;
  stage = "core_reset";
  start_run();
  run_frames(0, 1, cyc + 10);
  // Frame 1 is being searched: wait for 16 bursts outstanding.
  while (outstanding < 16) begin
    @(posedge core_clk);
    if (cyc - isp_tuser_cycle[1] > 2 * frame_period) fail_now("never 16 bursts outstanding");
  end
  $display("core reset at cycle %0d with %0d bursts outstanding (%0d beats so far out of order, %0d interleaved)",
           cyc, outstanding, ooo_beats, interleaved_beats);
  if (ooo_beats == 0 || interleaved_beats == 0) error("the memory returned no beat out of order or interleaved before the reset");
  stage = "core_reset: reset";
  core_reset(10, 0.3, 0.6);
  rel = cyc;
  stray_allowed = 1'b1;
  mem_inject_strays(5);
  isp_send(2, rel + 100);
  wait_tuser(2, 100000);
  if (first_ar_cycle >= 0 && first_ar_cycle < isp_tuser_cycle[2])
    error($sformatf("an AR at cycle %0d, before the frame after the reset started", first_ar_cycle));
  stage = "core_reset: after";
  wait_est(2, 3 * frame_period);
  wait_out_frames(n_out, 3 * frame_period);
  apb_read(R_STRAY_COUNT, d);
  $display("STRAY_COUNT %0d, %0d stray beats taken", d & 16'hFFFF, strays_taken);
  if ((d & 16'hFFFF) != strays_taken || strays_taken != 5) error($sformatf("STRAY_COUNT %0d after 5 stray beats", d & 16'hFFFF));
  if (irq_stray == 0) error("no STRAY cause");
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// reset_alone: register access rules; core reset alone after one frame (no interrupt, the
// first ARADDR is the programmed window, a beat offered in the first cycle after release);
// APB reset alone with causes set (none set after, an access in the first cycle after it);
// core reset alone after two more frames with a stray beat at the first edge after release.
// -------------------------------------------------------------------------------------
task automatic check_registers();
  int d;
  int addr;
  // Read-only and unmapped addresses.
  apb_write_err(R_ID, 32'h0);
  apb_expect(R_ID, -1, 32'h4549_5303, "ID after a write");
  apb_write_err(R_STATUS, -1);
  apb_write_err(R_EST_A, -1);
  apb_write_err(12'h02C, -1);
  apb_write_err(12'h094, -1);
  apb_write_err(12'hFFC, -1);
  // Defaults.
  apb_expect(R_CTRL, -1, 0, "CTRL default");
  apb_expect(R_IRQ_ENABLE, -1, 0, "IRQ_ENABLE default");
  apb_expect(R_SRC_STRIDE, -1, 32'h1080_1080, "SRC_STRIDE default");
  apb_expect(R_REF_STRIDE, -1, 32'h0000_0420, "REF_STRIDE default");
  apb_expect(12'h060, -1, 32'h0948_1080, "SRC_SIZE default");
  apb_expect(12'h064, -1, 32'h0252_0420, "Q_SIZE default");
  apb_expect(12'h068, -1, 32'h0028_0028, "GRID_ORIGIN default");
  apb_expect(12'h06C, -1, 32'h0000_2E40, "GRID_PITCH default");
  apb_expect(12'h070, -1, 32'h0000_0C10, "GRID_COUNT default");
  apb_expect(12'h074, -1, 32'h0000_873C, "OUT_TILES default");
  apb_expect(12'h078, -1, 32'h0000_0100, "EST_CONTRAST default");
  apb_expect(12'h07C, -1, 32'h0000_2000, "EST_SAD_MAX default");
  apb_expect(12'h080, -1, 32'h0000_0020, "EST_RESID_MAX default");
  apb_expect(12'h084, -1, 32'h0000_0018, "EST_MIN_INLIERS default");
  apb_expect(12'h088, -1, 32'h0400_0040, "KF_T default");
  apb_expect(12'h08C, -1, 32'h0400_0040, "KF_L default");
  apb_expect(12'h090, -1, 32'h0000_0400, "CLAMP_LIN default");
  // Every RW configuration register holds what is written, reserved bits read 0.
  for (addr = 12'h040; addr <= 12'h090; addr += 4) begin
    apb_write(addr, 32'hFFFF_FFFF);
    apb_read(addr, d);
    case (addr)
      12'h040, 12'h048, 12'h050: if (d != 32'hFFFF_FFE0 && d != -1) error($sformatf("register 0x%03x reads 0x%08x after all ones", addr, d));
      12'h044, 12'h04C, 12'h054: if (d != 32'h0000_00FF) error($sformatf("register 0x%03x reads 0x%08x after all ones", addr, d));
      12'h05C, 12'h078, 12'h07C, 12'h080, 12'h090: if ((d & 32'hFFFF_0000) != 0) error($sformatf("reserved bits of 0x%03x read 0x%08x", addr, d));
      12'h084: if (d != 32'h0000_00FF) error($sformatf("EST_MIN_INLIERS reads 0x%08x after all ones", d));
      12'h060, 12'h064, 12'h068: if ((d & 32'hE000_E000) != 0) error($sformatf("reserved bits of 0x%03x read 0x%08x", addr, d));
      12'h070: if ((d & 32'hFFFF_F0E0) != 0) error($sformatf("reserved bits of GRID_COUNT read 0x%08x", d));
      12'h074: if ((d & 32'hFFFF_00C0) != 0) error($sformatf("reserved bits of OUT_TILES read 0x%08x", d));
      12'h06C: if ((d & 32'hFFFF_0000) != 0) error($sformatf("reserved bits of GRID_PITCH read 0x%08x", d));
      default: ;
    endcase
    apb_write(addr, 32'h0000_0000);
    apb_read(addr, d);
    if (d != 0) error($sformatf("register 0x%03x reads 0x%08x after zero", addr, d));
  end
  apb_write(R_IRQ_ENABLE, -1);
  apb_expect(R_IRQ_ENABLE, -1, IRQ_ALL, "IRQ_ENABLE after all ones");
  apb_write(R_IRQ_ENABLE, 0);
  apb_write(R_CTRL, -1 & ~CTRL_COMMIT);
  apb_expect(R_CTRL, -1, CTRL_ENABLE | CTRL_STOP, "CTRL after ENABLE and STOP");
  apb_write(R_CTRL, 0);
  apb_expect(R_STATUS, ST_COMMIT_PENDING | ST_SHADOW_VALID | ST_CFG_VALID, 0, "STATUS before any commit");
endtask

task automatic run_reset_alone();
  int d;
  int st;
  longint expected_addr;
  stage = "reset_alone: registers";
  mem_build();
  reset_both();
  check_registers();
  // The run's settings and a commit.
  program_static();
  program_bases(0);
  apb_write(R_IRQ_ENABLE, IRQ_ALL);
  ctrl_run = int'(param[P_ENABLE]);
  commit(ctrl_run);
  poll_on = 1'b1;
  stage = "reset_alone: frame 0";
  run_frames(0, 0, cyc + 10);
  wait_est(1, 2 * frame_period);
  wait_out_frames(1, 2 * frame_period);
  wait_until(cyc + 3000);
  poll_pause();
  apb_read(R_IRQ_STATUS, st);
  if (st != 0) apb_write(R_IRQ_STATUS, st);
  apb_expect(R_IRQ_STATUS, -1, 0, "IRQ_STATUS cleared before the core reset");
  // Core reset alone after one frame: no cause, no interrupt.
  stage = "reset_alone: core reset 1";
  irq_forbidden = 1'b1;
  core_reset(6, 0.55, 0.2);
  // Frame 1 is offered from the first edge after release: accepted and discarded, since the
  // core has no configuration yet.
  isp_send(1, cyc);
  wait_isp_done(1, 200000);
  wait_until(cyc + 3000);
  apb_expect(R_IRQ_STATUS, -1, 0, "IRQ_STATUS after a core reset alone");
  apb_expect(R_STATUS, ST_CFG_VALID | ST_SHADOW_VALID, ST_CFG_VALID | ST_SHADOW_VALID, "STATUS after a core reset alone");
  apb_expect(R_FRAME_TAGS, -1, 0, "FRAME_TAGS after a core reset alone");
  if (first_ar_cycle >= 0) error("an AR for a frame offered before the configuration was back");
  irq_forbidden = 1'b0;
  poll_on = 1'b1;
  // Frames 2 and 3 after the reset; the first AR is frame 2's first window row.
  stage = "reset_alone: frames 2, 3";
  program_bases(2);
  commit(ctrl_run);
  run_frames(2, 3, cyc + 10);
  expected_addr = (frm_ref_base[2] + longint'(param[P_GRID_Y0] - 32) * frm_ref_stride[2] + param[P_GRID_X0] - 32) & ~longint'(31);
  if (first_araddr != expected_addr)
    error($sformatf("first ARADDR after the core reset 0x%010x, expected 0x%010x", first_araddr, expected_addr));
  wait_est(3, 3 * frame_period);
  wait_out_frames(3, 3 * frame_period);
  // Frame 4; the APB reset comes after its estimate, with causes set and not cleared.
  stage = "reset_alone: APB reset";
  isp_send(4, cyc + 10);
  wait_tuser(4, 100000);
  wait_until(cyc + 5000);
  poll_pause();
  apb_write(R_IRQ_ENABLE, 0);
  while (1) begin
    apb_read(R_IRQ_STATUS, st);
    if (st & IRQ_EST_DONE) break;
    if (cyc - isp_tuser_cycle[4] > 3 * frame_period) fail_now("estimate of frame 4 not seen");
  end
  check_estimate();
  @(posedge apb_pclk);
  #(2.0);
  apb_presetn = 1'b0;
  wait_pclk(3);
  // An access started in reset waits until prst falls.
  fork
    begin
      apb_read(R_ID, d);
      if (d != 32'h4549_5303) error($sformatf("ID 0x%08x read across the APB reset", d));
    end
    begin
      wait_pclk(4);
      #(1.0);
      apb_presetn = 1'b1;
    end
  join
  apb_expect(R_IRQ_STATUS, -1, 0, "IRQ_STATUS after an APB reset alone");
  apb_expect(R_IRQ_ENABLE, -1, 0, "IRQ_ENABLE after an APB reset");
  apb_expect(R_STATUS, ST_SHADOW_VALID | ST_COMMIT_PENDING, 0, "STATUS after an APB reset");
  apb_expect(R_SRC_STRIDE, -1, 32'h1080_1080, "SRC_STRIDE after an APB reset");
  wait_out_frames(4, 3 * frame_period);
  wait_pclk(200);
  apb_expect(R_IRQ_STATUS, IRQ_EST_DONE, 0, "IRQ_STATUS.EST_DONE after an APB reset");
  apb_read(R_IRQ_STATUS, st);
  if (st != 0) apb_write(R_IRQ_STATUS, st);
  // Settings again, then a core reset alone after frames 2 to 4, with a stray beat offered at
  // the first edge after release.
  stage = "reset_alone: core reset 2";
  program_static();
  program_bases(5);
  apb_write(R_IRQ_ENABLE, IRQ_ALL);
  commit(ctrl_run);
  poll_on = 1'b1;
  stray_allowed = 1'b1;
  core_reset(3, 0.9, 0.95);
  mem_inject_strays(1);
  wait_core(8);
  if (strays_taken != 1) error("the stray beat offered after release was not taken");
  stage = "reset_alone: frame 5";
  run_frames(5, 5, cyc + 200);
  wait_est(5, 3 * frame_period);
  wait_out_frames(5, 3 * frame_period);
  apb_expect(R_STRAY_COUNT, 16'hFFFF, 1, "STRAY_COUNT after one stray beat");
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// reset_edges: core_rst_n falls and rises at random points within a cycle, with the ISP,
// the memory and the encoder ready throughout; no transfer at an edge with rst high, and
// the handshake outputs change only at edges. Output data are not compared (each reset
// cuts frames); the protocol is.
// -------------------------------------------------------------------------------------
// Bring port p (0 encoder, 1 R, 2 ISP, 3 AR) to a state in which its handshake output is
// high and stays high through the two edges before rst rises, then return just after an
// edge: the encoder and AR partners hold their ready low until then (they are ready from the
// next edge on), the ISP streams, R beats flow (the memory offers a beat in reset).
task automatic wait_port_busy(int p, longint limit);
  longint start;
  start = cyc;
  case (p)
    0: begin
      // Output beats wait in the resampler with m_enc_tready low.
      while (!(enc_beat > 0 && m_enc_tvalid === 1'b1)) begin
        @(posedge core_clk);
        if (cyc - start > limit) fail_now("the encoder port never busy before a reset");
      end
      enc_low_from = cyc;
      enc_low_to = cyc + 200;
      wait_until(enc_low_to - 1);
    end
    1: begin
      // An R transfer at one edge and none at the next: with one beat taken every other cycle
      // m_axi_rready is high again at the third edge after this one.
      forever begin
        @(posedge core_clk);
        #(0.01);
        if (streak_r == 0 && hs_r > 0 && m_axi_rvalid && outstanding >= 8 && r_taken_cycle == cyc - 2) break;
        if (cyc - start > limit) fail_now("the R port never busy before a reset");
      end
    end
    2: begin
      forever begin
        @(posedge core_clk);
        #(0.01);
        if (streak_isp >= 4 && s_isp_tready === 1'b1) break;
        if (cyc - start > limit) fail_now("the ISP port never busy before a reset");
      end
    end
    default: begin
      // An AR waits with m_axi_arready low.
      mem_ar_block = 1'b1;
      forever begin
        @(posedge core_clk);
        #(0.01);
        if (m_axi_arvalid === 1'b1 && streak_ar == 0 && ar_wait >= 2) break;
        if (cyc - start > limit) fail_now("the AR port never busy before a reset");
      end
    end
  endcase
endtask

task automatic run_reset_edges();
  int d;
  longint rel;
  longint taken0;
  string port_name [0:3];
  port_name = '{"encoder", "R", "ISP", "AR"};
  stage = "reset_edges";
  enc_compare = 1'b0;
  est_check = 1'b0;
  mem_ready_in_reset = 1'b1;
  stray_allowed = 1'b1;
  skip_allowed = 1'b1;
  start_run();
  for (int j = 0; j < n_frames; j++) isp_send(j, 0);
  taken0 = 0;
  rel = 0;
  for (int r = 0; r < 4; r++) begin
    // Each reset falls while one port streams, at a random point within a cycle.
    stage = $sformatf("reset_edges: before reset %0d (%s)", r, port_name[r]);
    wait_port_busy(r, 400000);
    #(0.01);
    $display("reset %0d at cycle %0d while the %s port streams: %0d bursts outstanding, output beat %0d, ISP line %0d",
             r, cyc, port_name[r], outstanding, enc_beat, isp_y);
    stage = $sformatf("reset_edges: reset %0d", r);
    #(real'(rand_range(1, 90)) / 100.0 * core_period_ns);
    core_rst_n = 1'b0;
    // The AR partner becomes ready from the third edge after the fall on.
    @(posedge core_clk);
    #(0.01);
    mem_ar_block = 1'b0;
    repeat (rand_range(2, 19)) @(posedge core_clk);
    #(real'(rand_range(1, 99)) / 100.0 * core_period_ns);
    core_rst_n = 1'b1;
    taken0 = strays_taken;
    rel = cyc;
  end
  stage = "reset_edges: after";
  // After the last reset a frame goes through whole.
  while (enc_frames_done == 0 || enc_beat != 0 || enc_last[(enc_n - 1) % MAX_OUT] < rel) begin
    @(posedge core_clk);
    if (cyc > max_cycles - 1000) fail_now("no whole output frame after the last reset");
  end
  wait_pclk(20);
  apb_read(R_STRAY_COUNT, d);
  $display("STRAY_COUNT %0d after the last reset, %0d stray beats taken since", d & 16'hFFFF, strays_taken - taken0);
  if ((d & 16'hFFFF) != strays_taken - taken0) error("STRAY_COUNT differs from the stray beats taken since the last reset");
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// stall: m_enc_tready low for 20,000 cycles around the arrival of the next estimate while a
// frame is part-way out: no tile mixes two parameter sets, every latency at most 2,000.
// Then three frames cut short by the ISP, sent while output frame 3 is part-way out (ports and
// registers, section 6): frame 4 ends after frm_lines[4] lines, in the gap after grid row 0,
// and frame 5's first beat, sent once AXI reads are outstanding, ends its search while the
// SAD array searches row 0; frame 5 is cut by frame 6's first beat before that stopped search
// has ended, so its record is dropped as a skipped search; frame 6 starts its search when the
// stopped search ends (RELEASE shows the copy of frame 3) and is cut by frame 7's first beat
// while its window reads are outstanding. Frame 7 is whole: it gets tag 6, and its estimate
// and output equal the model's. No estimate comes of frames 4 to 6; the cause CUT is raised
// (and no other run raises it).
// -------------------------------------------------------------------------------------

// Bursts of window reads outstanding at the memory.
function automatic int q_bursts_outstanding();
  int n;
  n = 0;
  for (int i = 0; i < MAX_BURSTS; i++) begin
    if (ob_used[i] && ob_buf[i] >= 0) begin
      if (buf_kind[ob_buf[i]] == BUF_Q) n++;
    end
  end
  return n;
endfunction

task automatic run_cut_frames();
  longint start;
  stage = "stall: cut frames";
  // Output frame 3 part-way out.
  while (!(enc_n == 3 && enc_beat > 0)) begin
    @(posedge core_clk);
    if (cyc > max_cycles - 1000) fail_now("output frame 3 never started");
  end
  if (frm_lines[4] >= q_h || frm_lines[5] >= q_h || frm_lines[6] >= q_h) fail_now("the case cuts no frame short");
  skip_allowed = 1'b1;
  cut_allowed = 1'b1;
  isp_send(4, cyc);
  wait_tuser(4, 200000);
  program_bases(5);
  commit(ctrl_run);
  wait_isp_done(4, 200000);
  // Frame 5's first beat (the cut of frame 4) while reads are outstanding.
  start = cyc;
  while (outstanding < 2) begin
    @(posedge core_clk);
    if (cyc - start > 20000) fail_now("no AXI reads outstanding after ISP frame 4");
  end
  isp_send(5, cyc);
  isp_send(6, 0);
  wait_tuser(5, 200000);
  $display("frame 4 cut at cycle %0d: %0d bursts outstanding, output frame 3 at beat %0d", cyc, outstanding, enc_beat);
  program_bases(6);
  commit(ctrl_run);
  wait_tuser(6, 200000);
  program_bases(7);
  commit(ctrl_run);
  // The stopped search of frame 4 ends (the copy of frame 3 released) and frame 6's search
  // starts; frame 7's first beat cuts frame 6 while its window reads are outstanding.
  start = cyc;
  while (((last_release >> 8) & 255) != 3) begin
    @(posedge core_clk);
    if (cyc - start > 40000) fail_now("the search of cut frame 4 did not end: no release of the copy of frame 3 within 40,000 cycles");
  end
  while (q_bursts_outstanding() < 2) begin
    @(posedge core_clk);
    if (cyc - start > 40000) fail_now("the search of cut frame 6 never had window reads outstanding");
  end
  isp_send(7, cyc);
  wait_tuser(7, 200000);
  $display("frame 6 cut at cycle %0d: %0d bursts outstanding, %0d of them window reads, output frame 3 at beat %0d",
           cyc, outstanding, q_bursts_outstanding(), enc_beat);
  $display("ISP frames 4, 5, 6 (%0d, %0d, %0d lines) from cycles %0d, %0d, %0d; frame 7 from cycle %0d",
           frm_lines[4], frm_lines[5], frm_lines[6], isp_tuser_cycle[4], isp_tuser_cycle[5], isp_tuser_cycle[6], isp_tuser_cycle[7]);
  if (enc_n != 3) error("the cut frames did not arrive while output frame 3 was part-way out");
endtask

task automatic run_stall();
  int d;
  stage = "stall";
  start_run();
  fork
    begin
      run_frames(0, 3, cyc + 10);
      run_cut_frames();
    end
    begin
      // Slow the output of frame 1, and hold tready low around the arrival of estimate 2.
      wait (est_seen >= 2);
      enc_duty = 3;
      enc_low_from = est_cycle[1] + frame_period - 10000;
      enc_low_to = enc_low_from + 20000 - 1;
      wait (est_seen >= 3);
      if (!(enc_n == 1 && enc_beat > 0)) error("estimate 2 arrived while output frame 1 was not part-way out");
      wait (cyc > enc_low_to);
      enc_duty = 100;
    end
  join
  stage = "stall: frame 7";
  wait_est(n_est, 3 * frame_period);
  wait_out_frames(n_out, 3 * frame_period);
  if (est_latency_max > 2000) error($sformatf("an estimate took %0d cycles to the pending slot", est_latency_max));
  // No warp skipped; one search skipped: the record of cut frame 5.
  apb_expect(R_SKIP_COUNT, -1, 32'h0001_0000, "SKIP_COUNT");
  if (irq_skip == 0) error("no SKIP cause for the dropped record of cut frame 5");
  // The cause CUT, first read after frame 5's first beat (the cut of frame 4), not before.
  if (irq_cut == 0) error("no CUT cause for the frames cut short");
  else if (cut_seen_cycle < isp_tuser_cycle[5]) error("cause CUT read before the frame after the cut frame started");
  // Tags: frames 0 to 4 got tags 0 to 4, frame 5 none, frame 6 tag 5, frame 7 tag 6. Frame 7's
  // source buffers were released last, and the quarter-scale copy of frame 6 (tag 5) when
  // frame 7's search ended.
  wait_until(cyc + 2000);
  apb_read(R_RELEASE, d);
  if ((d & 255) != 6 || ((d >> 8) & 255) != 5 || ((d >> 16) & 1) != 1)
    error($sformatf("RELEASE 0x%08x after frame 7, expected source tag 6 and copy tag 5", d));
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// skip: m_enc_tready low for 1.2 frame periods while frame 1 is part-way out: exactly one
// warp skipped (frame 2), counted, one SKIP cause; s_isp_tready unaffected (no stall).
// The skipped frame is released when it is replaced (ports and registers, sections 5.9, 6
// and 7; integration notes, section 7): the first RELEASE cause seen at or after the SKIP
// cause must come with RELEASE[7:0] equal to the skipped frame's tag and RELEASE[16] set.
// m_enc_tready is held low from the start of the low time until that RELEASE has been read
// (at least to the end of the low time), so that output frame 1 cannot end, and release its
// own tag, between the skip and the read.
// -------------------------------------------------------------------------------------
task automatic run_skip();
  int d;
  int skip_tag;
  bit is_out;
  stage = "skip";
  skip_allowed = 1'b1;
  // The skipped frame's tag: the first estimate whose frame is not among the output frames
  // (no search is skipped, so the n-th frame started has tag n).
  skip_tag = -1;
  for (int n = 0; n < n_est && skip_tag < 0; n++) begin
    is_out = 1'b0;
    for (int k = 0; k < n_out; k++) begin
      if (out_frame[k] == est_frame[n]) is_out = 1'b1;
    end
    if (!is_out) skip_tag = n;
  end
  if (skip_tag < 0) fail_now("the case has no skipped warp");
  start_run();
  fork
    run_frames(0, n_frames - 1, cyc + 10);
    begin
      wait (est_seen >= 2);
      enc_duty = 3;
      enc_low_from = est_cycle[1] + (frame_period * 85) / 100;
      enc_low_to = enc_low_from + (frame_period * 12) / 10;
      wait_until(enc_low_from);
      enc_hold = 1'b1;
      while (irq_skip == 0 && cyc <= enc_low_to + frame_period) @(posedge core_clk);
      if (irq_skip == 0) begin
        error("no SKIP cause while output frame 1 was held");
      end else begin
        while (skip_release < 0 && cyc - skip_seen_cycle <= 4000) @(posedge core_clk);
        if (skip_release < 0) begin
          error($sformatf("no RELEASE cause within 4,000 cycles of the SKIP cause (cycle %0d)", skip_seen_cycle));
        end else begin
          $display("SKIP cause read at cycle %0d, RELEASE 0x%08x read at cycle %0d after its cause, output frame %0d held at beat %0d",
                   skip_seen_cycle, skip_release, skip_release_cycle, enc_n, enc_beat);
          if ((skip_release & 255) != skip_tag || ((skip_release >> 16) & 1) != 1)
            error($sformatf("RELEASE 0x%08x after the skip, expected source tag %0d (the skipped frame) and bit 16 set",
                            skip_release, skip_tag));
        end
      end
      if (!(enc_n == 1 && enc_beat > 0)) error("output frame 1 was not part-way out while the skip's release was read");
      wait (cyc > enc_low_to);
      enc_duty = 100;
      enc_hold = 1'b0;
    end
  join
  wait_est(n_est, 3 * frame_period);
  wait_out_frames(n_out, 3 * frame_period);
  apb_read(R_SKIP_COUNT, d);
  if ((d & 16'hFFFF) != 1 || (d >> 16) != 0) error($sformatf("SKIP_COUNT 0x%08x, expected one warp skipped", d));
  if (irq_skip != 1) error($sformatf("%0d SKIP causes seen, expected 1", irq_skip));
  for (int j = 0; j < n_frames; j++) begin
    if (isp_stall[j] != 0) error($sformatf("s_isp_tready held ISP frame %0d for %0d cycles", j, isp_stall[j]));
  end
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// axi_errors: two error responses 4 cycles apart raise AXI_ERR once; a stray beat in the
// middle of traffic; the memory accepts ARs at random.
// -------------------------------------------------------------------------------------
task automatic run_axi_errors();
  int d;
  stage = "axi_errors";
  mem_ar_ready_pct = 60;
  isp_valid_pct = 70;
  axi_err_allowed = 1'b1;
  stray_allowed = 1'b1;
  start_run();
  fork
    run_frames(0, n_frames - 1, cyc + 10);
    begin
      wait (isp_tuser_cycle[1] >= 0);
      wait (outstanding >= 8);
      mem_inject_errors(cyc, 4);
      wait (mem_err_next == 2 && err_beats_taken == 2);
      // A stray beat: an ID with nothing outstanding, offered while an AR waits for
      // m_axi_arready (so that the design allocates no entry meanwhile) and not the ID of
      // that AR.
      mem_ar_block = 1'b1;
      wait (m_axi_arvalid === 1'b1);
      wait_core(2);
      mem_inject_strays(1);
      wait (strays_taken == 1);
      wait_core(2);
      mem_ar_block = 1'b0;
    end
  join
  wait_est(n_est, 3 * frame_period);
  wait_out_frames(n_out, 3 * frame_period);
  wait_until(cyc + 2000);
  if (irq_axi_err != 1) error($sformatf("%0d AXI_ERR causes for two error responses 4 cycles apart", irq_axi_err));
  apb_expect(R_IRQ_STATUS, IRQ_AXI_ERR, 0, "IRQ_STATUS.AXI_ERR after its clear");
  apb_read(R_STRAY_COUNT, d);
  if ((d & 16'hFFFF) != 1) error($sformatf("STRAY_COUNT %0d after one stray beat", d & 16'hFFFF));
  // STRAY_COUNT saturates at 0xFFFF (ports and registers): 65,536 more stray beats, one a
  // cycle while the block is idle, leave it at 0xFFFF, not wrapped.
  stage = "axi_errors: STRAY_COUNT saturation";
  mem_inject_strays(65536);
  while (strays_taken < 65537) begin
    @(posedge core_clk);
    if (cyc > max_cycles - 1000) fail_now($sformatf("only %0d of 65,537 stray beats taken", strays_taken));
  end
  wait_pclk(20);
  apb_read(R_STRAY_COUNT, d);
  $display("STRAY_COUNT 0x%04x after %0d stray beats", d & 16'hFFFF, strays_taken);
  if ((d & 16'hFFFF) != 16'hFFFF) error($sformatf("STRAY_COUNT 0x%04x after 65,537 stray beats, expected 0xFFFF (saturated)", d & 16'hFFFF));
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// flat: a uniform scene gives no valid vector and identity motion.
// -------------------------------------------------------------------------------------
task automatic run_flat();
  stage = "flat";
  start_run();
  run_frames(0, n_frames - 1, cyc + 10);
  wait_est(n_est, 3 * frame_period);
  apb_expect(R_STATUS, ST_EST_IDENT, ST_EST_IDENT, "STATUS.EST_IDENT for a flat scene");
  apb_expect(R_EST_INLIERS, 16'hFF00, 0, "valid vectors of a flat scene");
  wait_out_frames(n_out, 3 * frame_period);
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// apb_reset: APB reset alone while frame 1 is searched: frames already captured complete;
// the next frame is not captured; after new settings and a commit frames start again.
// -------------------------------------------------------------------------------------
task automatic run_apb_reset();
  int d;
  stage = "apb_reset";
  start_run();
  run_frames(0, 1, cyc + 10);
  // Frame 1 is being searched.
  while (outstanding < 4) @(posedge core_clk);
  stage = "apb_reset: reset";
  // The reset falls while the event polling keeps accessing the registers: the access in
  // flight waits with apb_pready low until prst falls.
  @(posedge apb_pclk);
  #(4.0);
  apb_presetn = 1'b0;
  wait_pclk(5);
  #(2.5);
  apb_presetn = 1'b1;
  poll_pause();
  // An access whose setup cycle follows the edge at which prst falls.
  wait (!prst_model);
  apb_expect(R_ID, -1, 32'h4549_5303, "ID in the first access after the APB reset");
  apb_expect(R_STATUS, ST_SHADOW_VALID | ST_COMMIT_PENDING, 0, "STATUS after an APB reset");
  apb_expect(R_IRQ_STATUS, -1, 0, "IRQ_STATUS after an APB reset");
  apb_write(R_IRQ_ENABLE, IRQ_ALL);
  poll_on = 1'b1;
  stage = "apb_reset: frames captured before";
  wait_est(2, 3 * frame_period);
  wait_out_frames(2, 3 * frame_period);
  // The next frame is not captured.
  stage = "apb_reset: frame 2";
  isp_send(2, cyc + 10);
  wait_isp_done(2, 200000);
  wait_until(cyc + 20000);
  if (q_owner_max >= 2 || est_seen > 2) error("a frame was captured after the APB reset without a commit");
  // Settings and a commit: frames start again.
  stage = "apb_reset: frame 3";
  program_static();
  program_bases(3);
  commit(ctrl_run);
  run_frames(3, 3, cyc + 10);
  wait_est(n_est, 3 * frame_period);
  wait_out_frames(n_out, 3 * frame_period);
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// slot: every frame moves by (27.3, -6.8) quarter-scale pixels, so the best candidate of
// every block is offset (59, 25), the last column of its group, with an equal SAD nowhere
// in the block's first candidates; the estimates equal the model's with EST_SAD_MAX at the
// largest smallest SAD. Output frame 0 is held, with its last beats not taken, until the
// search of frame 2 has ended (RELEASE: the copy of frame 1 released); frame 1's estimate,
// pending meanwhile, is then taken while frame 2 is estimated, and frame 1's warp uses its
// own tiles (3 x 1), not frame 2's (1 x 2).
// -------------------------------------------------------------------------------------
task automatic run_slot();
  longint hold_from;
  longint hold_to;
  stage = "slot";
  start_run();
  fork
    run_frames(0, n_frames - 1, cyc + 10);
    begin
      // Hold output frame 0 with 8 beats left.
      while (!(enc_n == 0 && enc_beat >= frame_tiles(0) * 192 - 8)) @(posedge core_clk);
      enc_hold = 1'b1;
      hold_from = cyc;
      // The search of frame 2 ends: the copy of frame 1 is released.
      while (!(((last_release >> 16) & 1) == 1 && ((last_release >> 8) & 255) == 1)) begin
        @(posedge core_clk);
        if (cyc - hold_from > 4 * frame_period) fail_now("the copy of frame 1 was never released");
      end
      if (est_seen != 2) error($sformatf("%0d estimates seen when the search of frame 2 ended, expected 2", est_seen));
      if (enc_n != 0) error("output frame 0 ended while it was held");
      enc_hold = 1'b0;
      hold_to = cyc;
      $display("output frame 0 held from cycle %0d to %0d (the copy of frame 1 released)", hold_from, hold_to);
    end
  join
  wait_est(n_est, 3 * frame_period);
  wait_out_frames(n_out, 3 * frame_period);
  $display("output frame 1 from cycle %0d; estimate 2 seen at cycle %0d", enc_first[1], est_cycle[2]);
  apb_expect(R_SKIP_COUNT, -1, 0, "SKIP_COUNT");
  end_checks();
endtask

// -------------------------------------------------------------------------------------
// fullframe (make fullframe; not one of design.json's runs): the register defaults, 3840 x 2160
// output in 60 x 135 tiles, the 16 x 12 grid, 400-cycle reads, m_enc_tready high. Frames 0 to 2
// back to back set up the camera path (one tile each); frames 3 to 5 at the frame period, one
// line every frame_period / Q height cycles. Output frames 3 and 4 are the measured frames,
// each warped at the largest turn and translation the clamp allows while the next frame is
// searched; every beat is compared with the model's (+tiles=FILE). Prints the three figures
// (the worse of the two measured frames) and fails on a missed bar.
// -------------------------------------------------------------------------------------
localparam longint FRAME_BUDGET = 64'd18_750_000;   // cycles a frame at 60 frames/s, 1.125 GHz

task automatic run_fullframe();
  longint t0;
  longint first;
  longint last;
  longint span;
  longint samples;
  longint rate;
  longint q_reads;
  longint worst_span;
  longint worst_rate;
  int tiles;
  stage = "fullframe";
  if (tiles_fd == 0) fail_now("the run fullframe needs +tiles=FILE, the expected beats (make fullframe writes them)");
  start_run();
  // A line of progress every 5,000,000 cycles, written out at once (the run takes minutes).
  fork
    forever begin
      wait_core(5000000);
      $display("cycle %0d: output frame %0d at beat %0d, %0d estimates, %0d ISP frames sent", cyc, enc_n, enc_beat, est_seen, isp_frames_sent);
      $fflush();
    end
  join_none
  // Frames 0 to 2 back to back; after each first beat the next frame's settings are committed.
  for (int j = 0; j < 3; j++) begin
    isp_send(j, cyc + 10);
    wait_tuser(j, 4000000);
    program_bases(j + 1);
    commit(ctrl_run);
  end
  wait_isp_done(2, 4000000);
  // Frames 3 to 5 at the frame period.
  line_gap = int'(frame_period / q_h) - q_w / 8;
  t0 = cyc + 10;
  $display("frames 3 to %0d from cycle %0d, one every %0d cycles, lines every %0d cycles",
           n_frames - 1, t0, frame_period, line_gap + q_w / 8);
  fork
    begin
      for (int j = 3; j < n_frames; j++) begin
        isp_send(j, t0 + longint'(j - 3) * frame_period);
        wait_tuser(j, frame_period + 4000000);
        if (j + 1 < n_frames) begin
          program_bases(j + 1);
          commit(ctrl_run);
        end
      end
    end
    begin
      worst_span = 0;
      worst_rate = -1;
      for (int n = 3; n <= 4; n++) begin
        stage = $sformatf("fullframe: output frame %0d", n);
        while (!(enc_n == n && enc_beat > 0)) begin
          @(posedge core_clk);
          if (cyc > max_cycles - 1000) fail_now($sformatf("output frame %0d never started", n));
        end
        q_reads = ar_q_in_window;
        ar_window_open = 1'b1;
        wait_out_frames(n + 1, 2 * frame_period);
        ar_window_open = 1'b0;
        q_reads = ar_q_in_window - q_reads;
        first = enc_first[n];
        last = enc_last[n];
        span = last - first + 1;
        tiles = frame_tiles(n);
        samples = longint'(tiles) * 1536;
        rate = (samples * 1000) / span;
        $display("output frame %0d (ISP frame %0d): %0d tiles, %0d samples from cycle %0d to %0d: %0d cycles, %0d samples per 1,000 cycles; %0d window reads of ISP frame %0d's search meanwhile",
                 n, out_frame[n], tiles, samples, first, last, span, rate, q_reads, out_frame[n] + 1);
        $fflush();
        if (tiles != 60 * 135) error($sformatf("output frame %0d has %0d tiles, not 60 x 135", n, tiles));
        if (rate < 664) error($sformatf("output frame %0d: %0d output samples per 1,000 cycles, below the 664 of 4K60", n, rate));
        if (span > FRAME_BUDGET) error($sformatf("output frame %0d took %0d cycles, over the %0d of a frame at 60 frames/s", n, span, FRAME_BUDGET));
        if (q_reads == 0) error($sformatf("the search of ISP frame %0d made no window read while output frame %0d was warped", out_frame[n] + 1, n));
        if (span > worst_span) worst_span = span;
        if (worst_rate < 0 || rate < worst_rate) worst_rate = rate;
      end
    end
  join
  stage = "fullframe: frame 5";
  wait_est(n_est, 2 * frame_period);
  wait_out_frames(n_out, 2 * frame_period);
  $display("FIGURE out_samples_per_kcycle %0d", worst_rate);
  $display("FIGURE frame_cycles %0d", worst_span);
  $display("FIGURE frame_budget_cycles %0d", FRAME_BUDGET);
  $display("FIGURE frame_margin_cycles %0d", FRAME_BUDGET - worst_span);
  $display("frame_cycles %0d against %0d at 60 frames/s and 1.125 GHz: margin %0d cycles (%0.1f%% of the frame period)",
           worst_span, FRAME_BUDGET, FRAME_BUDGET - worst_span, 100.0 * real'(FRAME_BUDGET - worst_span) / real'(FRAME_BUDGET));
  if (est_latency_max > 2000) error($sformatf("an estimate took %0d cycles to the pending slot, over 2,000", est_latency_max));
  // Every frame fits the 16 x 12 grid with a refit and keeps its linear terms: the path
  // estimator's specification (cycles from the last vector write) gives 1,264 cycles to
  // est_done, and u_frame counts one more for the pending-slot load.
  for (int n = 0; n < n_est && n < MAX_EST; n++) begin
    if (est_lat[n] != 1265) error($sformatf("EST_LATENCY of estimate %0d (16 x 12 grid) is %0d cycles, the specification gives 1,265", n, est_lat[n]));
  end
  // At the frame period the search keeps up with the ISP stream: frames 3 to 5 never wait.
  for (int j = 3; j < n_frames; j++) begin
    if (isp_stall[j] != 0) error($sformatf("s_isp_tready held ISP frame %0d, sent at the frame period, for %0d cycles", j, isp_stall[j]));
  end
  apb_expect(R_SKIP_COUNT, -1, 0, "SKIP_COUNT");
  check_tiles_file_end();
  $display("reads: %0d window, %0d luma, %0d chroma bursts; the run ends at cycle %0d", reads_of_kind[BUF_Q], reads_of_kind[BUF_Y], reads_of_kind[BUF_C], cyc);
  end_checks();
endtask

task automatic run_test();
  case (test_name)
    "workload": run_workload();
    "geometry": run_geometry();
    "buffers": run_buffers();
    "core_reset": run_core_reset();
    "reset_alone": run_reset_alone();
    "reset_edges": run_reset_edges();
    "stall": run_stall();
    "skip": run_skip();
    "axi_errors": run_axi_errors();
    "flat": run_flat();
    "apb_reset": run_apb_reset();
    "slot": run_slot();
    "fullframe": run_fullframe();
    default: fail_now({"unknown test ", test_name});
  endcase
endtask
