// Scan chain flush bench on the stitched gate-level netlist of eis_top.

`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"   // localparam int CHAINS, int LEN [CHAINS], int SEED

  localparam int MAXLEN = 4096;
  localparam int EXTRA = 200;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  eis_top dut (
    .core_clk    (clk),
    .apb_pclk    (clk),
    .core_rst_n  (core_rst_n),
    .apb_presetn (apb_presetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  bit sent [CHAINS][MAXLEN + EXTRA + 2];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  int unsigned state;

  function automatic bit next_bit();
    // xorshift32
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  int longest;
  int edges;
  int passed;
  int failed;

  initial begin
    state = SEED;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (LEN[k] > longest) longest = LEN[k];
      compared[k] = 0;
      mismatched[k] = 0;
      unknown[k] = 0;
      first_bad[k] = -1;
    end
    if (longest > MAXLEN) $fatal(1, "scan_flush: a chain of %0d flops is longer than the bench's %0d", longest, MAXLEN);
    edges = longest + EXTRA;
    // Edge e (1-based) takes the bits set up in the half cycle before it; scan_out is read half a
    // cycle after it, before the next bits are set up.
    for (int e = 1; e <= edges; e++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (e > 1) check(k, e - 1);
        sent[k][e] = next_bit();
        scan_in[k] = sent[k][e];
      end
    end
    @(negedge clk);
    for (int k = 0; k < CHAINS; k++) check(k, edges);

    passed = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatched[k] == 0 && unknown[k] == 0 && compared[k] >= EXTRA) begin
        passed++;
        $display("scan_flush: chain %0d: %0d flops, %0d bits compared: PASS", k, LEN[k], compared[k]);
      end else begin
        failed++;
        $display("scan_flush: chain %0d: %0d flops, %0d bits compared, %0d mismatched, %0d unknown (first at edge %0d): FAIL",
                 k, LEN[k], compared[k], mismatched[k], unknown[k], first_bad[k]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan_flush: %0d of %0d chains failed the flush", failed, CHAINS);
    $finish;
  end

  task automatic check(int k, int e);
    logic got;
    bit want;
    if (e < LEN[k]) return;
    got = scan_out[k];
    want = sent[k][e - LEN[k] + 1] ^ LEN[k][0];
    compared[k]++;
    if (got === 1'bx || got === 1'bz) begin
      unknown[k]++;
      if (first_bad[k] < 0) first_bad[k] = e;
    end else if (got !== want) begin
      mismatched[k]++;
      if (first_bad[k] < 0) first_bad[k] = e;
    end
  endtask

endmodule
