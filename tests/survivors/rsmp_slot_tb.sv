// Unit testbench of the resampler's parameter slots (eis_rsmp_slot).
`timescale 1ns/1ps

// Reference behaviour:
// - est_done loads the pending slot at the next edge. If the slot is full and not being taken in
//   the same cycle, the older estimate is dropped, skip pulses one cycle later and rel releases
//   the dropped tag at that edge.
// - While no frame is active and the pending slot is full, take (rsmp_frame_start) is high, a
//   function of registers and rst, and the active set takes the pending slot at that edge. The
//   slot empties unless est_done loads it in the same cycle.
// - frame_done ends the active frame, and rel releases its tag one cycle later, or one cycle after
//   that when it meets a skip release.
// - The active set changes only between frames, and rst clears the slots.
// 
// est_done comes with random values about one cycle in six, often while a frame is active and the
// slot is full. frame_done comes 2 to 60 cycles after the take, and core resets in mid-frame. Over
// 20,000 cycles about a thousand estimates are dropped while a frame is active.
// 
// The survivor loads the active tile-row count act_ty whenever the slots' clock gate is open, that
// is also at an est_done that is not a take, so a drop in mid-frame changes act_ty ("act_ty is
// ...").
module rsmp_slot_tb;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        est_done = 1'b0;
  logic [7:0]  est_tag = 8'd0;
  logic [24:0] est_a = 25'd0;
  logic [24:0] est_b = 25'd0;
  logic [36:0] est_c = 37'd0;
  logic [24:0] est_d = 25'd0;
  logic [24:0] est_e = 25'd0;
  logic [36:0] est_f = 37'd0;
  logic [39:0] est_y_base = 40'd0;
  logic [39:0] est_c_base = 40'd0;
  logic [15:0] est_y_stride = 16'd0;
  logic [15:0] est_c_stride = 16'd0;
  logic [5:0]  est_tx = 6'd0;
  logic [7:0]  est_ty = 8'd0;
  logic        frame_done = 1'b0;
  wire         take;
  wire         skip;
  wire         act_valid;
  wire  [7:0]  act_tag;
  wire         pend_valid;
  wire  [7:0]  pend_tag;
  wire         rel;
  wire  [7:0]  rel_tag;
  wire  [36:0] pend_c;
  wire  [36:0] pend_f;
  wire  [39:0] pend_y_base;
  wire  [39:0] pend_c_base;
  wire  [15:0] pend_y_stride;
  wire  [15:0] pend_c_stride;
  wire  [24:0] act_a;
  wire  [24:0] act_b;
  wire  [24:0] act_d;
  wire  [24:0] act_e;
  wire  [5:0]  act_tx;
  wire  [7:0]  act_ty;

  always #0.5 clk = ~clk;

  eis_rsmp_slot dut (
    .clk                  (clk),
    .rst                  (rst),
    .est_done             (est_done),
    .est_tag              (est_tag),
    .est_a                (est_a),
    .est_b                (est_b),
    .est_c                (est_c),
    .est_d                (est_d),
    .est_e                (est_e),
    .est_f                (est_f),
    .est_rec_src_y_base   (est_y_base),
    .est_rec_src_c_base   (est_c_base),
    .est_rec_src_y_stride (est_y_stride),
    .est_rec_src_c_stride (est_c_stride),
    .est_rec_out_tx       (est_tx),
    .est_rec_out_ty       (est_ty),
    .frame_done           (frame_done),
    .take                 (take),
    .skip                 (skip),
    .act_valid            (act_valid),
    .act_tag              (act_tag),
    .pend_valid           (pend_valid),
    .pend_tag             (pend_tag),
    .rel                  (rel),
    .rel_tag              (rel_tag),
    .pend_c               (pend_c),
    .pend_f               (pend_f),
    .pend_y_base          (pend_y_base),
    .pend_c_base          (pend_c_base),
    .pend_y_stride        (pend_y_stride),
    .pend_c_stride        (pend_c_stride),
    .act_a                (act_a),
    .act_b                (act_b),
    .act_d                (act_d),
    .act_e                (act_e),
    .act_tx               (act_tx),
    .act_ty               (act_ty)
  );

  // one estimate as the slots hold it
  typedef struct {
    logic [7:0]  tag;
    logic [24:0] a;
    logic [24:0] b;
    logic [36:0] c;
    logic [24:0] d;
    logic [24:0] e;
    logic [36:0] f;
    logic [39:0] y_base;
    logic [39:0] c_base;
    logic [15:0] y_stride;
    logic [15:0] c_stride;
    logic [5:0]  tx;
    logic [7:0]  ty;
  } est_t;

  // reference state
  logic        m_pend_valid = 1'b0;
  est_t        m_pend;
  logic        m_act_valid = 1'b0;
  est_t        m_act;
  logic        m_skip = 1'b0;
  logic        m_rel = 1'b0;
  logic [7:0]  m_rel_tag = 8'd0;
  logic [7:0]  relq[$];

  int cyc = 0;
  int fails = 0;
  int frame_no = 0;
  int take_cyc = 0;
  int frame_len = 0;
  int n_est = 0;
  int n_take = 0;
  int n_frames = 0;
  int n_drop_act = 0;
  int n_drop_done = 0;
  int n_est_take = 0;
  int n_resets = 0;

  task automatic fail(input string msg);
    if (fails == 0) begin
      $display("BENCH FAIL %s (cycle %0d)", msg, cyc);
    end
    fails++;
  endtask

  task automatic chk(input string name, input logic [63:0] got, input logic [63:0] exp, input string where);
    if (got !== exp) begin
      fail($sformatf("%s is %0d, expected %0d, %s", name, got, exp, where));
    end
  endtask

  task automatic check_after_edge();
    string w;
    chk("skip", 64'(skip), 64'(m_skip), "");
    chk("rel", 64'(rel), 64'(m_rel), "");
    if (m_rel) begin
      chk("rel_tag", 64'(rel_tag), 64'(m_rel_tag), "with rel");
    end
    chk("pend_valid", 64'(pend_valid), 64'(m_pend_valid), "");
    chk("act_valid", 64'(act_valid), 64'(m_act_valid), "");
    if (m_pend_valid) begin
      w = $sformatf("with the estimate of tag %0d pending", m_pend.tag);
      chk("pend_tag", 64'(pend_tag), 64'(m_pend.tag), w);
      chk("pend_c", 64'(pend_c), 64'(m_pend.c), w);
      chk("pend_f", 64'(pend_f), 64'(m_pend.f), w);
      chk("pend_y_base", 64'(pend_y_base), 64'(m_pend.y_base), w);
      chk("pend_c_base", 64'(pend_c_base), 64'(m_pend.c_base), w);
      chk("pend_y_stride", 64'(pend_y_stride), 64'(m_pend.y_stride), w);
      chk("pend_c_stride", 64'(pend_c_stride), 64'(m_pend.c_stride), w);
    end
    if (m_act_valid) begin
      w = $sformatf("in frame %0d (tag %0d), %0d cycles after its take", frame_no, m_act.tag, cyc + 1 - take_cyc);
      chk("act_tag", 64'(act_tag), 64'(m_act.tag), w);
      chk("act_a", 64'(act_a), 64'(m_act.a), w);
      chk("act_b", 64'(act_b), 64'(m_act.b), w);
      chk("act_d", 64'(act_d), 64'(m_act.d), w);
      chk("act_e", 64'(act_e), 64'(m_act.e), w);
      chk("act_tx", 64'(act_tx), 64'(m_act.tx), w);
      chk("act_ty", 64'(act_ty), 64'(m_act.ty), w);
    end
  endtask

  function automatic est_t inputs_now();
    est_t x;
    x.tag = est_tag;
    x.a = est_a;
    x.b = est_b;
    x.c = est_c;
    x.d = est_d;
    x.e = est_e;
    x.f = est_f;
    x.y_base = est_y_base;
    x.c_base = est_c_base;
    x.y_stride = est_y_stride;
    x.c_stride = est_c_stride;
    x.tx = est_tx;
    x.ty = est_ty;
    return x;
  endfunction

  initial begin
    logic m_take;
    logic m_drop;
    int rst_left;
    rst_left = 0;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    for (cyc = 1; cyc <= CYCLES && fails == 0; cyc++) begin
      // Inputs of this cycle. The record inputs are random in every cycle, and the slot takes them only
      // with est_done.
      est_tag = $urandom();
      est_a = $urandom();
      est_b = $urandom();
      est_c = {$urandom(), $urandom()};
      est_d = $urandom();
      est_e = $urandom();
      est_f = {$urandom(), $urandom()};
      est_y_base = {$urandom(), $urandom()};
      est_c_base = {$urandom(), $urandom()};
      est_y_stride = $urandom();
      est_c_stride = $urandom();
      est_tx = $urandom();
      est_ty = $urandom();
      if (rst_left > 0) begin
        rst_left--;
        rst = (rst_left > 0);
      end else if (cyc % 2500 == 1234) begin
        // a core reset in mid-run, 1 to 3 cycles
        rst = 1'b1;
        rst_left = $urandom_range(1, 3);
        n_resets++;
      end
      est_done = !rst && ($urandom_range(0, 5) == 0);
      frame_done = !rst && m_act_valid && (cyc - take_cyc >= frame_len);
      #0.1;
      m_take = m_pend_valid && !m_act_valid && !rst;
      chk("take", 64'(take), 64'(m_take), "before the edge");
      @(posedge clk);
      // reference at the edge
      m_drop = est_done && m_pend_valid && !m_take;
      if (rst) begin
        m_pend_valid = 1'b0;
        m_act_valid = 1'b0;
        m_skip = 1'b0;
        m_rel = 1'b0;
        relq.delete();
      end else begin
        if (m_drop) begin
          relq.push_back(m_pend.tag);
          n_drop_act++;
          if (m_act_valid && frame_done) n_drop_done++;
        end
        if (frame_done && m_act_valid) begin
          relq.push_back(m_act.tag);
          n_frames++;
        end
        m_skip = m_drop;
        if (relq.size() > 0) begin
          m_rel = 1'b1;
          m_rel_tag = relq.pop_front();
        end else begin
          m_rel = 1'b0;
        end
        if (m_take) begin
          m_act = m_pend;
          m_act_valid = 1'b1;
          frame_no++;
          take_cyc = cyc;
          frame_len = $urandom_range(2, 60);
          n_take++;
        end else if (frame_done) begin
          m_act_valid = 1'b0;
        end
        if (est_done) begin
          m_pend = inputs_now();
          m_pend_valid = 1'b1;
          n_est++;
          if (m_take) n_est_take++;
        end else if (m_take) begin
          m_pend_valid = 1'b0;
        end
      end
      #0.1;
      check_after_edge();
    end
    $display("- %0d cycles: %0d estimates, %0d takes, %0d frames ended, %0d resets", cyc - 1, n_est,
             n_take, n_frames, n_resets);
    $display("- %0d estimates dropped (a drop needs an active frame: with none the slot is taken), %0d of them in the cycle of frame_done; %0d estimates in the cycle of a take",
             n_drop_act, n_drop_done, n_est_take);
    if (fails == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
