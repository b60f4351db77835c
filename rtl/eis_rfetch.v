// Source fetch: reads each tile's source box over AXI into the cache set being filled.
module eis_rfetch (
  input  wire         clk,
  input  wire         rst,
  // scan shift, low when unconnected
  input  wire         scan_en = 1'b0,
  // from the resampler
  input  wire         rsmp_frame_start,
  input  wire [39:0]  rsmp_src_y_base,
  input  wire [39:0]  rsmp_src_c_base,
  input  wire [15:0]  rsmp_src_y_stride,
  input  wire [15:0]  rsmp_src_c_stride,
  input  wire         rsmp_box_valid,
  input  wire         rsmp_box_set,
  input  wire [12:0]  box_y_x0,
  input  wire [12:0]  box_y_y0,
  input  wire [2:0]   box_y_beats,
  input  wire [6:0]   box_y_rows,
  input  wire [12:0]  box_c_x0,
  input  wire [12:0]  box_c_y0,
  input  wire [2:0]   box_c_beats,
  input  wire [6:0]   box_c_rows,
  input  wire [7:0]   box_c_base,
  output wire         rf_box_done,
  output wire         rf_box_set,
  // AXI master, requester rf
  output wire         rf_req_valid,
  input  wire         rf_req_ready,
  output wire [39:0]  rf_req_addr,
  output wire [7:0]   rf_req_len,
  output wire [15:0]  rf_req_tag,
  input  wire         rf_rsp_valid,
  output wire         rf_rsp_ready,
  input  wire [255:0] rf_rsp_data,
  input  wire [15:0]  rf_rsp_tag,
  input  wire [7:0]   rf_rsp_beat,
  output wire         rf_busy,
  // cache writes
  output wire         rf_wr_en,
  output wire         rf_wr_set,
  output wire [3:0]   rf_wr_bank,
  output wire [7:0]   rf_wr_addr0,
  output wire [7:0]   rf_wr_addr1,
  output wire [7:0]   rf_wr_addr2,
  output wire [7:0]   rf_wr_addr3,
  output wire [63:0]  rf_wr_data0,
  output wire [63:0]  rf_wr_data1,
  output wire [63:0]  rf_wr_data2,
  output wire [63:0]  rf_wr_data3
);

  wire        beat_written;
  wire [7:0]  wr_addr;
  wire [63:0] wr_even;
  wire [63:0] wr_odd;

  eis_rfetch_req u_req (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .frame_start  (rsmp_frame_start),
    .src_y_base   (rsmp_src_y_base),
    .src_c_base   (rsmp_src_c_base),
    .src_y_stride (rsmp_src_y_stride),
    .src_c_stride (rsmp_src_c_stride),
    .box_valid    (rsmp_box_valid),
    .box_set      (rsmp_box_set),
    .box_y_x0     (box_y_x0),
    .box_y_y0     (box_y_y0),
    .box_y_beats  (box_y_beats),
    .box_y_rows   (box_y_rows),
    .box_c_x0     (box_c_x0),
    .box_c_y0     (box_c_y0),
    .box_c_beats  (box_c_beats),
    .box_c_rows   (box_c_rows),
    .box_c_base   (box_c_base),
    .req_valid    (rf_req_valid),
    .req_ready    (rf_req_ready),
    .req_addr     (rf_req_addr),
    .req_len      (rf_req_len),
    .req_tag      (rf_req_tag),
    .beat_written (beat_written),
    .busy         (rf_busy),
    .box_done     (rf_box_done),
    .box_done_set (rf_box_set)
  );

  eis_rfetch_wr u_wr (
    .clk          (clk),
    .rst          (rst),
    .rsp_valid    (rf_rsp_valid),
    .rsp_ready    (rf_rsp_ready),
    .rsp_data     (rf_rsp_data),
    .rsp_tag      (rf_rsp_tag),
    .rsp_beat     (rf_rsp_beat),
    .wr_en        (rf_wr_en),
    .wr_set       (rf_wr_set),
    .wr_bank      (rf_wr_bank),
    .wr_addr      (wr_addr),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .beat_written (beat_written)
  );

  assign rf_wr_addr0 = wr_addr;
  assign rf_wr_addr1 = wr_addr;
  assign rf_wr_addr2 = wr_addr;
  assign rf_wr_addr3 = wr_addr;
  assign rf_wr_data0 = wr_even;
  assign rf_wr_data1 = wr_odd;
  assign rf_wr_data2 = wr_even;
  assign rf_wr_data3 = wr_odd;

endmodule
