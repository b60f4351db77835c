// Box unit of the resampler: walks the tiles of a frame and computes their source boxes.
module eis_rsmp_box (
  input  wire        clk,
  input  wire        rst,
  // scan shift, low when unconnected
  input  wire        scan_en = 1'b0,
  // frame start constants
  input  wire        take,
  input  wire [36:0] pend_c,
  input  wire [36:0] pend_f,
  // active set
  input  wire [24:0] act_a,
  input  wire [24:0] act_b,
  input  wire [24:0] act_d,
  input  wire [24:0] act_e,
  input  wire [5:0]  act_tx,
  input  wire [7:0]  act_ty,
  // cache sets and stepper state
  input  wire [1:0]  set_busy,
  input  wire        chroma_free,
  // box to the source fetch
  output wire        box_valid,
  output reg         box_set,
  output reg  [12:0] box_y_x0,
  output reg  [12:0] box_y_y0,
  output reg  [2:0]  box_y_beats,
  output reg  [6:0]  box_y_rows,
  output reg  [12:0] box_c_x0,
  output reg  [12:0] box_c_y0,
  output reg  [2:0]  box_c_beats,
  output reg  [6:0]  box_c_rows,
  output reg  [7:0]  box_c_base,
  // tile offered to the stepper
  output wire        tile_ready,
  input  wire        tile_take,
  output wire        tile_first,
  output wire        tile_last,
  // start positions loaded into the stepper
  output wire [31:0] ld_val,
  output wire        ld_lx,
  output wire        ld_ly,
  output wire        ld_cx,
  output wire        ld_cy
);

  localparam [3:0] P_IDLE = 4'd0;
  localparam [3:0] P_INIT = 4'd1;
  localparam [3:0] P_BND = 4'd2;
  localparam [3:0] P_FLD = 4'd3;
  localparam [3:0] P_ISSUE = 4'd4;
  localparam [3:0] P_WAITC = 4'd5;
  localparam [3:0] P_RELL = 4'd6;
  localparam [3:0] P_HOLD = 4'd7;
  localparam [3:0] P_RELC = 4'd8;
  localparam [3:0] P_ADV = 4'd9;
  localparam [36:0] ONE = 37'h0000400000;

  reg  [3:0]  ph;
  reg  [1:0]  ax;
  reg         bd;
  reg  [2:0]  k;
  reg  [5:0]  tx;
  reg  [7:0]  ty;
  reg  [36:0] lrx;
  reg  [36:0] lry;
  reg  [36:0] ox;
  reg  [36:0] oy;
  reg  [24:0] kx;
  reg  [24:0] ky;
  reg  [36:0] v;
  reg  [14:0] lo;
  reg  [14:0] hi;
  reg  [36:0] opa;
  reg  [36:0] opb;
  reg         sub;
  wire [36:0] sum;
  wire [36:0] sa;
  wire [36:0] sb;
  wire [36:0] sd;
  wire [36:0] se;
  wire [36:0] skx;
  wire [36:0] sky;
  wire        chroma;
  wire [36:0] cstep;
  wire [36:0] rstep;
  wire [36:0] cstep_far;
  wire [36:0] rstep_far;
  wire        use_c;
  wire        use_r;
  wire [36:0] base;
  wire        tx_last;
  wire        ty_last;
  wire        issue;
  wire [10:0] hi1;
  wire [9:0]  yb_full;
  wire [9:0]  cb_beats_full;
  wire [9:0]  rows_full;
  wire [6:0]  hl_half;
  wire [9:0]  cb_full;
  wire [6:0]  hc_half;
  wire [10:0] words;
  wire        fld_x;
  wire        fld_y;
  wire        fld_u;
  wire        fld_v;
  wire        cg_box_en;
  wire        gclk_box;

  assign sa = {{12{act_a[24]}}, act_a};
  assign sb = {{12{act_b[24]}}, act_b};
  assign sd = {{12{act_d[24]}}, act_d};
  assign se = {{12{act_e[24]}}, act_e};
  assign skx = {{12{kx[24]}}, kx};
  assign sky = {{12{ky[24]}}, ky};
  assign tx_last = (tx == act_tx - 6'd1);
  assign ty_last = (ty == act_ty - 8'd1);

  // bound steps
  assign chroma = ax[1];
  assign cstep = ax[0] ? sd : sa;
  assign rstep = ax[0] ? se : sb;
  assign cstep_far = chroma ? {cstep[31:0], 5'd0} : {cstep[30:0], 6'd0};
  assign rstep_far = chroma ? {rstep[33:0], 3'd0} : {rstep[32:0], 4'd0};
  assign use_c = bd ^ cstep[36];
  assign use_r = bd ^ rstep[36];
  assign base = ax[0] ? oy : ox;

  // shared adder operands
  always @* begin
    opa = 37'd0;
    opb = 37'd0;
    sub = 1'b0;
    case (ph)
      P_INIT: begin
        case (k)
          3'd0: begin
            opa = sa;
            opb = sb;
          end
          3'd1: begin
            opa = v;
            opb = ONE;
            sub = 1'b1;
          end
          3'd2: begin
            opa = sd;
            opb = se;
          end
          default: begin
            opa = v;
            opb = ONE;
            sub = 1'b1;
          end
        endcase
      end
      P_BND: begin
        case (k)
          3'd0: begin
            opa = chroma ? {base[36], base[36:1]} : base;
            opb = chroma ? (ax[0] ? sky : skx) : 37'd0;
          end
          3'd1: begin
            opa = v;
            opb = use_c ? cstep_far : 37'd0;
          end
          3'd2: begin
            opa = v;
            opb = use_c ? cstep : 37'd0;
            sub = 1'b1;
          end
          3'd3: begin
            opa = v;
            opb = use_r ? rstep_far : 37'd0;
          end
          default: begin
            opa = v;
            opb = use_r ? rstep : 37'd0;
            sub = 1'b1;
          end
        endcase
      end
      P_RELL: begin
        opa = k[0] ? oy : ox;
        opb = k[0] ? {2'd0, box_y_y0, 22'd0} : {2'd0, box_y_x0, 22'd0};
        sub = 1'b1;
      end
      P_RELC: begin
        case (k)
          3'd0: begin
            opa = {ox[36], ox[36:1]};
            opb = skx;
          end
          3'd1: begin
            opa = v;
            opb = {2'd0, box_c_x0, 22'd0};
            sub = 1'b1;
          end
          3'd2: begin
            opa = {oy[36], oy[36:1]};
            opb = sky;
          end
          default: begin
            opa = v;
            opb = {2'd0, box_c_y0, 22'd0};
            sub = 1'b1;
          end
        endcase
      end
      P_ADV: begin
        if (k[0]) begin
          opa = tx_last ? lry : oy;
          opb = tx_last ? {se[32:0], 4'd0} : {sd[30:0], 6'd0};
        end else begin
          opa = tx_last ? lrx : ox;
          opb = tx_last ? {sb[32:0], 4'd0} : {sa[30:0], 6'd0};
        end
      end
      default: begin
        opa = 37'd0;
        opb = 37'd0;
        sub = 1'b0;
      end
    endcase
  end

  assign sum = opa + (opb ^ {37{sub}}) + {36'd0, sub};

  assign issue = (ph == P_ISSUE) & ~set_busy[box_set];
  assign box_valid = issue;
  assign tile_ready = (ph == P_HOLD);
  assign tile_first = (tx == 6'd0) & (ty == 8'd0);
  assign tile_last = tx_last & ty_last;
  assign ld_val = sum[31:0];
  assign ld_lx = (ph == P_RELL) & ~k[0];
  assign ld_ly = (ph == P_RELL) & k[0];
  assign ld_cx = (ph == P_RELC) & (k == 3'd1);
  assign ld_cy = (ph == P_RELC) & (k == 3'd3);

  // Clock gate of every bank but the phase and step count: open at a frame's take and in the
  // phases that compute (P_INIT, P_BND, P_FLD, P_RELC, P_ADV), closed while the unit is idle or
  // waits (P_IDLE, P_ISSUE, P_WAITC, P_HOLD) and in P_RELL, where only the stepper loads.
  assign cg_box_en = take | (ph == P_INIT) | (ph == P_BND) | (ph == P_FLD) | (ph == P_RELC) | (ph == P_ADV);

  eis_clk_gate u_cg_box (
    .clk     (clk),
    .en      (cg_box_en),
    .test_en (scan_en),
    .gclk    (gclk_box)
  );

  // SEQUENCING
  always @(posedge clk) begin
    if (rst) begin
      ph <= P_IDLE;
      k <= 3'd0;
    end else if (take) begin
      ph <= P_INIT;
      k <= 3'd0;
    end else begin
      case (ph)
        P_INIT: begin
          k <= k + 3'd1;
          if (k == 3'd3) begin
            ph <= P_BND;
            k <= 3'd0;
          end
        end
        P_BND: begin
          k <= k + 3'd1;
          if (k == 3'd4) begin
            k <= 3'd0;
            if (ax == 2'd3 && bd) begin
              ph <= P_FLD;
            end
          end
        end
        P_FLD: begin
          k <= k + 3'd1;
          if (k == 3'd1) begin
            ph <= P_ISSUE;
            k <= 3'd0;
          end
        end
        P_ISSUE: begin
          if (issue) begin
            ph <= P_WAITC;
          end
        end
        P_WAITC: begin
          if (chroma_free) begin
            ph <= P_RELL;
          end
        end
        P_RELL: begin
          k <= k + 3'd1;
          if (k == 3'd1) begin
            ph <= P_HOLD;
            k <= 3'd0;
          end
        end
        P_HOLD: begin
          if (tile_take) begin
            ph <= P_RELC;
          end
        end
        P_RELC: begin
          k <= k + 3'd1;
          if (k == 3'd3) begin
            k <= 3'd0;
            ph <= tile_last ? P_IDLE : P_ADV;
          end
        end
        P_ADV: begin
          k <= k + 3'd1;
          if (k == 3'd1) begin
            k <= 3'd0;
            ph <= P_BND;
          end
        end
        default: begin
          ph <= P_IDLE;
        end
      endcase
    end
  end

  // axis and bound of P_BND
  always @(posedge gclk_box) begin
    if (take) begin
      ax <= 2'd0;
      bd <= 1'b0;
    end else if ((ph == P_BND) & (k == 3'd4)) begin
      bd <= ~bd;
      if (bd) begin
        ax <= ax + 2'd1;
      end
    end
  end

  // tile counters and set
  always @(posedge gclk_box) begin
    if (take) begin
      tx <= 6'd0;
      ty <= 8'd0;
      box_set <= 1'b0;
    end else if ((ph == P_ADV) & k[0]) begin
      box_set <= ~box_set;
      if (tx_last) begin
        tx <= 6'd0;
        ty <= ty + 8'd1;
      end else begin
        tx <= tx + 6'd1;
      end
    end
  end

  // adder results
  always @(posedge gclk_box) begin
    if (take) begin
      lrx <= pend_c;
      ox <= pend_c;
      lry <= pend_f;
      oy <= pend_f;
    end else begin
      case (ph)
        P_INIT: begin
          v <= sum;
          if (k == 3'd1) begin
            kx <= sum[26:2];
          end
          if (k == 3'd3) begin
            ky <= sum[26:2];
          end
        end
        P_BND: begin
          v <= sum;
          if ((k == 3'd4) & ~bd) begin
            lo <= sum[36:22];
          end
          if ((k == 3'd4) & bd) begin
            hi <= sum[36:22];
          end
        end
        P_RELC: begin
          v <= sum;
        end
        P_ADV: begin
          if (k[0]) begin
            oy <= sum;
            if (tx_last) begin
              lry <= sum;
            end
          end else begin
            ox <= sum;
            if (tx_last) begin
              lrx <= sum;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Box fields from the integer bounds lo and hi of an axis (hi1 = (hi + 1) >> 4)
  // Luma covers columns lo to hi + 1 in whole 32-pixel beats and chroma the pairs lo to hi + 1 in
  // whole 16-pair beats, both with rows lo to hi + 1. An axis's fields are registered in the first
  // step of the next axis (the last axis's in the first step of P_FLD), and CB in the second.
  assign hi1 = hi[14:4] + {10'd0, &hi[3:0]};
  assign yb_full = hi1[10:1] - lo[14:5] + 10'd1;
  assign cb_beats_full = hi1[9:0] - lo[13:4] + 10'd1;
  assign rows_full = hi[9:0] - lo[9:0] + 10'd2;
  assign hl_half = {1'b0, box_y_rows[6:1]} + {6'd0, box_y_rows[0]};
  assign cb_full = {2'd0, hl_half, 1'b0} * {7'd0, box_y_beats};
  assign hc_half = {1'b0, box_c_rows[6:1]} + {6'd0, box_c_rows[0]};
  assign words = {1'b0, cb_full} + ({3'd0, hc_half, 1'b0} * {8'd0, box_c_beats});
  assign fld_x = (ph == P_BND) & (ax == 2'd1) & ~bd & (k == 3'd0);
  assign fld_y = (ph == P_BND) & (ax == 2'd2) & ~bd & (k == 3'd0);
  assign fld_u = (ph == P_BND) & (ax == 2'd3) & ~bd & (k == 3'd0);
  assign fld_v = (ph == P_FLD) & (k == 3'd0);

  always @(posedge gclk_box) begin
    if (fld_x) begin
      box_y_x0 <= {lo[12:5], 5'd0};
      box_y_beats <= yb_full[2:0];
    end
    if (fld_y) begin
      box_y_y0 <= lo[12:0];
      box_y_rows <= rows_full[6:0];
    end
    if (fld_u) begin
      box_c_x0 <= {lo[12:4], 4'd0};
      box_c_beats <= cb_beats_full[2:0];
    end
    if (fld_v) begin
      box_c_y0 <= lo[12:0];
      box_c_rows <= rows_full[6:0];
    end
    if ((ph == P_FLD) & (k == 3'd1)) begin
      box_c_base <= cb_full[7:0];
    end
  end

  // assertion
  always @(posedge clk) assert (!(!rst && ((fld_x && (yb_full > 10'd7)) || (fld_u && (cb_beats_full > 10'd7)) || ((fld_y || fld_v) && (rows_full > 10'd127)) || ((ph == P_ISSUE) && (words > 11'd256))))) else $error("eis_rsmp_box: tile box larger than a cache set allows");

  // assertion
  always @(posedge clk) assert (!(!rst && (fld_x || fld_y || fld_u || fld_v) && lo[14])) else $error("eis_rsmp_box: tile box starts outside the source frame");

endmodule
