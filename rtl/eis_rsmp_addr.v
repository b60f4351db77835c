// Address pipeline of the resampler: the bank addresses of each sample's 2 x 2 neighbourhood.
module eis_rsmp_addr (
  input  wire        clk,
  input  wire        rst,
  // scan shift, low when unconnected
  input  wire        scan_en = 1'b0,
  // box geometry
  input  wire        box_valid,
  input  wire        box_set,
  input  wire [2:0]  box_y_beats,
  input  wire [6:0]  box_y_rows,
  input  wire [2:0]  box_c_beats,
  input  wire [6:0]  box_c_rows,
  input  wire [7:0]  box_c_base,
  // sample from the stepper
  input  wire        s_v,
  input  wire [9:0]  s_rx,
  input  wire [9:0]  s_ry,
  input  wire [5:0]  s_wx,
  input  wire [5:0]  s_wy,
  input  wire        s_plane,
  input  wire        s_cr,
  input  wire        s_set,
  input  wire        s_tile_end,
  input  wire        s_frame_first,
  input  wire        s_frame_last,
  // bank read (access stage)
  output reg         c_v,
  output reg         c_set,
  output reg  [7:0]  c_addr0,
  output reg  [7:0]  c_addr1,
  output reg  [7:0]  c_addr2,
  output reg  [7:0]  c_addr3,
  output reg  [2:0]  c_byte0,
  output reg  [2:0]  c_byte1,
  output reg         c_rx0,
  output reg         c_ry0,
  output reg  [5:0]  c_wx,
  output reg  [5:0]  c_wy,
  output reg         c_tile_end,
  output reg         c_frame_first,
  output reg         c_frame_last,
  // the last read of a tile
  output wire        rd_done,
  output wire        rd_done_set
);

  reg  [2:0]  geo_bl [0:1];
  reg  [6:0]  geo_hl [0:1];
  reg  [2:0]  geo_bc [0:1];
  reg  [6:0]  geo_hc [0:1];
  reg  [7:0]  geo_cb [0:1];

  // stage b
  reg         b_v;
  reg  [7:0]  b_m0;
  reg  [7:0]  b_m1;
  reg  [4:0]  b_c0w;
  reg  [4:0]  b_c1w;
  reg  [2:0]  b_byte0;
  reg  [2:0]  b_byte1;
  reg         b_rx0;
  reg         b_ry0;
  reg  [5:0]  b_wx;
  reg  [5:0]  b_wy;
  reg         b_set;
  reg         b_tile_end;
  reg         b_frame_first;
  reg         b_frame_last;

  wire [6:0]  col0h;
  wire [5:0]  r0;
  wire [2:0]  w;
  wire [7:0]  base;
  wire [7:0]  m0;
  wire [7:0]  m1;
  wire [9:0]  lim_x;
  wire [9:0]  lim_y;
  wire        cg_addr_en;
  wire        gclk_addr;

  // Clock gate of the box geometry and of the data of stages b and c (their valid bits b_v and c_v
  // stay on the free clock): open at a box's hand-over and while a valid sample enters stage b
  // (s_v) or stage c (b_v); closed otherwise, where the stages hold and the outputs but c_v and
  // rd_done are free (qualified by c_v).
  assign cg_addr_en = box_valid | s_v | b_v;

  eis_clk_gate u_cg_addr (
    .clk     (clk),
    .en      (cg_addr_en),
    .test_en (scan_en),
    .gclk    (gclk_addr)
  );

  always @(posedge gclk_addr) begin
    if (box_valid) begin
      geo_bl[box_set] <= box_y_beats;
      geo_hl[box_set] <= box_y_rows;
      geo_bc[box_set] <= box_c_beats;
      geo_hc[box_set] <= box_c_rows;
      geo_cb[box_set] <= box_c_base;
    end
  end

  // parity-0 column and row (halved), beats a row, plane base
  assign col0h = s_rx[7:1] + {6'd0, s_rx[0]};
  assign r0 = s_ry[6:1] + {5'd0, s_ry[0]};
  assign w = s_plane ? geo_bc[s_set] : geo_bl[s_set];
  assign base = s_plane ? geo_cb[s_set] : 8'd0;
  assign m0 = {1'b0, r0, 1'b0} * {5'd0, w};
  assign m1 = {1'b0, s_ry[6:1], 1'b0} * {5'd0, w};

  // stage b: row and column words
  always @(posedge clk) begin
    if (rst) begin
      b_v <= 1'b0;
    end else begin
      b_v <= s_v;
    end
  end

  always @(posedge gclk_addr) begin
    b_m0 <= m0 + base;
    b_m1 <= m1 + base;
    if (s_plane) begin
      b_c0w <= col0h[6:2];
      b_c1w <= s_rx[7:3];
      b_byte0 <= {col0h[1:0], s_cr};
      b_byte1 <= {s_rx[2:1], s_cr};
    end else begin
      b_c0w <= {1'b0, col0h[6:3]};
      b_c1w <= {1'b0, s_rx[7:4]};
      b_byte0 <= col0h[2:0];
      b_byte1 <= s_rx[3:1];
    end
    b_rx0 <= s_rx[0];
    b_ry0 <= s_ry[0];
    b_wx <= s_wx;
    b_wy <= s_wy;
    b_set <= s_set;
    b_tile_end <= s_tile_end;
    b_frame_first <= s_frame_first;
    b_frame_last <= s_frame_last;
  end

  // stage c: bank addresses
  always @(posedge clk) begin
    if (rst) begin
      c_v <= 1'b0;
    end else begin
      c_v <= b_v;
    end
  end

  always @(posedge gclk_addr) begin
    c_addr0 <= b_m0 + {3'd0, b_c0w};
    c_addr1 <= b_m0 + {3'd0, b_c1w};
    c_addr2 <= b_m1 + {3'd0, b_c0w};
    c_addr3 <= b_m1 + {3'd0, b_c1w};
    c_set <= b_set;
    c_byte0 <= b_byte0;
    c_byte1 <= b_byte1;
    c_rx0 <= b_rx0;
    c_ry0 <= b_ry0;
    c_wx <= b_wx;
    c_wy <= b_wy;
    c_tile_end <= b_tile_end;
    c_frame_first <= b_frame_first;
    c_frame_last <= b_frame_last;
  end

  assign rd_done = c_v & c_tile_end;
  assign rd_done_set = c_set;

  // box check
  assign lim_x = s_plane ? {3'd0, geo_bc[s_set], 4'd0} : {2'd0, geo_bl[s_set], 5'd0};
  assign lim_y = s_plane ? {3'd0, geo_hc[s_set]} : {3'd0, geo_hl[s_set]};

  // assertion
  always @(posedge clk) assert (!(!rst && s_v && (s_rx[9] || s_ry[9] || ({1'b0, s_rx[8:0]} + 10'd1 >= lim_x) || ({1'b0, s_ry[8:0]} + 10'd1 >= lim_y)))) else $error("eis_rsmp_addr: sample outside its tile's box");

endmodule
