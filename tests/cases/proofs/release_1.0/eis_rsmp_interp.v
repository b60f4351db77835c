// Written by tests/proofs/release_copies.sh: rtl/eis_rsmp_interp.v of commit 6e5b249 (release 1.0), unchanged below.
// Interpolator of the resampler: bilinear interpolation of one sample a cycle.
module eis_rsmp_interp (
  input  wire         clk,
  input  wire         rst,
  // access stage
  input  wire         c_v,
  input  wire         c_set,
  input  wire [2:0]   c_byte0,
  input  wire [2:0]   c_byte1,
  input  wire         c_rx0,
  input  wire         c_ry0,
  input  wire [5:0]   c_wx,
  input  wire [5:0]   c_wy,
  input  wire         c_tile_end,
  input  wire         c_frame_first,
  input  wire         c_frame_last,
  // read words of both sets (bank n in bits 64n+63:64n)
  input  wire [255:0] rd_a,
  input  wire [255:0] rd_b,
  // result
  output reg          o_v,
  output reg  [7:0]   o_byte,
  output reg          o_tile_end,
  output reg          o_frame_first,
  output reg          o_frame_last
);

  // read stage (aligned with the read data)
  reg          q_v;
  reg          q_set;
  reg  [2:0]   q_byte0;
  reg  [2:0]   q_byte1;
  reg          q_rx0;
  reg          q_ry0;
  reg  [5:0]   q_wx;
  reg  [5:0]   q_wy;
  reg  [2:0]   q_flags;
  // input register
  reg          e_v;
  reg  [7:0]   e_p00;
  reg  [7:0]   e_p10;
  reg  [7:0]   e_p01;
  reg  [7:0]   e_p11;
  reg  [5:0]   e_wx;
  reg  [5:0]   e_wy;
  reg  [2:0]   e_flags;
  // horizontal products
  reg          m_v;
  reg  [7:0]   m_a0;
  reg  [7:0]   m_a1;
  reg  [13:0]  m_p0;
  reg  [13:0]  m_p1;
  reg  [5:0]   m_wy;
  reg  [2:0]   m_flags;
  // horizontal
  reg          g_v;
  reg  [13:0]  g_h0;
  reg  [13:0]  g_h1;
  reg  [5:0]   g_wy;
  reg  [2:0]   g_flags;
  // vertical difference
  reg          h_v;
  reg  [13:0]  h_h0;
  reg  [14:0]  h_dv;
  reg  [5:0]   h_wy;
  reg  [2:0]   h_flags;
  // vertical product
  reg          i_v;
  reg  [13:0]  i_h0;
  reg  [19:0]  i_pv;
  reg  [2:0]   i_flags;

  wire [255:0] rd;
  wire [7:0]   v0;
  wire [7:0]   v1;
  wire [7:0]   v2;
  wire [7:0]   v3;
  wire [7:0]   top_l;
  wire [7:0]   top_r;
  wire [7:0]   bot_l;
  wire [7:0]   bot_r;
  wire [7:0]   row0_l;
  wire [7:0]   row0_r;
  wire [7:0]   row1_l;
  wire [7:0]   row1_r;
  wire [8:0]   d0;
  wire [8:0]   d1;
  wire signed [13:0] prod0;
  wire signed [13:0] prod1;
  wire signed [19:0] prodv;
  wire [19:0]  acc;

  always @(posedge clk) begin
    if (rst) begin
      q_v <= 1'b0;
    end else begin
      q_v <= c_v;
    end
  end

  always @(posedge clk) begin
    q_set <= c_set;
    q_byte0 <= c_byte0;
    q_byte1 <= c_byte1;
    q_rx0 <= c_rx0;
    q_ry0 <= c_ry0;
    q_wx <= c_wx;
    q_wy <= c_wy;
    q_flags <= {c_frame_last, c_frame_first, c_tile_end};
  end

  // Set select, byte select, 2 x 2 swap.
  assign rd = q_set ? rd_b : rd_a;
  assign v0 = rd[64 * 0 + 8 * q_byte0 +: 8];
  assign v1 = rd[64 * 1 + 8 * q_byte1 +: 8];
  assign v2 = rd[64 * 2 + 8 * q_byte0 +: 8];
  assign v3 = rd[64 * 3 + 8 * q_byte1 +: 8];
  // banks of row parity 0 (v0, v1) and 1 (v2, v3); column parity 0 (v0, v2) and 1 (v1, v3)
  assign row0_l = q_rx0 ? v1 : v0;
  assign row0_r = q_rx0 ? v0 : v1;
  assign row1_l = q_rx0 ? v3 : v2;
  assign row1_r = q_rx0 ? v2 : v3;
  assign top_l = q_ry0 ? row1_l : row0_l;
  assign top_r = q_ry0 ? row1_r : row0_r;
  assign bot_l = q_ry0 ? row0_l : row1_l;
  assign bot_r = q_ry0 ? row0_r : row1_r;

  always @(posedge clk) begin
    if (rst) begin
      e_v <= 1'b0;
      m_v <= 1'b0;
      g_v <= 1'b0;
      h_v <= 1'b0;
      i_v <= 1'b0;
      o_v <= 1'b0;
    end else begin
      e_v <= q_v;
      m_v <= e_v;
      g_v <= m_v;
      h_v <= g_v;
      i_v <= h_v;
      o_v <= i_v;
    end
  end

  always @(posedge clk) begin
    e_p00 <= top_l;
    e_p10 <= top_r;
    e_p01 <= bot_l;
    e_p11 <= bot_r;
    e_wx <= q_wx;
    e_wy <= q_wy;
    e_flags <= q_flags;
  end

  assign d0 = {1'b0, e_p10} - {1'b0, e_p00};
  assign d1 = {1'b0, e_p11} - {1'b0, e_p01};
  assign prod0 = $signed({1'b0, e_wx}) * $signed(d0);
  assign prod1 = $signed({1'b0, e_wx}) * $signed(d1);

  always @(posedge clk) begin
    m_a0 <= e_p00;
    m_a1 <= e_p01;
    m_p0 <= prod0;
    m_p1 <= prod1;
    m_wy <= e_wy;
    m_flags <= e_flags;
  end

  always @(posedge clk) begin
    g_h0 <= {m_a0, 6'd0} + m_p0;
    g_h1 <= {m_a1, 6'd0} + m_p1;
    g_wy <= m_wy;
    g_flags <= m_flags;
  end

  always @(posedge clk) begin
    h_h0 <= g_h0;
    h_dv <= {1'b0, g_h1} - {1'b0, g_h0};
    h_wy <= g_wy;
    h_flags <= g_flags;
  end

  assign prodv = $signed({1'b0, h_wy}) * $signed(h_dv);

  always @(posedge clk) begin
    i_h0 <= h_h0;
    i_pv <= prodv;
    i_flags <= h_flags;
  end

  assign acc = {i_h0, 6'd0} + i_pv + 20'd2048;

  always @(posedge clk) begin
    o_byte <= acc[19:12];
    o_tile_end <= i_flags[0];
    o_frame_first <= i_flags[1];
    o_frame_last <= i_flags[2];
  end

endmodule
