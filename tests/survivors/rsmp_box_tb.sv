// Unit testbench of the resampler's box unit (eis_rsmp_box).
`timescale 1ns/1ps

// The unit is driven as eis_rsmp drives it, with a model of the stepper and a fill time of the
// source fetch before each set is filled. The stepper's tiles are cut to a few dozen samples,
// because the unit sees only the order of the handshakes. A set is freed two cycles after the
// tile's last sample, and in one tile of six 20 to 80 cycles later, so the hand-over also waits on
// a busy set. One reset comes in the middle of a tile's bounds. One tile takes 4 cycles at a frame
// start, 40 bound steps, 2 field steps, the box once its set is free, 2 luma start steps, the
// tile offer, 4 chroma start steps and 2 steps of origin advance.
// 
// The box fields are checked at box_valid and also in every cycle against the unit's load
// schedule: an axis's fields are registered in the first step of the next axis (bound steps 10,
// 20 and 30, the chroma y fields in the first field step, CB in the second), and each holds until
// the same step of the next tile. That schedule is the RTL's, not the port protocol's.
// 
// The survivor (k == 3'd0 inverted in fld_y) loads box_y_y0 and box_y_rows in bound steps 21 to 24
// instead of step 20. The values are the same and in place long before the hand-over, so the
// mutant is equivalent under the port protocol. Only the schedule check sees it, at step 21 of a
// tile whose luma y fields differ from the last tile's ("box_y_y0 at step 21 of the bounds ...").
module rsmp_box_tb;

  localparam int     FRAMES = 80;
  localparam int     MAXCYC = 400000;
  localparam longint ONE = 64'sd4194304;

  localparam int S_IDLE = 0;
  localparam int S_INIT = 1;
  localparam int S_WALK = 2;
  localparam int S_WAITC = 3;
  localparam int S_RELL = 4;
  localparam int S_HOLD = 5;
  localparam int S_RELC = 6;
  localparam int S_ADV = 7;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        take = 1'b0;
  logic [36:0] pend_c = 37'd0;
  logic [36:0] pend_f = 37'd0;
  logic [24:0] act_a = 25'd0;
  logic [24:0] act_b = 25'd0;
  logic [24:0] act_d = 25'd0;
  logic [24:0] act_e = 25'd0;
  logic [5:0]  act_tx = 6'd1;
  logic [7:0]  act_ty = 8'd1;
  logic [1:0]  set_busy = 2'b00;
  logic        chroma_free = 1'b1;
  logic        tile_take = 1'b0;
  wire         box_valid;
  wire         box_set;
  wire  [12:0] box_y_x0;
  wire  [12:0] box_y_y0;
  wire  [2:0]  box_y_beats;
  wire  [6:0]  box_y_rows;
  wire  [12:0] box_c_x0;
  wire  [12:0] box_c_y0;
  wire  [2:0]  box_c_beats;
  wire  [6:0]  box_c_rows;
  wire  [7:0]  box_c_base;
  wire         tile_ready;
  wire         tile_first;
  wire         tile_last;
  wire  [31:0] ld_val;
  wire         ld_lx;
  wire         ld_ly;
  wire         ld_cx;
  wire         ld_cy;

  always #0.5 clk = ~clk;

  eis_rsmp_box dut (
    .clk         (clk),
    .rst         (rst),
    .take        (take),
    .pend_c      (pend_c),
    .pend_f      (pend_f),
    .act_a       (act_a),
    .act_b       (act_b),
    .act_d       (act_d),
    .act_e       (act_e),
    .act_tx      (act_tx),
    .act_ty      (act_ty),
    .set_busy    (set_busy),
    .chroma_free (chroma_free),
    .box_valid   (box_valid),
    .box_set     (box_set),
    .box_y_x0    (box_y_x0),
    .box_y_y0    (box_y_y0),
    .box_y_beats (box_y_beats),
    .box_y_rows  (box_y_rows),
    .box_c_x0    (box_c_x0),
    .box_c_y0    (box_c_y0),
    .box_c_beats (box_c_beats),
    .box_c_rows  (box_c_rows),
    .box_c_base  (box_c_base),
    .tile_ready  (tile_ready),
    .tile_take   (tile_take),
    .tile_first  (tile_first),
    .tile_last   (tile_last),
    .ld_val      (ld_val),
    .ld_lx       (ld_lx),
    .ld_ly       (ld_ly),
    .ld_cx       (ld_cx),
    .ld_cy       (ld_cy)
  );

  // Reference of one tile: the nine box fields (in the order of fname), the four start
  // positions, and whether the box fits one cache set inside the source frame.
  string  fname [0:8] = '{"box_y_x0", "box_y_beats", "box_y_y0", "box_y_rows", "box_c_x0",
                          "box_c_beats", "box_c_y0", "box_c_rows", "box_c_base"};
  // First walk cycle (bound step, field steps 40 and 41, first issue cycle 42) in which a
  // field shows its tile's value: the cycle after its load step.
  int     fvis [0:8] = '{11, 11, 21, 21, 31, 31, 41, 41, 42};
  longint fmask [0:8] = '{64'h1fff, 64'h7, 64'h1fff, 64'h7f, 64'h1fff, 64'h7, 64'h1fff, 64'h7f, 64'hff};
  longint rf [0:8];
  longint rlx;
  longint rly;
  longint rcx;
  longint rcy;
  bit     rfits;

  function automatic longint min0(input longint x);
    return (x < 0) ? x : 64'sd0;
  endfunction

  function automatic longint max0(input longint x);
    return (x > 0) ? x : 64'sd0;
  endfunction

  task automatic ref_box(input longint a, input longint b, input longint d, input longint e,
                         input longint c, input longint f, input int tx, input int ty);
    longint ox;
    longint oy;
    longint ou;
    longint ov;
    longint xlo;
    longint xhi;
    longint ylo;
    longint yhi;
    longint ulo;
    longint uhi;
    longint vlo;
    longint vhi;
    longint hl;
    longint hc;
    longint bl;
    longint bc;
    longint cb;
    // luma and chroma origins, directly from the warp
    ox = a * 64 * tx + b * 16 * ty + c;
    oy = d * 64 * tx + e * 16 * ty + f;
    ou = a * 32 * tx + b * 8 * ty + ((c >>> 1) + ((a + b - ONE) >>> 2));
    ov = d * 32 * tx + e * 8 * ty + ((f >>> 1) + ((d + e - ONE) >>> 2));
    // Floors of the smallest and largest corners: far corner (63, 15) luma, (31, 7) chroma.
    xlo = (ox + min0(63 * a) + min0(15 * b)) >>> 22;
    xhi = (ox + max0(63 * a) + max0(15 * b)) >>> 22;
    ylo = (oy + min0(63 * d) + min0(15 * e)) >>> 22;
    yhi = (oy + max0(63 * d) + max0(15 * e)) >>> 22;
    ulo = (ou + min0(31 * a) + min0(7 * b)) >>> 22;
    uhi = (ou + max0(31 * a) + max0(7 * b)) >>> 22;
    vlo = (ov + min0(31 * d) + min0(7 * e)) >>> 22;
    vhi = (ov + max0(31 * d) + max0(7 * e)) >>> 22;
    bl = ((xhi + 1) >>> 5) - (xlo >>> 5) + 1;
    hl = yhi - ylo + 2;
    bc = ((uhi + 1) >>> 4) - (ulo >>> 4) + 1;
    hc = vhi - vlo + 2;
    cb = ((hl + 1) / 2) * 2 * bl;
    rf[0] = xlo & ~64'd31;
    rf[1] = bl;
    rf[2] = ylo;
    rf[3] = hl;
    rf[4] = ulo & ~64'd15;
    rf[5] = bc;
    rf[6] = vlo;
    rf[7] = hc;
    rf[8] = cb;
    rlx = (ox - (rf[0] << 22)) & 64'hffffffff;
    rly = (oy - (rf[2] << 22)) & 64'hffffffff;
    rcx = (ou - (rf[4] << 22)) & 64'hffffffff;
    rcy = (ov - (rf[6] << 22)) & 64'hffffffff;
    rfits = (xlo >= 0) && (ylo >= 0) && (ulo >= 0) && (vlo >= 0) && (xhi < 4000) && (yhi < 4000)
            && (bl <= 7) && (bc <= 7) && (hl <= 127) && (hc <= 127)
            && (cb + ((hc + 1) / 2) * 2 * bc <= 256);
  endtask

  // Frame being warped.
  longint wa;
  longint wb;
  longint wd;
  longint we;
  longint wc;
  longint wf;
  int     ntx;
  int     nty;
  int     frame = 0;

  function automatic longint srand(input longint r);
    return longint'($urandom_range(0, 32'(2 * r))) - r;
  endfunction

  // A warp whose boxes all fit, as the estimator's clamp guarantees.
  task automatic draw_frame();
    bit ok;
    ntx = $urandom_range(1, 6);
    nty = $urandom_range(1, 4);
    do begin
      wa = ONE + srand(64'sd524288) + 64'sd104858;
      we = ONE + srand(64'sd524288) + 64'sd104858;
      if ($urandom_range(0, 3) == 0) begin
        wb = 0;
        wd = 0;
      end else begin
        wb = srand(64'sd1048576);
        wd = srand(64'sd1048576);
      end
      wc = (longint'($urandom_range(150, 3000)) << 22) + longint'($urandom_range(0, 32'(ONE - 1)));
      wf = (longint'($urandom_range(150, 3000)) << 22) + longint'($urandom_range(0, 32'(ONE - 1)));
      ok = 1'b1;
      for (int ty = 0; ty < nty; ty++) begin
        for (int tx = 0; tx < ntx; tx++) begin
          ref_box(wa, wb, wd, we, wc, wf, tx, ty);
          if (!rfits) ok = 1'b0;
        end
      end
    end while (!ok);
  endtask

  // Sequence of the unit (reference), the tile walked and its box.
  int     rs = S_IDLE;
  int     rk = 0;
  int     w_tx = 0;
  int     w_ty = 0;
  bit     w_set = 1'b0;
  longint wbox [0:8];
  longint wlx;
  longint wly;
  longint wcx;
  longint wcy;
  // Each field's value by the schedule (after its load step), once defined.
  longint exp_f [0:8];
  bit     exp_def [0:8];
  longint prev_y [0:1] = '{-1, -1};

  // Stepper and source fetch models.
  bit     st_busy = 1'b0;
  bit     st_plane = 1'b0;
  int     st_cnt = 0;
  bit     st_set = 1'b0;
  bit     issue = 1'b0;
  bit     tile_end_now = 1'b0;
  bit [1:0] filled = 2'b00;
  int     rd_done_in [0:1] = '{0, 0};
  bit     f_busy = 1'b0;
  int     f_cnt = 0;
  bit     f_set = 1'b0;
  bit     chroma_free_prev = 1'b0;
  bit [1:0] next_busy = 2'b00;

  int     cyc = 0;
  int     fails = 0;
  int     tiles = 0;
  int     boxes = 0;
  int     ymoves = 0;
  int     waits = 0;
  bit     waited = 1'b0;
  int     rst_done = 0;
  int     gap = 3;

  task automatic fail(input string msg);
    if (fails == 0) begin
      $display("BENCH FAIL %s (cycle %0d)", msg, cyc);
    end
    fails++;
  endtask

  task automatic load_tile(input int tx, input int ty);
    w_tx = tx;
    w_ty = ty;
    ref_box(wa, wb, wd, we, wc, wf, tx, ty);
    for (int i = 0; i < 9; i++) begin
      wbox[i] = rf[i];
    end
    wlx = rlx;
    wly = rly;
    wcx = rcx;
    wcy = rcy;
    tiles++;
  endtask

  function automatic longint port_field(input int i);
    case (i)
      0: return longint'(box_y_x0);
      1: return longint'(box_y_beats);
      2: return longint'(box_y_y0);
      3: return longint'(box_y_rows);
      4: return longint'(box_c_x0);
      5: return longint'(box_c_beats);
      6: return longint'(box_c_y0);
      7: return longint'(box_c_rows);
      default: return longint'(box_c_base);
    endcase
  endfunction

  // Checks of one cycle, with this cycle's inputs applied.
  task automatic check_cycle();
    bit e_bv;
    bit in_tile;
    string where;
    where = $sformatf("tile (%0d, %0d) of frame %0d", w_tx, w_ty, frame);
    // Field schedule: from the cycle after its load step, every field shows the walked tile's value
    // and holds it until the same step of the next tile.
    if (rs == S_WALK) begin
      for (int i = 0; i < 9; i++) begin
        if (rk == fvis[i]) begin
          exp_f[i] = wbox[i] & fmask[i];
          exp_def[i] = 1'b1;
        end
      end
    end
    for (int i = 0; i < 9; i++) begin
      if (exp_def[i] && port_field(i) != exp_f[i]) begin
        if (rs == S_WALK && rk < 42) begin
          fail($sformatf("%s at step %0d of the bounds of %s is %0d, expected %0d", fname[i], rk, where, port_field(i), exp_f[i]));
        end else begin
          fail($sformatf("%s of %s is %0d, expected %0d (state %0d)", fname[i], where, port_field(i), exp_f[i], rs));
        end
      end
    end
    // Box hand-over: after the 42 steps, as soon as the tile's set is free.
    e_bv = (rs == S_WALK) && (rk >= 42) && !set_busy[w_set];
    if (box_valid !== e_bv) begin
      fail($sformatf("box_valid is %0b at walk cycle %0d of %s, expected %0b", box_valid, rk, where, e_bv));
    end
    if (rs == S_WALK && rk >= 42 && set_busy[w_set]) begin
      waited = 1'b1;
    end
    if (box_valid && e_bv) begin
      boxes++;
      if (waited) waits++;
      waited = 1'b0;
      for (int i = 0; i < 9; i++) begin
        if (port_field(i) != (wbox[i] & fmask[i])) begin
          fail($sformatf("box of %s: %s is %0d, expected %0d", where, fname[i], port_field(i), wbox[i] & fmask[i]));
        end
      end
    end
    in_tile = (rs == S_WALK) || (rs == S_WAITC) || (rs == S_RELL) || (rs == S_HOLD) || (rs == S_RELC);
    if (in_tile && box_set !== w_set) begin
      fail($sformatf("box_set of %s is %0b, expected %0b", where, box_set, w_set));
    end
    // Start positions and the tile offered.
    if (ld_lx !== (rs == S_RELL && rk == 0)) fail($sformatf("ld_lx is %0b in state %0d of %s", ld_lx, rs, where));
    if (ld_ly !== (rs == S_RELL && rk == 1)) fail($sformatf("ld_ly is %0b in state %0d of %s", ld_ly, rs, where));
    if (ld_cx !== (rs == S_RELC && rk == 1)) fail($sformatf("ld_cx is %0b in state %0d of %s", ld_cx, rs, where));
    if (ld_cy !== (rs == S_RELC && rk == 3)) fail($sformatf("ld_cy is %0b in state %0d of %s", ld_cy, rs, where));
    if (ld_lx && longint'(ld_val) != wlx) fail($sformatf("luma x start of %s is %h, expected %h", where, ld_val, wlx));
    if (ld_ly && longint'(ld_val) != wly) fail($sformatf("luma y start of %s is %h, expected %h", where, ld_val, wly));
    if (ld_cx && longint'(ld_val) != wcx) fail($sformatf("chroma x start of %s is %h, expected %h", where, ld_val, wcx));
    if (ld_cy && longint'(ld_val) != wcy) fail($sformatf("chroma y start of %s is %h, expected %h", where, ld_val, wcy));
    if (ld_lx && !chroma_free_prev) fail($sformatf("luma start of %s loaded while the stepper is in luma rows", where));
    if (tile_ready !== (rs == S_HOLD)) fail($sformatf("tile_ready is %0b in state %0d of %s", tile_ready, rs, where));
    if (rs == S_HOLD) begin
      if (tile_first !== (w_tx == 0 && w_ty == 0)) fail($sformatf("tile_first of %s is %0b", where, tile_first));
      if (tile_last !== (w_tx == ntx - 1 && w_ty == nty - 1)) fail($sformatf("tile_last of %s is %0b", where, tile_last));
    end
  endtask

  // Next state of the reference sequence, from this cycle's inputs.
  task automatic step_ref();
    if (rst) begin
      rs = S_IDLE;
      rk = 0;
      for (int i = 0; i < 9; i++) exp_def[i] = 1'b0;
    end else if (take) begin
      rs = S_INIT;
      rk = 0;
      w_set = 1'b0;
      load_tile(0, 0);
    end else begin
      case (rs)
        S_INIT: begin
          rk++;
          if (rk == 4) begin
            rs = S_WALK;
            rk = 0;
          end
        end
        S_WALK: begin
          if (box_valid && rk >= 42) begin
            rs = S_WAITC;
            rk = 0;
            if (wbox[2] != prev_y[0] || wbox[3] != prev_y[1]) ymoves++;
            prev_y[0] = wbox[2];
            prev_y[1] = wbox[3];
          end else begin
            rk++;
          end
        end
        S_WAITC: begin
          if (chroma_free) begin
            rs = S_RELL;
            rk = 0;
          end
        end
        S_RELL: begin
          rk++;
          if (rk == 2) begin
            rs = S_HOLD;
            rk = 0;
          end
        end
        S_HOLD: begin
          if (tile_take) begin
            rs = S_RELC;
            rk = 0;
          end
        end
        S_RELC: begin
          rk++;
          if (rk == 4) begin
            rk = 0;
            rs = (w_tx == ntx - 1 && w_ty == nty - 1) ? S_IDLE : S_ADV;
            if (rs == S_IDLE) frame++;
          end
        end
        S_ADV: begin
          rk++;
          if (rk == 2) begin
            rs = S_WALK;
            rk = 0;
            w_set = ~w_set;
            if (w_tx == ntx - 1) load_tile(0, w_ty + 1);
            else load_tile(w_tx + 1, w_ty);
          end
        end
        default: begin
        end
      endcase
    end
  endtask

  // Next state of the stepper and source fetch models (eis_rsmp_step's set state), from this
  // cycle's values; set_busy is applied after the edge.
  task automatic step_models();
    bit [1:0] sb;
    sb = set_busy;
    if (rst) begin
      st_busy = 1'b0;
      filled = 2'b00;
      sb = 2'b00;
      f_busy = 1'b0;
      rd_done_in[0] = 0;
      rd_done_in[1] = 0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (rd_done_in[s] == 1) sb[s] = 1'b0;
        if (rd_done_in[s] > 0) rd_done_in[s]--;
      end
      if (f_busy) begin
        if (f_cnt == 0) begin
          filled[f_set] = 1'b1;
          f_busy = 1'b0;
        end else begin
          f_cnt--;
        end
      end
      if (box_valid) begin
        sb[box_set] = 1'b1;
        f_busy = 1'b1;
        f_set = box_set;
        f_cnt = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 4) : $urandom_range(5, 150);
      end
      if (tile_end_now) begin
        st_busy = 1'b0;
        rd_done_in[st_set] = ($urandom_range(0, 5) == 0) ? $urandom_range(20, 80) : 2;
      end else if (issue) begin
        st_cnt--;
        if (st_cnt == 0) begin
          st_plane = 1'b1;
          st_cnt = $urandom_range(1, 30);
        end
      end
      if (tile_take) begin
        st_busy = 1'b1;
        st_plane = 1'b0;
        st_cnt = $urandom_range(1, 60);
        st_set = box_set;
        filled[box_set] = 1'b0;
      end
    end
    next_busy = sb;
  endtask

  initial begin
    for (int i = 0; i < 9; i++) exp_def[i] = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;
    while (frame < FRAMES && fails == 0 && cyc < MAXCYC) begin
      // Inputs of this cycle: a frame start while the unit and the stepper are idle, one reset
      // in mid-frame, and the stepper's registers.
      if (rs == S_IDLE && !st_busy && set_busy == 2'b00 && !rst) begin
        if (gap > 0) begin
          gap--;
        end else begin
          draw_frame();
          pend_c = wc[36:0];
          pend_f = wf[36:0];
          take = 1'b1;
          gap = $urandom_range(0, 12);
        end
      end
      if (rst) begin
        rst = 1'b0;
      end else if (frame == FRAMES / 2 && rst_done == 0 && rs == S_WALK && $urandom_range(0, 29) == 0) begin
        rst = 1'b1;
        rst_done = 1;
      end
      chroma_free = !st_busy || st_plane;
      issue = st_busy && ($urandom_range(0, 7) != 0);
      tile_end_now = issue && st_plane && (st_cnt == 1);
      #0.01;
      tile_take = tile_ready && filled[box_set] && (!st_busy || tile_end_now);
      #0.01;
      check_cycle();
      chroma_free_prev = chroma_free;
      step_models();
      step_ref();
      if (rst && rs == S_IDLE && rst_done == 1) begin
        frame++;
        rst_done = 2;
      end
      @(posedge clk);
      #0.1;
      cyc++;
      set_busy = next_busy;
      if (take) begin
        act_a = wa[24:0];
        act_b = wb[24:0];
        act_d = wd[24:0];
        act_e = we[24:0];
        act_tx = ntx[5:0];
        act_ty = nty[7:0];
        take = 1'b0;
      end
    end
    if (fails == 0 && frame < FRAMES) begin
      fail($sformatf("time-out: %0d of %0d frames in %0d cycles", frame, FRAMES, cyc));
    end
    if (fails == 0 && rst_done != 2) begin
      fail("the reset in mid-frame was not applied");
    end
    $display("- %0d frames (one cut by a reset), %0d tiles, %0d boxes checked (%0d waited on a busy set), %0d whose luma y fields differ from the previous box's, %0d cycles",
             frame, tiles, boxes, waits, ymoves, cyc);
    if (fails == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
