// Unit bench of the resampler (eis_rsmp) and the source fetch (eis_rfetch), one +case=NAME a run.
`timescale 1ns/1ps

module rsmp_tb;

  localparam int PAR_A = 0;
  localparam int PAR_B = 1;
  localparam int PAR_C = 2;
  localparam int PAR_D = 3;
  localparam int PAR_E = 4;
  localparam int PAR_F = 5;
  localparam int PAR_TX = 6;
  localparam int PAR_TY = 7;
  localparam int PAR_W = 8;
  localparam int PAR_H = 9;
  localparam int PAR_YB = 10;
  localparam int PAR_CB = 11;
  localparam int PAR_YS = 12;
  localparam int PAR_CS = 13;
  localparam int PAR_PAT = 14;
  localparam int PAR_NB = 15;
  localparam int PAR_TREADY = 16;
  localparam int PAR_SPLITS = 17;
  localparam int PAR_PAIRS7 = 18;
  localparam int PAR_ORDER = 19;
  localparam int LATENCY = 400;
  localparam int WF_PERIOD = 9360;
  localparam int WF_BUSY = 320;
  localparam int MAX_BEATS = 16384;

  real period_ns;
  string case_name;
  logic [63:0] par [0:31];
  logic [63:0] exp_beat [0:MAX_BEATS - 1];
  int n_beats;
  int pattern;
  longint y_base;
  longint c_base;
  longint y_stride;
  longint c_stride;
  longint src_h;

  logic clk;
  logic rst;
  longint cycle;
  int errors;

  // estimator side
  logic         est_done;
  logic [7:0]   est_tag;
  logic [24:0]  est_a;
  logic [24:0]  est_b;
  logic [36:0]  est_c;
  logic [24:0]  est_d;
  logic [24:0]  est_e;
  logic [36:0]  est_f;
  logic [39:0]  rec_y_base;
  logic [39:0]  rec_c_base;
  logic [15:0]  rec_y_stride;
  logic [15:0]  rec_c_stride;
  logic [5:0]   rec_out_tx;
  logic [7:0]   rec_out_ty;
  // resampler outputs
  logic         rsmp_frame_start;
  logic         rsmp_frame_done;
  logic         rsmp_skip;
  logic         rsmp_act_valid;
  logic [7:0]   rsmp_act_tag;
  logic         rsmp_pend_valid;
  logic [7:0]   rsmp_pend_tag;
  logic         rsmp_rel;
  logic [7:0]   rsmp_rel_tag;
  logic [39:0]  rsmp_src_y_base;
  logic [39:0]  rsmp_src_c_base;
  logic [15:0]  rsmp_src_y_stride;
  logic [15:0]  rsmp_src_c_stride;
  logic         rsmp_box_valid;
  logic         rsmp_box_set;
  logic [12:0]  box_y_x0;
  logic [12:0]  box_y_y0;
  logic [2:0]   box_y_beats;
  logic [6:0]   box_y_rows;
  logic [12:0]  box_c_x0;
  logic [12:0]  box_c_y0;
  logic [2:0]   box_c_beats;
  logic [6:0]   box_c_rows;
  logic [7:0]   box_c_base;
  logic         rf_box_done;
  logic         rf_box_set;
  logic         rf_wr_en;
  logic         rf_wr_set;
  logic [3:0]   rf_wr_bank;
  logic [7:0]   rf_wr_addr0;
  logic [7:0]   rf_wr_addr1;
  logic [7:0]   rf_wr_addr2;
  logic [7:0]   rf_wr_addr3;
  logic [63:0]  rf_wr_data0;
  logic [63:0]  rf_wr_data1;
  logic [63:0]  rf_wr_data2;
  logic [63:0]  rf_wr_data3;
  logic [7:0]   src_ce;
  logic [7:0]   src_we;
  logic [63:0]  src_addr;
  logic [511:0] src_wd;
  logic [511:0] src_rd;
  logic [63:0]  m_enc_tdata;
  logic         m_enc_tvalid;
  logic         m_enc_tready;
  logic         m_enc_tlast;
  logic         m_enc_tuser;
  // AXI requester port
  logic         rf_req_valid;
  logic         rf_req_ready;
  logic [39:0]  rf_req_addr;
  logic [7:0]   rf_req_len;
  logic [15:0]  rf_req_tag;
  logic         rf_rsp_valid;
  logic         rf_rsp_ready;
  logic [255:0] rf_rsp_data;
  logic [15:0]  rf_rsp_tag;
  logic [7:0]   rf_rsp_beat;
  logic         rf_busy;

  eis_rsmp dut (
    .clk                  (clk),
    .rst                  (rst),
    .est_done             (est_done),
    .est_tag              (est_tag),
    .est_a                (est_a),
    .est_b                (est_b),
    .est_c                (est_c),
    .est_d                (est_d),
    .est_e                (est_e),
    .est_f                (est_f),
    .est_rec_src_y_base   (rec_y_base),
    .est_rec_src_c_base   (rec_c_base),
    .est_rec_src_y_stride (rec_y_stride),
    .est_rec_src_c_stride (rec_c_stride),
    .est_rec_out_tx       (rec_out_tx),
    .est_rec_out_ty       (rec_out_ty),
    .rsmp_frame_start     (rsmp_frame_start),
    .rsmp_frame_done      (rsmp_frame_done),
    .rsmp_skip            (rsmp_skip),
    .rsmp_act_valid       (rsmp_act_valid),
    .rsmp_act_tag         (rsmp_act_tag),
    .rsmp_pend_valid      (rsmp_pend_valid),
    .rsmp_pend_tag        (rsmp_pend_tag),
    .rsmp_rel             (rsmp_rel),
    .rsmp_rel_tag         (rsmp_rel_tag),
    .rsmp_src_y_base      (rsmp_src_y_base),
    .rsmp_src_c_base      (rsmp_src_c_base),
    .rsmp_src_y_stride    (rsmp_src_y_stride),
    .rsmp_src_c_stride    (rsmp_src_c_stride),
    .rsmp_box_valid       (rsmp_box_valid),
    .rsmp_box_set         (rsmp_box_set),
    .box_y_x0             (box_y_x0),
    .box_y_y0             (box_y_y0),
    .box_y_beats          (box_y_beats),
    .box_y_rows           (box_y_rows),
    .box_c_x0             (box_c_x0),
    .box_c_y0             (box_c_y0),
    .box_c_beats          (box_c_beats),
    .box_c_rows           (box_c_rows),
    .box_c_base           (box_c_base),
    .rf_box_done          (rf_box_done),
    .rf_box_set           (rf_box_set),
    .rf_wr_en             (rf_wr_en),
    .rf_wr_set            (rf_wr_set),
    .rf_wr_bank           (rf_wr_bank),
    .rf_wr_addr0          (rf_wr_addr0),
    .rf_wr_addr1          (rf_wr_addr1),
    .rf_wr_addr2          (rf_wr_addr2),
    .rf_wr_addr3          (rf_wr_addr3),
    .rf_wr_data0          (rf_wr_data0),
    .rf_wr_data1          (rf_wr_data1),
    .rf_wr_data2          (rf_wr_data2),
    .rf_wr_data3          (rf_wr_data3),
    .src_ce               (src_ce),
    .src_we               (src_we),
    .src_addr             (src_addr),
    .src_wd               (src_wd),
    .src_rd               (src_rd),
    .m_enc_tdata          (m_enc_tdata),
    .m_enc_tvalid         (m_enc_tvalid),
    .m_enc_tready         (m_enc_tready),
    .m_enc_tlast          (m_enc_tlast),
    .m_enc_tuser          (m_enc_tuser)
  );

  eis_rfetch u_rfetch (
    .clk               (clk),
    .rst               (rst),
    .rsmp_frame_start  (rsmp_frame_start),
    .rsmp_src_y_base   (rsmp_src_y_base),
    .rsmp_src_c_base   (rsmp_src_c_base),
    .rsmp_src_y_stride (rsmp_src_y_stride),
    .rsmp_src_c_stride (rsmp_src_c_stride),
    .rsmp_box_valid    (rsmp_box_valid),
    .rsmp_box_set      (rsmp_box_set),
    .box_y_x0          (box_y_x0),
    .box_y_y0          (box_y_y0),
    .box_y_beats       (box_y_beats),
    .box_y_rows        (box_y_rows),
    .box_c_x0          (box_c_x0),
    .box_c_y0          (box_c_y0),
    .box_c_beats       (box_c_beats),
    .box_c_rows        (box_c_rows),
    .box_c_base        (box_c_base),
    .rf_box_done       (rf_box_done),
    .rf_box_set        (rf_box_set),
    .rf_req_valid      (rf_req_valid),
    .rf_req_ready      (rf_req_ready),
    .rf_req_addr       (rf_req_addr),
    .rf_req_len        (rf_req_len),
    .rf_req_tag        (rf_req_tag),
    .rf_rsp_valid      (rf_rsp_valid),
    .rf_rsp_ready      (rf_rsp_ready),
    .rf_rsp_data       (rf_rsp_data),
    .rf_rsp_tag        (rf_rsp_tag),
    .rf_rsp_beat       (rf_rsp_beat),
    .rf_busy           (rf_busy),
    .rf_wr_en          (rf_wr_en),
    .rf_wr_set         (rf_wr_set),
    .rf_wr_bank        (rf_wr_bank),
    .rf_wr_addr0       (rf_wr_addr0),
    .rf_wr_addr1       (rf_wr_addr1),
    .rf_wr_addr2       (rf_wr_addr2),
    .rf_wr_addr3       (rf_wr_addr3),
    .rf_wr_data0       (rf_wr_data0),
    .rf_wr_data1       (rf_wr_data1),
    .rf_wr_data2       (rf_wr_data2),
    .rf_wr_data3       (rf_wr_data3)
  );

  // ---------------------------------------------------------------------------------------
  // Procedural pictures (model/rsmp_cases.py has the same functions).
  function automatic logic [7:0] hash8(input longint x, input longint y);
    logic [31:0] v;
    v = 32'(x) * 32'h9E3779B1 + 32'(y) * 32'h85EBCA77;
    v = v ^ (v >> 15);
    v = v * 32'h2C1B3C6D;
    v = v ^ (v >> 12);
    return v[7:0];
  endfunction

  function automatic logic [7:0] src_byte(input longint a);
    longint off;
    longint row;
    longint col;
    if (a >= y_base && a < y_base + y_stride * src_h) begin
      off = a - y_base;
      row = off / y_stride;
      col = off % y_stride;
      return hash8(col, row);
    end
    if (a >= c_base && a < c_base + c_stride * (src_h / 2)) begin
      off = a - c_base;
      row = off / c_stride;
      col = off % c_stride;
      if (pattern == 1) begin
        if (col % 2 == 0) begin
          return 8'((2 * (col / 2) + row) & 255);
        end
        return 8'((3 * (col / 2) + 2 * row + 64) & 255);
      end
      if (col % 2 == 0) begin
        return hash8(col / 2 + 5000, row);
      end
      return hash8(col / 2, row + 7000);
    end
    return 8'h00;
  endfunction

  function automatic logic [255:0] src_beat(input longint a);
    logic [255:0] d;
    for (int k = 0; k < 32; k++) begin
      d[8 * k +: 8] = src_byte(a + longint'(k));
    end
    return d;
  endfunction

  function automatic logic in_planes(input longint a, input longint bytes);
    logic y_in;
    logic c_in;
    y_in = (a >= y_base) && (a + bytes <= y_base + y_stride * src_h);
    c_in = (a >= c_base) && (a + bytes <= c_base + c_stride * (src_h / 2));
    return y_in || c_in;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Clock: the core period, 0.888 ns (a +period_ns plusarg is read and reported, not applied:
  // the bench counts cycles, and a fixed delay keeps the build free of warnings).
  localparam real HALF_PERIOD_NS = 0.444;

  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("+period_ns=%0.3f given; the bench runs at %0.3f ns", period_ns, 2.0 * HALF_PERIOD_NS);
    end
    forever begin
      #(HALF_PERIOD_NS);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The core reset follows rst_req at the next edge.
  logic rst_req;

  always @(posedge clk) begin
    rst <= rst_req;
  end

  // ---------------------------------------------------------------------------------------
  // Cache banks: 8 x 256 x 64, single port, read data only in the cycle after a read.
  logic [63:0] bank_mem [0:7][0:255];

  always @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (src_ce[n] && src_we[n]) begin
        bank_mem[n][src_addr[8 * (n % 4) + 32 * (n / 4) +: 8]] <= src_wd[64 * n +: 64];
      end
      if (src_ce[n] && !src_we[n]) begin
        src_rd[64 * n +: 64] <= bank_mem[n][src_addr[8 * (n % 4) + 32 * (n / 4) +: 8]];
      end else begin
        src_rd[64 * n +: 64] <= {$urandom, $urandom};
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Memory model on the rf_* port: each burst's beats in order, the first 400 cycles after
  // the burst is accepted. In order mode (PAR_ORDER 0) bursts follow each other; in mixed mode
  // (1) each beat comes from one of the first four bursts that are due, chosen at random, so
  // bursts return out of order and interleaved.
  longint q_addr [$];
  int     q_len [$];
  int     q_tag [$];
  longint q_due [$];
  int     q_beat [$];
  int     cur_q;
  int     n_reqs;
  int     n_split;
  int     n_interleaved;
  int     last_q_tag;
  int     order_mode;
  logic   wf_busy;

  assign rf_req_ready = !rst;
  assign wf_busy = (cycle % longint'(WF_PERIOD)) < longint'(WF_BUSY);

  always @(posedge clk) begin
    int n_due;
    if (rst) begin
      q_addr.delete();
      q_len.delete();
      q_tag.delete();
      q_due.delete();
      q_beat.delete();
      cur_q = 0;
      rf_rsp_valid <= 1'b0;
    end else begin
      if (rf_req_valid && rf_req_ready) begin
        if ((longint'(rf_req_addr) % 4096) + 32 * (longint'(rf_req_len) + 1) > 4096) begin
          $error("burst at %h, %0d beats, crosses a 4 KB boundary", rf_req_addr, rf_req_len + 1);
          errors++;
        end
        if (rf_req_addr % 32 != 0) begin
          $error("burst at %h is not 32-byte aligned", rf_req_addr);
          errors++;
        end
        if (!in_planes(longint'(rf_req_addr), 32 * (longint'(rf_req_len) + 1))) begin
          $error("burst at %h leaves the source planes", rf_req_addr);
          errors++;
        end
        if (rf_req_tag[2:0] != 0) begin
          n_split++;
        end
        n_reqs++;
        q_addr.push_back(longint'(rf_req_addr));
        q_len.push_back(int'(rf_req_len));
        q_tag.push_back(int'(rf_req_tag));
        q_due.push_back(cycle + longint'(LATENCY));
        q_beat.push_back(0);
      end
      if (rf_rsp_valid && rf_rsp_ready) begin
        if (q_beat[cur_q] == q_len[cur_q]) begin
          q_addr.delete(cur_q);
          q_len.delete(cur_q);
          q_tag.delete(cur_q);
          q_due.delete(cur_q);
          q_beat.delete(cur_q);
        end else begin
          q_beat[cur_q] = q_beat[cur_q] + 1;
        end
      end
      n_due = 0;
      while (n_due < q_addr.size() && n_due < 4 && q_due[n_due] <= cycle) begin
        n_due++;
      end
      if (rf_rsp_valid && !rf_rsp_ready) begin
        // the beat stays offered until it is accepted
      end else if (rf_rsp_valid) begin
        // as the AXI master's input register: no beat in the cycle after a hand-shake
        rf_rsp_valid <= 1'b0;
      end else if (n_due > 0 && !wf_busy) begin
        cur_q = (order_mode == 0) ? 0 : int'($urandom % n_due);
        if (q_beat[cur_q] != 0 && q_tag[cur_q] != last_q_tag) begin
          n_interleaved++;
        end
        last_q_tag = q_tag[cur_q];
        rf_rsp_valid <= 1'b1;
        rf_rsp_data <= src_beat(q_addr[cur_q] + 32 * q_beat[cur_q]);
        rf_rsp_tag <= 16'(q_tag[cur_q]);
        rf_rsp_beat <= 8'(q_beat[cur_q]);
      end else begin
        rf_rsp_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Encoder side: ready policy and beat checks.
  int     tready_mode;
  int     fbeat;
  int     frames_out;
  longint first_beat_cycle;
  longint last_beat_cycle;
  int     n_start;
  int     n_done;
  int     n_skip;
  int     n_rel;
  int     last_rel_tag;
  int     last_skip_cycle;
  logic   hold_valid;
  logic [63:0] hold_data;
  logic   hold_last;
  logic   hold_user;
  int     bad_beats;

  always @(posedge clk) begin
    if (tready_mode == 0) begin
      m_enc_tready <= 1'b1;
    end else if ((cycle % 3000) < 700) begin
      m_enc_tready <= 1'b0;
    end else begin
      m_enc_tready <= ($urandom % 3) != 0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fbeat = 0;
      hold_valid <= 1'b0;
      if (m_enc_tvalid) begin
        $error("m_enc_tvalid high during reset");
        errors++;
      end
    end else begin
      if (hold_valid) begin
        if (!m_enc_tvalid || m_enc_tdata != hold_data || m_enc_tlast != hold_last || m_enc_tuser != hold_user) begin
          $error("stream changed while a beat was waiting for m_enc_tready");
          errors++;
        end
      end
      hold_valid <= m_enc_tvalid && !m_enc_tready;
      hold_data <= m_enc_tdata;
      hold_last <= m_enc_tlast;
      hold_user <= m_enc_tuser;
      if (m_enc_tvalid && m_enc_tready) begin
        if (m_enc_tuser) begin
          if (fbeat != 0) begin
            $error("m_enc_tuser on beat %0d of a frame", fbeat);
            errors++;
          end
          fbeat = 0;
          first_beat_cycle = cycle;
        end else if (fbeat == 0) begin
          $error("first beat of a frame without m_enc_tuser");
          errors++;
        end
        if (fbeat >= n_beats) begin
          $error("beat %0d beyond the frame's %0d", fbeat, n_beats);
          errors++;
        end else if (m_enc_tdata != exp_beat[fbeat]) begin
          if (bad_beats < 10) begin
            $error("beat %0d (tile %0d, beat %0d of the tile): %h, model %h", fbeat, fbeat / 192, fbeat % 192, m_enc_tdata, exp_beat[fbeat]);
          end
          bad_beats++;
          errors++;
        end
        if (m_enc_tlast != (fbeat % 192 == 191)) begin
          $error("m_enc_tlast %0d on beat %0d of a tile", m_enc_tlast, fbeat % 192);
          errors++;
        end
        fbeat++;
        if (fbeat == n_beats) begin
          frames_out++;
          last_beat_cycle = cycle;
          fbeat = 0;
        end
      end
    end
  end

  // Frame sequencing pulses.
  always @(posedge clk) begin
    if (!rst) begin
      if (rsmp_frame_start) begin
        n_start++;
      end
      if (rsmp_frame_done) begin
        n_done++;
      end
      if (rsmp_skip) begin
        n_skip++;
        last_skip_cycle = int'(cycle);
      end
      if (rsmp_rel) begin
        n_rel++;
        last_rel_tag = int'(rsmp_rel_tag);
        $display("release of frame tag %0d at cycle %0d", rsmp_rel_tag, cycle);
      end
      if (est_done || rsmp_skip || rsmp_frame_start || rsmp_frame_done) begin
        $display("cycle %0d: est_done %0d tag %0d skip %0d start %0d done %0d pend %0d/%0d act %0d/%0d", cycle, est_done, est_tag, rsmp_skip, rsmp_frame_start, rsmp_frame_done, rsmp_pend_valid, rsmp_pend_tag, rsmp_act_valid, rsmp_act_tag);
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // est_done is driven by a clocked process, one pulse for each estimate that send_est queues.
  int est_asked;
  int est_sent;
  int est_next_tag;
  int est_base;

  always @(posedge clk) begin
    if (est_sent != est_asked) begin
      est_done <= 1'b1;
      est_tag <= 8'(est_next_tag + est_sent - est_base);
      est_a <= par[PAR_A][24:0];
      est_b <= par[PAR_B][24:0];
      est_c <= par[PAR_C][36:0];
      est_d <= par[PAR_D][24:0];
      est_e <= par[PAR_E][24:0];
      est_f <= par[PAR_F][36:0];
      rec_y_base <= par[PAR_YB][39:0];
      rec_c_base <= par[PAR_CB][39:0];
      rec_y_stride <= par[PAR_YS][15:0];
      rec_c_stride <= par[PAR_CS][15:0];
      rec_out_tx <= par[PAR_TX][5:0];
      rec_out_ty <= par[PAR_TY][7:0];
      est_sent <= est_sent + 1;
    end else begin
      est_done <= 1'b0;
    end
  end

  // Queues n estimates with tags tag, tag + 1, ..., sent in consecutive cycles.
  task automatic send_est(input int tag, input int n = 1);
    est_next_tag = tag;
    est_base = est_sent;
    est_asked = est_asked + n;
    while (est_sent != est_asked) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic wait_frames(input int n, input longint limit);
    while (frames_out < n && cycle < limit) begin
      @(posedge clk);
    end
    if (frames_out < n) begin
      $error("time-out: %0d of %0d frames out by cycle %0d", frames_out, n, cycle);
      errors++;
    end
  endtask

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      $error("check failed: %s", what);
      errors++;
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------
  initial begin
    longint t0;
    int samples;
    cycle = 0;
    errors = 0;
    n_reqs = 0;
    n_split = 0;
    frames_out = 0;
    bad_beats = 0;
    n_start = 0;
    n_done = 0;
    n_skip = 0;
    n_rel = 0;
    last_rel_tag = -1;
    rst = 1'b1;
    rst_req = 1'b1;
    est_asked = 0;
    est_sent = 0;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "identity";
    end
    $readmemh({"tests/cases/rsmp/", case_name, ".par"}, par);
    $readmemh({"tests/cases/rsmp/", case_name, ".hex"}, exp_beat);
    n_beats = int'(par[PAR_NB]);
    pattern = int'(par[PAR_PAT]);
    y_base = longint'(par[PAR_YB]);
    c_base = longint'(par[PAR_CB]);
    y_stride = longint'(par[PAR_YS]);
    c_stride = longint'(par[PAR_CS]);
    src_h = longint'(par[PAR_H]);
    tready_mode = int'(par[PAR_TREADY]);
    order_mode = int'(par[PAR_ORDER]);
    n_interleaved = 0;
    last_q_tag = -1;
    $display("case %s: %0d x %0d tiles, %0d beats", case_name, par[PAR_TX], par[PAR_TY], n_beats);
    repeat (10) @(posedge clk);
    rst_req = 1'b0;
    repeat (5) @(posedge clk);

    if (case_name == "frames") begin
      // Estimate 0 starts a frame; 1 waits in the pending slot; 2 replaces it (skip of 1).
      send_est(0);
      repeat (200) @(posedge clk);
      check(rsmp_act_valid && rsmp_act_tag == 8'd0, "frame 0 active");
      send_est(1);
      repeat (5) @(posedge clk);
      check(rsmp_pend_valid && rsmp_pend_tag == 8'd1, "estimate 1 pending");
      send_est(2);
      repeat (5) @(posedge clk);
      check(n_skip == 1, "one skip");
      check(last_rel_tag == 1, "tag 1 released at the skip");
      check(rsmp_pend_valid && rsmp_pend_tag == 8'd2, "estimate 2 pending");
      wait_frames(1, cycle + 200000);
      repeat (5) @(posedge clk);
      check(n_done == 1, "frame 0 done");
      check(rsmp_act_valid && rsmp_act_tag == 8'd2, "frame 2 active");
      check(!rsmp_pend_valid, "pending slot empty");
      wait_frames(2, cycle + 200000);
      repeat (5) @(posedge clk);
      check(last_rel_tag == 2, "tag 2 released at its end");
      // Estimate 3: core reset in the middle of its frame.
      send_est(3);
      while (fbeat < n_beats / 2 && cycle < 1000000) begin
        @(posedge clk);
      end
      rst_req = 1'b1;
      repeat (10) @(posedge clk);
      rst_req = 1'b0;
      @(posedge clk);
      check(!rsmp_act_valid && !rsmp_pend_valid, "slots empty after the reset");
      @(posedge clk);
      // Estimates 4 and 5 in consecutive cycles: 5 arrives as 4 is taken (no skip).
      send_est(4, 2);
      repeat (5) @(posedge clk);
      check(rsmp_act_valid && rsmp_act_tag == 8'd4, "frame 4 active");
      check(rsmp_pend_valid && rsmp_pend_tag == 8'd5, "estimate 5 pending");
      wait_frames(4, cycle + 200000);
      repeat (5) @(posedge clk);
      check(n_start == 5, "five frame starts (0, 2, 3, 4, 5)");
      check(n_done == 4, "four frames done (0, 2, 4, 5)");
      check(n_skip == 1, "one skip in all");
      check(last_rel_tag == 5, "tag 5 released at its end");
      finish_run();
    end

    send_est(7);
    t0 = cycle;
    wait_frames(1, cycle + 400000);
    repeat (5) @(posedge clk);
    check(n_start == 1, "one frame start");
    check(n_done == 1, "one frame done");
    check(n_skip == 0, "no skip");
    check(last_rel_tag == 7, "tag 7 released at the frame's end");
    check(!rsmp_act_valid, "no active frame after the end");
    $display("requests %0d, split at 4 KB %0d (model: %0d), beats from an interrupted burst %0d", n_reqs, n_split, par[PAR_SPLITS], n_interleaved);
    if (order_mode != 0) begin
      check(n_interleaved > 0, "bursts returned interleaved");
    end
    check(n_split == int'(par[PAR_SPLITS]), "4 KB splits as the model");
    $display("chroma pairs compared whose left neighbour has u mod 8 = 7: %0d (Cb and Cr each)", par[PAR_PAIRS7]);
    samples = n_beats * 8;
    $display("FIGURE rsmp_cycles_per_frame %0d", last_beat_cycle - t0);
    if (tready_mode == 0) begin
      $display("FIGURE rsmp_out_samples_per_kcycle %0d", (longint'(samples) * 1000) / (last_beat_cycle - t0));
    end
    finish_run();
  end

  // Watchdog.
  initial begin
    #(2000000.0);
    $error("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
