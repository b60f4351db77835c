`timescale 1ns/1ps
// Four-state check that the nine control outputs of eis_top are known after each reset.
module fourstate_tb;

  // DESIGN PORTS
  // Payload inputs are x wherever the protocol makes them don't-care.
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
  wire          m_axi_arready;
  logic [4:0]   m_axi_rid = 'x;
  logic [255:0] m_axi_rdata = 'x;
  logic [1:0]   m_axi_rresp = 'x;
  logic         m_axi_rlast = 1'bx;
  wire          m_axi_rvalid;
  wire          m_axi_rready;
  logic [63:0]  s_isp_tdata = 'x;
  logic         s_isp_tvalid = 1'b0;
  wire          s_isp_tready;
  logic         s_isp_tlast = 1'bx;
  logic         s_isp_tuser = 1'bx;
  wire  [63:0]  m_enc_tdata;
  wire          m_enc_tvalid;
  logic         m_enc_tready = 1'b0;
  wire          m_enc_tlast;
  wire          m_enc_tuser;
  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [31:0]  apb_pwdata = 'x;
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

  // RUN SETTINGS AND VERDICT
  localparam real CORE_HALF = 0.444;     // 1.125 GHz
  localparam real APB_HALF = 5.0;        // 100 MHz, asynchronous to the core clock
  localparam longint MAX_CYCLES = 60000;

  int     seed = 1;
  int     errors = 0;
  string  first_error = "";
  string  phase = "power-up";
  bit     finished = 1'b0;
  longint cyc = 0;                       // core_clk rising edges so far
  longint pcyc = 0;                      // apb_pclk rising edges so far
  longint t_phase = 0;                   // the phase's reset input fell at this core cycle
  longint core_first = 0;                // first core sample of the phase
  longint s_core0 = 0;
  longint s_apb0 = 0;
  longint unk0 = 0;

  function automatic void error(string what);
    errors++;
    if (errors == 1) first_error = what;
    if (errors <= 20) $display("fourstate: ERROR %s", what);
  endfunction

  // xorshift32, so that a seed gives the same run in every simulator
  bit [31:0] rng = 32'h2545_F491;
  function automatic bit [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  always @(posedge core_clk) cyc <= cyc + 1;
  always @(posedge apb_pclk) pcyc <= pcyc + 1;

  // RESET SYNCHRONISERS
  // rst rises at the second core_clk edge after core_rst_n falls and falls at the second after it
  // rises, and prst likewise on apb_pclk. The reset inputs change away from the clock edges.
  logic rs1 = 1'b0;
  logic rs2 = 1'b0;
  logic ps1 = 1'b0;
  logic ps2 = 1'b0;
  logic ps3 = 1'b0;
  always @(posedge core_clk) begin
    rs1 <= core_rst_n;
    rs2 <= rs1;
  end
  always @(posedge apb_pclk) begin
    ps1 <= apb_presetn;
    ps2 <= ps1;
    ps3 <= ps2;
  end
  wire rst_model = !rs2;
  wire prst_model = !ps2;
  wire prst_late = !ps3;                 // prst one apb_pclk cycle late

  // CONTROL OUTPUTS
  // Each is checked at the falling edge of its own clock, half a cycle after it changes, so the
  // zero-delay netlist has settled. check_core and check_apb open each domain's window.
  localparam int NCORE = 6;
  localparam int NAPB = 3;
  bit     check_core = 1'b0;
  bit     check_apb = 1'b0;
  bit     check_core_reset = 1'b0;       // the specified values while in reset
  bit     check_apb_reset = 1'b0;
  longint core_samples = 0;
  longint apb_samples = 0;
  longint core_unknown = 0;
  longint apb_unknown = 0;
  longint reset_samples = 0;
  string  core_name [NCORE] = '{"m_axi_arvalid", "m_axi_rready", "s_isp_tready", "m_enc_tvalid",
                                "m_enc_tlast", "m_enc_tuser"};
  string  apb_name [NAPB] = '{"apb_pready", "apb_pslverr", "apb_irq"};
  int     reported [string];             // one message per output and phase
  longint unk_count [string];
  realtime unk_first [string];
  realtime unk_last [string];

  function automatic void unknown_at(string name, logic v, string clk, longint n);
    string key;
    if (!unk_count.exists(name)) begin
      unk_count[name] = 0;
      unk_first[name] = $realtime;
    end
    unk_count[name]++;
    unk_last[name] = $realtime;
    key = {name, "/", phase};
    if (!reported.exists(key)) begin
      reported[key] = 1;
      error($sformatf("%s unknown (%b) at %0.3f ns (%s cycle %0d, phase %s)", name, v, $realtime, clk, n, phase));
    end
  endfunction

  always @(negedge core_clk) begin
    logic [NCORE-1:0] v;
    v = {m_enc_tuser, m_enc_tlast, m_enc_tvalid, s_isp_tready, m_axi_rready, m_axi_arvalid};
    if (check_core) begin
      if (core_samples == s_core0) core_first = cyc;
      core_samples++;
      for (int i = 0; i < NCORE; i++) begin
        if ($isunknown(v[i])) begin
          core_unknown++;
          unknown_at(core_name[i], v[i], "core_clk", cyc);
        end
      end
    end
    // While rst is high the four handshake outputs are 0.
    if (check_core_reset && rst_model) begin
      reset_samples++;
      for (int i = 0; i < 4; i++) begin
        if (v[i] !== 1'b0) error($sformatf("%s is %b at %0.3f ns with rst high (phase %s)", core_name[i], v[i], $realtime, phase));
      end
    end
  end

  always @(negedge apb_pclk) begin
    logic [NAPB-1:0] v;
    v = {apb_irq, apb_pslverr, apb_pready};
    if (check_apb) begin
      apb_samples++;
      for (int i = 0; i < NAPB; i++) begin
        if ($isunknown(v[i])) begin
          apb_unknown++;
          unknown_at(apb_name[i], v[i], "apb_pclk", pcyc);
        end
      end
    end
    // apb_pready is 0 while prst is high and in the first cycle after, and apb_irq is 0 while prst
    // is high from the cycle after its register was reset.
    if (check_apb_reset && prst_model) begin
      reset_samples++;
      if (apb_pready !== 1'b0) error($sformatf("apb_pready is %b at %0.3f ns with prst high (phase %s)", apb_pready, $realtime, phase));
    end
    if (check_apb_reset && prst_model && prst_late && apb_irq !== 1'b0)
      error($sformatf("apb_irq is %b at %0.3f ns with prst high (phase %s)", apb_irq, $realtime, phase));
    if (check_apb_reset && !prst_model && prst_late && apb_pready !== 1'b0)
      error($sformatf("apb_pready is %b at %0.3f ns in the first cycle after prst falls", apb_pready, $realtime));
  end

  // APB3 MASTER
  // The bus changes 1 ns after a rising edge and is sampled at the falling edge. Address, direction
  // and write data are x outside an access.
  longint apb_accesses = 0;

  task automatic apb_access(input bit wr, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    int waits;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = wr;
    apb_paddr = addr;
    apb_pwdata = wr ? wdata : 'x;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) error($sformatf("apb_pready %b in an access to 0x%03x", apb_pready, addr));
      waits++;
      if (waits > 1000) begin
        error($sformatf("APB access to 0x%03x never completed", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_accesses++;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rd;
    logic err;
    apb_access(1'b1, addr, data, rd, err);
    if (err !== 1'b0) error($sformatf("APB write of 0x%08x to 0x%03x: pslverr %b", data, addr, err));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic err;
    apb_access(1'b0, addr, 32'd0, data, err);
    if (err !== 1'b0) error($sformatf("APB read of 0x%03x: pslverr %b", addr, err));
  endtask

  // Small frame: quarter-scale 96 x 96, one block at (32, 32), one row of four output tiles, a
  // 320 x 48 source.
  task automatic program_and_commit();
    logic [31:0] d;
    int polls;
    apb_write(12'h040, 32'h0010_0000);   // SRC_Y_BASE_LO
    apb_write(12'h044, 32'h0000_0000);
    apb_write(12'h048, 32'h0020_0000);   // SRC_C_BASE_LO
    apb_write(12'h04C, 32'h0000_0000);
    apb_write(12'h050, 32'h0030_0000);   // REF_BASE_LO
    apb_write(12'h054, 32'h0000_0000);
    apb_write(12'h058, 32'h0140_0140);   // SRC_STRIDE 320, 320
    apb_write(12'h05C, 32'h0000_0060);   // REF_STRIDE 96
    apb_write(12'h060, 32'h0030_0140);   // SRC_SIZE 320 x 48
    apb_write(12'h064, 32'h0060_0060);   // Q_SIZE 96 x 96
    apb_write(12'h068, 32'h0020_0020);   // GRID_ORIGIN (32, 32)
    apb_write(12'h06C, 32'h0000_1010);   // GRID_PITCH 16, 16
    apb_write(12'h070, 32'h0000_0101);   // GRID_COUNT 1 x 1
    apb_write(12'h074, 32'h0000_0104);   // OUT_TILES 4 x 1
    apb_write(12'h010, 32'h0000_003F);   // IRQ_ENABLE: every cause
    apb_write(12'h004, 32'h0000_0101);   // CTRL: ENABLE, COMMIT
    polls = 0;
    forever begin
      apb_read(12'h004, d);
      if (d[8] === 1'b0) break;
      polls++;
      if (polls > 200) begin
        error("CTRL.COMMIT stays pending");
        break;
      end
    end
  endtask

  // ISP STREAM
  // Back-to-back frames of 96 lines of 12 beats, two idle cycles after each line. Data, TLAST and
  // TUSER are x while TVALID is low.
  localparam int Q_W = 96;
  localparam int Q_H = 96;
  bit     isp_on = 1'b0;
  int     isp_frame = 0;
  int     isp_x = 0;
  int     isp_y = 0;
  int     isp_gap = 0;
  longint isp_beats = 0;
  longint isp_last_beat = -1;

  function automatic logic [63:0] isp_beat(int f, int x, int y);
    logic [63:0] d;
    for (int k = 0; k < 8; k++) d[8*k +: 8] = 8'((x + k) * 7 + y * 13 + f * 5) ^ 8'((x + k) * y);
    return d;
  endfunction

  always @(posedge core_clk) begin
    if (s_isp_tvalid && s_isp_tready === 1'b1) begin
      isp_beats++;
      isp_last_beat = cyc;
      isp_x = isp_x + 8;
      if (isp_x >= Q_W) begin
        isp_x = 0;
        isp_y = isp_y + 1;
        isp_gap = 2;
        if (isp_y >= Q_H) begin
          isp_y = 0;
          isp_frame++;
        end
      end
    end
    if (s_isp_tvalid && s_isp_tready === 1'b1 || !s_isp_tvalid) begin
      if (isp_on && isp_gap == 0) begin
        s_isp_tvalid <= 1'b1;
        s_isp_tdata <= isp_beat(isp_frame, isp_x, isp_y);
        s_isp_tlast <= (isp_x + 8 >= Q_W);
        s_isp_tuser <= (isp_x == 0 && isp_y == 0);
      end else begin
        s_isp_tvalid <= 1'b0;
        s_isp_tdata <= 'x;
        s_isp_tlast <= 1'bx;
        s_isp_tuser <= 1'bx;
        if (isp_gap > 0) isp_gap = isp_gap - 1;
      end
    end
  end

  // AXI4 READ MEMORY
  // Bursts are answered in order LATENCY cycles after acceptance, one beat a cycle while
  // m_axi_rready is high, with data from the address. m_axi_arready is x while m_axi_arvalid is
  // low, m_axi_rvalid is x while rst is high, and the R payload is x while m_axi_rvalid is low.
  // Outstanding reads are dropped on a core reset, as the NoC port reset with core_rst_n drops them.
  localparam int LATENCY = 40;
  localparam int MAXB = 64;
  logic   ar_ready_bit = 1'b0;
  logic   r_valid_bit = 1'b0;
  int     ob_id [MAXB];
  longint ob_addr [MAXB];
  int     ob_len [MAXB];
  longint ob_due [MAXB];
  int     ob_head = 0;
  int     ob_tail = 0;
  int     r_beat = 0;
  longint ar_count = 0;
  longint r_count = 0;
  longint ar_last = -1;
  longint r_last = -1;

  assign m_axi_arready = (m_axi_arvalid === 1'b1) ? ar_ready_bit : 1'bx;
  assign m_axi_rvalid = rst_model ? 1'bx : r_valid_bit;

  function automatic logic [255:0] mem_beat(longint addr);
    logic [255:0] d;
    for (int k = 0; k < 32; k++) d[8*k +: 8] = 8'((addr + k) * 29) ^ 8'((addr + k) >> 7);
    return d;
  endfunction

  always @(posedge core_clk) begin
    if (m_axi_arvalid === 1'b1 && ar_ready_bit === 1'b1) begin
      ob_id[ob_tail % MAXB] = m_axi_arid;
      ob_addr[ob_tail % MAXB] = m_axi_araddr;
      ob_len[ob_tail % MAXB] = m_axi_arlen;
      ob_due[ob_tail % MAXB] = cyc + LATENCY;
      ob_tail++;
      ar_count++;
      ar_last = cyc;
      if (ob_tail - ob_head > MAXB) error("more than 64 bursts outstanding");
    end
    if (r_valid_bit && !rst_model && m_axi_rready === 1'b1 && ob_head != ob_tail) begin
      r_count++;
      r_last = cyc;
      if (r_beat == ob_len[ob_head % MAXB]) begin
        r_beat = 0;
        ob_head++;
      end else begin
        r_beat++;
      end
    end
    if (!core_rst_n) begin
      ob_head = ob_tail;
      r_beat = 0;
    end
    ar_ready_bit <= (rand32() % 4) != 0;
    m_enc_tready <= (rand32() % 5) != 0;
    if (ob_head != ob_tail && ob_due[ob_head % MAXB] <= cyc && core_rst_n) begin
      r_valid_bit <= 1'b1;
      m_axi_rid <= 5'(ob_id[ob_head % MAXB]);
      m_axi_rdata <= mem_beat(ob_addr[ob_head % MAXB] + 32 * r_beat);
      m_axi_rresp <= 2'b00;
      m_axi_rlast <= (r_beat == ob_len[ob_head % MAXB]);
    end else begin
      r_valid_bit <= 1'b0;
      m_axi_rid <= 'x;
      m_axi_rdata <= 'x;
      m_axi_rresp <= 'x;
      m_axi_rlast <= 1'bx;
    end
  end

  // Digest of every AR and encoder transfer with its cycle, to compare the netlist's run with the
  // RTL's cycle for cycle.
  bit [31:0] digest = 32'h811C_9DC5;
  function automatic void fold(logic [63:0] v);
    for (int k = 0; k < 8; k++) digest = (digest ^ 32'(v[8*k +: 8])) * 32'h0100_0193;
  endfunction
  always @(posedge core_clk) begin
    if (m_axi_arvalid === 1'b1 && ar_ready_bit === 1'b1) begin
      fold(64'(cyc));
      fold({m_axi_araddr, m_axi_arlen, m_axi_arid, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot});
    end
    if (m_enc_tvalid === 1'b1 && m_enc_tready) begin
      fold(64'(cyc));
      fold(m_enc_tdata);
      fold({m_enc_tlast, m_enc_tuser});
    end
  end

  // encoder stream sink
  longint enc_beats = 0;
  longint enc_tiles = 0;
  longint enc_last = -1;
  always @(posedge core_clk) begin
    if (m_enc_tvalid === 1'b1 && m_enc_tready) begin
      enc_beats++;
      enc_last = cyc;
      if (m_enc_tlast === 1'b1) enc_tiles++;
    end
  end

  // PHASES
  task automatic wait_core(longint n);
    repeat (n) @(posedge core_clk);
  endtask


  task automatic open_phase(string name);
    phase = name;
    t_phase = cyc;
    s_core0 = core_samples;
    s_apb0 = apb_samples;
    unk0 = core_unknown + apb_unknown;
  endtask

  task automatic close_phase();
    $display("fourstate: phase %s: from core cycle %0d (reset input fell at %0d) to %0d: %0d core samples x 6 outputs, %0d APB samples x 3 outputs, %0d unknown; transfers so far ISP %0d, AR %0d, R %0d, encoder %0d (%0d tiles), APB %0d",
             phase, core_first, t_phase, cyc, core_samples - s_core0, apb_samples - s_apb0,
             core_unknown + apb_unknown - unk0, isp_beats, ar_count, r_count, enc_beats, enc_tiles, apb_accesses);
  endtask

  // traffic in flight: each core port has moved within the last n cycles
  function automatic string idle_ports(longint n, bit need_enc);
    string s;
    s = "";
    if (cyc - isp_last_beat > n) s = {s, " ISP"};
    if (ob_head == ob_tail && cyc - ar_last > n) s = {s, " AXI"};
    if (need_enc && cyc - enc_last > n) s = {s, " encoder"};
    return s;
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    foreach (unk_count[name])
      $display("fourstate: %s unknown in %0d samples, from %0.3f to %0.3f ns", name, unk_count[name], unk_first[name], unk_last[name]);
    $display("fourstate: port digest %08x (AR %0d, encoder %0d transfers, with their cycles)", digest, ar_count, enc_beats);
    if (errors == 0) begin
      $display("FOURSTATE PASS: 9 control outputs known after both resets, core reset alone and APB reset alone (%0d core and %0d APB samples, %0d cycles checked in reset)",
               core_samples, apb_samples, reset_samples);
    end else begin
      $display("fourstate: %0d errors", errors);
      $display("FOURSTATE FAIL: %s", first_error);
      $error("fourstate: %s", first_error);
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (cyc > MAX_CYCLES && !finished) begin
      error($sformatf("watchdog: no end after %0d core cycles (phase %s)", MAX_CYCLES, phase));
      finish_run();
    end
  end

  initial begin
    logic [31:0] d;
    longint n0;
    // The design's assertions wait until the reset has acted: before that their conditions
    // read unknown registers.
    $assertoff;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = rng ^ seed;
    fork
      forever #(CORE_HALF) core_clk = ~core_clk;
      // An odd number of picoseconds, so no APB edge meets a core edge (even multiples of 444 ps).
      begin
        #(3.301);
        forever #(APB_HALF) apb_pclk = ~apb_pclk;
      end
    join_none

    // (a) Power-up, every register unknown; both resets low from time 0 for six APB cycles,
    // released together at a falling edge of apb_pclk, away from every rising edge.
    open_phase("both");
    // The reset has acted once both synchronisers have passed it on and one more edge of
    // each clock has reset the registers.
    fork
      begin wait_core(3); check_core_reset = 1'b1; $asserton; end
      begin repeat (3) @(posedge apb_pclk); check_apb_reset = 1'b1; end
    join
    repeat (3) @(posedge apb_pclk);
    @(negedge apb_pclk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    // From the end of each reset on (the edge at which rst or prst falls), every output is
    // checked.
    fork
      begin wait (!rst_model); check_core = 1'b1; end
      begin wait (!prst_model); check_apb = 1'b1; end
    join
    program_and_commit();
    isp_on = 1'b1;
    // Traffic: frames captured, windows and source blocks read, the first tiles on their way
    // out while the next tiles' source blocks are read.
    n0 = cyc;
    while ((enc_beats < 40 || idle_ports(64, 1) != "") && cyc - n0 < 30000) wait_core(1);
    if (enc_beats < 40) error("no encoder output within 30,000 cycles of the first frame");
    close_phase();

    // (b) core_rst_n alone for 24 cycles, mid-traffic: ISP beats, reads outstanding, encoder beats.
    if (idle_ports(64, 1) != "") error($sformatf("no traffic at the core reset on:%s", idle_ports(64, 1)));
    @(negedge core_clk);
    open_phase("core");
    core_rst_n = 1'b0;
    wait_core(24);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    // Until the core has taken a frame again and its window reads are under way.
    n0 = ar_count;
    while (ar_count < n0 + 8 && cyc - t_phase < 8000) wait_core(1);
    if (ar_count < n0 + 8) error("no AXI read within 8,000 cycles of the core reset");
    wait_core(200);
    close_phase();

    // (c) apb_presetn alone for 4 APB cycles, mid-traffic, with an access waiting in the first
    // cycle after prst falls; then until the frame taken before the reset has left whole.
    if (idle_ports(64, 0) != "") error($sformatf("no traffic at the APB reset on:%s", idle_ports(64, 0)));
    @(negedge apb_pclk);
    open_phase("apb");
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_read(12'h000, d);
    if (d !== 32'h4549_5303) error($sformatf("ID reads 0x%08x after the APB reset", d));
    apb_read(12'h008, d);
    n0 = enc_tiles;
    while (enc_tiles < n0 + 4 && cyc - t_phase < 20000) wait_core(1);
    if (enc_tiles < n0 + 4) error("the frame taken before the APB reset did not leave whole within 20,000 cycles");
    wait_core(200);
    close_phase();
    finish_run();
  end

endmodule
