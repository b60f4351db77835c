`timescale 1ns/1ps
// Top-level bench of eis_top: one run a +test=NAME, from the case files of tests/cases/top/NAME/.
module eis_tb;

  // -------------------------------------------------------------------------------------
  // Ports of the design
  // -------------------------------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire  [4:0]   m_axi_arid;
  wire  [3:0]   m_axi_arcache;
  wire  [2:0]   m_axi_arprot;
  wire          m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [4:0]   m_axi_rid = 5'd0;
  logic [255:0] m_axi_rdata = 256'd0;
  logic [1:0]   m_axi_rresp = 2'd0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  wire          m_axi_rready;
  logic [63:0]  s_isp_tdata = 64'd0;
  logic         s_isp_tvalid = 1'b0;
  wire          s_isp_tready;
  logic         s_isp_tlast = 1'b0;
  logic         s_isp_tuser = 1'b0;
  wire  [63:0]  m_enc_tdata;
  wire          m_enc_tvalid;
  logic         m_enc_tready = 1'b0;
  wire          m_enc_tlast;
  wire          m_enc_tuser;
  logic [11:0]  apb_paddr = 12'd0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = 32'd0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = 9'd0;
  wire  [8:0]   scan_out;

  eis_top dut (
    .core_clk      (core_clk),
    .apb_pclk      (apb_pclk),
    .core_rst_n    (core_rst_n),
    .apb_presetn   (apb_presetn),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .s_isp_tdata   (s_isp_tdata),
    .s_isp_tvalid  (s_isp_tvalid),
    .s_isp_tready  (s_isp_tready),
    .s_isp_tlast   (s_isp_tlast),
    .s_isp_tuser   (s_isp_tuser),
    .m_enc_tdata   (m_enc_tdata),
    .m_enc_tvalid  (m_enc_tvalid),
    .m_enc_tready  (m_enc_tready),
    .m_enc_tlast   (m_enc_tlast),
    .m_enc_tuser   (m_enc_tuser),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------------------
  // Run settings, errors and verdict
  // -------------------------------------------------------------------------------------
  string  test_name = "";
  string  case_dir = "";
  real    core_period_ns = 0.888;
  real    apb_period_ns = 10.0;
  int     seed = 1;
  int     mem_latency = 400;
  longint max_cycles = 0;
  string  stage = "start";
  int     errors = 0;
  string  first_error = "";
  bit     finished = 1'b0;

  `include "eis_scene.svh"

  // The bench's own random numbers (xorshift), so that a seed gives the same run in every
  // simulator.
  bit [31:0] rng = 32'h1234_5678;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  // A random integer in lo..hi.
  function automatic int rand_range(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic void error(string what);
    errors++;
    if (errors == 1) first_error = what;
    if (errors <= 20) $display("ERROR at cycle %0d (%s): %s", cyc, stage, what);
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  task automatic fail_now(string what);
    error(what);
    finish_run();
  endtask

  // -------------------------------------------------------------------------------------
  // Clocks, cycle count, watchdog
  // -------------------------------------------------------------------------------------
  longint cyc = 0;       // core_clk edges so far (the number of the coming edge's cycle)
  longint pcyc = 0;      // apb_pclk edges so far
  realtime t_core_edge = -1.0;

  always @(posedge core_clk) begin
    t_core_edge = $realtime;
    cyc <= cyc + 1;
  end

  always @(posedge apb_pclk) pcyc <= pcyc + 1;

  always @(posedge core_clk) begin
    if (max_cycles != 0 && cyc > max_cycles && !finished) fail_now($sformatf("watchdog: no end after %0d core cycles", max_cycles));
  end

  task automatic wait_core(longint n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_until(longint c);
    while (cyc < c) @(posedge core_clk);
  endtask

  // -------------------------------------------------------------------------------------
  // The bench's copy of the two reset synchronisers (ports and registers, section 1: rst rises
  // at the second core_clk edge after core_rst_n falls and falls at the second after it
  // rises). rst_model is the value of rst before the coming edge.
  // -------------------------------------------------------------------------------------
  logic rs1 = 1'b0;
  logic rs2 = 1'b0;
  logic ps1 = 1'b0;
  logic ps2 = 1'b0;
  wire  rst_model = !rs2;
  wire  prst_model = !ps2;
  longint rst_low_cycle = 0;      // last cycle at which core_rst_n was seen low
  int     core_resets = 0;        // falls of core_rst_n
  bit     checks_on = 1'b0;       // the port checks start after the first reset has acted

  always @(posedge core_clk) begin
    rs1 <= core_rst_n;
    rs2 <= rs1;
    if (!core_rst_n) rst_low_cycle <= cyc;
  end

  always @(posedge apb_pclk) begin
    ps1 <= apb_presetn;
    ps2 <= ps1;
  end

  always @(negedge core_rst_n) core_resets++;

  // -------------------------------------------------------------------------------------
  // Handshake monitors on the four core ports: count transfers, and none may complete at
  // an edge at which rst is high. The handshake outputs change only at core_clk edges.
  // -------------------------------------------------------------------------------------
  longint hs_isp = 0;
  longint hs_ar = 0;
  longint hs_r = 0;
  longint hs_enc = 0;
  longint hs_in_reset = 0;
  int     streak_isp = 0;
  int     streak_ar = 0;
  int     streak_r = 0;
  int     streak_enc = 0;
  longint r_taken_cycle = -1;
  int     ar_wait = 0;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (rst_model) begin
        if (s_isp_tvalid && s_isp_tready === 1'b1) begin
          hs_in_reset++;
          error("ISP transfer at an edge with rst high");
        end
        if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
          hs_in_reset++;
          error("AR transfer at an edge with rst high");
        end
        if (m_axi_rvalid && m_axi_rready === 1'b1) begin
          hs_in_reset++;
          error("R transfer at an edge with rst high");
        end
        if (m_enc_tvalid === 1'b1 && m_enc_tready) begin
          hs_in_reset++;
          error("encoder transfer at an edge with rst high");
        end
      end else begin
        if ($isunknown({s_isp_tready, m_axi_arvalid, m_axi_rready, m_enc_tvalid}))
          error("a handshake output is unknown after reset");
      end
      if (s_isp_tvalid && s_isp_tready === 1'b1) hs_isp++;
      if (m_axi_arvalid === 1'b1 && m_axi_arready) hs_ar++;
      if (m_axi_rvalid && m_axi_rready === 1'b1) hs_r++;
      if (m_enc_tvalid === 1'b1 && m_enc_tready) hs_enc++;
      // Runs of consecutive cycles with a transfer, per port.
      streak_isp = (s_isp_tvalid && s_isp_tready === 1'b1) ? streak_isp + 1 : 0;
      streak_ar = (m_axi_arvalid === 1'b1 && m_axi_arready) ? streak_ar + 1 : 0;
      streak_r = (m_axi_rvalid && m_axi_rready === 1'b1) ? streak_r + 1 : 0;
      streak_enc = (m_enc_tvalid === 1'b1 && m_enc_tready) ? streak_enc + 1 : 0;
      if (m_axi_rvalid && m_axi_rready === 1'b1) r_taken_cycle = cyc;
      ar_wait = (m_axi_arvalid === 1'b1 && !m_axi_arready) ? ar_wait + 1 : 0;
    end
  end

  always @(s_isp_tready or m_axi_arvalid or m_axi_rready or m_enc_tvalid) begin
    if (checks_on && $realtime != t_core_edge)
      error($sformatf("a handshake output changed at %0t, between core_clk edges", $realtime));
  end

  // APB: no access completes while prst is high; apb_irq is 0 once its register has been
  // reset, from the edge after the first edge with prst high: apb_presetn low at the last
  // three edges (the design's synchroniser may start in any state).
  logic [2:0] presetn_hist = 3'b111;
  always @(posedge apb_pclk) begin
    if (checks_on && prst_model && apb_psel && apb_penable && apb_pready === 1'b1)
      error("APB access completed with prst high");
    if (checks_on && presetn_hist == 3'b000 && apb_irq === 1'b1)
      error("apb_irq high with prst high");
    presetn_hist <= {presetn_hist[1:0], apb_presetn};
  end

  // apb_prdata is 0 outside the access cycles of a read, and apb_pslverr is 0 outside the last
  // cycle of an access (ports and registers, sections 2.1 and 3.4). Sampled at the falling edge
  // of apb_pclk, where the cycle's values are settled. Checked in the run of the register rules
  // (reset_alone), unless +apb_idle_check=0.
  bit apb_idle_check = 1'b0;
  always @(negedge apb_pclk) begin
    if (apb_idle_check && checks_on && !prst_model) begin
      if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 32'd0)
        error($sformatf("apb_prdata 0x%08x outside the access cycles of a read (psel %b penable %b pwrite %b)", apb_prdata, apb_psel, apb_penable, apb_pwrite));
      if (!(apb_psel && apb_penable && apb_pready === 1'b1) && apb_pslverr !== 1'b0)
        error("apb_pslverr high outside the last cycle of an access");
    end
  end

  // apb_irq may be forbidden for a while (after a core reset alone).
  bit irq_forbidden = 1'b0;
  always @(posedge apb_pclk) begin
    if (irq_forbidden && apb_irq === 1'b1) error("apb_irq rose where no cause was due");
  end

  `include "eis_setup.svh"
  `include "eis_apb.svh"
  `include "eis_isp.svh"
  `include "eis_enc.svh"
  `include "eis_mem.svh"
  `include "eis_runs.svh"

  // -------------------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.888;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mem_latency=%d", mem_latency)) mem_latency = 400;
    if (!$value$plusargs("trace_id=%d", trace_id)) trace_id = -1;
    if (!$value$plusargs("tiles=%s", tiles_file)) tiles_file = "";
    if (test_name == "reset_alone") apb_idle_check = 1'b1;
    if ($test$plusargs("apb_idle_check=0")) apb_idle_check = 1'b0;
    rng = 32'h9E3779B9 ^ seed;
    case_dir = {"tests/cases/top/", test_name};
    load_case();
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = p_max_cycles;
    $display("run %s: core period %0.3f ns, seed %0d, read latency %0d cycles, case %s",
             test_name, core_period_ns, seed, mem_latency, case_dir);
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(3.3);
        forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
      end
    join_none
    run_test();
    finish_run();
  end

endmodule
