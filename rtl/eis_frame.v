// Frame sequencer: frame acceptance, settings records, frame starts and tags, event counts.
module eis_frame (
  input  wire        clk,
  input  wire        rst,
  // scan shift, low when unconnected
  input  wire        scan_en = 1'b0,
  // committed configuration
  input  wire        cfg_valid,
  input  wire        cfg_enable,
  input  wire        cfg_stop,
  input  wire [39:0] cfg_src_y_base,
  input  wire [39:0] cfg_src_c_base,
  input  wire [15:0] cfg_src_y_stride,
  input  wire [15:0] cfg_src_c_stride,
  input  wire [12:0] cfg_src_w,
  input  wire [12:0] cfg_src_h,
  input  wire [39:0] cfg_ref_base,
  input  wire [15:0] cfg_ref_stride,
  input  wire [12:0] cfg_q_w,
  input  wire [12:0] cfg_q_h,
  input  wire [12:0] cfg_grid_x0,
  input  wire [12:0] cfg_grid_y0,
  input  wire [7:0]  cfg_grid_px,
  input  wire [7:0]  cfg_grid_py,
  input  wire [4:0]  cfg_grid_cols,
  input  wire [3:0]  cfg_grid_rows,
  input  wire [5:0]  cfg_out_tx,
  input  wire [7:0]  cfg_out_ty,
  input  wire [15:0] cfg_est_contrast_min,
  input  wire [15:0] cfg_est_sad_max,
  input  wire [15:0] cfg_est_resid_max,
  input  wire [7:0]  cfg_est_min_inliers,
  input  wire [15:0] cfg_kf_q_t,
  input  wire [15:0] cfg_kf_r_t,
  input  wire [15:0] cfg_kf_q_l,
  input  wire [15:0] cfg_kf_r_l,
  input  wire [15:0] cfg_clamp_lin,
  // frame acceptance and start
  input  wire        blkx_sof,
  output wire        frm_take,
  output wire        frm_start,
  output wire [7:0]  frm_tag,
  // cut frames
  input  wire        blkx_cut,
  input  wire        sad_idle,
  input  wire        wf_idle,
  output wire        frm_abort,
  output wire        frm_flush,
  output wire        frm_cut_busy,
  // next-frame record
  output reg  [39:0] rec_src_y_base,
  output reg  [39:0] rec_src_c_base,
  output reg  [15:0] rec_src_y_stride,
  output reg  [15:0] rec_src_c_stride,
  output reg  [12:0] rec_src_w,
  output reg  [12:0] rec_src_h,
  output reg  [39:0] rec_ref_base,
  output reg  [15:0] rec_ref_stride,
  output reg  [12:0] rec_q_w,
  output reg  [12:0] rec_q_h,
  output reg  [12:0] rec_grid_x0,
  output reg  [12:0] rec_grid_y0,
  output reg  [7:0]  rec_grid_px,
  output reg  [7:0]  rec_grid_py,
  output reg  [4:0]  rec_grid_cols,
  output reg  [3:0]  rec_grid_rows,
  output reg  [5:0]  rec_out_tx,
  output reg  [7:0]  rec_out_ty,
  output reg  [15:0] rec_est_contrast_min,
  output reg  [15:0] rec_est_sad_max,
  output reg  [15:0] rec_est_resid_max,
  output reg  [7:0]  rec_est_min_inliers,
  output reg  [15:0] rec_kf_q_t,
  output reg  [15:0] rec_kf_r_t,
  output reg  [15:0] rec_kf_q_l,
  output reg  [15:0] rec_kf_r_l,
  output reg  [15:0] rec_clamp_lin,
  // unit events
  input  wire        sad_frame_done,
  input  wire        est_done,
  input  wire        rsmp_frame_done,
  input  wire        rsmp_skip,
  input  wire        rsmp_act_valid,
  input  wire        rsmp_pend_valid,
  input  wire        rsmp_rel,
  input  wire [7:0]  rsmp_rel_tag,
  input  wire        axi_stray,
  input  wire        axi_err,
  input  wire        wf_busy,
  input  wire        rf_busy,
  input  wire        rfetch_busy,
  // status
  output reg         frm_idle,
  output reg  [6:0]  frm_irq_ev,
  output reg  [15:0] frm_skip_warp,
  output reg  [15:0] frm_skip_search,
  output reg  [15:0] frm_stray_count,
  output reg  [7:0]  frm_rel_src_tag,
  output reg  [7:0]  frm_rel_ref_tag,
  output reg         frm_rel_seen,
  output reg  [15:0] frm_lat_last,
  output reg  [15:0] frm_lat_max
);

  // ACCEPTANCE, RECORD AND START
  reg        wait_valid;
  reg        search_busy;
  reg [7:0]  tag_next;
  reg [7:0]  tag_search;
  reg        started;
  reg        search_seen;
  reg        lat_run;
  reg [15:0] lat_count;
  reg        lat_new;
  wire       take_now;
  wire       skip_search;
  wire       cut_drop;
  wire       cut_stop;

  assign frm_take = cfg_valid & cfg_enable & ~cfg_stop;
  assign take_now = blkx_sof & frm_take;
  assign frm_start = wait_valid & ~search_busy;
  assign frm_tag = tag_next;
  // A cut frame whose record still waits is dropped with no tag, as a skipped search. A cut frame
  // whose search runs, or starts in this cycle, has its search stopped (cut_stop).
  assign cut_drop = blkx_cut & wait_valid & search_busy;
  assign cut_stop = blkx_cut & ~cut_drop;
  assign skip_search = wait_valid & search_busy & (take_now | blkx_cut);

  // record gated by u_cg_rec, open in the take cycle only
  wire cg_rec_en;
  wire gclk_rec;

  assign cg_rec_en = take_now;

  eis_clk_gate u_cg_rec (
    .clk     (clk),
    .en      (cg_rec_en),
    .test_en (scan_en),
    .gclk    (gclk_rec)
  );

  always @(posedge gclk_rec) begin
    rec_src_y_base <= cfg_src_y_base;
    rec_src_c_base <= cfg_src_c_base;
    rec_src_y_stride <= cfg_src_y_stride;
    rec_src_c_stride <= cfg_src_c_stride;
    rec_src_w <= cfg_src_w;
    rec_src_h <= cfg_src_h;
    rec_ref_base <= cfg_ref_base;
    rec_ref_stride <= cfg_ref_stride;
    rec_q_w <= cfg_q_w;
    rec_q_h <= cfg_q_h;
    rec_grid_x0 <= cfg_grid_x0;
    rec_grid_y0 <= cfg_grid_y0;
    rec_grid_px <= cfg_grid_px;
    rec_grid_py <= cfg_grid_py;
    rec_grid_cols <= cfg_grid_cols;
    rec_grid_rows <= cfg_grid_rows;
    rec_out_tx <= cfg_out_tx;
    rec_out_ty <= cfg_out_ty;
    rec_est_contrast_min <= cfg_est_contrast_min;
    rec_est_sad_max <= cfg_est_sad_max;
    rec_est_resid_max <= cfg_est_resid_max;
    // A frame captured at the beat that cuts the frame before it gets bits 7 to 5 of its minimum
    // inlier count set (224 or more, above the 192 blocks of the largest grid), so its estimate
    // is identity motion. Its reference copy was written only down to the cut and holds an older
    // frame below it.
    rec_est_min_inliers <= cfg_est_min_inliers | {{3{blkx_cut}}, 5'd0};
    rec_kf_q_t <= cfg_kf_q_t;
    rec_kf_r_t <= cfg_kf_r_t;
    rec_kf_q_l <= cfg_kf_q_l;
    rec_kf_r_l <= cfg_kf_r_l;
    rec_clamp_lin <= cfg_clamp_lin;
  end

  always @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
    end else if (take_now) begin
      wait_valid <= 1'b1;
    end else if (frm_start | cut_drop) begin
      wait_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      search_busy <= 1'b0;
    end else if (frm_start) begin
      search_busy <= 1'b1;
    end else if (sad_frame_done | frm_flush) begin
      search_busy <= 1'b0;
    end
  end

  // STOPPED SEARCH
  // frm_abort stops new work one cycle after the cut. Once the window fetch and the SAD array are
  // idle, frm_flush clears their frame state and the sums. idle_q is registered, so it reflects the
  // cycle after frm_abort at the earliest.
  reg        ab_go;
  reg        ab_run;
  reg        cut_q;
  reg        idle_q;

  assign frm_abort = ab_go;
  assign frm_flush = ab_run & idle_q;
  assign frm_cut_busy = cut_q | ab_run;

  always @(posedge clk) begin
    if (rst) begin
      ab_go <= 1'b0;
      ab_run <= 1'b0;
      cut_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      ab_go <= cut_stop;
      cut_q <= blkx_cut;
      idle_q <= sad_idle & wf_idle;
      if (ab_go) begin
        ab_run <= 1'b1;
      end else if (frm_flush) begin
        ab_run <= 1'b0;
      end
    end
  end

  // STATUS CLOCK GATE
  // u_cg_stat opens in reset and in every cycle in which a tag, the latency, a release or a counter
  // may load. A skipped search needs the frame start and cut cycles as well.
  wire cg_stat_en;
  wire gclk_stat;

  assign cg_stat_en = rst | frm_start | sad_frame_done | frm_flush | lat_run | lat_new
                      | rsmp_rel | rsmp_skip | blkx_sof | blkx_cut | axi_stray;

  eis_clk_gate u_cg_stat (
    .clk     (clk),
    .en      (cg_stat_en),
    .test_en (scan_en),
    .gclk    (gclk_stat)
  );

  always @(posedge gclk_stat) begin
    if (rst) begin
      tag_next <= 8'd0;
    end else if (frm_start) begin
      tag_next <= tag_next + 8'd1;
    end
  end

  // tag of the frame being searched
  // search_seen: a frame was started before it, so its quarter-scale copy is the reference.
  always @(posedge gclk_stat) begin
    if (rst) begin
      tag_search <= 8'd0;
      started <= 1'b0;
      search_seen <= 1'b0;
    end else if (frm_start) begin
      tag_search <= tag_next;
      started <= 1'b1;
      search_seen <= started;
    end
  end

  // ESTIMATE LATENCY
  // est_latency = E - S + 1 from the sad_frame_done cycle S to the est_done cycle E, saturating at
  // 0xFFFF. The maximum is updated one cycle later, from registers.
  always @(posedge gclk_stat) begin
    if (rst) begin
      lat_run <= 1'b0;
      lat_count <= 16'd0;
    end else if (sad_frame_done) begin
      lat_run <= 1'b1;
      lat_count <= 16'd2;
    end else if (est_done) begin
      lat_run <= 1'b0;
    end else if (lat_run & (lat_count != 16'hFFFF)) begin
      lat_count <= lat_count + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      lat_new <= 1'b0;
    end else begin
      lat_new <= est_done & lat_run;
    end
  end

  always @(posedge gclk_stat) begin
    if (rst) begin
      frm_lat_last <= 16'd0;
    end else if (est_done & lat_run) begin
      frm_lat_last <= lat_count;
    end
  end

  always @(posedge gclk_stat) begin
    if (rst) begin
      frm_lat_max <= 16'd0;
    end else if (lat_new & (frm_lat_last > frm_lat_max)) begin
      frm_lat_max <= frm_lat_last;
    end
  end

  // RELEASES
  wire ref_release;

  assign ref_release = (sad_frame_done | frm_flush) & search_busy & search_seen;

  always @(posedge gclk_stat) begin
    if (rst) begin
      frm_rel_src_tag <= 8'd0;
      frm_rel_ref_tag <= 8'd0;
      frm_rel_seen <= 1'b0;
    end else begin
      if (rsmp_rel) begin
        frm_rel_src_tag <= rsmp_rel_tag;
      end
      if (ref_release) begin
        frm_rel_ref_tag <= tag_search - 8'd1;
      end
      if (rsmp_rel | ref_release) begin
        frm_rel_seen <= 1'b1;
      end
    end
  end

  // COUNTERS
  // 16 bits, saturating
  always @(posedge gclk_stat) begin
    if (rst) begin
      frm_skip_warp <= 16'd0;
    end else if (rsmp_skip & (frm_skip_warp != 16'hFFFF)) begin
      frm_skip_warp <= frm_skip_warp + 16'd1;
    end
  end

  always @(posedge gclk_stat) begin
    if (rst) begin
      frm_skip_search <= 16'd0;
    end else if (skip_search & (frm_skip_search != 16'hFFFF)) begin
      frm_skip_search <= frm_skip_search + 16'd1;
    end
  end

  always @(posedge gclk_stat) begin
    if (rst) begin
      frm_stray_count <= 16'd0;
    end else if (axi_stray & (frm_stray_count != 16'hFFFF)) begin
      frm_stray_count <= frm_stray_count + 16'd1;
    end
  end

  // EVENTS AND IDLE
  always @(posedge clk) begin
    if (rst) begin
      frm_irq_ev <= 7'd0;
    end else begin
      frm_irq_ev[0] <= rsmp_frame_done;
      frm_irq_ev[1] <= rsmp_skip | skip_search;
      frm_irq_ev[2] <= axi_err;
      frm_irq_ev[3] <= est_done;
      frm_irq_ev[4] <= rsmp_rel | ref_release;
      frm_irq_ev[5] <= axi_stray;
      frm_irq_ev[6] <= blkx_cut;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      frm_idle <= 1'b0;
    end else begin
      frm_idle <= ~(wait_valid | search_busy | lat_run | rsmp_pend_valid | rsmp_act_valid
                    | wf_busy | rf_busy | rfetch_busy);
    end
  end

  // assertion
  always @(posedge clk) assert (!(!rst && sad_frame_done && !search_busy)) else $error("eis_frame: sad_frame_done with no search running");

  // assertion
  always @(posedge clk) assert (!(!rst && est_done && !lat_run)) else $error("eis_frame: est_done with no estimate outstanding");

  // assertion
  always @(posedge clk) assert (!(!rst && blkx_cut && !wait_valid && !search_busy)) else $error("eis_frame: cut frame with neither a waiting record nor a search");

  // assertion
  always @(posedge clk) assert (!(!rst && cut_stop && (ab_go || ab_run))) else $error("eis_frame: search stopped while a stopped search has not ended");

  // assertion
  always @(posedge clk) assert (!(!rst && frm_flush && sad_frame_done)) else $error("eis_frame: frame done while a stopped search ends");

endmodule
