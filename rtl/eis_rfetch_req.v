// Request sequencer of the source fetch: the AXI reads of a tile's luma and chroma boxes.
module eis_rfetch_req (
  input  wire        clk,
  input  wire        rst,
  // scan shift: the test enable of the unit's clock gate; 0 (func mode) where a bench leaves it
  // unconnected
  input  wire        scan_en = 1'b0,
  // frame record
  input  wire        frame_start,
  input  wire [39:0] src_y_base,
  input  wire [39:0] src_c_base,
  input  wire [15:0] src_y_stride,
  input  wire [15:0] src_c_stride,
  // tile box
  input  wire        box_valid,
  input  wire        box_set,
  input  wire [12:0] box_y_x0,
  input  wire [12:0] box_y_y0,
  input  wire [2:0]  box_y_beats,
  input  wire [6:0]  box_y_rows,
  input  wire [12:0] box_c_x0,
  input  wire [12:0] box_c_y0,
  input  wire [2:0]  box_c_beats,
  input  wire [6:0]  box_c_rows,
  input  wire [7:0]  box_c_base,
  // AXI requests
  output wire        req_valid,
  input  wire        req_ready,
  output wire [39:0] req_addr,
  output wire [7:0]  req_len,
  output wire [15:0] req_tag,
  // beats written into the cache
  input  wire        beat_written,
  output wire        busy,
  // box complete
  output reg         box_done,
  output wire        box_done_set
);

  localparam [2:0] S_IDLE = 3'd0;
  localparam [2:0] S_MUL = 3'd1;
  localparam [2:0] S_BASE = 3'd2;
  localparam [2:0] S_ROW = 3'd3;
  localparam [2:0] S_REQ = 3'd4;
  localparam [2:0] S_WAIT = 3'd5;

  reg  [39:0] y_base;
  reg  [39:0] c_base;
  reg  [15:0] y_stride;
  reg  [15:0] c_stride;
  reg  [2:0]  state;
  reg         plane;
  reg  [3:0]  k;
  reg  [39:0] row_addr;
  reg  [6:0]  row;
  reg  [7:0]  wb;
  reg         second;
  reg  [9:0]  outstanding;
  // the box fields, base and stride of the plane being fetched, loaded as the plane begins
  reg  [2:0]  nb;
  reg  [6:0]  nrows;
  reg  [12:0] ybits;
  reg  [13:0] xbyte;
  reg  [39:0] nbase;
  reg  [15:0] nstride;
  wire [7:0]  reach;
  wire [7:0]  first_beats;
  wire        split;
  wire [2:0]  room;
  wire        fire;
  wire        last_row;
  wire        row_end;
  wire        cg_req_en;
  wire        gclk_req;

  // A row splits when it would run past the next 4 KB boundary; room = its beats before it.
  assign reach = {1'b0, row_addr[11:5]} + {5'd0, nb};
  assign first_beats = 8'd128 - {1'b0, row_addr[11:5]};
  assign split = (reach > 8'd128);
  assign room = first_beats[2:0];

  assign req_valid = (state == S_REQ);
  assign req_addr = second ? {row_addr[39:12] + 28'd1, 12'd0} : row_addr;
  assign req_len = second ? ({5'd0, nb} - {5'd0, room} - 8'd1) : (split ? (first_beats - 8'd1) : ({5'd0, nb} - 8'd1));
  assign req_tag = {2'd0, plane, row[0], box_set, wb, (second ? room : 3'd0)};
  assign fire = req_valid & req_ready;
  assign last_row = (row == nrows - 7'd1);
  assign row_end = fire & (~split | second);

  // Clock gate of the frame record and the datapath: open at a frame start, at a box's hand-over,
  // in S_MUL, S_BASE and S_ROW and at each accepted request (fire); closed while idle without a
  // box, while a request waits for its acceptance and in S_WAIT. The
  // datapath's loads in S_IDLE (the next box's fields, base and stride, taken in every idle cycle
  // in release 1.1) thus happen only while the gate is open: in the cycle of the hand-over, the
  // last one before S_MUL, and at a frame start; while idle without a box, req_addr, req_len and
  // req_tag are free (req_valid is low).
  assign cg_req_en = frame_start | box_valid | (state == S_MUL) | (state == S_BASE) | (state == S_ROW) | fire;

  eis_clk_gate u_cg_req (
    .clk     (clk),
    .en      (cg_req_en),
    .test_en (scan_en),
    .gclk    (gclk_req)
  );

  always @(posedge gclk_req) begin
    if (frame_start) begin
      y_base <= src_y_base;
      c_base <= src_c_base;
      y_stride <= src_y_stride;
      c_stride <= src_c_stride;
    end
  end

  // Sequencer.
  always @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      box_done <= 1'b0;
    end else begin
      box_done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (box_valid) begin
            state <= S_MUL;
          end
        end
        S_MUL: begin
          if (k == 4'd0) begin
            state <= S_BASE;
          end
        end
        S_BASE: begin
          state <= S_ROW;
        end
        S_ROW: begin
          state <= S_REQ;
        end
        S_REQ: begin
          if (row_end & last_row) begin
            state <= plane ? S_WAIT : S_MUL;
          end
        end
        S_WAIT: begin
          if (outstanding == 10'd0) begin
            box_done <= 1'b1;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Datapath.
  always @(posedge gclk_req) begin
    case (state)
      S_IDLE: begin
        plane <= 1'b0;
        k <= 4'd12;
        row_addr <= 40'd0;
        nb <= box_y_beats;
        nrows <= box_y_rows;
        ybits <= box_y_y0;
        xbyte <= {1'b0, box_y_x0};
        nbase <= y_base;
        nstride <= y_stride;
      end
      S_MUL: begin
        // y0 x stride, bit k of y0 (in ybits[12]) first, k counting 12 down to 0
        row_addr <= {row_addr[38:0], 1'b0} + (ybits[12] ? {24'd0, nstride} : 40'd0);
        ybits <= {ybits[11:0], 1'b0};
        k <= k - 4'd1;
      end
      S_BASE: begin
        row_addr <= row_addr + nbase;
      end
      S_ROW: begin
        row_addr <= row_addr + {26'd0, xbyte};
        row <= 7'd0;
        wb <= plane ? box_c_base : 8'd0;
        second <= 1'b0;
      end
      S_REQ: begin
        if (fire & split & ~second) begin
          second <= 1'b1;
        end
        if (row_end) begin
          second <= 1'b0;
          row <= row + 7'd1;
          row_addr <= row_addr + {24'd0, nstride};
          if (row[0]) begin
            wb <= wb + {4'd0, nb, 1'b0};
          end
          if (last_row) begin
            plane <= 1'b1;
            k <= 4'd12;
            row_addr <= 40'd0;
            nb <= box_c_beats;
            nrows <= box_c_rows;
            ybits <= box_c_y0;
            xbyte <= {box_c_x0, 1'b0};
            nbase <= c_base;
            nstride <= c_stride;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Beats requested and not yet written.
  always @(posedge clk) begin
    if (rst) begin
      outstanding <= 10'd0;
    end else begin
      outstanding <= outstanding + (fire ? {2'd0, req_len} + 10'd1 : 10'd0) - {9'd0, beat_written};
    end
  end

  assign busy = (outstanding != 10'd0);
  assign box_done_set = box_set;

  // assertion
  always @(posedge clk) assert (!(!rst && box_valid && (state != S_IDLE))) else $error("eis_rfetch_req: a box handed over while the previous one is not complete");

  // assertion
  always @(posedge clk) assert (!(!rst && (state == S_MUL) && (k > 4'd12))) else $error("eis_rfetch_req: row multiplier bit index past bit 12");

  // assertion: the plane's base and stride are taken from y_base .. c_stride as a box begins and
  // as its chroma plane begins, so a frame's record may only arrive between boxes
  always @(posedge clk) assert (!(!rst && frame_start && ((state != S_IDLE) || box_valid))) else $error("eis_rfetch_req: frame start while a box is fetched");

endmodule
