// Interpolator of the resampler: bilinear interpolation of one sample a cycle.
module eis_rsmp_interp (
  input  wire         clk,
  input  wire         rst,
  // scan shift, low when unconnected
  input  wire         scan_en = 1'b0,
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
  // read words of both sets, bank n in bits 64n+63:64n
  input  wire [255:0] rd_a,
  input  wire [255:0] rd_b,
  // result
  output reg          o_v,
  output reg  [7:0]   o_byte,
  output reg          o_tile_end,
  output reg          o_frame_first,
  output reg          o_frame_last
);

  // read stage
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
  // differences
  reg          m_v;
  reg  [7:0]   m_a0;
  reg  [8:0]   m_d0;
  reg  [8:0]   m_c;
  reg  [9:0]   m_ee;
  reg  [5:0]   m_wx;
  reg  [5:0]   m_wy;
  reg  [2:0]   m_flags;
  // top row and vertical difference
  reg          g_v;
  reg  [13:0]  g_h0;
  reg  [14:0]  g_dv;
  reg  [5:0]   g_wy;
  reg  [2:0]   g_flags;
  // vertical partial products
  reg          h_v;
  reg  [13:0]  h_h0;
  reg  [17:0]  h_pl;
  reg  [17:0]  h_ph;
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
  wire [8:0]   c0;
  wire [9:0]   ee;
  wire signed [13:0] prod0;
  wire signed [14:0] prode;
  wire signed [17:0] prodl;
  wire signed [17:0] prodh;
  wire [19:0]  acc;
  wire         cg_interp_en;
  wire         gclk_interp;

  // Clock gate of the pipeline's data (every stage but its valid bits, which stay on the free
  // clock): open while a valid sample is at the input or in any stage, so that each stage loads
  // in every cycle in which a valid sample enters it; closed when the pipeline is empty, where
  // the data stages hold and the outputs but o_v are free (qualified by o_v).
  assign cg_interp_en = c_v | q_v | e_v | m_v | g_v | h_v | i_v;

  eis_clk_gate u_cg_interp (
    .clk     (clk),
    .en      (cg_interp_en),
    .test_en (scan_en),
    .gclk    (gclk_interp)
  );

  always @(posedge clk) begin
    if (rst) begin
      q_v <= 1'b0;
    end else begin
      q_v <= c_v;
    end
  end

  always @(posedge gclk_interp) begin
    q_set <= c_set;
    q_byte0 <= c_byte0;
    q_byte1 <= c_byte1;
    q_rx0 <= c_rx0;
    q_ry0 <= c_ry0;
    q_wx <= c_wx;
    q_wy <= c_wy;
    q_flags <= {c_frame_last, c_frame_first, c_tile_end};
  end

  // set select, byte select, 2 x 2 swap
  assign rd = q_set ? rd_b : rd_a;
  assign v0 = rd[64 * 0 + 8 * q_byte0 +: 8];
  assign v1 = rd[64 * 1 + 8 * q_byte1 +: 8];
  assign v2 = rd[64 * 2 + 8 * q_byte0 +: 8];
  assign v3 = rd[64 * 3 + 8 * q_byte1 +: 8];
  // row parity 0 in v0, v1, column parity 0 in v0, v2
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

  always @(posedge gclk_interp) begin
    e_p00 <= top_l;
    e_p10 <= top_r;
    e_p01 <= bot_l;
    e_p11 <= bot_r;
    e_wx <= q_wx;
    e_wy <= q_wy;
    e_flags <= q_flags;
  end

  // BILINEAR SUM
  // 64 h0 + wy (h1 - h0), with h1 - h0 = 64 (p01 - p00) + wx ((p11 - p01) - (p10 - p00)), so h0
  // and the vertical difference are formed side by side from registered differences. The product
  // by wy is split into its low and high three bits, one stage before their sum.
  assign d0 = {1'b0, e_p10} - {1'b0, e_p00};
  assign c0 = {1'b0, e_p01} - {1'b0, e_p00};
  assign ee = {2'b00, e_p11} + {2'b00, e_p00} - {2'b00, e_p01} - {2'b00, e_p10};

  always @(posedge gclk_interp) begin
    m_a0 <= e_p00;
    m_d0 <= d0;
    m_c <= c0;
    m_ee <= ee;
    m_wx <= e_wx;
    m_wy <= e_wy;
    m_flags <= e_flags;
  end

  assign prod0 = $signed({1'b0, m_wx}) * $signed(m_d0);
  assign prode = $signed({1'b0, m_wx}) * $signed(m_ee);

  always @(posedge gclk_interp) begin
    g_h0 <= {m_a0, 6'd0} + prod0;
    g_dv <= {m_c, 6'd0} + prode;
    g_wy <= m_wy;
    g_flags <= m_flags;
  end

  assign prodl = $signed({1'b0, g_wy[2:0]}) * $signed(g_dv);
  assign prodh = $signed({1'b0, g_wy[5:3]}) * $signed(g_dv);

  always @(posedge gclk_interp) begin
    h_h0 <= g_h0;
    h_pl <= prodl;
    h_ph <= prodh;
    h_flags <= g_flags;
  end

  always @(posedge gclk_interp) begin
    i_h0 <= h_h0;
    i_pv <= {h_ph[16:0], 3'd0} + {{2{h_pl[17]}}, h_pl};
    i_flags <= h_flags;
  end

  assign acc = {i_h0, 6'd0} + i_pv + 20'd2048;

  always @(posedge gclk_interp) begin
    o_byte <= acc[19:12];
    o_tile_end <= i_flags[0];
    o_frame_first <= i_flags[1];
    o_frame_last <= i_flags[2];
  end

endmodule
