// Revelstoke-EIS top level: the electronic image stabilizer block.
module eis_top #(
  parameter SAD_COLS = 12
) (
  input  wire         core_clk,
  input  wire         apb_pclk,
  input  wire         core_rst_n,
  input  wire         apb_presetn,
  // AXI4 read master (north edge)
  output wire [39:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire [2:0]   m_axi_arsize,
  output wire [1:0]   m_axi_arburst,
  output wire [4:0]   m_axi_arid,
  output wire [3:0]   m_axi_arcache,
  output wire [2:0]   m_axi_arprot,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  input  wire [4:0]   m_axi_rid,
  input  wire [255:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  // ISP quarter-scale luma stream (west edge)
  input  wire [63:0]  s_isp_tdata,
  input  wire         s_isp_tvalid,
  output wire         s_isp_tready,
  input  wire         s_isp_tlast,
  input  wire         s_isp_tuser,
  // encoder stream (east edge)
  output wire [63:0]  m_enc_tdata,
  output wire         m_enc_tvalid,
  input  wire         m_enc_tready,
  output wire         m_enc_tlast,
  output wire         m_enc_tuser,
  // APB3 slave (south edge)
  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  output wire         apb_irq,
  // scan (south edge), chains stitched after placement
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [8:0]   scan_out
);

  // RESETS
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

  // Scan outputs stay low until the chains are stitched into the netlist.
  assign scan_out = 9'd0;

  // COMMITTED CONFIGURATION AND NEXT-FRAME RECORD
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
  // q_w and q_h are carried in the record but read by no unit, because the grid fields bound the
  // extraction and the windows.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] rec_q_w;
  wire [12:0] rec_q_h;
  /* verilator lint_on UNUSEDSIGNAL */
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

  // FRAME SEQUENCING AND STATUS
  wire        blkx_sof;
  wire        frm_take;
  wire        frm_start;
  wire [7:0]  frm_tag;
  wire        sad_frame_done;
  wire        rsmp_frame_start;
  wire        rsmp_frame_done;
  wire        rsmp_skip;
  wire        axi_stray;
  wire        axi_err;
  wire        wf_busy;
  wire        rf_busy;
  wire        rfetch_busy;

  wire        frm_idle;
  wire [6:0]  frm_irq_ev;
  wire        blkx_cut;
  wire        frm_cut_busy;
  wire        frm_abort;
  wire        frm_flush;
  wire        sad_idle;
  wire        wf_idle;
  wire [15:0] frm_skip_warp;
  wire [15:0] frm_skip_search;
  wire [15:0] frm_stray_count;
  wire        rsmp_act_valid;
  wire [7:0]  rsmp_act_tag;
  wire        rsmp_pend_valid;
  wire [7:0]  rsmp_pend_tag;
  wire        rsmp_rel;
  wire [7:0]  rsmp_rel_tag;
  wire [7:0]  frm_rel_src_tag;
  wire [7:0]  frm_rel_ref_tag;
  wire        frm_rel_seen;
  wire [15:0] frm_lat_last;
  wire [15:0] frm_lat_max;

  // ESTIMATOR RESULTS
  wire        est_done;
  wire [7:0]  est_tag;
  wire        est_ident;
  wire [24:0] est_a;
  wire [24:0] est_b;
  wire [36:0] est_c;
  wire [24:0] est_d;
  wire [24:0] est_e;
  wire [36:0] est_f;
  wire [7:0]  est_inliers;
  wire [7:0]  est_valid_cnt;
  wire [39:0] est_rec_src_y_base;
  wire [39:0] est_rec_src_c_base;
  wire [15:0] est_rec_src_y_stride;
  wire [15:0] est_rec_src_c_stride;
  // The source size travels with the estimate; the resampler does not take it.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [12:0] est_rec_src_w;
  wire [12:0] est_rec_src_h;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [5:0]  est_rec_out_tx;
  wire [7:0]  est_rec_out_ty;

  // BLOCK QUEUE, WINDOW FETCH, VECTOR TABLE
  wire         blkx_bq_we;
  wire [7:0]   blkx_bq_addr;
  wire [127:0] blkx_bq_wd;
  wire         blkx_row_ready;
  wire [3:0]   blkx_row_idx;
  wire         sad_row_done;
  wire         sad_bq_re;
  wire [7:0]   sad_bq_addr;
  wire [127:0] bq_rd;

  wire         wf_wr_en;
  wire         wf_wr_set;
  wire [3:0]   wf_wr_bank;
  wire [7:0]   wf_wr_addr0;
  wire [7:0]   wf_wr_addr1;
  wire [7:0]   wf_wr_addr2;
  wire [7:0]   wf_wr_addr3;
  wire [63:0]  wf_wr_data0;
  wire [63:0]  wf_wr_data1;
  wire [63:0]  wf_wr_data2;
  wire [63:0]  wf_wr_data3;
  wire         wf_win_ready;
  wire         wf_win_set;
  wire         sad_win_free;
  wire         sad_win_set;

  // window banks, index 4 x set + bank
  wire [7:0]   win_ce;
  wire [7:0]   win_we;
  wire [63:0]  win_addr;
  wire [511:0] win_wd;
  wire [511:0] win_rd;

  wire         sad_vec_we;
  wire [7:0]   sad_vec_addr;
  wire [31:0]  sad_vec_wd;
  wire         est_busy;
  wire         est_vec_re;
  wire [7:0]   est_vec_addr;
  wire [31:0]  vec_rd;

  // SOURCE FETCH AND SOURCE CACHE
  wire         rf_wr_en;
  wire         rf_wr_set;
  wire [3:0]   rf_wr_bank;
  wire [7:0]   rf_wr_addr0;
  wire [7:0]   rf_wr_addr1;
  wire [7:0]   rf_wr_addr2;
  wire [7:0]   rf_wr_addr3;
  wire [63:0]  rf_wr_data0;
  wire [63:0]  rf_wr_data1;
  wire [63:0]  rf_wr_data2;
  wire [63:0]  rf_wr_data3;
  wire         rsmp_box_valid;
  wire         rsmp_box_set;
  wire [12:0]  box_y_x0;
  wire [12:0]  box_y_y0;
  wire [2:0]   box_y_beats;
  wire [6:0]   box_y_rows;
  wire [12:0]  box_c_x0;
  wire [12:0]  box_c_y0;
  wire [2:0]   box_c_beats;
  wire [6:0]   box_c_rows;
  wire [7:0]   box_c_base;
  wire         rf_box_done;
  wire         rf_box_set;
  wire [39:0]  rsmp_src_y_base;
  wire [39:0]  rsmp_src_c_base;
  wire [15:0]  rsmp_src_y_stride;
  wire [15:0]  rsmp_src_c_stride;

  // source cache banks, index 4 x set + bank
  wire [7:0]   src_ce;
  wire [7:0]   src_we;
  wire [63:0]  src_addr;
  wire [511:0] src_wd;
  wire [511:0] src_rd;

  // FETCH UNITS TO THE AXI MASTER
  wire         wf_req_valid;
  wire         wf_req_ready;
  wire [39:0]  wf_req_addr;
  wire [7:0]   wf_req_len;
  wire [15:0]  wf_req_tag;
  wire         wf_rsp_valid;
  wire         wf_rsp_ready;
  wire [255:0] wf_rsp_data;
  wire [15:0]  wf_rsp_tag;
  wire [7:0]   wf_rsp_beat;
  wire         wf_rsp_last;
  wire         wf_rsp_err;
  wire         rf_req_valid;
  wire         rf_req_ready;
  wire [39:0]  rf_req_addr;
  wire [7:0]   rf_req_len;
  wire [15:0]  rf_req_tag;
  wire         rf_rsp_valid;
  wire         rf_rsp_ready;
  wire [255:0] rf_rsp_data;
  wire [15:0]  rf_rsp_tag;
  wire [7:0]   rf_rsp_beat;
  // The source fetch counts beats itself and takes no error flag; an error response still
  // raises axi_err.
  /* verilator lint_off UNUSEDSIGNAL */
  wire         rf_rsp_last;
  wire         rf_rsp_err;
  /* verilator lint_on UNUSEDSIGNAL */

  // Handshake outputs before the port gates.
  wire         blkx_tready;
  wire         axi_arvalid;
  wire         axi_rready;
  wire         rsmp_tvalid;

  // ---------------------------------------------------------------------------------------
  // Port gates: no handshake completes at an edge at which the logic behind it is in reset.
  // ---------------------------------------------------------------------------------------
  assign s_isp_tready = blkx_tready & ~rst;
  assign m_axi_arvalid = axi_arvalid & ~rst;
  assign m_axi_rready = axi_rready & ~rst;
  assign m_enc_tvalid = rsmp_tvalid & ~rst;

  // ---------------------------------------------------------------------------------------
  // APB registers and clock-domain crossings
  // ---------------------------------------------------------------------------------------
  eis_regs u_regs (
    .pclk                 (apb_pclk),
    .prst                 (prst),
    .paddr                (apb_paddr),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pready               (apb_pready),
    .pslverr              (apb_pslverr),
    .irq                  (apb_irq),
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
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

  // FRAME SEQUENCER
  eis_frame u_frame (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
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
    .blkx_cut             (blkx_cut),
    .sad_idle             (sad_idle),
    .wf_idle              (wf_idle),
    .frm_abort            (frm_abort),
    .frm_flush            (frm_flush),
    .frm_cut_busy         (frm_cut_busy),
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

  // BLOCK EXTRACTOR
  eis_blkx u_blkx (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .s_isp_tdata    (s_isp_tdata),
    .s_isp_tvalid   (s_isp_tvalid),
    .s_isp_tready   (blkx_tready),
    .s_isp_tlast    (s_isp_tlast),
    .s_isp_tuser    (s_isp_tuser),
    .blkx_sof       (blkx_sof),
    .frm_take       (frm_take),
    .blkx_cut       (blkx_cut),
    .frm_cut_busy   (frm_cut_busy),
    .cfg_grid_x0    (cfg_grid_x0),
    .cfg_grid_y0    (cfg_grid_y0),
    .cfg_grid_px    (cfg_grid_px),
    .cfg_grid_py    (cfg_grid_py),
    .cfg_grid_cols  (cfg_grid_cols),
    .cfg_grid_rows  (cfg_grid_rows),
    .blkx_bq_we     (blkx_bq_we),
    .blkx_bq_addr   (blkx_bq_addr),
    .blkx_bq_wd     (blkx_bq_wd),
    .blkx_row_ready (blkx_row_ready),
    .blkx_row_idx   (blkx_row_idx),
    .sad_row_done   (sad_row_done)
  );

  // WINDOW FETCH
  eis_wfetch u_wfetch (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frm_start      (frm_start),
    .rec_ref_base   (rec_ref_base),
    .rec_ref_stride (rec_ref_stride),
    .rec_grid_x0    (rec_grid_x0),
    .rec_grid_y0    (rec_grid_y0),
    .rec_grid_px    (rec_grid_px),
    .rec_grid_py    (rec_grid_py),
    .rec_grid_cols  (rec_grid_cols),
    .rec_grid_rows  (rec_grid_rows),
    .frm_abort      (frm_abort),
    .frm_flush      (frm_flush),
    .wf_idle        (wf_idle),
    .wf_req_valid   (wf_req_valid),
    .wf_req_ready   (wf_req_ready),
    .wf_req_addr    (wf_req_addr),
    .wf_req_len     (wf_req_len),
    .wf_req_tag     (wf_req_tag),
    .wf_rsp_valid   (wf_rsp_valid),
    .wf_rsp_ready   (wf_rsp_ready),
    .wf_rsp_data    (wf_rsp_data),
    .wf_rsp_tag     (wf_rsp_tag),
    .wf_rsp_beat    (wf_rsp_beat),
    .wf_rsp_last    (wf_rsp_last),
    .wf_rsp_err     (wf_rsp_err),
    .wf_wr_en       (wf_wr_en),
    .wf_wr_set      (wf_wr_set),
    .wf_wr_bank     (wf_wr_bank),
    .wf_wr_addr0    (wf_wr_addr0),
    .wf_wr_addr1    (wf_wr_addr1),
    .wf_wr_addr2    (wf_wr_addr2),
    .wf_wr_addr3    (wf_wr_addr3),
    .wf_wr_data0    (wf_wr_data0),
    .wf_wr_data1    (wf_wr_data1),
    .wf_wr_data2    (wf_wr_data2),
    .wf_wr_data3    (wf_wr_data3),
    .wf_win_ready   (wf_win_ready),
    .wf_win_set     (wf_win_set),
    .sad_win_free   (sad_win_free),
    .sad_win_set    (sad_win_set)
  );

  // SAD ARRAY
  eis_sad #(
    .SAD_COLS (SAD_COLS)
  ) u_sad (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .frm_start            (frm_start),
    .rec_grid_cols        (rec_grid_cols),
    .rec_grid_rows        (rec_grid_rows),
    .rec_est_contrast_min (rec_est_contrast_min),
    .frm_abort            (frm_abort),
    .frm_flush            (frm_flush),
    .sad_idle             (sad_idle),
    .blkx_row_ready       (blkx_row_ready),
    .blkx_row_idx         (blkx_row_idx),
    .sad_row_done         (sad_row_done),
    .sad_bq_re            (sad_bq_re),
    .sad_bq_addr          (sad_bq_addr),
    .bq_rd                (bq_rd),
    .wf_wr_en             (wf_wr_en),
    .wf_wr_set            (wf_wr_set),
    .wf_wr_bank           (wf_wr_bank),
    .wf_wr_addr0          (wf_wr_addr0),
    .wf_wr_addr1          (wf_wr_addr1),
    .wf_wr_addr2          (wf_wr_addr2),
    .wf_wr_addr3          (wf_wr_addr3),
    .wf_wr_data0          (wf_wr_data0),
    .wf_wr_data1          (wf_wr_data1),
    .wf_wr_data2          (wf_wr_data2),
    .wf_wr_data3          (wf_wr_data3),
    .wf_win_ready         (wf_win_ready),
    .wf_win_set           (wf_win_set),
    .sad_win_free         (sad_win_free),
    .sad_win_set          (sad_win_set),
    .win_a0_ce            (win_ce[0]),
    .win_a0_we            (win_we[0]),
    .win_a0_addr          (win_addr[7:0]),
    .win_a0_wd            (win_wd[63:0]),
    .win_a0_rd            (win_rd[63:0]),
    .win_a1_ce            (win_ce[1]),
    .win_a1_we            (win_we[1]),
    .win_a1_addr          (win_addr[15:8]),
    .win_a1_wd            (win_wd[127:64]),
    .win_a1_rd            (win_rd[127:64]),
    .win_a2_ce            (win_ce[2]),
    .win_a2_we            (win_we[2]),
    .win_a2_addr          (win_addr[23:16]),
    .win_a2_wd            (win_wd[191:128]),
    .win_a2_rd            (win_rd[191:128]),
    .win_a3_ce            (win_ce[3]),
    .win_a3_we            (win_we[3]),
    .win_a3_addr          (win_addr[31:24]),
    .win_a3_wd            (win_wd[255:192]),
    .win_a3_rd            (win_rd[255:192]),
    .win_b0_ce            (win_ce[4]),
    .win_b0_we            (win_we[4]),
    .win_b0_addr          (win_addr[39:32]),
    .win_b0_wd            (win_wd[319:256]),
    .win_b0_rd            (win_rd[319:256]),
    .win_b1_ce            (win_ce[5]),
    .win_b1_we            (win_we[5]),
    .win_b1_addr          (win_addr[47:40]),
    .win_b1_wd            (win_wd[383:320]),
    .win_b1_rd            (win_rd[383:320]),
    .win_b2_ce            (win_ce[6]),
    .win_b2_we            (win_we[6]),
    .win_b2_addr          (win_addr[55:48]),
    .win_b2_wd            (win_wd[447:384]),
    .win_b2_rd            (win_rd[447:384]),
    .win_b3_ce            (win_ce[7]),
    .win_b3_we            (win_we[7]),
    .win_b3_addr          (win_addr[63:56]),
    .win_b3_wd            (win_wd[511:448]),
    .win_b3_rd            (win_rd[511:448]),
    .sad_vec_we           (sad_vec_we),
    .sad_vec_addr         (sad_vec_addr),
    .sad_vec_wd           (sad_vec_wd),
    .est_busy             (est_busy),
    .sad_frame_done       (sad_frame_done)
  );

  // PATH ESTIMATOR
  eis_est u_est (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .frm_start            (frm_start),
    .frm_tag              (frm_tag),
    .rec_src_y_base       (rec_src_y_base),
    .rec_src_c_base       (rec_src_c_base),
    .rec_src_y_stride     (rec_src_y_stride),
    .rec_src_c_stride     (rec_src_c_stride),
    .rec_src_w            (rec_src_w),
    .rec_src_h            (rec_src_h),
    .rec_grid_cols        (rec_grid_cols),
    .rec_grid_rows        (rec_grid_rows),
    .rec_grid_px          (rec_grid_px),
    .rec_grid_py          (rec_grid_py),
    .rec_out_tx           (rec_out_tx),
    .rec_out_ty           (rec_out_ty),
    .rec_est_sad_max      (rec_est_sad_max),
    .rec_est_resid_max    (rec_est_resid_max),
    .rec_est_min_inliers  (rec_est_min_inliers),
    .rec_kf_q_t           (rec_kf_q_t),
    .rec_kf_r_t           (rec_kf_r_t),
    .rec_kf_q_l           (rec_kf_q_l),
    .rec_kf_r_l           (rec_kf_r_l),
    .rec_clamp_lin        (rec_clamp_lin),
    .sad_vec_we           (sad_vec_we),
    .sad_vec_addr         (sad_vec_addr),
    .sad_vec_wd           (sad_vec_wd),
    .sad_frame_done       (sad_frame_done),
    .frm_flush            (frm_flush),
    .est_busy             (est_busy),
    .est_vec_re           (est_vec_re),
    .est_vec_addr         (est_vec_addr),
    .vec_rd               (vec_rd),
    .est_done             (est_done),
    .est_tag              (est_tag),
    .est_ident            (est_ident),
    .est_a                (est_a),
    .est_b                (est_b),
    .est_c                (est_c),
    .est_d                (est_d),
    .est_e                (est_e),
    .est_f                (est_f),
    .est_inliers          (est_inliers),
    .est_valid_cnt        (est_valid_cnt),
    .est_rec_src_y_base   (est_rec_src_y_base),
    .est_rec_src_c_base   (est_rec_src_c_base),
    .est_rec_src_y_stride (est_rec_src_y_stride),
    .est_rec_src_c_stride (est_rec_src_c_stride),
    .est_rec_src_w        (est_rec_src_w),
    .est_rec_src_h        (est_rec_src_h),
    .est_rec_out_tx       (est_rec_out_tx),
    .est_rec_out_ty       (est_rec_out_ty)
  );

  // RESAMPLER
  eis_rsmp u_rsmp (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .est_done             (est_done),
    .est_tag              (est_tag),
    .est_a                (est_a),
    .est_b                (est_b),
    .est_c                (est_c),
    .est_d                (est_d),
    .est_e                (est_e),
    .est_f                (est_f),
    .est_rec_src_y_base   (est_rec_src_y_base),
    .est_rec_src_c_base   (est_rec_src_c_base),
    .est_rec_src_y_stride (est_rec_src_y_stride),
    .est_rec_src_c_stride (est_rec_src_c_stride),
    .est_rec_out_tx       (est_rec_out_tx),
    .est_rec_out_ty       (est_rec_out_ty),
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
    .src_ce               (src_ce),
    .src_we               (src_we),
    .src_addr             (src_addr),
    .src_wd               (src_wd),
    .src_rd               (src_rd),
    .m_enc_tdata          (m_enc_tdata),
    .m_enc_tvalid         (rsmp_tvalid),
    .m_enc_tready         (m_enc_tready),
    .m_enc_tlast          (m_enc_tlast),
    .m_enc_tuser          (m_enc_tuser)
  );

  // SOURCE FETCH
  eis_rfetch u_rfetch (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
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
    .rf_busy           (rfetch_busy),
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

  // AXI4 READ MASTER
  eis_axi u_axi (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wf_req_valid  (wf_req_valid),
    .wf_req_ready  (wf_req_ready),
    .wf_req_addr   (wf_req_addr),
    .wf_req_len    (wf_req_len),
    .wf_req_tag    (wf_req_tag),
    .wf_rsp_valid  (wf_rsp_valid),
    .wf_rsp_ready  (wf_rsp_ready),
    .wf_rsp_data   (wf_rsp_data),
    .wf_rsp_tag    (wf_rsp_tag),
    .wf_rsp_beat   (wf_rsp_beat),
    .wf_rsp_last   (wf_rsp_last),
    .wf_rsp_err    (wf_rsp_err),
    .wf_busy       (wf_busy),
    .rf_req_valid  (rf_req_valid),
    .rf_req_ready  (rf_req_ready),
    .rf_req_addr   (rf_req_addr),
    .rf_req_len    (rf_req_len),
    .rf_req_tag    (rf_req_tag),
    .rf_rsp_valid  (rf_rsp_valid),
    .rf_rsp_ready  (rf_rsp_ready),
    .rf_rsp_data   (rf_rsp_data),
    .rf_rsp_tag    (rf_rsp_tag),
    .rf_rsp_beat   (rf_rsp_beat),
    .rf_rsp_last   (rf_rsp_last),
    .rf_rsp_err    (rf_rsp_err),
    .rf_busy       (rf_busy),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (axi_rready),
    .axi_stray     (axi_stray),
    .axi_err       (axi_err)
  );

  // BLOCK QUEUE
  // u_blkx writes between sad_row_done and the next blkx_row_ready, and u_sad reads otherwise.
  wire       bq_ce;
  wire [7:0] bq_addr;
  wire       gclk_blkq;

  assign bq_ce = blkx_bq_we | sad_bq_re;
  assign bq_addr = blkx_bq_we ? blkx_bq_addr : sad_bq_addr;

  // assertion
  always @(posedge core_clk) assert (!(!rst && blkx_bq_we && sad_bq_re)) else $error("eis_top: block queue written and read in one cycle");

  eis_clk_gate u_cg_blkq (
    .clk     (core_clk),
    .en      (bq_ce),
    .test_en (scan_en),
    .gclk    (gclk_blkq)
  );

  eis_sram_256x128 u_blkq (
    .clk  (gclk_blkq),
    .ce   (bq_ce),
    .we   (blkx_bq_we),
    .addr (bq_addr),
    .wd   (blkx_bq_wd),
    .rd   (bq_rd)
  );

  // VECTOR TABLE
  // u_sad writes while est_busy is low, and u_est reads while it is high.
  wire       vec_ce;
  wire       vec_we;
  wire [7:0] vec_addr;
  wire       gclk_vec;

  assign vec_ce = est_busy ? est_vec_re : sad_vec_we;
  assign vec_we = sad_vec_we & ~est_busy;
  assign vec_addr = est_busy ? est_vec_addr : sad_vec_addr;

  eis_clk_gate u_cg_vec (
    .clk     (core_clk),
    .en      (vec_ce),
    .test_en (scan_en),
    .gclk    (gclk_vec)
  );

  eis_sram_256x32 u_vec (
    .clk  (gclk_vec),
    .ce   (vec_ce),
    .we   (vec_we),
    .addr (vec_addr),
    .wd   (sad_vec_wd),
    .rd   (vec_rd)
  );

  // WINDOW SETS A AND B
  // A set's clock runs only in cycles in which one of its banks is accessed.
  wire gclk_win_a;
  wire gclk_win_b;
  wire win_a_ce;
  wire win_b_ce;

  assign win_a_ce = |win_ce[3:0];
  assign win_b_ce = |win_ce[7:4];

  eis_clk_gate u_cg_win_a (
    .clk     (core_clk),
    .en      (win_a_ce),
    .test_en (scan_en),
    .gclk    (gclk_win_a)
  );

  eis_clk_gate u_cg_win_b (
    .clk     (core_clk),
    .en      (win_b_ce),
    .test_en (scan_en),
    .gclk    (gclk_win_b)
  );

  eis_sram_256x64 u_win_a0 (
    .clk  (gclk_win_a),
    .ce   (win_ce[0]),
    .we   (win_we[0]),
    .addr (win_addr[7:0]),
    .wd   (win_wd[63:0]),
    .rd   (win_rd[63:0])
  );

  eis_sram_256x64 u_win_a1 (
    .clk  (gclk_win_a),
    .ce   (win_ce[1]),
    .we   (win_we[1]),
    .addr (win_addr[15:8]),
    .wd   (win_wd[127:64]),
    .rd   (win_rd[127:64])
  );

  eis_sram_256x64 u_win_a2 (
    .clk  (gclk_win_a),
    .ce   (win_ce[2]),
    .we   (win_we[2]),
    .addr (win_addr[23:16]),
    .wd   (win_wd[191:128]),
    .rd   (win_rd[191:128])
  );

  eis_sram_256x64 u_win_a3 (
    .clk  (gclk_win_a),
    .ce   (win_ce[3]),
    .we   (win_we[3]),
    .addr (win_addr[31:24]),
    .wd   (win_wd[255:192]),
    .rd   (win_rd[255:192])
  );

  eis_sram_256x64 u_win_b0 (
    .clk  (gclk_win_b),
    .ce   (win_ce[4]),
    .we   (win_we[4]),
    .addr (win_addr[39:32]),
    .wd   (win_wd[319:256]),
    .rd   (win_rd[319:256])
  );

  eis_sram_256x64 u_win_b1 (
    .clk  (gclk_win_b),
    .ce   (win_ce[5]),
    .we   (win_we[5]),
    .addr (win_addr[47:40]),
    .wd   (win_wd[383:320]),
    .rd   (win_rd[383:320])
  );

  eis_sram_256x64 u_win_b2 (
    .clk  (gclk_win_b),
    .ce   (win_ce[6]),
    .we   (win_we[6]),
    .addr (win_addr[55:48]),
    .wd   (win_wd[447:384]),
    .rd   (win_rd[447:384])
  );

  eis_sram_256x64 u_win_b3 (
    .clk  (gclk_win_b),
    .ce   (win_ce[7]),
    .we   (win_we[7]),
    .addr (win_addr[63:56]),
    .wd   (win_wd[511:448]),
    .rd   (win_rd[511:448])
  );

  // SOURCE CACHE SETS A AND B
  // Gated like the window sets.
  wire gclk_src_a;
  wire gclk_src_b;
  wire src_a_ce;
  wire src_b_ce;

  assign src_a_ce = |src_ce[3:0];
  assign src_b_ce = |src_ce[7:4];

  eis_clk_gate u_cg_src_a (
    .clk     (core_clk),
    .en      (src_a_ce),
    .test_en (scan_en),
    .gclk    (gclk_src_a)
  );

  eis_clk_gate u_cg_src_b (
    .clk     (core_clk),
    .en      (src_b_ce),
    .test_en (scan_en),
    .gclk    (gclk_src_b)
  );

  eis_sram_256x64 u_src_a0 (
    .clk  (gclk_src_a),
    .ce   (src_ce[0]),
    .we   (src_we[0]),
    .addr (src_addr[7:0]),
    .wd   (src_wd[63:0]),
    .rd   (src_rd[63:0])
  );

  eis_sram_256x64 u_src_a1 (
    .clk  (gclk_src_a),
    .ce   (src_ce[1]),
    .we   (src_we[1]),
    .addr (src_addr[15:8]),
    .wd   (src_wd[127:64]),
    .rd   (src_rd[127:64])
  );

  eis_sram_256x64 u_src_a2 (
    .clk  (gclk_src_a),
    .ce   (src_ce[2]),
    .we   (src_we[2]),
    .addr (src_addr[23:16]),
    .wd   (src_wd[191:128]),
    .rd   (src_rd[191:128])
  );

  eis_sram_256x64 u_src_a3 (
    .clk  (gclk_src_a),
    .ce   (src_ce[3]),
    .we   (src_we[3]),
    .addr (src_addr[31:24]),
    .wd   (src_wd[255:192]),
    .rd   (src_rd[255:192])
  );

  eis_sram_256x64 u_src_b0 (
    .clk  (gclk_src_b),
    .ce   (src_ce[4]),
    .we   (src_we[4]),
    .addr (src_addr[39:32]),
    .wd   (src_wd[319:256]),
    .rd   (src_rd[319:256])
  );

  eis_sram_256x64 u_src_b1 (
    .clk  (gclk_src_b),
    .ce   (src_ce[5]),
    .we   (src_we[5]),
    .addr (src_addr[47:40]),
    .wd   (src_wd[383:320]),
    .rd   (src_rd[383:320])
  );

  eis_sram_256x64 u_src_b2 (
    .clk  (gclk_src_b),
    .ce   (src_ce[6]),
    .we   (src_we[6]),
    .addr (src_addr[55:48]),
    .wd   (src_wd[447:384]),
    .rd   (src_rd[447:384])
  );

  eis_sram_256x64 u_src_b3 (
    .clk  (gclk_src_b),
    .ce   (src_ce[7]),
    .we   (src_we[7]),
    .addr (src_addr[63:56]),
    .wd   (src_wd[511:448]),
    .rd   (src_rd[511:448])
  );

endmodule
