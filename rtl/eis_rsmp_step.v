// Stepper of the resampler: issues the samples of a tile, one a cycle.
module eis_rsmp_step (
  input  wire        clk,
  input  wire        rst,
  // scan shift, low when unconnected
  input  wire        scan_en = 1'b0,
  // active set
  input  wire [24:0] act_a,
  input  wire [24:0] act_b,
  input  wire [24:0] act_d,
  input  wire [24:0] act_e,
  // tile offered by the box unit
  input  wire        tile_ready,
  input  wire        tile_set,
  input  wire        tile_first,
  input  wire        tile_last,
  input  wire [31:0] ld_val,
  input  wire        ld_lx,
  input  wire        ld_ly,
  input  wire        ld_cx,
  input  wire        ld_cy,
  output wire        tile_take,
  output wire        chroma_free,
  // cache set state
  input  wire        box_valid,
  input  wire        rf_box_done,
  input  wire        rf_box_set,
  input  wire        rd_done,
  input  wire        rd_done_set,
  output reg  [1:0]  set_busy,
  // output buffer credits
  input  wire        beat_pop,
  // sample to the address pipeline
  output wire        s_v,
  output wire [9:0]  s_rx,
  output wire [9:0]  s_ry,
  output wire [5:0]  s_wx,
  output wire [5:0]  s_wy,
  output wire        s_plane,
  output wire        s_cr,
  output wire        s_set,
  output wire        s_tile_end,
  output wire        s_frame_first,
  output wire        s_frame_last
);

  localparam [5:0] CREDITS = 6'd24;

  reg         busy;
  reg  [1:0]  filled;
  reg  [31:0] cur_x;
  reg  [31:0] cur_y;
  reg  [31:0] row_lx;
  reg  [31:0] row_ly;
  reg  [31:0] row_cx;
  reg  [31:0] row_cy;
  reg  [5:0]  i;
  reg  [3:0]  j;
  reg         plane;
  reg         last_col;
  reg         t_set;
  reg         t_first;
  reg         t_last;
  reg  [5:0]  credit;
  wire        issue;
  wire        row_end;
  wire        tile_end;
  wire        rowstep;
  wire [31:0] sum_x;
  wire [31:0] sum_y;
  wire [31:0] sa;
  wire [31:0] sb;
  wire [31:0] sd;
  wire [31:0] se;
  wire        cg_step_en;
  wire        gclk_step;

  assign sa = {{7{act_a[24]}}, act_a};
  assign sb = {{7{act_b[24]}}, act_b};
  assign sd = {{7{act_d[24]}}, act_d};
  assign se = {{7{act_e[24]}}, act_e};

  assign issue = busy & (credit != 6'd0);
  assign row_end = last_col;
  assign chroma_free = ~busy | plane;
  assign tile_end = row_end & plane & (j == 4'd7);
  assign tile_take = tile_ready & filled[tile_set] & (~busy | (issue & tile_end));
  assign rowstep = row_end;
  assign sum_x = (rowstep ? (plane ? row_cx : row_lx) : cur_x) + (rowstep ? sb : sa);
  assign sum_y = (rowstep ? (plane ? row_cy : row_ly) : cur_y) + (rowstep ? se : sd);

  // Clock gate of the positions, the sample counters and the tile's flags: open while a tile is in
  // hand (every issue), while one is offered (its take) and while the box unit loads a row start;
  // closed between tiles.
  assign cg_step_en = busy | tile_ready | ld_lx | ld_ly | ld_cx | ld_cy;

  eis_clk_gate u_cg_step (
    .clk     (clk),
    .en      (cg_step_en),
    .test_en (scan_en),
    .gclk    (gclk_step)
  );

  // TILE IN HAND
  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (tile_take) begin
      busy <= 1'b1;
    end else if (issue & tile_end) begin
      busy <= 1'b0;
    end
  end

  always @(posedge gclk_step) begin
    if (tile_take) begin
      cur_x <= row_lx;
      cur_y <= row_ly;
      i <= 6'd0;
      last_col <= 1'b0;
      j <= 4'd0;
      plane <= 1'b0;
      t_set <= tile_set;
      t_first <= tile_first;
      t_last <= tile_last;
    end else if (issue) begin
      last_col <= (i == 6'd62);
      if (~row_end) begin
        i <= i + 6'd1;
        if (~plane | i[0]) begin
          cur_x <= sum_x;
          cur_y <= sum_y;
        end
      end else if (~plane & (j != 4'd15)) begin
        i <= 6'd0;
        j <= j + 4'd1;
        cur_x <= sum_x;
        cur_y <= sum_y;
      end else if (~plane) begin
        i <= 6'd0;
        j <= 4'd0;
        plane <= 1'b1;
        cur_x <= row_cx;
        cur_y <= row_cy;
      end else begin
        i <= 6'd0;
        j <= j + 4'd1;
        cur_x <= sum_x;
        cur_y <= sum_y;
      end
    end
  end

  // ROW START POSITIONS
  always @(posedge gclk_step) begin
    if (ld_lx) begin
      row_lx <= ld_val;
    end else if (issue & row_end & ~plane) begin
      row_lx <= sum_x;
    end
    if (ld_ly) begin
      row_ly <= ld_val;
    end else if (issue & row_end & ~plane) begin
      row_ly <= sum_y;
    end
    if (ld_cx) begin
      row_cx <= ld_val;
    end else if (issue & row_end & plane) begin
      row_cx <= sum_x;
    end
    if (ld_cy) begin
      row_cy <= ld_val;
    end else if (issue & row_end & plane) begin
      row_cy <= sum_y;
    end
  end

  // SAMPLE OUT
  assign s_v = issue;
  assign s_rx = cur_x[31:22];
  assign s_ry = cur_y[31:22];
  assign s_wx = cur_x[21:16];
  assign s_wy = cur_y[21:16];
  assign s_plane = plane;
  assign s_cr = plane & i[0];
  assign s_set = t_set;
  assign s_tile_end = tile_end;
  assign s_frame_first = t_first & ~plane & (i == 6'd0) & (j == 4'd0);
  assign s_frame_last = t_last & tile_end;

  // OUTPUT BUFFER CREDITS
  always @(posedge clk) begin
    if (rst) begin
      credit <= CREDITS;
    end else begin
      credit <= credit - {5'd0, issue} + {2'd0, beat_pop, 3'd0};
    end
  end

  // CACHE SET STATE
  always @(posedge clk) begin
    if (rst) begin
      filled <= 2'b00;
      set_busy <= 2'b00;
    end else begin
      if (rf_box_done) begin
        filled[rf_box_set] <= 1'b1;
      end
      if (tile_take) begin
        filled[tile_set] <= 1'b0;
      end
      if (box_valid) begin
        set_busy[tile_set] <= 1'b1;
      end
      if (rd_done) begin
        set_busy[rd_done_set] <= 1'b0;
      end
    end
  end

  // assertion
  always @(posedge clk) assert (!(!rst && credit > CREDITS)) else $error("eis_rsmp_step: output buffer credits above its size");

endmodule
