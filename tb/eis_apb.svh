// APB3 driver and register tasks of the top-level bench; only its main process calls them.

localparam int R_ID = 12'h000;
localparam int R_CTRL = 12'h004;
localparam int R_STATUS = 12'h008;
localparam int R_IRQ_STATUS = 12'h00C;
localparam int R_IRQ_ENABLE = 12'h010;
localparam int R_SKIP_COUNT = 12'h014;
localparam int R_STRAY_COUNT = 12'h018;
localparam int R_FRAME_TAGS = 12'h01C;
localparam int R_RELEASE = 12'h020;
localparam int R_EST_LATENCY = 12'h024;
localparam int R_EST_INLIERS = 12'h028;
localparam int R_EST_A = 12'h030;
localparam int R_EST_B = 12'h034;
localparam int R_EST_C_LO = 12'h038;
localparam int R_EST_C_HI = 12'h03C;
localparam int R_SRC_Y_BASE_LO = 12'h040;
localparam int R_SRC_Y_BASE_HI = 12'h044;
localparam int R_SRC_C_BASE_LO = 12'h048;
localparam int R_SRC_C_BASE_HI = 12'h04C;
localparam int R_REF_BASE_LO = 12'h050;
localparam int R_REF_BASE_HI = 12'h054;
localparam int R_SRC_STRIDE = 12'h058;
localparam int R_REF_STRIDE = 12'h05C;
localparam int R_EST_D = 12'h0A0;
localparam int R_EST_E = 12'h0A4;
localparam int R_EST_F_LO = 12'h0A8;
localparam int R_EST_F_HI = 12'h0AC;

localparam int CTRL_ENABLE = 32'h1;
localparam int CTRL_STOP = 32'h2;
localparam int CTRL_COMMIT = 32'h100;

localparam int ST_IDLE = 32'h1;
localparam int ST_COMMIT_PENDING = 32'h2;
localparam int ST_CFG_VALID = 32'h4;
localparam int ST_EST_IDENT = 32'h8;
localparam int ST_SHADOW_VALID = 32'h10;

localparam int IRQ_FRAME_DONE = 32'h1;
localparam int IRQ_SKIP = 32'h2;
localparam int IRQ_AXI_ERR = 32'h4;
localparam int IRQ_EST_DONE = 32'h8;
localparam int IRQ_RELEASE = 32'h10;
localparam int IRQ_STRAY = 32'h20;
localparam int IRQ_CUT = 32'h40;
localparam int IRQ_ALL = 32'h7F;

longint apb_accesses = 0;

// The bus is driven by one process (below); the tasks of the other processes hand it one
// access at a time, so that each call site stays small.
bit apb_go = 1'b0;
bit apb_lock = 1'b0;
bit apb_wr_q = 1'b0;
int apb_addr_q = 0;
int apb_wdata_q = 0;
int apb_rdata_q = 0;
bit apb_err_q = 1'b0;
logic apb_irq_q = 1'b0;     // apb_irq in the cycle in which the last access completed
int irq_en_model = 0;       // IRQ_ENABLE as written (0 after an APB reset)

// The driver changes the bus 1 ns after a rising edge of apb_pclk and samples apb_pready,
// apb_prdata and apb_pslverr at the falling edge, half a cycle before the edge that ends the
// access, so that no value is read or written at the edge at which the design samples it.
initial begin
  int waits;
  forever begin
    wait (apb_go);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_wr_q;
    apb_paddr = 12'(apb_addr_q);
    apb_pwdata = apb_wdata_q;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 100000) fail_now($sformatf("APB access to 0x%03x never completed", apb_addr_q));
    end
    apb_rdata_q = apb_prdata;
    apb_err_q = apb_pslverr;
    apb_irq_q = apb_irq;
    if ($isunknown(apb_pslverr)) error($sformatf("apb_pslverr unknown at access to 0x%03x", apb_addr_q));
    if (!apb_wr_q && $isunknown(apb_prdata)) error($sformatf("apb_prdata unknown (%b) at read of 0x%03x", apb_prdata, apb_addr_q));
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_accesses++;
    apb_go = 1'b0;
  end
end

// One access: setup cycle, then access cycles until apb_pready. Returns the read data and
// apb_pslverr of the last access cycle.
task automatic apb_access(input bit wr, input int addr, input int wdata, output int rdata, output bit err);
  wait (!apb_lock);
  apb_lock = 1'b1;
  apb_wr_q = wr;
  apb_addr_q = addr;
  apb_wdata_q = wdata;
  apb_go = 1'b1;
  wait (!apb_go);
  rdata = apb_rdata_q;
  err = apb_err_q;
  apb_lock = 1'b0;
endtask

task automatic apb_write(input int addr, input int data);
  int rd;
  bit err;
  apb_access(1'b1, addr, data, rd, err);
  if (err) error($sformatf("APB write of 0x%08x to 0x%03x: pslverr", data, addr));
  if (!err && addr == R_IRQ_ENABLE) irq_en_model = data & IRQ_ALL;
endtask

always @(posedge apb_pclk) begin
  if (prst_model) irq_en_model = 0;
end

task automatic apb_write_err(input int addr, input int data);
  int rd;
  bit err;
  apb_access(1'b1, addr, data, rd, err);
  if (!err) error($sformatf("APB write to 0x%03x completed without pslverr", addr));
endtask

task automatic apb_read(input int addr, output int data);
  bit err;
  apb_access(1'b0, addr, 0, data, err);
  if (err) error($sformatf("APB read of 0x%03x: pslverr", addr));
endtask

task automatic apb_expect(input int addr, input int mask, input int value, input string what);
  int d;
  apb_read(addr, d);
  if ((d & mask) != (value & mask))
    error($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, addr, d, value, mask));
endtask

task automatic wait_pclk(int n);
  repeat (n) @(posedge apb_pclk);
endtask

// The static settings of the run.
task automatic program_static();
  for (int i = 0; i < n_regs; i++) apb_write(reg_addr[i], reg_data[i]);
endtask

// The buffers of ISP frame j: its source planes and the quarter-scale copy of frame j - 1.
task automatic program_bases(int j);
  apb_write(R_SRC_Y_BASE_LO, int'(frm_y_base[j][31:0]));
  apb_write(R_SRC_Y_BASE_HI, int'(frm_y_base[j][39:32]));
  apb_write(R_SRC_C_BASE_LO, int'(frm_c_base[j][31:0]));
  apb_write(R_SRC_C_BASE_HI, int'(frm_c_base[j][39:32]));
  apb_write(R_REF_BASE_LO, int'(frm_ref_base[j][31:0]));
  apb_write(R_REF_BASE_HI, int'(frm_ref_base[j][39:32]));
  apb_write(R_REF_STRIDE, frm_ref_stride[j]);
  for (int i = 0; i < n_frame_regs; i++) begin
    if (frame_reg_frame[i] == j) apb_write(frame_reg_addr[i], frame_reg_data[i]);
  end
endtask

// CTRL.COMMIT, then wait until the hand-over is done (CTRL.COMMIT reads 0).
longint commit_done_cycle = 0;
task automatic commit(int ctrl_value);
  int d;
  int polls;
  apb_write(R_CTRL, ctrl_value | CTRL_COMMIT);
  polls = 0;
  forever begin
    apb_read(R_CTRL, d);
    if ((d & CTRL_COMMIT) == 0) break;
    polls++;
    if (polls > 1000) fail_now("CTRL.COMMIT stays pending");
  end
  commit_done_cycle = cyc;
  apb_expect(R_STATUS, ST_COMMIT_PENDING | ST_SHADOW_VALID, ST_SHADOW_VALID, "STATUS after a commit");
endtask
