// Unit bench of the block extractor (eis_blkx).
`timescale 1ns/1ps

module blkx_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #0.444 clk = ~clk;

    logic [63:0]  tdata = '0;
    logic         tvalid = 1'b0;
    logic         tready;
    logic         tlast = 1'b0;
    logic         tuser = 1'b0;
    logic         blkx_sof;
    logic         frm_take;
    logic [12:0]  cfg_grid_x0 = '0;
    logic [12:0]  cfg_grid_y0 = '0;
    logic [7:0]   cfg_grid_px = '0;
    logic [7:0]   cfg_grid_py = '0;
    logic [4:0]   cfg_grid_cols = '0;
    logic [3:0]   cfg_grid_rows = '0;
    logic         bq_we;
    logic [7:0]   bq_addr;
    logic [127:0] bq_wd;
    logic         row_ready;
    logic [3:0]   row_idx;
    logic         sad_row_done = 1'b0;

    eis_blkx dut (
        .clk(clk), .rst(rst),
        .s_isp_tdata(tdata), .s_isp_tvalid(tvalid), .s_isp_tready(tready),
        .s_isp_tlast(tlast), .s_isp_tuser(tuser),
        .blkx_sof(blkx_sof), .frm_take(frm_take), .blkx_cut(), .frm_cut_busy(1'b0),
        .cfg_grid_x0(cfg_grid_x0), .cfg_grid_y0(cfg_grid_y0), .cfg_grid_px(cfg_grid_px),
        .cfg_grid_py(cfg_grid_py), .cfg_grid_cols(cfg_grid_cols), .cfg_grid_rows(cfg_grid_rows),
        .blkx_bq_we(bq_we), .blkx_bq_addr(bq_addr), .blkx_bq_wd(bq_wd),
        .blkx_row_ready(row_ready), .blkx_row_idx(row_idx), .sad_row_done(sad_row_done)
    );

    function automatic logic [7:0] pix(input int f, input int x, input int y);
        logic [31:0] h;
        h = (32'(f) * 32'h0100_0193) ^ (32'(x) * 32'h9E37_79B1) ^ (32'(y) * 32'h85EB_CA77);
        h = h ^ (h >> 15);
        h = h * 32'h2C1B_3C6D;
        return h[23:16];
    endfunction

    longint cycle = 0;
    int     errors = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string msg);
        if (errors < 20) $display("FAIL cycle %0d: %s", cycle, msg);
        errors++;
    endtask

    // ------------------------------------------------------------------
    // Captured frames in order (the SAD model searches them in that order).
    // ------------------------------------------------------------------
    int  fq_f    [$];
    int  fq_x0   [$];
    int  fq_y0   [$];
    int  fq_px   [$];
    int  fq_py   [$];
    int  fq_cols [$];
    int  fq_rows [$];
    int  fq_seen [$];    // rows checked of each captured frame
    int  cur = 0;        // index of the frame being searched
    int  exp_row = 0;
    int  rows_seen = 0;
    int  n_sof = 0;
    int  n_hold = 0;
    int  take_now = 1;
    int  search_min = 0;
    int  search_max = 300;

    assign frm_take = blkx_sof & (take_now != 0);

    // ------------------------------------------------------------------
    // SAD model: queue memory, row checks and sad_row_done.
    // ------------------------------------------------------------------
    logic [127:0] q [256];
    bit           qw [256];
    bit           owned = 1'b0;
    longint       done_at = 0;
    int           done_age = 0;     // edges since sad_row_done was given

    always @(posedge clk) begin
        if (rst) begin
            sad_row_done <= 1'b0;
            owned = 1'b0;
            done_age = 0;
        end else begin
            sad_row_done <= 1'b0;
            if (bq_we) begin
                if (owned) fail($sformatf("queue write at %0d while the row is being searched", bq_addr));
                q[bq_addr] = bq_wd;
                qw[bq_addr] = 1'b1;
            end
            if (done_age == 2 && row_ready) fail("blkx_row_ready still high after sad_row_done");
            if (done_age > 0 && done_age < 3) done_age++;
            if (row_ready && !owned && done_age != 2) begin
                owned = 1'b1;
                if (cur >= fq_f.size()) begin
                    fail("row with no captured frame (a refused frame?)");
                end else begin
                    if (int'(row_idx) != exp_row) fail($sformatf("frame %0d: row index %0d, expected %0d", fq_f[cur], row_idx, exp_row));
                    for (int c = 0; c < fq_cols[cur]; c++) begin
                        for (int b = 0; b < 16; b++) begin
                            logic [127:0] e;
                            int a;
                            a = 16 * c + b;
                            for (int k = 0; k < 16; k++) e[8*k +: 8] = pix(fq_f[cur], fq_x0[cur] + c * fq_px[cur] + k, fq_y0[cur] + exp_row * fq_py[cur] + b);
                            if (!qw[a]) fail($sformatf("frame %0d row %0d block %0d line %0d not written", fq_f[cur], exp_row, c, b));
                            else if (q[a] !== e) fail($sformatf("frame %0d row %0d block %0d line %0d: %h, expected %h", fq_f[cur], exp_row, c, b, q[a], e));
                        end
                    end
                    fq_seen[cur]++;
                    exp_row++;
                    if (exp_row == fq_rows[cur]) begin
                        exp_row = 0;
                        cur++;
                    end
                end
                for (int a = 0; a < 256; a++) qw[a] = 1'b0;
                done_at = cycle + longint'($urandom_range(search_min, search_max));
                rows_seen++;
            end
            if (owned && cycle >= done_at) begin
                sad_row_done <= 1'b1;
                owned = 1'b0;
                done_age = 1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst && tvalid && tready) fail("beat accepted in reset");
    end

    always @(negedge clk) begin
        if (!rst && !tready && tvalid) n_hold++;
        if (!rst && blkx_sof) n_sof++;
    end

    // ------------------------------------------------------------------
    // ISP model.
    // ------------------------------------------------------------------
    int gap_pct = 20;

    // The stream is driven at the falling edge; tready is stable from there to the rising edge,
    // so a beat offered with tready high at the falling edge is taken at the next rising edge.
    task automatic send_beat(input logic [63:0] d, input bit last, input bit user);
        @(negedge clk);
        while ($urandom_range(0, 99) < gap_pct) begin
            tvalid = 1'b0;
            @(negedge clk);
        end
        tdata = d;
        tlast = last;
        tuser = user;
        tvalid = 1'b1;
        while (!tready) @(negedge clk);
        @(posedge clk);
    endtask

    // Sends a frame; stops after stop_after beats when stop_after >= 0.
    task automatic send_frame(input int f, input int qw_px, input int qh, input int stop_after);
        int n;
        n = 0;
        for (int y = 0; y < qh; y++) begin
            for (int b = 0; b < qw_px / 8; b++) begin
                logic [63:0] d;
                for (int k = 0; k < 8; k++) d[8*k +: 8] = pix(f, 8 * b + k, y);
                if (stop_after >= 0 && n == stop_after) return;
                send_beat(d, b == qw_px / 8 - 1, y == 0 && b == 0);
                n++;
            end
        end
    endtask

    // Sends one frame. A captured frame is queued for the SAD model at its start; the next frame
    // may follow at once, while rows of this one are still being searched.
    task automatic frame(input int f, input bit take, input int qw_px, input int qh, input int x0, input int y0,
                         input int px, input int py, input int cols, input int rows);
        int sof0;
        sof0 = n_sof;
        cfg_grid_x0 = 13'(x0);
        cfg_grid_y0 = 13'(y0);
        cfg_grid_px = 8'(px);
        cfg_grid_py = 8'(py);
        cfg_grid_cols = 5'(cols);
        cfg_grid_rows = 4'(rows);
        take_now = take ? 1 : 0;
        if (take) begin
            fq_f.push_back(f);
            fq_x0.push_back(x0);
            fq_y0.push_back(y0);
            fq_px.push_back(px);
            fq_py.push_back(py);
            fq_cols.push_back(cols);
            fq_rows.push_back(rows);
            fq_seen.push_back(0);
        end
        send_frame(f, qw_px, qh, -1);
        @(negedge clk);
        tvalid = 1'b0;
        // the settings change after the frame start: the unit must have latched them
        cfg_grid_x0 = 13'd100;
        cfg_grid_px = 8'd32;
        cfg_grid_cols = 5'd2;
        repeat (3) @(posedge clk);
        if (n_sof != sof0 + 1) fail($sformatf("frame %0d: %0d blkx_sof pulses", f, n_sof - sof0));
        $display("frame %0d (%s) %0dx%0d grid x0 %0d y0 %0d px %0d py %0d %0dx%0d sent; %0d cycles with tvalid and not tready so far",
                 f, take ? "taken" : "refused", qw_px, qh, x0, y0, px, py, cols, rows, n_hold);
    endtask

    // Waits until every queued frame's rows are searched and checks the counts.
    task automatic drain();
        longint t0;
        t0 = cycle;
        while (cur < fq_f.size() && cycle - t0 < 200000) @(posedge clk);
        while ((row_ready || owned) && cycle - t0 < 200000) @(posedge clk);
        for (int i = 0; i < fq_f.size(); i++) begin
            if (fq_seen[i] != fq_rows[i]) fail($sformatf("frame %0d: %0d rows, expected %0d", fq_f[i], fq_seen[i], fq_rows[i]));
        end
    endtask

    int seed;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (int a = 0; a < 256; a++) qw[a] = 1'b0;
        repeat (5) @(posedge clk);
        rst = 1'b0;
        repeat (3) @(posedge clk);
        // full grid width at pitch 16, three rows at pitch 16 (rows back to back)
        frame(1, 1'b1, 320, 90, 40, 32, 16, 16, 16, 3);
        // refused frame
        frame(2, 1'b0, 320, 90, 40, 32, 16, 16, 16, 3);
        // default pitch and origin, two grid rows
        frame(3, 1'b1, 1056, 110, 40, 40, 64, 46, 16, 2);
        drain();
        // slow search: the stream is held at the first line of each grid row, and frame 5
        // follows frame 4 at once, so its first grid row waits for frame 4's last one
        search_min = 4000;
        search_max = 6000;
        gap_pct = 0;
        frame(4, 1'b1, 256, 100, 32, 35, 24, 20, 9, 3);
        frame(5, 1'b1, 320, 70, 48, 33, 16, 16, 15, 2);
        drain();
        if (n_hold == 0) fail("s_isp_tready never fell");
        $display("after the slow search: %0d rows checked, %0d cycles with tvalid and not tready", rows_seen, n_hold);
        search_min = 0;
        search_max = 300;
        gap_pct = 20;
        // core reset in the middle of a captured frame (nothing of it is checked), then a whole
        // frame
        take_now = 1;
        cfg_grid_x0 = 13'd40;
        cfg_grid_y0 = 13'd32;
        cfg_grid_px = 8'd16;
        cfg_grid_py = 8'd16;
        cfg_grid_cols = 5'd16;
        cfg_grid_rows = 4'd3;
        fork
            send_frame(6, 320, 90, 40 * 60);
            begin
                repeat (1500) @(posedge clk);
                // the reset rises in a cycle in which a beat would be taken at the next edge
                @(negedge clk);
                #0.1;
                while (!(tvalid && tready)) begin
                    @(negedge clk);
                    #0.1;
                end
                rst = 1'b1;
                repeat (10) @(posedge clk);
                @(negedge clk);
                rst = 1'b0;
            end
        join
        @(negedge clk);
        tvalid = 1'b0;
        repeat (5) @(posedge clk);
        frame(7, 1'b1, 320, 90, 40, 32, 16, 16, 16, 3);
        drain();
        $display("%0d rows checked in all", rows_seen);
        repeat (10) @(posedge clk);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
