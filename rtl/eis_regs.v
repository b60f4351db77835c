// APB registers and the crossings between apb_pclk and core_clk.
module eis_regs (
  // APB
  input  wire        pclk,
  input  wire        prst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,
  output reg         irq,
  // core
  input  wire        clk,
  input  wire        rst,
  // scan shift, low when unconnected
  input  wire        scan_en = 1'b0,
  output reg         cfg_valid,
  output reg         cfg_enable,
  output wire        cfg_stop,
  output reg  [39:0] cfg_src_y_base,
  output reg  [39:0] cfg_src_c_base,
  output reg  [15:0] cfg_src_y_stride,
  output reg  [15:0] cfg_src_c_stride,
  output reg  [12:0] cfg_src_w,
  output reg  [12:0] cfg_src_h,
  output reg  [39:0] cfg_ref_base,
  output reg  [15:0] cfg_ref_stride,
  output reg  [12:0] cfg_q_w,
  output reg  [12:0] cfg_q_h,
  output reg  [12:0] cfg_grid_x0,
  output reg  [12:0] cfg_grid_y0,
  output reg  [7:0]  cfg_grid_px,
  output reg  [7:0]  cfg_grid_py,
  output reg  [4:0]  cfg_grid_cols,
  output reg  [3:0]  cfg_grid_rows,
  output reg  [5:0]  cfg_out_tx,
  output reg  [7:0]  cfg_out_ty,
  output reg  [15:0] cfg_est_contrast_min,
  output reg  [15:0] cfg_est_sad_max,
  output reg  [15:0] cfg_est_resid_max,
  output reg  [7:0]  cfg_est_min_inliers,
  output reg  [15:0] cfg_kf_q_t,
  output reg  [15:0] cfg_kf_r_t,
  output reg  [15:0] cfg_kf_q_l,
  output reg  [15:0] cfg_kf_r_l,
  output reg  [15:0] cfg_clamp_lin,
  // core status and events
  input  wire        frm_idle,
  input  wire [6:0]  frm_irq_ev,
  input  wire [15:0] frm_skip_warp,
  input  wire [15:0] frm_skip_search,
  input  wire [15:0] frm_stray_count,
  input  wire [7:0]  rsmp_act_tag,
  input  wire        rsmp_act_valid,
  input  wire [7:0]  rsmp_pend_tag,
  input  wire        rsmp_pend_valid,
  input  wire [7:0]  frm_rel_src_tag,
  input  wire [7:0]  frm_rel_ref_tag,
  input  wire        frm_rel_seen,
  input  wire [15:0] frm_lat_last,
  input  wire [15:0] frm_lat_max,
  input  wire        est_done,
  input  wire        est_ident,
  input  wire [24:0] est_a,
  input  wire [24:0] est_b,
  input  wire [36:0] est_c,
  input  wire [24:0] est_d,
  input  wire [24:0] est_e,
  input  wire [36:0] est_f,
  input  wire [7:0]  est_inliers,
  input  wire [7:0]  est_valid_cnt
);

  // snapshot layout, low bit of each field
  localparam SNAP_W = 306;
  localparam S_SKIP = 0;      // 32 bits: warps skipped 15:0, searches skipped 31:16
  localparam S_STRAY = 32;    // 16 bits
  localparam S_TAGS = 48;     // 18 bits: act tag, act valid, pend tag, pend valid
  localparam S_REL = 66;      // 17 bits: source tag, quarter-scale tag, seen
  localparam S_LAT = 83;      // 32 bits: last 15:0, largest 31:16
  localparam S_INL = 115;     // 16 bits: inliers 7:0, valid vectors 15:8
  localparam S_A = 131;       // 25 bits
  localparam S_B = 156;       // 25 bits
  localparam S_C = 181;       // 37 bits
  localparam S_D = 218;       // 25 bits
  localparam S_E = 243;       // 25 bits
  localparam S_F = 268;       // 37 bits
  localparam S_IDENT = 305;   // 1 bit

  // APB SIDE
  reg         prst_q;
  reg         prst_q2;
  reg         busy_q;

  // shadow registers
  reg         sh_enable;
  reg  [39:0] sh_src_y_base;
  reg  [39:0] sh_src_c_base;
  reg  [15:0] sh_src_y_stride;
  reg  [15:0] sh_src_c_stride;
  reg  [12:0] sh_src_w;
  reg  [12:0] sh_src_h;
  reg  [39:0] sh_ref_base;
  reg  [15:0] sh_ref_stride;
  reg  [12:0] sh_q_w;
  reg  [12:0] sh_q_h;
  reg  [12:0] sh_grid_x0;
  reg  [12:0] sh_grid_y0;
  reg  [7:0]  sh_grid_px;
  reg  [7:0]  sh_grid_py;
  reg  [4:0]  sh_grid_cols;
  reg  [3:0]  sh_grid_rows;
  reg  [5:0]  sh_out_tx;
  reg  [7:0]  sh_out_ty;
  reg  [15:0] sh_est_contrast_min;
  reg  [15:0] sh_est_sad_max;
  reg  [15:0] sh_est_resid_max;
  reg  [7:0]  sh_est_min_inliers;
  reg  [15:0] sh_kf_q_t;
  reg  [15:0] sh_kf_r_t;
  reg  [15:0] sh_kf_q_l;
  reg  [15:0] sh_kf_r_l;
  reg  [15:0] sh_clamp_lin;

  reg         ctrl_stop;
  reg         shadow_valid;
  reg         shadow_dirty;
  reg  [6:0]  irq_en;
  reg  [6:0]  irq_st;
  reg         xreq;
  reg  [6:0]  c_ack;
  reg         armed;
  reg         s_ack;
  reg  [SNAP_W-1:0] snap_p;

  // registered transfer decode
  reg  [31:0] rd_q;
  reg         err_q;
  reg         ro_q;
  reg         cfg_q;

  // synchronised core levels
  wire        xack_p;
  wire        need_p;
  wire        cfg_valid_p;
  wire        idle_p;
  wire [6:0]  c_req_p;
  wire        s_req_p;

  wire        pending;
  wire        access;
  wire        capture;
  wire        wr_ok;
  wire        cfg_busy_err;
  wire        commit_wr;
  wire        send;
  wire [6:0]  cause_set;
  wire [9:0]  word;

  // The shadow takes its defaults on prst_q, one cycle late, so it stays unchanged for one pclk
  // cycle after xreq falls at the start of a reset.
  always @(posedge pclk) begin
    prst_q <= prst;
    prst_q2 <= prst_q;
  end

  // busy_q stretches the APB reset by two cycles, so the core holds its snapshot until the APB
  // side has seen its request fall.
  always @(posedge pclk) begin
    busy_q <= prst | prst_q | prst_q2;
  end

  assign pready = ~(prst | prst_q);
  assign pending = xreq | xack_p;
  assign word = paddr[11:2];
  assign access = psel & penable & pready;
  assign capture = psel & ~access;
  assign cfg_busy_err = cfg_q & pending;
  assign pslverr = access & (err_q | (pwrite & (ro_q | cfg_busy_err)));
  assign wr_ok = access & pwrite & ~err_q & ~ro_q & ~cfg_busy_err;
  assign commit_wr = access & pwrite & (word == 10'h001) & pwdata[8];
  assign send = ~pending & (commit_wr | (need_p & shadow_valid & ~shadow_dirty));
  assign cause_set = c_req_p & ~c_ack & {7{armed}};
  // apb_prdata is 0 outside the access cycles of a read.
  assign prdata = rd_q;

  // ADDRESS DECODE AND READ DATA
  reg  [31:0] rd_mux;
  reg         map_ro;
  reg         map_rw;
  reg         map_cfg;
  wire [7:0]  version;

  // The version byte comes from one tie cell per bit, so a metal-only revision can change it.
  eis_revision u_rev (
    .version (version)
  );

  always @(*) begin
    rd_mux = 32'd0;
    map_ro = 1'b0;
    map_rw = 1'b0;
    map_cfg = 1'b0;
    case (word)
      10'h000: begin
        map_ro = 1'b1;
        rd_mux = {24'h45_4953, version};
      end
      10'h001: begin
        map_rw = 1'b1;
        rd_mux = {23'd0, pending, 6'd0, ctrl_stop, sh_enable};
      end
      10'h002: begin
        map_ro = 1'b1;
        rd_mux = {27'd0, shadow_valid, snap_p[S_IDENT], cfg_valid_p, pending, idle_p};
      end
      10'h003: begin
        map_rw = 1'b1;
        rd_mux = {25'd0, irq_st};
      end
      10'h004: begin
        map_rw = 1'b1;
        rd_mux = {25'd0, irq_en};
      end
      10'h005: begin
        map_ro = 1'b1;
        rd_mux = snap_p[S_SKIP +: 32];
      end
      10'h006: begin
        map_ro = 1'b1;
        rd_mux = {16'd0, snap_p[S_STRAY +: 16]};
      end
      10'h007: begin
        map_ro = 1'b1;
        rd_mux = {7'd0, snap_p[S_TAGS + 9 +: 9], 7'd0, snap_p[S_TAGS +: 9]};
      end
      10'h008: begin
        map_ro = 1'b1;
        rd_mux = {15'd0, snap_p[S_REL +: 17]};
      end
      10'h009: begin
        map_ro = 1'b1;
        rd_mux = snap_p[S_LAT +: 32];
      end
      10'h00A: begin
        map_ro = 1'b1;
        rd_mux = {16'd0, snap_p[S_INL +: 16]};
      end
      10'h00C: begin
        map_ro = 1'b1;
        rd_mux = {7'd0, snap_p[S_A +: 25]};
      end
      10'h00D: begin
        map_ro = 1'b1;
        rd_mux = {7'd0, snap_p[S_B +: 25]};
      end
      10'h00E: begin
        map_ro = 1'b1;
        rd_mux = snap_p[S_C +: 32];
      end
      10'h00F: begin
        map_ro = 1'b1;
        rd_mux = {27'd0, snap_p[S_C + 32 +: 5]};
      end
      10'h010: begin
        map_cfg = 1'b1;
        rd_mux = sh_src_y_base[31:0];
      end
      10'h011: begin
        map_cfg = 1'b1;
        rd_mux = {24'd0, sh_src_y_base[39:32]};
      end
      10'h012: begin
        map_cfg = 1'b1;
        rd_mux = sh_src_c_base[31:0];
      end
      10'h013: begin
        map_cfg = 1'b1;
        rd_mux = {24'd0, sh_src_c_base[39:32]};
      end
      10'h014: begin
        map_cfg = 1'b1;
        rd_mux = sh_ref_base[31:0];
      end
      10'h015: begin
        map_cfg = 1'b1;
        rd_mux = {24'd0, sh_ref_base[39:32]};
      end
      10'h016: begin
        map_cfg = 1'b1;
        rd_mux = {sh_src_c_stride, sh_src_y_stride};
      end
      10'h017: begin
        map_cfg = 1'b1;
        rd_mux = {16'd0, sh_ref_stride};
      end
      10'h018: begin
        map_cfg = 1'b1;
        rd_mux = {3'd0, sh_src_h, 3'd0, sh_src_w};
      end
      10'h019: begin
        map_cfg = 1'b1;
        rd_mux = {3'd0, sh_q_h, 3'd0, sh_q_w};
      end
      10'h01A: begin
        map_cfg = 1'b1;
        rd_mux = {3'd0, sh_grid_y0, 3'd0, sh_grid_x0};
      end
      10'h01B: begin
        map_cfg = 1'b1;
        rd_mux = {16'd0, sh_grid_py, sh_grid_px};
      end
      10'h01C: begin
        map_cfg = 1'b1;
        rd_mux = {20'd0, sh_grid_rows, 3'd0, sh_grid_cols};
      end
      10'h01D: begin
        map_cfg = 1'b1;
        rd_mux = {16'd0, sh_out_ty, 2'd0, sh_out_tx};
      end
      10'h01E: begin
        map_cfg = 1'b1;
        rd_mux = {16'd0, sh_est_contrast_min};
      end
      10'h01F: begin
        map_cfg = 1'b1;
        rd_mux = {16'd0, sh_est_sad_max};
      end
      10'h020: begin
        map_cfg = 1'b1;
        rd_mux = {16'd0, sh_est_resid_max};
      end
      10'h021: begin
        map_cfg = 1'b1;
        rd_mux = {24'd0, sh_est_min_inliers};
      end
      10'h022: begin
        map_cfg = 1'b1;
        rd_mux = {sh_kf_r_t, sh_kf_q_t};
      end
      10'h023: begin
        map_cfg = 1'b1;
        rd_mux = {sh_kf_r_l, sh_kf_q_l};
      end
      10'h024: begin
        map_cfg = 1'b1;
        rd_mux = {16'd0, sh_clamp_lin};
      end
      10'h028: begin
        map_ro = 1'b1;
        rd_mux = {7'd0, snap_p[S_D +: 25]};
      end
      10'h029: begin
        map_ro = 1'b1;
        rd_mux = {7'd0, snap_p[S_E +: 25]};
      end
      10'h02A: begin
        map_ro = 1'b1;
        rd_mux = snap_p[S_F +: 32];
      end
      10'h02B: begin
        map_ro = 1'b1;
        rd_mux = {27'd0, snap_p[S_F + 32 +: 5]};
      end
      default: begin
        rd_mux = 32'd0;
      end
    endcase
  end

  always @(posedge pclk) begin
    if (prst) begin
      rd_q <= 32'd0;
      err_q <= 1'b0;
      ro_q <= 1'b0;
      cfg_q <= 1'b0;
    end else if (capture) begin
      rd_q <= rd_mux & {32{~pwrite}};
      err_q <= ~(map_ro | map_rw | map_cfg);
      ro_q <= map_ro;
      cfg_q <= map_cfg;
    end else begin
      rd_q <= 32'd0;
    end
  end

  // SHADOW REGISTERS
  // Writes are taken only while no hand-over is pending.
  wire cg_shadow_en;
  wire gclk_shadow;

  assign cg_shadow_en = prst_q | wr_ok;

  eis_clk_gate u_cg_shadow (
    .clk     (pclk),
    .en      (cg_shadow_en),
    .test_en (scan_en),
    .gclk    (gclk_shadow)
  );

  always @(posedge gclk_shadow) begin
    if (prst_q) begin
      sh_enable <= 1'b0;
      sh_src_y_base <= 40'd0;
      sh_src_c_base <= 40'd0;
      sh_src_y_stride <= 16'd4224;
      sh_src_c_stride <= 16'd4224;
      sh_src_w <= 13'd4224;
      sh_src_h <= 13'd2376;
      sh_ref_base <= 40'd0;
      sh_ref_stride <= 16'd1056;
      sh_q_w <= 13'd1056;
      sh_q_h <= 13'd594;
      sh_grid_x0 <= 13'd40;
      sh_grid_y0 <= 13'd40;
      sh_grid_px <= 8'd64;
      sh_grid_py <= 8'd46;
      sh_grid_cols <= 5'd16;
      sh_grid_rows <= 4'd12;
      sh_out_tx <= 6'd60;
      sh_out_ty <= 8'd135;
      sh_est_contrast_min <= 16'd256;
      sh_est_sad_max <= 16'd8192;
      sh_est_resid_max <= 16'd32;
      sh_est_min_inliers <= 8'd24;
      sh_kf_q_t <= 16'h0040;
      sh_kf_r_t <= 16'h0400;
      sh_kf_q_l <= 16'h0040;
      sh_kf_r_l <= 16'h0400;
      sh_clamp_lin <= 16'h0400;
    end else begin
      case (word)
        10'h001: begin
          if (~pending) begin
            sh_enable <= pwdata[0];
          end
        end
        10'h010: begin
          sh_src_y_base[31:0] <= pwdata;
        end
        10'h011: begin
          sh_src_y_base[39:32] <= pwdata[7:0];
        end
        10'h012: begin
          sh_src_c_base[31:0] <= pwdata;
        end
        10'h013: begin
          sh_src_c_base[39:32] <= pwdata[7:0];
        end
        10'h014: begin
          sh_ref_base[31:0] <= pwdata;
        end
        10'h015: begin
          sh_ref_base[39:32] <= pwdata[7:0];
        end
        10'h016: begin
          sh_src_y_stride <= pwdata[15:0];
          sh_src_c_stride <= pwdata[31:16];
        end
        10'h017: begin
          sh_ref_stride <= pwdata[15:0];
        end
        10'h018: begin
          sh_src_w <= pwdata[12:0];
          sh_src_h <= pwdata[28:16];
        end
        10'h019: begin
          sh_q_w <= pwdata[12:0];
          sh_q_h <= pwdata[28:16];
        end
        10'h01A: begin
          sh_grid_x0 <= pwdata[12:0];
          sh_grid_y0 <= pwdata[28:16];
        end
        10'h01B: begin
          sh_grid_px <= pwdata[7:0];
          sh_grid_py <= pwdata[15:8];
        end
        10'h01C: begin
          sh_grid_cols <= pwdata[4:0];
          sh_grid_rows <= pwdata[11:8];
        end
        10'h01D: begin
          sh_out_tx <= pwdata[5:0];
          sh_out_ty <= pwdata[15:8];
        end
        10'h01E: begin
          sh_est_contrast_min <= pwdata[15:0];
        end
        10'h01F: begin
          sh_est_sad_max <= pwdata[15:0];
        end
        10'h020: begin
          sh_est_resid_max <= pwdata[15:0];
        end
        10'h021: begin
          sh_est_min_inliers <= pwdata[7:0];
        end
        10'h022: begin
          sh_kf_q_t <= pwdata[15:0];
          sh_kf_r_t <= pwdata[31:16];
        end
        10'h023: begin
          sh_kf_q_l <= pwdata[15:0];
          sh_kf_r_l <= pwdata[31:16];
        end
        10'h024: begin
          sh_clamp_lin <= pwdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CONTROL, HAND-OVER AND INTERRUPT
  always @(posedge pclk) begin
    if (prst) begin
      ctrl_stop <= 1'b0;
      irq_en <= 7'd0;
    end else begin
      if (wr_ok & (word == 10'h001)) begin
        ctrl_stop <= pwdata[1];
      end
      if (wr_ok & (word == 10'h004)) begin
        irq_en <= pwdata[6:0];
      end
    end
  end

  always @(posedge pclk) begin
    if (prst) begin
      shadow_valid <= 1'b0;
    end else if (commit_wr) begin
      shadow_valid <= 1'b1;
    end
  end

  // shadow_dirty delays the answer to a core request until the next commit, so the core never
  // takes a set in which some fields are new and others old.
  always @(posedge pclk) begin
    if (prst) begin
      shadow_dirty <= 1'b0;
    end else if (commit_wr & ~pending) begin
      shadow_dirty <= 1'b0;
    end else if (wr_ok & cfg_q) begin
      shadow_dirty <= 1'b1;
    end else if (wr_ok & (word == 10'h001) & ~pending & (pwdata[0] ^ sh_enable)) begin
      shadow_dirty <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (prst) begin
      xreq <= 1'b0;
    end else if (send) begin
      xreq <= 1'b1;
    end else if (xack_p) begin
      xreq <= 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (prst) begin
      c_ack <= 7'd0;
      armed <= 1'b0;
    end else begin
      c_ack <= c_req_p;
      armed <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (prst) begin
      irq_st <= 7'd0;
    end else if (wr_ok & (word == 10'h003)) begin
      irq_st <= (irq_st & ~pwdata[6:0]) | cause_set;
    end else begin
      irq_st <= irq_st | cause_set;
    end
  end

  always @(posedge pclk) begin
    if (prst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_st & irq_en);
    end
  end

  // STATUS SNAPSHOT, APB COPY
  wire [SNAP_W-1:0] snap_c_w;
  wire              cg_snap_p_en;
  wire              gclk_snap_p;

  assign cg_snap_p_en = prst | (s_req_p & ~s_ack);

  eis_clk_gate u_cg_snap_p (
    .clk     (pclk),
    .en      (cg_snap_p_en),
    .test_en (scan_en),
    .gclk    (gclk_snap_p)
  );

  always @(posedge pclk) begin
    if (prst) begin
      s_ack <= 1'b0;
    end else begin
      s_ack <= s_req_p;
    end
  end

  always @(posedge gclk_snap_p) begin
    if (prst) begin
      snap_p <= {SNAP_W{1'b0}};
    end else begin
      snap_p <= snap_c_w;
    end
  end

  // CROSSINGS
  wire        xreq_c;
  wire        stop_c;
  wire        prst_c;
  wire [6:0]  c_ack_c;
  wire        s_ack_c;
  reg         xack;
  reg         cfg_need;
  reg  [6:0]  c_req;
  reg  [6:0]  c_pend;
  reg         s_req;
  reg  [SNAP_W-1:0] snap_c;

  eis_sync #(.W(1)) u_sync_xreq (
    .clk (clk),
    .d   (xreq),
    .q   (xreq_c)
  );

  eis_sync #(.W(1)) u_sync_stop (
    .clk (clk),
    .d   (ctrl_stop),
    .q   (stop_c)
  );

  eis_sync #(.W(1)) u_sync_prst (
    .clk (clk),
    .d   (busy_q),
    .q   (prst_c)
  );

  eis_sync #(.W(7)) u_sync_cack (
    .clk (clk),
    .d   (c_ack),
    .q   (c_ack_c)
  );

  eis_sync #(.W(1)) u_sync_sack (
    .clk (clk),
    .d   (s_ack),
    .q   (s_ack_c)
  );

  eis_sync #(.W(1)) u_sync_xack (
    .clk (pclk),
    .d   (xack),
    .q   (xack_p)
  );

  eis_sync #(.W(1)) u_sync_need (
    .clk (pclk),
    .d   (cfg_need),
    .q   (need_p)
  );

  eis_sync #(.W(1)) u_sync_cfgv (
    .clk (pclk),
    .d   (cfg_valid),
    .q   (cfg_valid_p)
  );

  eis_sync #(.W(1)) u_sync_idle (
    .clk (pclk),
    .d   (frm_idle),
    .q   (idle_p)
  );

  eis_sync #(.W(7)) u_sync_creq (
    .clk (pclk),
    .d   (c_req),
    .q   (c_req_p)
  );

  eis_sync #(.W(1)) u_sync_sreq (
    .clk (pclk),
    .d   (s_req),
    .q   (s_req_p)
  );

  assign snap_c_w = snap_c;
  assign cfg_stop = stop_c;

  // CORE SIDE
  wire load;

  assign load = xreq_c & ~xack & ~prst_c;

  always @(posedge clk) begin
    if (rst) begin
      xack <= 1'b0;
    end else if (load) begin
      xack <= 1'b1;
    end else if (~xreq_c) begin
      xack <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (prst_c) begin
      cfg_valid <= 1'b0;
    end else if (load) begin
      cfg_valid <= 1'b1;
    end
  end

  // request for the whole shadow set
  always @(posedge clk) begin
    if (rst) begin
      cfg_need <= 1'b0;
    end else begin
      cfg_need <= ~(cfg_valid | load);
    end
  end

  // committed configuration
  // No reset, because it is read only while cfg_valid, which the load sets.
  wire cg_cfg_en;
  wire gclk_cfg;

  assign cg_cfg_en = load;

  eis_clk_gate u_cg_cfg (
    .clk     (clk),
    .en      (cg_cfg_en),
    .test_en (scan_en),
    .gclk    (gclk_cfg)
  );

  always @(posedge gclk_cfg) begin
    cfg_enable <= sh_enable;
    cfg_src_y_base <= sh_src_y_base;
    cfg_src_c_base <= sh_src_c_base;
    cfg_src_y_stride <= sh_src_y_stride;
    cfg_src_c_stride <= sh_src_c_stride;
    cfg_src_w <= sh_src_w;
    cfg_src_h <= sh_src_h;
    cfg_ref_base <= sh_ref_base;
    cfg_ref_stride <= sh_ref_stride;
    cfg_q_w <= sh_q_w;
    cfg_q_h <= sh_q_h;
    cfg_grid_x0 <= sh_grid_x0;
    cfg_grid_y0 <= sh_grid_y0;
    cfg_grid_px <= sh_grid_px;
    cfg_grid_py <= sh_grid_py;
    cfg_grid_cols <= sh_grid_cols;
    cfg_grid_rows <= sh_grid_rows;
    cfg_out_tx <= sh_out_tx;
    cfg_out_ty <= sh_out_ty;
    cfg_est_contrast_min <= sh_est_contrast_min;
    cfg_est_sad_max <= sh_est_sad_max;
    cfg_est_resid_max <= sh_est_resid_max;
    cfg_est_min_inliers <= sh_est_min_inliers;
    cfg_kf_q_t <= sh_kf_q_t;
    cfg_kf_r_t <= sh_kf_r_t;
    cfg_kf_q_l <= sh_kf_q_l;
    cfg_kf_r_l <= sh_kf_r_l;
    cfg_clamp_lin <= sh_clamp_lin;
  end

  // interrupt causes, sticky
  always @(posedge clk) begin
    if (rst) begin
      c_req <= 7'd0;
      c_pend <= 7'd0;
    end else begin
      c_req <= ~c_ack_c & (c_req | c_pend | frm_irq_ev);
      c_pend <= c_ack_c & (c_pend | frm_irq_ev);
    end
  end

  // last estimate
  reg         eh_ident;
  reg  [24:0] eh_a;
  reg  [24:0] eh_b;
  reg  [36:0] eh_c;
  reg  [24:0] eh_d;
  reg  [24:0] eh_e;
  reg  [36:0] eh_f;
  reg  [7:0]  eh_inliers;
  reg  [7:0]  eh_valid;

  // The held estimate sits behind the clock gate u_cg_est, open at est_done and in reset.
  wire cg_est_en;
  wire gclk_est;

  assign cg_est_en = est_done | rst;

  eis_clk_gate u_cg_est (
    .clk     (clk),
    .en      (cg_est_en),
    .test_en (scan_en),
    .gclk    (gclk_est)
  );

  always @(posedge gclk_est) begin
    if (rst) begin
      eh_ident <= 1'b0;
      eh_a <= 25'd0;
      eh_b <= 25'd0;
      eh_c <= 37'd0;
      eh_d <= 25'd0;
      eh_e <= 25'd0;
      eh_f <= 37'd0;
      eh_inliers <= 8'd0;
      eh_valid <= 8'd0;
    end else begin
      eh_ident <= est_ident;
      eh_a <= est_a;
      eh_b <= est_b;
      eh_c <= est_c;
      eh_d <= est_d;
      eh_e <= est_e;
      eh_f <= est_f;
      eh_inliers <= est_inliers;
      eh_valid <= est_valid_cnt;
    end
  end

  // SNAPSHOT
  // Held while the APB side is in reset (prst_c) and not reset by rst. The concatenation follows
  // the S_* layout from bit 0 upward.
  always @(posedge clk) begin
    if (prst_c) begin
      s_req <= 1'b0;
    end else begin
      s_req <= ~s_ack_c;
    end
  end

  // snap_c gated by u_cg_snap
  wire cg_snap_en;
  wire gclk_snap;

  assign cg_snap_en = ~s_req & ~s_ack_c & ~prst_c;

  eis_clk_gate u_cg_snap (
    .clk     (clk),
    .en      (cg_snap_en),
    .test_en (scan_en),
    .gclk    (gclk_snap)
  );

  always @(posedge gclk_snap) begin
    snap_c <= {eh_ident, eh_f, eh_e, eh_d, eh_c, eh_b, eh_a, eh_valid, eh_inliers,
               frm_lat_max, frm_lat_last, frm_rel_seen, frm_rel_ref_tag, frm_rel_src_tag,
               rsmp_pend_valid, rsmp_pend_tag, rsmp_act_valid, rsmp_act_tag,
               frm_stray_count, frm_skip_search, frm_skip_warp};
  end

endmodule
