// Resampler: warps the source frame into the output tiles of the encoder stream.
module eis_rsmp (
  input  wire         clk,
  input  wire         rst,
  // scan shift, low when unconnected
  input  wire         scan_en = 1'b0,
  // estimator: pending slot
  input  wire         est_done,
  input  wire [7:0]   est_tag,
  input  wire [24:0]  est_a,
  input  wire [24:0]  est_b,
  input  wire [36:0]  est_c,
  input  wire [24:0]  est_d,
  input  wire [24:0]  est_e,
  input  wire [36:0]  est_f,
  input  wire [39:0]  est_rec_src_y_base,
  input  wire [39:0]  est_rec_src_c_base,
  input  wire [15:0]  est_rec_src_y_stride,
  input  wire [15:0]  est_rec_src_c_stride,
  input  wire [5:0]   est_rec_out_tx,
  input  wire [7:0]   est_rec_out_ty,
  // frame sequencing
  output wire         rsmp_frame_start,
  output wire         rsmp_frame_done,
  output wire         rsmp_skip,
  output wire         rsmp_act_valid,
  output wire [7:0]   rsmp_act_tag,
  output wire         rsmp_pend_valid,
  output wire [7:0]   rsmp_pend_tag,
  output wire         rsmp_rel,
  output wire [7:0]   rsmp_rel_tag,
  // frame record for the source fetch
  output wire [39:0]  rsmp_src_y_base,
  output wire [39:0]  rsmp_src_c_base,
  output wire [15:0]  rsmp_src_y_stride,
  output wire [15:0]  rsmp_src_c_stride,
  // tile boxes to the source fetch
  output wire         rsmp_box_valid,
  output wire         rsmp_box_set,
  output wire [12:0]  box_y_x0,
  output wire [12:0]  box_y_y0,
  output wire [2:0]   box_y_beats,
  output wire [6:0]   box_y_rows,
  output wire [12:0]  box_c_x0,
  output wire [12:0]  box_c_y0,
  output wire [2:0]   box_c_beats,
  output wire [6:0]   box_c_rows,
  output wire [7:0]   box_c_base,
  input  wire         rf_box_done,
  input  wire         rf_box_set,
  // cache writes from the source fetch
  input  wire         rf_wr_en,
  input  wire         rf_wr_set,
  input  wire [3:0]   rf_wr_bank,
  input  wire [7:0]   rf_wr_addr0,
  input  wire [7:0]   rf_wr_addr1,
  input  wire [7:0]   rf_wr_addr2,
  input  wire [7:0]   rf_wr_addr3,
  input  wire [63:0]  rf_wr_data0,
  input  wire [63:0]  rf_wr_data1,
  input  wire [63:0]  rf_wr_data2,
  input  wire [63:0]  rf_wr_data3,
  // cache banks u_src_a0..3 (index 0..3), u_src_b0..3 (index 4..7)
  output wire [7:0]   src_ce,
  output wire [7:0]   src_we,
  output wire [63:0]  src_addr,
  output wire [511:0] src_wd,
  input  wire [511:0] src_rd,
  // encoder stream
  output wire [63:0]  m_enc_tdata,
  output wire         m_enc_tvalid,
  input  wire         m_enc_tready,
  output wire         m_enc_tlast,
  output wire         m_enc_tuser
);

  wire [36:0] pend_c;
  wire [36:0] pend_f;
  wire [24:0] act_a;
  wire [24:0] act_b;
  wire [24:0] act_d;
  wire [24:0] act_e;
  wire [5:0]  act_tx;
  wire [7:0]  act_ty;
  wire [1:0]  set_busy;
  wire        tile_ready;
  wire        tile_take;
  wire        chroma_free;
  wire        tile_first;
  wire        tile_last;
  wire [31:0] ld_val;
  wire        ld_lx;
  wire        ld_ly;
  wire        ld_cx;
  wire        ld_cy;
  wire        beat_pop;
  wire        s_v;
  wire [9:0]  s_rx;
  wire [9:0]  s_ry;
  wire [5:0]  s_wx;
  wire [5:0]  s_wy;
  wire        s_plane;
  wire        s_cr;
  wire        s_set;
  wire        s_tile_end;
  wire        s_frame_first;
  wire        s_frame_last;
  wire        c_v;
  wire        c_set;
  wire [7:0]  c_addr0;
  wire [7:0]  c_addr1;
  wire [7:0]  c_addr2;
  wire [7:0]  c_addr3;
  wire [2:0]  c_byte0;
  wire [2:0]  c_byte1;
  wire        c_rx0;
  wire        c_ry0;
  wire [5:0]  c_wx;
  wire [5:0]  c_wy;
  wire        c_tile_end;
  wire        c_frame_first;
  wire        c_frame_last;
  wire        rd_done;
  wire        rd_done_set;
  wire        o_v;
  wire [7:0]  o_byte;
  wire        o_tile_end;
  wire        o_frame_first;
  wire        o_frame_last;

  eis_rsmp_slot u_slot (
    .clk                  (clk),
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
    .frame_done           (rsmp_frame_done),
    .take                 (rsmp_frame_start),
    .skip                 (rsmp_skip),
    .act_valid            (rsmp_act_valid),
    .act_tag              (rsmp_act_tag),
    .pend_valid           (rsmp_pend_valid),
    .pend_tag             (rsmp_pend_tag),
    .rel                  (rsmp_rel),
    .rel_tag              (rsmp_rel_tag),
    .pend_c               (pend_c),
    .pend_f               (pend_f),
    .pend_y_base          (rsmp_src_y_base),
    .pend_c_base          (rsmp_src_c_base),
    .pend_y_stride        (rsmp_src_y_stride),
    .pend_c_stride        (rsmp_src_c_stride),
    .act_a                (act_a),
    .act_b                (act_b),
    .act_d                (act_d),
    .act_e                (act_e),
    .act_tx               (act_tx),
    .act_ty               (act_ty)
  );

  eis_rsmp_box u_box (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .take        (rsmp_frame_start),
    .pend_c      (pend_c),
    .pend_f      (pend_f),
    .act_a       (act_a),
    .act_b       (act_b),
    .act_d       (act_d),
    .act_e       (act_e),
    .act_tx      (act_tx),
    .act_ty      (act_ty),
    .set_busy    (set_busy),
    .chroma_free (chroma_free),
    .box_valid   (rsmp_box_valid),
    .box_set     (rsmp_box_set),
    .box_y_x0    (box_y_x0),
    .box_y_y0    (box_y_y0),
    .box_y_beats (box_y_beats),
    .box_y_rows  (box_y_rows),
    .box_c_x0    (box_c_x0),
    .box_c_y0    (box_c_y0),
    .box_c_beats (box_c_beats),
    .box_c_rows  (box_c_rows),
    .box_c_base  (box_c_base),
    .tile_ready  (tile_ready),
    .tile_take   (tile_take),
    .tile_first  (tile_first),
    .tile_last   (tile_last),
    .ld_val      (ld_val),
    .ld_lx       (ld_lx),
    .ld_ly       (ld_ly),
    .ld_cx       (ld_cx),
    .ld_cy       (ld_cy)
  );

  eis_rsmp_step u_step (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .act_a         (act_a),
    .act_b         (act_b),
    .act_d         (act_d),
    .act_e         (act_e),
    .tile_ready    (tile_ready),
    .tile_set      (rsmp_box_set),
    .tile_first    (tile_first),
    .tile_last     (tile_last),
    .ld_val        (ld_val),
    .ld_lx         (ld_lx),
    .ld_ly         (ld_ly),
    .ld_cx         (ld_cx),
    .ld_cy         (ld_cy),
    .tile_take     (tile_take),
    .chroma_free   (chroma_free),
    .box_valid     (rsmp_box_valid),
    .rf_box_done   (rf_box_done),
    .rf_box_set    (rf_box_set),
    .rd_done       (rd_done),
    .rd_done_set   (rd_done_set),
    .set_busy      (set_busy),
    .beat_pop      (beat_pop),
    .s_v           (s_v),
    .s_rx          (s_rx),
    .s_ry          (s_ry),
    .s_wx          (s_wx),
    .s_wy          (s_wy),
    .s_plane       (s_plane),
    .s_cr          (s_cr),
    .s_set         (s_set),
    .s_tile_end    (s_tile_end),
    .s_frame_first (s_frame_first),
    .s_frame_last  (s_frame_last)
  );

  eis_rsmp_addr u_addr (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .box_valid     (rsmp_box_valid),
    .box_set       (rsmp_box_set),
    .box_y_beats   (box_y_beats),
    .box_y_rows    (box_y_rows),
    .box_c_beats   (box_c_beats),
    .box_c_rows    (box_c_rows),
    .box_c_base    (box_c_base),
    .s_v           (s_v),
    .s_rx          (s_rx),
    .s_ry          (s_ry),
    .s_wx          (s_wx),
    .s_wy          (s_wy),
    .s_plane       (s_plane),
    .s_cr          (s_cr),
    .s_set         (s_set),
    .s_tile_end    (s_tile_end),
    .s_frame_first (s_frame_first),
    .s_frame_last  (s_frame_last),
    .c_v           (c_v),
    .c_set         (c_set),
    .c_addr0       (c_addr0),
    .c_addr1       (c_addr1),
    .c_addr2       (c_addr2),
    .c_addr3       (c_addr3),
    .c_byte0       (c_byte0),
    .c_byte1       (c_byte1),
    .c_rx0         (c_rx0),
    .c_ry0         (c_ry0),
    .c_wx          (c_wx),
    .c_wy          (c_wy),
    .c_tile_end    (c_tile_end),
    .c_frame_first (c_frame_first),
    .c_frame_last  (c_frame_last),
    .rd_done       (rd_done),
    .rd_done_set   (rd_done_set)
  );

  eis_rsmp_bank u_bank (
    .clk         (clk),
    .rst         (rst),
    .c_v         (c_v),
    .c_set       (c_set),
    .c_addr0     (c_addr0),
    .c_addr1     (c_addr1),
    .c_addr2     (c_addr2),
    .c_addr3     (c_addr3),
    .rf_wr_en    (rf_wr_en),
    .rf_wr_set   (rf_wr_set),
    .rf_wr_bank  (rf_wr_bank),
    .rf_wr_addr0 (rf_wr_addr0),
    .rf_wr_addr1 (rf_wr_addr1),
    .rf_wr_addr2 (rf_wr_addr2),
    .rf_wr_addr3 (rf_wr_addr3),
    .rf_wr_data0 (rf_wr_data0),
    .rf_wr_data1 (rf_wr_data1),
    .rf_wr_data2 (rf_wr_data2),
    .rf_wr_data3 (rf_wr_data3),
    .src_ce      (src_ce),
    .src_we      (src_we),
    .src_addr    (src_addr),
    .src_wd      (src_wd)
  );

  eis_rsmp_interp u_interp (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .c_v           (c_v),
    .c_set         (c_set),
    .c_byte0       (c_byte0),
    .c_byte1       (c_byte1),
    .c_rx0         (c_rx0),
    .c_ry0         (c_ry0),
    .c_wx          (c_wx),
    .c_wy          (c_wy),
    .c_tile_end    (c_tile_end),
    .c_frame_first (c_frame_first),
    .c_frame_last  (c_frame_last),
    .rd_a          (src_rd[255:0]),
    .rd_b          (src_rd[511:256]),
    .o_v           (o_v),
    .o_byte        (o_byte),
    .o_tile_end    (o_tile_end),
    .o_frame_first (o_frame_first),
    .o_frame_last  (o_frame_last)
  );

  eis_rsmp_out u_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .o_v           (o_v),
    .o_byte        (o_byte),
    .o_tile_end    (o_tile_end),
    .o_frame_first (o_frame_first),
    .o_frame_last  (o_frame_last),
    .m_enc_tdata   (m_enc_tdata),
    .m_enc_tvalid  (m_enc_tvalid),
    .m_enc_tready  (m_enc_tready),
    .m_enc_tlast   (m_enc_tlast),
    .m_enc_tuser   (m_enc_tuser),
    .beat_pop      (beat_pop),
    .frame_done    (rsmp_frame_done)
  );

endmodule
