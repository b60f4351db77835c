// Write side of the source fetch: writes the returned beats into the cache banks.
module eis_rfetch_wr (
  input  wire         clk,
  input  wire         rst,
  // R beats
  input  wire         rsp_valid,
  output wire         rsp_ready,
  input  wire [255:0] rsp_data,
  input  wire [15:0]  rsp_tag,
  input  wire [7:0]   rsp_beat,
  // cache writes
  output wire         wr_en,
  output wire         wr_set,
  output wire [3:0]   wr_bank,
  output wire [7:0]   wr_addr,
  output wire [63:0]  wr_even,
  output wire [63:0]  wr_odd,
  output wire         beat_written
);

  reg          ph;
  wire [2:0]   beat;
  wire [7:0]   wa;
  wire [127:0] half;
  wire [63:0]  even;
  wire [63:0]  odd;
  // write register
  // The cache write comes one cycle after its half of the beat, so no table read or address sum
  // comes before the registers that drive the banks.
  reg          w_en;
  reg          w_set;
  reg          w_row;
  reg  [7:0]   w_addr;
  reg  [63:0]  w_even;
  reg  [63:0]  w_odd;
  reg          w_last;

  assign rsp_ready = ph;
  assign beat = rsp_tag[2:0] + rsp_beat[2:0];
  // word row word + 2 beat + half, the half as the low bit of one addend
  assign wa = rsp_tag[10:3] + {4'd0, beat, ph};

  always @(posedge clk) begin
    if (rst) begin
      ph <= 1'b0;
    end else if (rsp_valid) begin
      ph <= ~ph;
    end
  end

  assign half = ph ? rsp_data[255:128] : rsp_data[127:0];

  // luma: even bytes and odd bytes; chroma: even and odd 16-bit pairs
  assign even = rsp_tag[13] ?
    {half[111:96], half[79:64], half[47:32], half[15:0]} :
    {half[119:112], half[103:96], half[87:80], half[71:64], half[55:48], half[39:32], half[23:16], half[7:0]};
  assign odd = rsp_tag[13] ?
    {half[127:112], half[95:80], half[63:48], half[31:16]} :
    {half[127:120], half[111:104], half[95:88], half[79:72], half[63:56], half[47:40], half[31:24], half[15:8]};

  always @(posedge clk) begin
    if (rst) begin
      w_en <= 1'b0;
      w_last <= 1'b0;
    end else begin
      w_en <= rsp_valid;
      w_last <= rsp_valid & ph;
    end
  end

  always @(posedge clk) begin
    w_set <= rsp_tag[11];
    w_row <= rsp_tag[12];
    w_addr <= wa;
    w_even <= even;
    w_odd <= odd;
  end

  assign wr_en = w_en;
  assign wr_set = w_set;
  assign wr_bank = w_row ? 4'b1100 : 4'b0011;
  assign wr_addr = w_addr;
  assign wr_even = w_even;
  assign wr_odd = w_odd;
  // a beat counts as written when its second half reaches the banks
  assign beat_written = w_last;

  // assertion
  always @(posedge clk) assert (!(!rst && rsp_valid && ((rsp_tag[15:14] != 2'd0) || (rsp_beat[7:3] != 5'd0)))) else $error("eis_rfetch_wr: R beat with a tag or beat index this unit never issues");

endmodule
