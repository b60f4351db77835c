// Property of the frame record's minimum inlier count at a frame captured on a cutting beat.
module cut_frame_record (
  input wire       clk,
  input wire       rst,
  input wire       cfg_valid,
  input wire       cfg_enable,
  input wire       cfg_stop,
  input wire [7:0] cfg_est_min_inliers,
  input wire       blkx_sof,
  input wire       blkx_cut
);

  wire       frm_take;
  wire [7:0] rec_est_min_inliers;
  reg        take_q = 1'b0;
  reg        cut_q = 1'b0;
  reg  [7:0] setting_q = 8'd0;

  // Every other input of the unit is left open, so the solver may drive it freely.
  eis_frame_new dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .cfg_valid           (cfg_valid),
    .cfg_enable          (cfg_enable),
    .cfg_stop            (cfg_stop),
    .cfg_est_min_inliers (cfg_est_min_inliers),
    .blkx_sof            (blkx_sof),
    .frm_take            (frm_take),
    .blkx_cut            (blkx_cut),
    .rec_est_min_inliers (rec_est_min_inliers)
  );

  // TAKE BEAT
  always @(posedge clk) begin
    take_q <= blkx_sof & frm_take;
    cut_q <= blkx_cut;
    setting_q <= cfg_est_min_inliers;
  end

  // RECORD IN THE NEXT CYCLE
  always @(*) begin
    if (take_q && cut_q) begin
      assert (rec_est_min_inliers >= 8'd224);
      assert (rec_est_min_inliers > 8'd192);
    end
    if (take_q && !cut_q) begin
      assert (rec_est_min_inliers == setting_q);
    end
  end

endmodule
