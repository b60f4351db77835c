// Unit bench of the APB registers and crossings (eis_regs) with the frame sequencer (eis_frame).
/* verilator lint_off INITIALDLY */
/* verilator lint_off ZERODLY */
`timescale 1ns/1ps

module regs_tb;

  // -----------------------------------------------------------------------------------------
  // Clocks and resets
  // -----------------------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  always #0.444 core_clk = ~core_clk;

  // The phase of apb_pclk against core_clk follows the seed.
  realtime apb_phase;

  initial begin
    apb_phase = 0.001 * $urandom_range(0, 9999);
    #(apb_phase);
    forever #5 apb_pclk = ~apb_pclk;
  end

  wire rst;
  wire prst;

  eis_reset_sync u_rst_core (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out  (rst)
  );

  eis_reset_sync u_rst_apb (
    .clk      (apb_pclk),
    .rst_in_n (apb_presetn),
    .rst_out  (prst)
  );

  // -----------------------------------------------------------------------------------------
  // DUT signals
  // -----------------------------------------------------------------------------------------
  logic [11:0] paddr = 12'd0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = 32'd0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;

  wire        cfg_valid;
  wire        cfg_enable;
  wire        cfg_stop;
  wire [39:0] cfg_src_y_base;
  wire [39:0] cfg_src_c_base;
  wire [15:0] cfg_src_y_stride;
  wire [15:0] cfg_src_c_stride;
  wire [12:0] cfg_src_w;
  wire [12:0] cfg_src_h;
  wire [39:0] cfg_ref_base;
  wire [15:0] cfg_ref_stride;
  wire [12:0] cfg_q_w;
  wire [12:0] cfg_q_h;
  wire [12:0] cfg_grid_x0;
  wire [12:0] cfg_grid_y0;
  wire [7:0]  cfg_grid_px;
  wire [7:0]  cfg_grid_py;
  wire [4:0]  cfg_grid_cols;
  wire [3:0]  cfg_grid_rows;
  wire [5:0]  cfg_out_tx;
  wire [7:0]  cfg_out_ty;
  wire [15:0] cfg_est_contrast_min;
  wire [15:0] cfg_est_sad_max;
  wire [15:0] cfg_est_resid_max;
  wire [7:0]  cfg_est_min_inliers;
  wire [15:0] cfg_kf_q_t;
  wire [15:0] cfg_kf_r_t;
  wire [15:0] cfg_kf_q_l;
  wire [15:0] cfg_kf_r_l;
  wire [15:0] cfg_clamp_lin;

  wire [39:0] rec_src_y_base;
  wire [39:0] rec_src_c_base;
  wire [15:0] rec_src_y_stride;
  wire [15:0] rec_src_c_stride;
  wire [12:0] rec_src_w;
  wire [12:0] rec_src_h;
  wire [39:0] rec_ref_base;
  wire [15:0] rec_ref_stride;
  wire [12:0] rec_q_w;
  wire [12:0] rec_q_h;
  wire [12:0] rec_grid_x0;
  wire [12:0] rec_grid_y0;
  wire [7:0]  rec_grid_px;
  wire [7:0]  rec_grid_py;
  wire [4:0]  rec_grid_cols;
  wire [3:0]  rec_grid_rows;
  wire [5:0]  rec_out_tx;
  wire [7:0]  rec_out_ty;
  wire [15:0] rec_est_contrast_min;
  wire [15:0] rec_est_sad_max;
  wire [15:0] rec_est_resid_max;
  wire [7:0]  rec_est_min_inliers;
  wire [15:0] rec_kf_q_t;
  wire [15:0] rec_kf_r_t;
  wire [15:0] rec_kf_q_l;
  wire [15:0] rec_kf_r_l;
  wire [15:0] rec_clamp_lin;

  // core units played by the bench
  logic        blkx_sof = 1'b0;
  logic        sad_frame_done = 1'b0;
  logic        est_done = 1'b0;
  logic        est_ident = 1'b0;
  logic [24:0] est_a = 25'd0;
  logic [24:0] est_b = 25'd0;
  logic [36:0] est_c = 37'd0;
  logic [24:0] est_d = 25'd0;
  logic [24:0] est_e = 25'd0;
  logic [36:0] est_f = 37'd0;
  logic [7:0]  est_inliers = 8'd0;
  logic [7:0]  est_valid_cnt = 8'd0;
  logic        rsmp_frame_done = 1'b0;
  logic        rsmp_skip = 1'b0;
  logic        rsmp_act_valid = 1'b0;
  logic [7:0]  rsmp_act_tag = 8'd0;
  logic        rsmp_pend_valid = 1'b0;
  logic [7:0]  rsmp_pend_tag = 8'd0;
  logic        rsmp_rel = 1'b0;
  logic [7:0]  rsmp_rel_tag = 8'd0;
  logic        axi_stray = 1'b0;
  logic        axi_err = 1'b0;
  logic        wf_busy = 1'b0;
  logic        rf_busy = 1'b0;
  logic        rfetch_busy = 1'b0;

  wire        frm_take;
  wire        frm_start;
  wire [7:0]  frm_tag;
  wire        frm_idle;
  wire [6:0]  frm_irq_ev;
  wire [15:0] frm_skip_warp;
  wire [15:0] frm_skip_search;
  wire [15:0] frm_stray_count;
  wire [7:0]  frm_rel_src_tag;
  wire [7:0]  frm_rel_ref_tag;
  wire        frm_rel_seen;
  wire [15:0] frm_lat_last;
  wire [15:0] frm_lat_max;

  eis_regs dut (
    .pclk                 (apb_pclk),
    .prst                 (prst),
    .paddr                (paddr),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .pwdata               (pwdata),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .irq                  (irq),
    .clk                  (core_clk),
    .rst                  (rst),
    .cfg_valid            (cfg_valid),
    .cfg_enable           (cfg_enable),
    .cfg_stop             (cfg_stop),
    .cfg_src_y_base       (cfg_src_y_base),
    .cfg_src_c_base       (cfg_src_c_base),
    .cfg_src_y_stride     (cfg_src_y_stride),
    .cfg_src_c_stride     (cfg_src_c_stride),
    .cfg_src_w            (cfg_src_w),
    .cfg_src_h            (cfg_src_h),
    .cfg_ref_base         (cfg_ref_base),
    .cfg_ref_stride       (cfg_ref_stride),
    .cfg_q_w              (cfg_q_w),
    .cfg_q_h              (cfg_q_h),
    .cfg_grid_x0          (cfg_grid_x0),
    .cfg_grid_y0          (cfg_grid_y0),
    .cfg_grid_px          (cfg_grid_px),
    .cfg_grid_py          (cfg_grid_py),
    .cfg_grid_cols        (cfg_grid_cols),
    .cfg_grid_rows        (cfg_grid_rows),
    .cfg_out_tx           (cfg_out_tx),
    .cfg_out_ty           (cfg_out_ty),
    .cfg_est_contrast_min (cfg_est_contrast_min),
    .cfg_est_sad_max      (cfg_est_sad_max),
    .cfg_est_resid_max    (cfg_est_resid_max),
    .cfg_est_min_inliers  (cfg_est_min_inliers),
    .cfg_kf_q_t           (cfg_kf_q_t),
    .cfg_kf_r_t           (cfg_kf_r_t),
    .cfg_kf_q_l           (cfg_kf_q_l),
    .cfg_kf_r_l           (cfg_kf_r_l),
    .cfg_clamp_lin        (cfg_clamp_lin),
    .frm_idle             (frm_idle),
    .frm_irq_ev           (frm_irq_ev),
    .frm_skip_warp        (frm_skip_warp),
    .frm_skip_search      (frm_skip_search),
    .frm_stray_count      (frm_stray_count),
    .rsmp_act_tag         (rsmp_act_tag),
    .rsmp_act_valid       (rsmp_act_valid),
    .rsmp_pend_tag        (rsmp_pend_tag),
    .rsmp_pend_valid      (rsmp_pend_valid),
    .frm_rel_src_tag      (frm_rel_src_tag),
    .frm_rel_ref_tag      (frm_rel_ref_tag),
    .frm_rel_seen         (frm_rel_seen),
    .frm_lat_last         (frm_lat_last),
    .frm_lat_max          (frm_lat_max),
    .est_done             (est_done),
    .est_ident            (est_ident),
    .est_a                (est_a),
    .est_b                (est_b),
    .est_c                (est_c),
    .est_d                (est_d),
    .est_e                (est_e),
    .est_f                (est_f),
    .est_inliers          (est_inliers),
    .est_valid_cnt        (est_valid_cnt)
  );

  eis_frame u_frame (
    .clk                  (core_clk),
    .rst                  (rst),
    .cfg_valid            (cfg_valid),
    .cfg_enable           (cfg_enable),
    .cfg_stop             (cfg_stop),
    .cfg_src_y_base       (cfg_src_y_base),
    .cfg_src_c_base       (cfg_src_c_base),
    .cfg_src_y_stride     (cfg_src_y_stride),
    .cfg_src_c_stride     (cfg_src_c_stride),
    .cfg_src_w            (cfg_src_w),
    .cfg_src_h            (cfg_src_h),
    .cfg_ref_base         (cfg_ref_base),
    .cfg_ref_stride       (cfg_ref_stride),
    .cfg_q_w              (cfg_q_w),
    .cfg_q_h              (cfg_q_h),
    .cfg_grid_x0          (cfg_grid_x0),
    .cfg_grid_y0          (cfg_grid_y0),
    .cfg_grid_px          (cfg_grid_px),
    .cfg_grid_py          (cfg_grid_py),
    .cfg_grid_cols        (cfg_grid_cols),
    .cfg_grid_rows        (cfg_grid_rows),
    .cfg_out_tx           (cfg_out_tx),
    .cfg_out_ty           (cfg_out_ty),
    .cfg_est_contrast_min (cfg_est_contrast_min),
    .cfg_est_sad_max      (cfg_est_sad_max),
    .cfg_est_resid_max    (cfg_est_resid_max),
    .cfg_est_min_inliers  (cfg_est_min_inliers),
    .cfg_kf_q_t           (cfg_kf_q_t),
    .cfg_kf_r_t           (cfg_kf_r_t),
    .cfg_kf_q_l           (cfg_kf_q_l),
    .cfg_kf_r_l           (cfg_kf_r_l),
    .cfg_clamp_lin        (cfg_clamp_lin),
    .blkx_sof             (blkx_sof),
    .frm_take             (frm_take),
    .frm_start            (frm_start),
    .frm_tag              (frm_tag),
    .blkx_cut             (1'b0),
    .sad_idle             (1'b1),
    .wf_idle              (1'b1),
    .frm_abort            (),
    .frm_flush            (),
    .frm_cut_busy         (),
    .rec_src_y_base       (rec_src_y_base),
    .rec_src_c_base       (rec_src_c_base),
    .rec_src_y_stride     (rec_src_y_stride),
    .rec_src_c_stride     (rec_src_c_stride),
    .rec_src_w            (rec_src_w),
    .rec_src_h            (rec_src_h),
    .rec_ref_base         (rec_ref_base),
    .rec_ref_stride       (rec_ref_stride),
    .rec_q_w              (rec_q_w),
    .rec_q_h              (rec_q_h),
    .rec_grid_x0          (rec_grid_x0),
    .rec_grid_y0          (rec_grid_y0),
    .rec_grid_px          (rec_grid_px),
    .rec_grid_py          (rec_grid_py),
    .rec_grid_cols        (rec_grid_cols),
    .rec_grid_rows        (rec_grid_rows),
    .rec_out_tx           (rec_out_tx),
    .rec_out_ty           (rec_out_ty),
    .rec_est_contrast_min (rec_est_contrast_min),
    .rec_est_sad_max      (rec_est_sad_max),
    .rec_est_resid_max    (rec_est_resid_max),
    .rec_est_min_inliers  (rec_est_min_inliers),
    .rec_kf_q_t           (rec_kf_q_t),
    .rec_kf_r_t           (rec_kf_r_t),
    .rec_kf_q_l           (rec_kf_q_l),
    .rec_kf_r_l           (rec_kf_r_l),
    .rec_clamp_lin        (rec_clamp_lin),
    .sad_frame_done       (sad_frame_done),
    .est_done             (est_done),
    .rsmp_frame_done      (rsmp_frame_done),
    .rsmp_skip            (rsmp_skip),
    .rsmp_act_valid       (rsmp_act_valid),
    .rsmp_pend_valid      (rsmp_pend_valid),
    .rsmp_rel             (rsmp_rel),
    .rsmp_rel_tag         (rsmp_rel_tag),
    .axi_stray            (axi_stray),
    .axi_err              (axi_err),
    .wf_busy              (wf_busy),
    .rf_busy              (rf_busy),
    .rfetch_busy          (rfetch_busy),
    .frm_idle             (frm_idle),
    .frm_irq_ev           (frm_irq_ev),
    .frm_skip_warp        (frm_skip_warp),
    .frm_skip_search      (frm_skip_search),
    .frm_stray_count      (frm_stray_count),
    .frm_rel_src_tag      (frm_rel_src_tag),
    .frm_rel_ref_tag      (frm_rel_ref_tag),
    .frm_rel_seen         (frm_rel_seen),
    .frm_lat_last         (frm_lat_last),
    .frm_lat_max          (frm_lat_max)
  );

  // -----------------------------------------------------------------------------------------
  // Register map of the configuration (index i: address 0x040 + 4 i)
  // -----------------------------------------------------------------------------------------
  localparam integer NCFG = 21;
  // Status reaches the APB side within one snapshot cycle (about 6 pclk cycles) and the
  // synchroniser: the bench reads status SNAP_WAIT pclk cycles after the event.
  localparam integer SNAP_WAIT = 12;
  logic [31:0] cfg_mask [0:NCFG-1];
  logic [31:0] cfg_dflt [0:NCFG-1];
  logic [31:0] shadow [0:NCFG-1];

  localparam [11:0] A_ID = 12'h000;
  localparam [11:0] A_CTRL = 12'h004;
  localparam [11:0] A_STATUS = 12'h008;
  localparam [11:0] A_IRQ_STATUS = 12'h00C;
  localparam [11:0] A_IRQ_ENABLE = 12'h010;
  localparam [11:0] A_SKIP = 12'h014;
  localparam [11:0] A_STRAY = 12'h018;
  localparam [11:0] A_TAGS = 12'h01C;
  localparam [11:0] A_RELEASE = 12'h020;
  localparam [11:0] A_LAT = 12'h024;
  localparam [11:0] A_INLIERS = 12'h028;
  localparam [11:0] A_EST_A = 12'h030;
  localparam [11:0] A_EST_B = 12'h034;
  localparam [11:0] A_EST_C_LO = 12'h038;
  localparam [11:0] A_EST_C_HI = 12'h03C;
  localparam [11:0] A_EST_D = 12'h0A0;
  localparam [11:0] A_EST_E = 12'h0A4;
  localparam [11:0] A_EST_F_LO = 12'h0A8;
  localparam [11:0] A_EST_F_HI = 12'h0AC;

  initial begin
    cfg_mask[0] = 32'hFFFF_FFFF;  cfg_dflt[0] = 32'h0000_0000;
    cfg_mask[1] = 32'h0000_00FF;  cfg_dflt[1] = 32'h0000_0000;
    cfg_mask[2] = 32'hFFFF_FFFF;  cfg_dflt[2] = 32'h0000_0000;
    cfg_mask[3] = 32'h0000_00FF;  cfg_dflt[3] = 32'h0000_0000;
    cfg_mask[4] = 32'hFFFF_FFFF;  cfg_dflt[4] = 32'h0000_0000;
    cfg_mask[5] = 32'h0000_00FF;  cfg_dflt[5] = 32'h0000_0000;
    cfg_mask[6] = 32'hFFFF_FFFF;  cfg_dflt[6] = {16'd4224, 16'd4224};
    cfg_mask[7] = 32'h0000_FFFF;  cfg_dflt[7] = 32'd1056;
    cfg_mask[8] = 32'h1FFF_1FFF;  cfg_dflt[8] = {16'd2376, 16'd4224};
    cfg_mask[9] = 32'h1FFF_1FFF;  cfg_dflt[9] = {16'd594, 16'd1056};
    cfg_mask[10] = 32'h1FFF_1FFF; cfg_dflt[10] = {16'd40, 16'd40};
    cfg_mask[11] = 32'h0000_FFFF; cfg_dflt[11] = {16'd0, 8'd46, 8'd64};
    cfg_mask[12] = 32'h0000_0F1F; cfg_dflt[12] = {16'd0, 8'd12, 8'd16};
    cfg_mask[13] = 32'h0000_FF3F; cfg_dflt[13] = {16'd0, 8'd135, 8'd60};
    cfg_mask[14] = 32'h0000_FFFF; cfg_dflt[14] = 32'd256;
    cfg_mask[15] = 32'h0000_FFFF; cfg_dflt[15] = 32'd8192;
    cfg_mask[16] = 32'h0000_FFFF; cfg_dflt[16] = 32'd32;
    cfg_mask[17] = 32'h0000_00FF; cfg_dflt[17] = 32'd24;
    cfg_mask[18] = 32'hFFFF_FFFF; cfg_dflt[18] = {16'h0400, 16'h0040};
    cfg_mask[19] = 32'hFFFF_FFFF; cfg_dflt[19] = {16'h0400, 16'h0040};
    cfg_mask[20] = 32'h0000_FFFF; cfg_dflt[20] = 32'h0000_0400;
  end

  // -----------------------------------------------------------------------------------------
  // Checks
  // -----------------------------------------------------------------------------------------
  integer errors = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("FAIL at %0t: %s", $time, what);
  endtask

  task automatic expect32(input string what, input [31:0] got, input [31:0] want);
    if (got !== want) begin
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, got, want));
    end
  endtask

  // The committed configuration as the cfg_* ports show it, packed like the shadow registers.
  function automatic logic [31:0] cfg_word(input integer i);
    case (i)
      0: cfg_word = cfg_src_y_base[31:0];
      1: cfg_word = {24'd0, cfg_src_y_base[39:32]};
      2: cfg_word = cfg_src_c_base[31:0];
      3: cfg_word = {24'd0, cfg_src_c_base[39:32]};
      4: cfg_word = cfg_ref_base[31:0];
      5: cfg_word = {24'd0, cfg_ref_base[39:32]};
      6: cfg_word = {cfg_src_c_stride, cfg_src_y_stride};
      7: cfg_word = {16'd0, cfg_ref_stride};
      8: cfg_word = {3'd0, cfg_src_h, 3'd0, cfg_src_w};
      9: cfg_word = {3'd0, cfg_q_h, 3'd0, cfg_q_w};
      10: cfg_word = {3'd0, cfg_grid_y0, 3'd0, cfg_grid_x0};
      11: cfg_word = {16'd0, cfg_grid_py, cfg_grid_px};
      12: cfg_word = {20'd0, cfg_grid_rows, 3'd0, cfg_grid_cols};
      13: cfg_word = {16'd0, cfg_out_ty, 2'd0, cfg_out_tx};
      14: cfg_word = {16'd0, cfg_est_contrast_min};
      15: cfg_word = {16'd0, cfg_est_sad_max};
      16: cfg_word = {16'd0, cfg_est_resid_max};
      17: cfg_word = {24'd0, cfg_est_min_inliers};
      18: cfg_word = {cfg_kf_r_t, cfg_kf_q_t};
      19: cfg_word = {cfg_kf_r_l, cfg_kf_q_l};
      default: cfg_word = {16'd0, cfg_clamp_lin};
    endcase
  endfunction

  function automatic logic [31:0] rec_word(input integer i);
    case (i)
      0: rec_word = rec_src_y_base[31:0];
      1: rec_word = {24'd0, rec_src_y_base[39:32]};
      2: rec_word = rec_src_c_base[31:0];
      3: rec_word = {24'd0, rec_src_c_base[39:32]};
      4: rec_word = rec_ref_base[31:0];
      5: rec_word = {24'd0, rec_ref_base[39:32]};
      6: rec_word = {rec_src_c_stride, rec_src_y_stride};
      7: rec_word = {16'd0, rec_ref_stride};
      8: rec_word = {3'd0, rec_src_h, 3'd0, rec_src_w};
      9: rec_word = {3'd0, rec_q_h, 3'd0, rec_q_w};
      10: rec_word = {3'd0, rec_grid_y0, 3'd0, rec_grid_x0};
      11: rec_word = {16'd0, rec_grid_py, rec_grid_px};
      12: rec_word = {20'd0, rec_grid_rows, 3'd0, rec_grid_cols};
      13: rec_word = {16'd0, rec_out_ty, 2'd0, rec_out_tx};
      14: rec_word = {16'd0, rec_est_contrast_min};
      15: rec_word = {16'd0, rec_est_sad_max};
      16: rec_word = {16'd0, rec_est_resid_max};
      17: rec_word = {24'd0, rec_est_min_inliers};
      18: rec_word = {rec_kf_r_t, rec_kf_q_t};
      19: rec_word = {rec_kf_r_l, rec_kf_q_l};
      default: rec_word = {16'd0, rec_clamp_lin};
    endcase
  endfunction

  task automatic check_cfg_equals_shadow(input string what);
    for (int i = 0; i < NCFG; i++) begin
      if (cfg_word(i) !== shadow[i]) begin
        fail($sformatf("%s: cfg word %0d is 0x%08x, shadow 0x%08x", what, i, cfg_word(i), shadow[i]));
      end
    end
  endtask

  // -----------------------------------------------------------------------------------------
  // APB master. The bench drives every input at a falling edge of its clock and samples
  // pready, prdata and pslverr shortly after the falling edge before the rising edge that
  // ends the access cycle. apb() starts the setup cycle at once: call it at a falling edge.
  // -----------------------------------------------------------------------------------------
  integer wait_states = 0;

  task automatic apb(input bit write, input [11:0] addr, input [31:0] wdata,
                     output [31:0] rdata, output bit err);
    psel = 1'b1;
    penable = 1'b0;
    paddr = addr;
    pwrite = write;
    pwdata = wdata;
    @(negedge apb_pclk);
    penable = 1'b1;
    #0.1;
    while (pready !== 1'b1) begin
      wait_states = wait_states + 1;
      @(negedge apb_pclk);
      #0.1;
    end
    rdata = prdata;
    err = pslverr;
    @(negedge apb_pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic wr(input [11:0] addr, input [31:0] data);
    logic [31:0] r;
    bit e;
    @(negedge apb_pclk);
    apb(1'b1, addr, data, r, e);
    if (e) begin
      fail($sformatf("write 0x%03x: unexpected pslverr", addr));
    end
  endtask

  task automatic wr_err(input [11:0] addr, input [31:0] data);
    logic [31:0] r;
    bit e;
    @(negedge apb_pclk);
    apb(1'b1, addr, data, r, e);
    if (!e) begin
      fail($sformatf("write 0x%03x: pslverr expected", addr));
    end
  endtask

  task automatic rd(input [11:0] addr, output [31:0] data);
    bit e;
    @(negedge apb_pclk);
    apb(1'b0, addr, 32'd0, data, e);
    if (e) begin
      fail($sformatf("read 0x%03x: unexpected pslverr", addr));
    end
  endtask

  task automatic rd_check(input [11:0] addr, input [31:0] want, input string what);
    logic [31:0] r;
    rd(addr, r);
    expect32(what, r, want);
  endtask

  task automatic pclk_wait(input integer n);
    repeat (n) @(posedge apb_pclk);
  endtask

  task automatic clk_wait(input integer n);
    repeat (n) @(posedge core_clk);
  endtask

  // Poll CTRL until COMMIT reads 0 (at most 100 reads).
  task automatic wait_commit(input string what);
    logic [31:0] r;
    integer n;
    n = 0;
    rd(A_CTRL, r);
    while (r[8] && n < 100) begin
      rd(A_CTRL, r);
      n = n + 1;
    end
    if (r[8]) begin
      fail($sformatf("%s: COMMIT still pending after 100 reads", what));
    end
  endtask

  // Core-side pulses (one core cycle).
  task automatic pulse_sof();
    @(negedge core_clk);
    blkx_sof = 1'b1;
    @(negedge core_clk);
    blkx_sof = 1'b0;
  endtask

  task automatic pulse_sad_done();
    @(negedge core_clk);
    sad_frame_done = 1'b1;
    @(negedge core_clk);
    sad_frame_done = 1'b0;
  endtask

  // In the first core cycle in which rst is low again, a tuser beat is discarded.
  task automatic first_cycle_after_core_reset();
    @(negedge core_clk);
    while (rst !== 1'b0) begin
      @(negedge core_clk);
    end
    blkx_sof = 1'b1;
    #0.1;
    if (frm_take !== 1'b0) fail("frame taken in the first cycle after the core reset");
    if (cfg_valid !== 1'b0) fail("cfg_valid set in the first cycle after the core reset");
    @(negedge core_clk);
    blkx_sof = 1'b0;
  endtask

  // -----------------------------------------------------------------------------------------
  // Monitors
  // -----------------------------------------------------------------------------------------
  // Every frame take loads rec_* from the cfg_* of its cycle; every frm_start presents the
  // record and the tag the bench expects.
  logic [31:0] take_cfg [0:NCFG-1];
  bit          core_seen_reset = 1'b0;
  bit          take_seen = 1'b0;
  integer      takes = 0;
  integer      starts = 0;
  integer      rec_checks = 0;
  logic [7:0]  last_start_tag;

  // Outputs are judged only after the core reset has acted once.
  always @(posedge core_clk) begin
    if (rst === 1'b1) begin
      core_seen_reset = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (take_seen) begin
      for (int i = 0; i < NCFG; i++) begin
        if (rec_word(i) !== take_cfg[i]) begin
          fail($sformatf("record word %0d is 0x%08x after a take, cfg was 0x%08x", i, rec_word(i), take_cfg[i]));
        end
      end
      rec_checks = rec_checks + 1;
    end
    take_seen = 1'b0;
    if (core_seen_reset && !rst && blkx_sof && frm_take) begin
      for (int i = 0; i < NCFG; i++) begin
        take_cfg[i] = cfg_word(i);
      end
      take_seen = 1'b1;
      takes = takes + 1;
    end
    if (core_seen_reset && !rst && frm_start) begin
      starts = starts + 1;
      last_start_tag = frm_tag;
    end
  end

  // frm_take needs cfg_valid, cfg_enable and not cfg_stop.
  always @(posedge core_clk) begin
    if (core_seen_reset && !rst && frm_take !== (cfg_valid & cfg_enable & ~cfg_stop)) begin
      fail("frm_take differs from cfg_valid & cfg_enable & ~cfg_stop");
    end
  end

  // pready stays low while prst is high; pslverr is 0 outside the last cycle of an access.
  // Sampled 0.2 ns after the falling edge, after the bench's own changes at that edge.
  always @(negedge apb_pclk) begin
    #0.2;
    if (prst && pready !== 1'b0) begin
      fail("apb_pready high while the APB side is in reset");
    end
    if (!(psel && penable && pready) && pslverr !== 1'b0) begin
      fail("apb_pslverr high outside the last cycle of an access");
    end
  end

  // -----------------------------------------------------------------------------------------
  // Sequence
  // -----------------------------------------------------------------------------------------
  logic [31:0] r;
  bit          e;
  integer      k;
  integer      t0;

  initial begin
    // ---- 1. power-on --------------------------------------------------------------------
    $display("case 1: power-on, defaults, access in the first cycle after the APB reset");
    clk_wait(5);
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    // access started in the first pclk cycle after the reset input is released
    apb(1'b0, A_ID, 32'd0, r, e);
    expect32("ID right after reset", r, 32'h4549_5303);
    if (e) fail("ID read after reset: pslverr");
    if (wait_states == 0) fail("no wait state while the APB side left its reset");
    clk_wait(3);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int i = 0; i < NCFG; i++) begin
      rd_check(12'h040 + 12'(4 * i), cfg_dflt[i], $sformatf("default of 0x%03x", 12'h040 + 12'(4 * i)));
      shadow[i] = cfg_dflt[i];
    end
    rd_check(A_CTRL, 32'd0, "CTRL default");
    pclk_wait(4);
    rd_check(A_STATUS, 32'h0000_0001, "STATUS after reset (idle only)");
    rd_check(A_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
    rd_check(A_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    rd_check(A_SKIP, 32'd0, "SKIP_COUNT after reset");
    rd_check(A_EST_A, 32'd0, "EST_A after reset");
    if (cfg_valid !== 1'b0) fail("cfg_valid set without a commit");

    // ---- 2. read-back, errors ------------------------------------------------------------
    $display("case 2: read-back, read-only and unmapped addresses");
    for (int i = 0; i < NCFG; i++) begin
      shadow[i] = $urandom() & cfg_mask[i];
      wr(12'h040 + 12'(4 * i), $urandom() & ~cfg_mask[i] | shadow[i]);
    end
    for (int i = 0; i < NCFG; i++) begin
      rd_check(12'h040 + 12'(4 * i), shadow[i], $sformatf("read-back of 0x%03x", 12'h040 + 12'(4 * i)));
    end
    wr_err(A_ID, 32'hFFFF_FFFF);
    wr_err(A_STATUS, 32'hFFFF_FFFF);
    wr_err(A_SKIP, 32'hFFFF_FFFF);
    wr_err(A_EST_A, 32'hFFFF_FFFF);
    wr_err(A_EST_F_HI, 32'hFFFF_FFFF);
    wr_err(12'h02C, 32'hFFFF_FFFF);
    wr_err(12'h094, 32'hFFFF_FFFF);
    wr_err(12'h09C, 32'hFFFF_FFFF);
    wr_err(12'h0B0, 32'hFFFF_FFFF);
    wr_err(12'hFFC, 32'hFFFF_FFFF);
    rd_check(A_ID, 32'h4549_5303, "ID after a write");
    rd_check(A_STATUS, 32'h0000_0001, "STATUS after a write");
    @(negedge apb_pclk);
    apb(1'b0, 12'h094, 32'd0, r, e);
    if (!e) fail("read of unmapped 0x094: pslverr expected");
    expect32("read of unmapped 0x094", r, 32'd0);
    @(negedge apb_pclk);
    apb(1'b0, 12'h800, 32'd0, r, e);
    if (!e) fail("read of unmapped 0x800: pslverr expected");

    // ---- 3. commit -----------------------------------------------------------------------
    $display("case 3: commit");
    wr(A_CTRL, 32'h0000_0101);
    // a configuration write while the hand-over is pending fails and changes nothing
    wr_err(12'h040, ~shadow[0]);
    wait_commit("first commit");
    rd(A_CTRL, r);
    if (r[0] !== 1'b1) fail("CTRL.ENABLE not kept");
    rd_check(12'h040, shadow[0], "shadow after a write during the hand-over");
    check_cfg_equals_shadow("after the first commit");
    if (cfg_valid !== 1'b1) fail("cfg_valid not set by the commit");
    if (cfg_enable !== 1'b1) fail("cfg_enable not set by the commit");
    rd_check(A_STATUS, 32'h0000_0015, "STATUS after the commit (shadow valid, cfg valid, idle)");

    // ---- 4. frames -----------------------------------------------------------------------
    $display("case 4: frames, skip, releases, latency, estimate status, interrupts");
    wr(A_IRQ_ENABLE, 32'h0000_003F);
    // frame tag 0
    pulse_sof();
    @(posedge core_clk);
    @(negedge core_clk);
    if (starts !== 1) fail("frm_start did not follow the first take");
    if (last_start_tag !== 8'd0) fail("first frame tag is not 0");
    pclk_wait(SNAP_WAIT);
    rd(A_STATUS, r);
    if (r[0] !== 1'b0) fail("STATUS.IDLE set while a search runs");
    // two more frames while the search of tag 0 runs: the second replaces the first
    pulse_sof();
    clk_wait(3);
    pulse_sof();
    clk_wait(3);
    if (starts !== 1) fail("a frame started while a search ran");
    pclk_wait(SNAP_WAIT);
    rd_check(A_SKIP, 32'h0001_0000, "SKIP_COUNT after one replaced frame");
    rd(A_IRQ_STATUS, r);
    if (r[1] !== 1'b1) fail("SKIP cause not set by a replaced frame");
    if (irq !== 1'b1) fail("apb_irq low with an enabled cause");
    wr(A_IRQ_STATUS, 32'h0000_003F);
    pclk_wait(2);
    rd_check(A_IRQ_STATUS, 32'd0, "IRQ_STATUS after W1C");
    if (irq !== 1'b0) fail("apb_irq high after W1C");
    // end of the search of tag 0: tag 1 starts in the cycle after
    pulse_sad_done();
    @(posedge core_clk);
    @(negedge core_clk);
    if (starts !== 2) fail("frm_start did not follow sad_frame_done");
    if (last_start_tag !== 8'd1) fail("second frame tag is not 1");
    // the estimate of tag 0: est_done 100 cycles after sad_frame_done -> latency 101
    clk_wait(98);
    @(negedge core_clk);
    est_done = 1'b1;
    est_ident = 1'b1;
    est_a = 25'h1AB_CDEF;
    est_b = 25'h0123_456;
    est_c = 37'h1F_2345_6789;
    est_d = 25'h154_3210;
    est_e = 25'h0FE_DCBA;
    est_f = 37'h0A_BCDE_F012;
    est_inliers = 8'd150;
    est_valid_cnt = 8'd170;
    @(negedge core_clk);
    est_done = 1'b0;
    est_a = 25'd0;
    est_f = 37'd0;
    rsmp_pend_valid = 1'b1;
    rsmp_pend_tag = 8'd0;
    // end of the search of tag 1: the copy of tag 0 is released; est_done 31 cycles after
    // sad_frame_done -> latency 32
    clk_wait(20);
    pulse_sad_done();
    clk_wait(30);
    @(negedge core_clk);
    est_done = 1'b1;
    est_a = 25'h1AB_CDEF;
    est_f = 37'h0A_BCDE_F012;
    @(negedge core_clk);
    est_done = 1'b0;
    // the resampler releases the source buffers of tag 7 and drops an estimate
    @(negedge core_clk);
    rsmp_rel = 1'b1;
    rsmp_rel_tag = 8'd7;
    rsmp_skip = 1'b1;
    rsmp_act_valid = 1'b1;
    rsmp_act_tag = 8'd5;
    @(negedge core_clk);
    rsmp_rel = 1'b0;
    rsmp_skip = 1'b0;
    pclk_wait(SNAP_WAIT);
    rd_check(A_LAT, {16'd101, 16'd32}, "EST_LATENCY (last 32, largest 101)");
    rd_check(A_INLIERS, {16'd0, 8'd170, 8'd150}, "EST_INLIERS");
    rd_check(A_EST_A, 32'h01AB_CDEF, "EST_A");
    rd_check(A_EST_B, 32'h0012_3456, "EST_B");
    rd_check(A_EST_C_LO, 32'h2345_6789, "EST_C_LO");
    rd_check(A_EST_C_HI, 32'h0000_001F, "EST_C_HI");
    rd_check(A_EST_D, 32'h0154_3210, "EST_D");
    rd_check(A_EST_E, 32'h00FE_DCBA, "EST_E");
    rd_check(A_EST_F_LO, 32'hBCDE_F012, "EST_F_LO");
    rd_check(A_EST_F_HI, 32'h0000_000A, "EST_F_HI");
    rd_check(A_RELEASE, {15'd0, 1'b1, 8'd0, 8'd7}, "RELEASE");
    rd_check(A_TAGS, {7'd0, 1'b1, 8'd0, 7'd0, 1'b1, 8'd5}, "FRAME_TAGS");
    rd_check(A_SKIP, 32'h0001_0001, "SKIP_COUNT after a dropped estimate");
    rd(A_STATUS, r);
    if (r[3] !== 1'b1) fail("STATUS.EST_IDENT not set");
    if (r[0] !== 1'b0) fail("STATUS.IDLE set with a frame in the resampler");
    rd_check(A_IRQ_STATUS, 32'h0000_001A, "IRQ_STATUS: SKIP, EST_DONE, RELEASE");
    wr(A_IRQ_STATUS, 32'h0000_0002);
    rd_check(A_IRQ_STATUS, 32'h0000_0018, "IRQ_STATUS after clearing SKIP alone");
    wr(A_IRQ_STATUS, 32'h0000_003F);
    // frame done, resampler idle: STATUS.IDLE returns
    @(negedge core_clk);
    rsmp_frame_done = 1'b1;
    rsmp_act_valid = 1'b0;
    rsmp_pend_valid = 1'b0;
    @(negedge core_clk);
    rsmp_frame_done = 1'b0;
    pclk_wait(SNAP_WAIT);
    rd(A_STATUS, r);
    if (r[0] !== 1'b1) fail("STATUS.IDLE not set with nothing in flight");
    rd(A_IRQ_STATUS, r);
    if (r[0] !== 1'b1) fail("FRAME_DONE cause not set");
    wr(A_IRQ_STATUS, 32'h0000_003F);

    // ---- 5. one cause for two events, counts ---------------------------------------------
    $display("case 5: two AXI errors four core cycles apart, stray count");
    rd_check(A_IRQ_STATUS, 32'd0, "IRQ_STATUS before the two errors");
    @(negedge core_clk);
    axi_err = 1'b1;
    @(negedge core_clk);
    axi_err = 1'b0;
    clk_wait(3);
    axi_err = 1'b1;
    @(negedge core_clk);
    axi_err = 1'b0;
    pclk_wait(SNAP_WAIT);
    rd_check(A_IRQ_STATUS, 32'h0000_0004, "IRQ_STATUS after two errors");
    wr(A_IRQ_STATUS, 32'h0000_0004);
    pclk_wait(20);
    rd_check(A_IRQ_STATUS, 32'd0, "IRQ_STATUS 20 cycles after clearing (one cause)");
    for (int i = 0; i < 3; i++) begin
      @(negedge core_clk);
      axi_stray = 1'b1;
      @(negedge core_clk);
      axi_stray = 1'b0;
    end
    pclk_wait(SNAP_WAIT);
    rd_check(A_STRAY, 32'd3, "STRAY_COUNT");
    rd(A_IRQ_STATUS, r);
    if (r[5] !== 1'b1) fail("STRAY cause not set");
    wr(A_IRQ_STATUS, 32'h0000_003F);
    // an event while the acknowledge of the same cause is high raises the cause again after
    // the acknowledge: the second error comes just after apb_irq rises, the W1C of the first
    // completes before the level can rise again
    pclk_wait(SNAP_WAIT);
    rd_check(A_IRQ_STATUS, 32'd0, "IRQ_STATUS before the error during the acknowledge");
    @(negedge core_clk);
    axi_err = 1'b1;
    @(negedge core_clk);
    axi_err = 1'b0;
    @(negedge apb_pclk);
    while (irq !== 1'b1) begin
      @(negedge apb_pclk);
    end
    fork
      begin
        @(negedge core_clk);
        axi_err = 1'b1;
        @(negedge core_clk);
        axi_err = 1'b0;
      end
    join_none
    apb(1'b1, A_IRQ_STATUS, 32'h0000_0004, r, e);
    pclk_wait(SNAP_WAIT);
    rd_check(A_IRQ_STATUS, 32'h0000_0004, "IRQ_STATUS after an error during the acknowledge");
    wr(A_IRQ_STATUS, 32'h0000_003F);

    // ---- 6. commit while tuser beats arrive every cycle ----------------------------------
    $display("case 6: commit while a tuser beat arrives on every core cycle");
    for (int i = 0; i < NCFG; i++) begin
      shadow[i] = $urandom() & cfg_mask[i];
      wr(12'h040 + 12'(4 * i), shadow[i]);
    end
    k = takes;
    @(negedge core_clk);
    blkx_sof = 1'b1;
    wr(A_CTRL, 32'h0000_0101);
    wait_commit("commit during tuser beats");
    clk_wait(2);
    @(negedge core_clk);
    blkx_sof = 1'b0;
    @(negedge core_clk);
    check_cfg_equals_shadow("after the commit during tuser beats");
    for (int i = 0; i < NCFG; i++) begin
      if (rec_word(i) !== shadow[i]) fail($sformatf("record word %0d is not the new configuration", i));
    end
    if (takes - k < 100) fail("too few takes during the commit");
    // skipped searches: the replaced frames are counted; clear the cause
    pulse_sad_done();
    wr(A_IRQ_STATUS, 32'h0000_003F);

    // ---- 7. STOP -------------------------------------------------------------------------
    $display("case 7: STOP");
    wr(A_CTRL, 32'h0000_0003);
    pclk_wait(2);
    if (cfg_stop !== 1'b1) fail("cfg_stop not set by CTRL.STOP");
    if (frm_take !== 1'b0) fail("frm_take set while stopped");
    rd_check(A_CTRL, 32'h0000_0003, "CTRL while stopped");
    wr(A_CTRL, 32'h0000_0001);
    pclk_wait(2);
    if (cfg_stop !== 1'b0) fail("cfg_stop not cleared");
    if (frm_take !== 1'b1) fail("frm_take not back after STOP");

    // ---- 8. core reset alone -------------------------------------------------------------
    $display("case 8: core reset alone in mid-traffic");
    pulse_sad_done();
    clk_wait(4);
    pclk_wait(4);
    wr(A_IRQ_STATUS, 32'h0000_003F);
    pclk_wait(4);
    rd_check(A_IRQ_STATUS, 32'd0, "IRQ_STATUS before the core reset");
    // 8a: a frame taken and a snapshot in flight; a short reset without events and without
    // a commit: the core asks for the configuration again
    pulse_sof();
    clk_wait(7);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    clk_wait(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    first_cycle_after_core_reset();
    t0 = 0;
    while (cfg_valid !== 1'b1 && t0 < 2000) begin
      @(posedge core_clk);
      t0 = t0 + 1;
    end
    if (cfg_valid !== 1'b1) fail("the core did not receive the configuration after its reset");
    check_cfg_equals_shadow("after the core reset");
    pclk_wait(SNAP_WAIT);
    rd_check(A_IRQ_STATUS, 32'd0, "IRQ_STATUS after the core reset");
    rd_check(A_SKIP, 32'd0, "SKIP_COUNT after the core reset");
    rd_check(A_STATUS, 32'h0000_0015, "STATUS after the core reset");
    k = starts;
    pulse_sof();
    @(posedge core_clk);
    @(negedge core_clk);
    if (starts !== k + 1) fail("no frame start after the core reset");
    if (last_start_tag !== 8'd0) fail("tags do not restart at 0 after the core reset");
    // the first search after the reset releases no quarter-scale copy
    pulse_sad_done();
    pclk_wait(SNAP_WAIT);
    rd_check(A_RELEASE, 32'd0, "RELEASE after the first search after the core reset");
    // 8b: while the core is held in reset the configuration can be written; a commit stays
    // pending until the core leaves its reset, and configuration writes then fail
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int i = 0; i < NCFG; i++) begin
      shadow[i] = $urandom() & cfg_mask[i];
      wr(12'h040 + 12'(4 * i), shadow[i]);
    end
    wr(A_CTRL, 32'h0000_0101);
    pclk_wait(10);
    rd(A_CTRL, r);
    if (r[8] !== 1'b1) fail("COMMIT does not read 1 while the hand-over is pending");
    rd(A_STATUS, r);
    if (r[1] !== 1'b1) fail("STATUS.COMMIT_PENDING not set while the hand-over is pending");
    wr_err(12'h090, ~shadow[20]);
    rd_check(12'h090, shadow[20], "shadow after a write while the hand-over is pending");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    first_cycle_after_core_reset();
    wait_commit("commit during the core reset");
    check_cfg_equals_shadow("after the commit during the core reset");
    pclk_wait(SNAP_WAIT);
    rd_check(A_IRQ_STATUS, 32'd0, "IRQ_STATUS after the second core reset");
    // 8c: a core reset while the shadow holds a write that no commit has handed over: the
    // core's request is answered only by the next commit, never by a half-written set
    wr(12'h040, ~shadow[0] & cfg_mask[0]);
    shadow[0] = ~shadow[0] & cfg_mask[0];
    @(negedge core_clk);
    core_rst_n = 1'b0;
    clk_wait(10);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    first_cycle_after_core_reset();
    clk_wait(2000);
    if (cfg_valid !== 1'b0) fail("the core took a shadow set with an uncommitted write after its reset");
    wr(A_CTRL, 32'h0000_0101);
    wait_commit("commit after the core reset with an uncommitted write");
    if (cfg_valid !== 1'b1) fail("cfg_valid not set by the commit after the core reset");
    check_cfg_equals_shadow("after the commit that followed the uncommitted write");

    // ---- 9. APB reset alone --------------------------------------------------------------
    $display("case 9: APB reset alone in mid-traffic");
    wr(A_IRQ_STATUS, 32'h0000_003F);
    // one frame searched, one more waiting for it
    pulse_sof();
    clk_wait(3);
    pulse_sof();
    // an event in flight when the APB reset comes
    @(negedge core_clk);
    axi_err = 1'b1;
    @(negedge core_clk);
    axi_err = 1'b0;
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    pclk_wait(3);
    // and one while the APB side is in reset, still in flight when the reset ends
    @(negedge core_clk);
    axi_stray = 1'b1;
    @(negedge core_clk);
    axi_stray = 1'b0;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    wait_states = 0;
    apb(1'b0, A_IRQ_STATUS, 32'd0, r, e);
    expect32("IRQ_STATUS in the first access after the APB reset", r, 32'd0);
    if (e) fail("first access after the APB reset: pslverr");
    if (wait_states == 0) fail("no wait state in the first access after the APB reset");
    for (int i = 0; i < NCFG; i++) begin
      rd_check(12'h040 + 12'(4 * i), cfg_dflt[i], $sformatf("default of 0x%03x after the APB reset", 12'h040 + 12'(4 * i)));
    end
    pclk_wait(SNAP_WAIT);
    rd_check(A_IRQ_STATUS, 32'd0, "IRQ_STATUS 10 cycles after the APB reset");
    rd(A_STATUS, r);
    if (r[4] !== 1'b0) fail("SHADOW_VALID set after the APB reset");
    if (r[2] !== 1'b0) fail("CFG_VALID set after the APB reset");
    if (cfg_valid !== 1'b0) fail("the core kept cfg_valid after the APB reset");
    // frames are discarded until a commit; the waiting frame still starts
    k = starts;
    pulse_sad_done();
    @(posedge core_clk);
    @(negedge core_clk);
    if (starts !== k + 1) fail("the frame taken before the APB reset did not start");
    @(negedge core_clk);
    blkx_sof = 1'b1;
    @(negedge core_clk);
    if (frm_take !== 1'b0) fail("frame taken without a configuration after the APB reset");
    @(negedge core_clk);
    blkx_sof = 1'b0;
    for (int i = 0; i < NCFG; i++) begin
      shadow[i] = cfg_dflt[i];
    end
    wr(A_CTRL, 32'h0000_0101);
    wait_commit("commit after the APB reset");
    check_cfg_equals_shadow("after the APB reset and a commit");
    if (cfg_valid !== 1'b1) fail("cfg_valid not restored by the commit");

    // ---- 10. commit as the first access after an APB reset --------------------------------
    $display("case 10: commit in the first access after an APB reset");
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    pclk_wait(3);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb(1'b1, A_CTRL, 32'h0000_0101, r, e);
    if (e) fail("commit in the first access after the APB reset: pslverr");
    wait_commit("commit in the first access after the APB reset");
    if (cfg_valid !== 1'b1) fail("cfg_valid not set when COMMIT reads 0 after the APB reset");
    for (int i = 0; i < 10; i++) begin
      rd(A_CTRL, r);
      if (r[8] !== 1'b0) fail("a second hand-over after the commit that followed the APB reset");
    end
    check_cfg_equals_shadow("after the commit in the first access after the APB reset");

    // ---- end -----------------------------------------------------------------------------
    pclk_wait(4);
    $display("apb_pclk phase %0.3f ns; takes %0d, frame starts %0d, record checks %0d", apb_phase, takes, starts, rec_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("regs_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $error("regs_tb watchdog");
    $finish;
  end

endmodule
