// Written by tests/proofs/release_copies.sh: rtl/eis_rsmp_bank.v of commit dfd152c (release 1.1), unchanged below.
// Cache-bank ports of the resampler: the source fetch's writes and the reads of the eight banks.
module eis_rsmp_bank (
  input  wire         clk,
  input  wire         rst,
  input  wire         c_v,
  input  wire         c_set,
  input  wire [7:0]   c_addr0,
  input  wire [7:0]   c_addr1,
  input  wire [7:0]   c_addr2,
  input  wire [7:0]   c_addr3,
  input  wire         rf_wr_en,
  input  wire         rf_wr_set,
  input  wire [3:0]   rf_wr_bank,
  input  wire [7:0]   rf_wr_addr0,
  input  wire [7:0]   rf_wr_addr1,
  input  wire [7:0]   rf_wr_addr2,
  input  wire [7:0]   rf_wr_addr3,
  input  wire [63:0]  rf_wr_data0,
  input  wire [63:0]  rf_wr_data1,
  input  wire [63:0]  rf_wr_data2,
  input  wire [63:0]  rf_wr_data3,
  output wire [7:0]   src_ce,
  output wire [7:0]   src_we,
  output wire [63:0]  src_addr,
  output wire [511:0] src_wd
);

  wire [3:0]  rd_a;
  wire [3:0]  rd_b;
  wire [3:0]  wr_a;
  wire [3:0]  wr_b;
  wire [31:0] rd_addr;
  wire [31:0] wr_addr;
  wire [255:0] wr_data;

  assign rd_a = {4{c_v & ~c_set}};
  assign rd_b = {4{c_v & c_set}};
  assign wr_a = rf_wr_bank & {4{rf_wr_en & ~rf_wr_set}};
  assign wr_b = rf_wr_bank & {4{rf_wr_en & rf_wr_set}};
  assign rd_addr = {c_addr3, c_addr2, c_addr1, c_addr0};
  assign wr_addr = {rf_wr_addr3, rf_wr_addr2, rf_wr_addr1, rf_wr_addr0};
  assign wr_data = {rf_wr_data3, rf_wr_data2, rf_wr_data1, rf_wr_data0};

  assign src_ce = {rd_b | wr_b, rd_a | wr_a};
  assign src_we = {wr_b, wr_a};
  assign src_addr[31:0] = (rf_wr_en & ~rf_wr_set) ? wr_addr : rd_addr;
  assign src_addr[63:32] = (rf_wr_en & rf_wr_set) ? wr_addr : rd_addr;
  assign src_wd = {wr_data, wr_data};

  // assertion
  always @(posedge clk) assert (!(!rst && c_v && rf_wr_en && (c_set == rf_wr_set))) else $error("eis_rsmp_bank: read and write of one cache set in one cycle");

endmodule
