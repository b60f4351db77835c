// Parameter slots of the resampler: the pending estimate and the active set.
module eis_rsmp_slot (
  input  wire        clk,
  input  wire        rst,
  // scan shift, low when unconnected
  input  wire        scan_en = 1'b0,
  // estimator
  input  wire        est_done,
  input  wire [7:0]  est_tag,
  input  wire [24:0] est_a,
  input  wire [24:0] est_b,
  input  wire [36:0] est_c,
  input  wire [24:0] est_d,
  input  wire [24:0] est_e,
  input  wire [36:0] est_f,
  input  wire [39:0] est_rec_src_y_base,
  input  wire [39:0] est_rec_src_c_base,
  input  wire [15:0] est_rec_src_y_stride,
  input  wire [15:0] est_rec_src_c_stride,
  input  wire [5:0]  est_rec_out_tx,
  input  wire [7:0]  est_rec_out_ty,
  // end of the active frame
  input  wire        frame_done,
  // frame control
  output wire        take,
  output reg         skip,
  output reg         act_valid,
  output reg  [7:0]  act_tag,
  output reg         pend_valid,
  output reg  [7:0]  pend_tag,
  output reg         rel,
  output reg  [7:0]  rel_tag,
  // pending slot contents
  output reg  [36:0] pend_c,
  output reg  [36:0] pend_f,
  output reg  [39:0] pend_y_base,
  output reg  [39:0] pend_c_base,
  output reg  [15:0] pend_y_stride,
  output reg  [15:0] pend_c_stride,
  // active set
  output reg  [24:0] act_a,
  output reg  [24:0] act_b,
  output reg  [24:0] act_d,
  output reg  [24:0] act_e,
  output reg  [5:0]  act_tx,
  output reg  [7:0]  act_ty
);

  reg  [24:0] pend_a;
  reg  [24:0] pend_b;
  reg  [24:0] pend_d;
  reg  [24:0] pend_e;
  reg  [5:0]  pend_tx;
  reg  [7:0]  pend_ty;
  reg         rel_hold;
  reg  [7:0]  rel_hold_tag;
  wire        drop;
  wire        cg_slot_en;
  wire        gclk_slot;

  assign take = pend_valid & ~act_valid & ~rst;
  assign drop = est_done & pend_valid & ~take;

  // Clock gate of the slot contents (the pending slot's and the active set's parameters): open in
  // the cycles of an estimate and of a take, the only cycles in which they load.
  assign cg_slot_en = est_done | take;

  eis_clk_gate u_cg_slot (
    .clk     (clk),
    .en      (cg_slot_en),
    .test_en (scan_en),
    .gclk    (gclk_slot)
  );

  // PENDING SLOT
  always @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else if (est_done) begin
      pend_valid <= 1'b1;
    end else if (take) begin
      pend_valid <= 1'b0;
    end
  end

  always @(posedge gclk_slot) begin
    if (est_done) begin
      pend_tag <= est_tag;
      pend_a <= est_a;
      pend_b <= est_b;
      pend_c <= est_c;
      pend_d <= est_d;
      pend_e <= est_e;
      pend_f <= est_f;
      pend_y_base <= est_rec_src_y_base;
      pend_c_base <= est_rec_src_c_base;
      pend_y_stride <= est_rec_src_y_stride;
      pend_c_stride <= est_rec_src_c_stride;
      pend_tx <= est_rec_out_tx;
      pend_ty <= est_rec_out_ty;
    end
  end

  // ACTIVE SET
  always @(posedge clk) begin
    if (rst) begin
      act_valid <= 1'b0;
    end else if (take) begin
      act_valid <= 1'b1;
    end else if (frame_done) begin
      act_valid <= 1'b0;
    end
  end

  always @(posedge gclk_slot) begin
    if (take) begin
      act_tag <= pend_tag;
      act_a <= pend_a;
      act_b <= pend_b;
      act_d <= pend_d;
      act_e <= pend_e;
      act_tx <= pend_tx;
      act_ty <= pend_ty;
    end
  end

  // Skip and release pulses.
  always @(posedge clk) begin
    if (rst) begin
      skip <= 1'b0;
      rel <= 1'b0;
      rel_hold <= 1'b0;
    end else begin
      skip <= drop;
      if (drop) begin
        rel <= 1'b1;
        rel_tag <= pend_tag;
        rel_hold <= frame_done & act_valid;
        rel_hold_tag <= act_tag;
      end else if (frame_done & act_valid) begin
        rel <= 1'b1;
        rel_tag <= act_tag;
        rel_hold <= 1'b0;
      end else if (rel_hold) begin
        rel <= 1'b1;
        rel_tag <= rel_hold_tag;
        rel_hold <= 1'b0;
      end else begin
        rel <= 1'b0;
      end
    end
  end

endmodule
