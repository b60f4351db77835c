// Unit testbench of the residual pass (eis_est_pass).
`timescale 1ns/1ps

// The pass is driven as the estimator's sequencer drives it: start values loaded from the
// register file's write data (ld_d, other words in other cycles), slopes, grid counts and
// thresholds held through the pass, a one-cycle start, and no other control until busy falls.
// The vector table answers a read in the next cycle and holds its word, as the macro does.
// 
// The reference reads every entry 16 r + c once, one a cycle, even rows from column 0 up and odd
// rows from grid_cols - 1 down, with the prediction px(r, c) = bx + 2c p1 + 2r p2 (py likewise
// with q). A used entry is dropped when max(|u 2^20 - px|, |v 2^20 - py|) > resid_max << 16 or
// its SAD w[16:1] > sad_max. A decision leaves two cycles after its word arrives.
// 
// drop_col, drop_row, drop_dx and drop_dy are defined only with drop_v, but stage b registers
// them only with the word, so between decisions they hold the last arrived entry's fields, also
// through the next start. The testbench checks that hold in every cycle, because a load of stage
// b's column in every cycle breaks it and nothing else (drop_col shows column 0 for two cycles
// after a start, with drop_v low).
module est_pass_tb;

    localparam int PASSES = 400;
    localparam int RESET_PASS = 200;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        run = 1'b0;
    logic        ld_x = 1'b0;
    logic        ld_y = 1'b0;
    logic [31:0] ld_d = 32'd0;
    logic        start = 1'b0;
    logic [3:0]  cols1 = 4'd0;
    logic [3:0]  rows1 = 4'd0;
    logic [15:0] resid_max = 16'd0;
    logic [15:0] sad_max = 16'd0;
    logic [30:0] step_cx = 31'd0;
    logic [30:0] step_rx = 31'd0;
    logic [30:0] step_cy = 31'd0;
    logic [30:0] step_ry = 31'd0;
    wire         vec_re;
    wire  [7:0]  vec_addr;
    logic [31:0] vec_rd = 32'd0;
    wire         busy;
    wire         drop_v;
    wire  [3:0]  drop_col;
    wire  [3:0]  drop_row;
    wire  [6:0]  drop_dx;
    wire  [6:0]  drop_dy;

    always #0.5 clk = ~clk;

    eis_est_pass dut (
        .clk       (clk),
        .rst       (rst),
        .run       (run),
        .ld_x      (ld_x),
        .ld_y      (ld_y),
        .ld_d      (ld_d),
        .start     (start),
        .cols1     (cols1),
        .rows1     (rows1),
        .resid_max (resid_max),
        .sad_max   (sad_max),
        .step_cx   (step_cx),
        .step_rx   (step_rx),
        .step_cy   (step_cy),
        .step_ry   (step_ry),
        .vec_re    (vec_re),
        .vec_addr  (vec_addr),
        .vec_rd    (vec_rd),
        .busy      (busy),
        .drop_v    (drop_v),
        .drop_col  (drop_col),
        .drop_row  (drop_row),
        .drop_dx   (drop_dx),
        .drop_dy   (drop_dy)
    );

    // the vector table and the pass's values
    logic [31:0] mem [0:255];
    longint      bx;
    longint      by;
    longint      p1;
    longint      p2;
    longint      q1;
    longint      q2;

    // entries in pass order
    int          n_ent;
    int          ent_r [0:191];
    int          ent_c [0:191];

    // an entry whose word arrived: its fields and the reference decision
    typedef struct {
        bit       v;
        bit       drop;
        int       r;
        int       c;
        bit [6:0] dx;
        bit [6:0] dy;
        int       pass;
    } arrival_t;

    arrival_t    h0;
    arrival_t    h1;
    arrival_t    h2;
    arrival_t    last;

    int          cyc = 0;
    int          pass_no = 0;
    bit          pass_on = 1'b0;
    int          start_cyc = 0;
    int          rd_idx = 0;
    int          last_arr_cyc = -1;
    bit          prev_re = 1'b0;
    logic [7:0]  prev_addr = 8'd0;
    int          fails = 0;

    // figures
    int          n_entries = 0;
    int          n_used = 0;
    int          n_drops = 0;
    int          n_edges = 0;
    int          n_hold = 0;
    int          n_start_hold = 0;

    function automatic longint sx7(input bit [6:0] f);
        return longint'($signed(f));
    endfunction

    function automatic longint sx31(input bit [30:0] f);
        return longint'($signed(f));
    endfunction

    function automatic longint labs(input longint a);
        return (a < 0) ? -a : a;
    endfunction

    function automatic longint px_of(input int r, input int c);
        return bx + 2 * c * p1 + 2 * r * p2;
    endfunction

    function automatic longint py_of(input int r, input int c);
        return by + 2 * c * q1 + 2 * r * q2;
    endfunction

    // reference decision on the word of entry (r, c)
    function automatic bit drop_of(input logic [31:0] w, input int r, input int c);
        longint ex;
        longint ey;
        longint res;
        bit     used;
        used = w[31] & ~w[0];
        ex = labs(sx7(w[30:24]) * 64'sd1048576 - px_of(r, c));
        ey = labs(sx7(w[23:17]) * 64'sd1048576 - py_of(r, c));
        res = (ex > ey) ? ex : ey;
        return used && ((res > (longint'(resid_max) << 16)) || (w[16:1] > sad_max));
    endfunction

    task automatic fail(input string what);
        if (fails == 0) begin
            $display("BENCH FAIL %s, in pass %0d, %0d cycles after its start (cycle %0d)",
                     what, pass_no, cyc - start_cyc, cyc);
        end
        fails++;
    endtask

    task automatic check_field(input string name, input int got, input int exp);
        if (got != exp) begin
            fail($sformatf("%s is %0d, expected %0d, with drop_v %0d (last entry: (%0d, %0d) of pass %0d)",
                           name, got, exp, drop_v, last.r, last.c, last.pass));
        end
    endtask

    // One clock edge, then the checks of the new cycle against the inputs of the cycle that ended.
    task automatic tick();
        bit       was_start;
        bit       was_rst;
        arrival_t a;
        was_start = start;
        was_rst = rst;
        @(posedge clk);
        #0.1;
        cyc++;
        a = '{default: 0};
        if (was_rst) begin
            // the unit is cleared: nothing in flight, every field 0
            h0 = '{default: 0};
            h1 = '{default: 0};
            last = '{default: 0};
            prev_re = 1'b0;
            pass_on = 1'b0;
            last_arr_cyc = -1;
        end
        // the word of last cycle's read
        if (prev_re) begin
            vec_rd = mem[prev_addr];
            a.v = 1'b1;
            a.r = ent_r[rd_idx - 1];
            a.c = ent_c[rd_idx - 1];
            a.dx = vec_rd[30:24];
            a.dy = vec_rd[23:17];
            a.drop = drop_of(vec_rd, a.r, a.c);
            a.pass = pass_no;
            n_entries++;
            if (vec_rd[31] && !vec_rd[0]) n_used++;
            if (a.drop) n_drops++;
            if (rd_idx == n_ent) last_arr_cyc = cyc;
        end
        h2 = h1;
        h1 = h0;
        h0 = a;
        if (was_start) begin
            pass_on = 1'b1;
            start_cyc = cyc - 1;
            rd_idx = 0;
            last_arr_cyc = -1;
        end
        // reads: the entries in order, one a cycle, none outside a pass
        prev_re = vec_re;
        prev_addr = vec_addr;
        if (vec_re) begin
            if (!pass_on || rd_idx >= n_ent) begin
                fail($sformatf("a read of address %0d outside the pass's entries", vec_addr));
                prev_re = 1'b0;
            end else begin
                if (vec_addr != 8'(16 * ent_r[rd_idx] + ent_c[rd_idx])) begin
                    fail($sformatf("read %0d is of address %0d, expected %0d (entry (%0d, %0d))",
                                   rd_idx, vec_addr, 16 * ent_r[rd_idx] + ent_c[rd_idx],
                                   ent_r[rd_idx], ent_c[rd_idx]));
                end
                rd_idx++;
            end
        end else if (pass_on && rd_idx > 0 && rd_idx < n_ent) begin
            fail($sformatf("no read in a cycle after read %0d of %0d", rd_idx, n_ent));
        end else if (pass_on && rd_idx == 0 && cyc - start_cyc > 8) begin
            fail("no read within 8 cycles of the start");
        end
        // decisions and fields: those of the entry whose word arrived two cycles ago, and held
        if (h2.v) begin
            last = h2;
        end
        if (drop_v !== (h2.v && h2.drop)) begin
            fail($sformatf("drop_v is %0d, expected %0d (entry (%0d, %0d))",
                           drop_v, h2.v && h2.drop, h2.r, h2.c));
        end
        check_field("drop_col", drop_col, last.c);
        check_field("drop_row", drop_row, last.r);
        check_field("drop_dx", drop_dx, last.dx);
        check_field("drop_dy", drop_dy, last.dy);
        if (!h2.v) begin
            n_hold++;
            if (pass_on && last.pass != pass_no && last.c != 0) n_start_hold++;
        end
        // busy
        if (pass_on && cyc > start_cyc && (last_arr_cyc < 0 || cyc <= last_arr_cyc + 1)) begin
            if (busy !== 1'b1) fail("busy low while the pass runs");
        end else if (pass_on && cyc == last_arr_cyc + 2) begin
            if (busy !== drop_v) begin
                fail($sformatf("busy %0d with drop_v %0d after the last word", busy, drop_v));
            end
        end else if (busy !== 1'b0) begin
            fail("busy high after the pass");
        end
        if (pass_on && last_arr_cyc >= 0 && cyc > last_arr_cyc + 2) begin
            pass_on = 1'b0;
        end
        ld_d = $urandom();
    endtask

    // A random slope, Q.20 quarter-scale pixels per grid unit: mostly within one pixel, at times 0
    // or up to 2^29.
    function automatic longint slope();
        case ($urandom_range(0, 7))
            0: return longint'($urandom_range(0, 32'h3fff_ffff)) - 64'sd536870912;
            1: return 64'sd0;
            default: return longint'($urandom_range(0, 32'h001f_ffff)) - 64'sd1048576;
        endcase
    endfunction

    // A random start value, Q.20 quarter-scale pixels: mostly within 16 pixels, at times 128.
    function automatic longint start_value();
        if ($urandom_range(0, 7) == 0) begin
            return longint'($urandom_range(0, 32'h0fff_ffff)) - 64'sd134217728;
        end
        return longint'($urandom_range(0, 32'h01ff_ffff)) - 64'sd16777216;
    endfunction

    // The pass's grid, values and table; pass 1 is 3 rows of 5 so that its last entry is at column 4.
    task automatic setup_pass(input int p);
        int     cols;
        int     rows;
        int     tries;
        int     edge_axis;
        int     er;
        int     ec;
        int     spread;
        bit     ok;
        longint m;
        longint off;
        longint thr;
        longint u;
        longint v;
        logic [31:0] w;
        if (p == 1) begin
            cols = 5;
            rows = 3;
        end else begin
            cols = $urandom_range(1, 16);
            rows = $urandom_range(1, 12);
        end
        cols1 = 4'(cols - 1);
        rows1 = 4'(rows - 1);
        resid_max = ($urandom_range(0, 15) == 0) ? 16'($urandom()) : 16'($urandom_range(0, 96));
        sad_max = 16'($urandom());
        thr = longint'(resid_max) << 16;
        spread = (resid_max >= 16'd960) ? 62 : 2 + int'(resid_max >> 4);
        // slopes and start values with every prediction below 2^31 in magnitude
        ok = 1'b0;
        tries = 0;
        while (!ok) begin
            p1 = slope();
            p2 = slope();
            q1 = slope();
            q2 = slope();
            bx = start_value();
            by = start_value();
            // at times one entry (er, ec) lies at the threshold of one axis, or one unit either side
            edge_axis = 0;
            if ($urandom_range(0, 3) == 0 && resid_max >= 16 && resid_max < 16'd1024) begin
                edge_axis = $urandom_range(1, 2);
                er = $urandom_range(0, rows - 1);
                ec = $urandom_range(0, cols - 1);
                m = longint'($urandom_range(0, 80)) - 40;
                off = (thr + longint'($urandom_range(0, 2)) - 1) * (($urandom_range(0, 1) == 0) ? 1 : -1);
                if (edge_axis == 1) begin
                    bx = m * 64'sd1048576 - off - 2 * ec * p1 - 2 * er * p2;
                end else begin
                    by = m * 64'sd1048576 - off - 2 * ec * q1 - 2 * er * q2;
                end
            end
            ok = 1'b1;
            for (int r = 0; r < rows; r++) begin
                for (int c = 0; c < cols; c++) begin
                    if (labs(px_of(r, c)) >= 64'sd2147483648 || labs(py_of(r, c)) >= 64'sd2147483648) begin
                        ok = 1'b0;
                    end
                end
            end
            tries++;
            if (tries > 1000) begin
                $display("BENCH FAIL no slopes found for pass %0d", p);
                $finish;
            end
        end
        step_cx = 31'(p1);
        step_rx = 31'(p2);
        step_cy = 31'(q1);
        step_ry = 31'(q2);
        // the table: words at the prediction's whole pixel, or near it and often beyond the threshold;
        // SADs at or near sad_max, or at random; the entries outside the grid at random
        for (int i = 0; i < 256; i++) begin
            mem[i] = $urandom();
        end
        for (int r = 0; r < rows; r++) begin
            for (int c = 0; c < cols; c++) begin
                u = px_of(r, c) >>> 20;
                v = py_of(r, c) >>> 20;
                if ($urandom_range(0, 1) == 0) begin
                    u = u + longint'($urandom_range(0, 2 * spread)) - spread;
                    v = v + longint'($urandom_range(0, 2 * spread)) - spread;
                end
                if (r == er && c == ec && edge_axis == 1) begin
                    u = m;
                    v = py_of(r, c) >>> 20;
                end
                if (r == er && c == ec && edge_axis == 2) begin
                    u = px_of(r, c) >>> 20;
                    v = m;
                end
                if (u > 63) u = 63;
                if (u < -64) u = -64;
                if (v > 63) v = 63;
                if (v < -64) v = -64;
                w = $urandom();
                w[31] = ($urandom_range(0, 7) != 0);
                w[0] = ($urandom_range(0, 7) == 0);
                w[30:24] = 7'(u);
                w[23:17] = 7'(v);
                case ($urandom_range(0, 3))
                    0: w[16:1] = 16'(sad_max + $urandom_range(0, 6) - 3);
                    1: w[16:1] = w[16:1];
                    default: w[16:1] = 16'($urandom_range(0, sad_max));
                endcase
                if (r == er && c == ec && edge_axis != 0) begin
                    w[31] = 1'b1;
                    w[0] = 1'b0;
                    w[16:1] = (sad_max == 16'hffff) ? sad_max : 16'(sad_max - 1);
                    n_edges++;
                end
                mem[16 * r + c] = w;
            end
        end
        // the order of the reads
        n_ent = 0;
        for (int r = 0; r < rows; r++) begin
            for (int k = 0; k < cols; k++) begin
                ent_r[n_ent] = r;
                ent_c[n_ent] = (r % 2 == 0) ? k : cols - 1 - k;
                n_ent++;
            end
        end
    endtask

    initial begin
        int wd;
        h0 = '{default: 0};
        h1 = '{default: 0};
        h2 = '{default: 0};
        last = '{default: 0};
        for (int i = 0; i < 256; i++) begin
            mem[i] = 32'd0;
        end
        repeat (2) tick();
        rst = 1'b0;
        for (int p = 1; p <= PASSES && fails == 0; p++) begin
            setup_pass(p);
            // run opens the pass's clock gate. As in the estimator, it is high from before the start values
            // are loaded until the pass has ended, and low between passes and after a core reset.
            run = 1'b1;
            repeat ($urandom_range(0, 5)) tick();
            ld_x = 1'b1;
            ld_d = 32'(bx);
            tick();
            ld_x = 1'b0;
            repeat ($urandom_range(0, 2)) tick();
            ld_y = 1'b1;
            ld_d = 32'(by);
            tick();
            ld_y = 1'b0;
            repeat ($urandom_range(1, 3)) tick();
            pass_no = p;
            start = 1'b1;
            tick();
            start = 1'b0;
            if (p == RESET_PASS) begin
                // a core reset while the pass runs clears it
                repeat ($urandom_range(0, 60)) tick();
                rst = 1'b1;
                run = 1'b0;
                tick();
                rst = 1'b0;
            end
            wd = 0;
            while ((busy || pass_on) && fails == 0) begin
                tick();
                wd++;
                if (wd > 400) begin
                    fail("busy still high 400 cycles after the start");
                end
            end
            run = 1'b0;
            repeat ($urandom_range(0, 3)) tick();
        end
        $display("- %0d passes started, %0d entries read: %0d used, %0d dropped; %0d entries at a threshold",
                 pass_no, n_entries, n_used, n_drops, n_edges);
        $display("- %0d cycles checked for held fields, %0d of them after a start with a held column not 0",
                 n_hold, n_start_hold);
        if (fails == 0) begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule

// Model of the kit's clock gate cell, whose own model is not in the repository: a latch open while
// CLK is low takes ENA | SE, and GCLK is CLK and the latch's output.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg en_l;

    always @(*) begin
        if (!CLK) begin
            en_l = ENA | SE;
        end
    end

    assign GCLK = CLK & en_l;

endmodule
