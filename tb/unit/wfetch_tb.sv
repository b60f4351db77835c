// Unit bench of the window fetch (eis_wfetch) with the AXI read master and a memory model.
`timescale 1ns/1ps

module wfetch_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #0.444 clk = ~clk;

    // frame record
    logic        frm_start = 1'b0;
    logic [39:0] rec_ref_base = '0;
    logic [15:0] rec_ref_stride = '0;
    logic [12:0] rec_grid_x0 = '0;
    logic [12:0] rec_grid_y0 = '0;
    logic [7:0]  rec_grid_px = '0;
    logic [7:0]  rec_grid_py = '0;
    logic [4:0]  rec_grid_cols = '0;
    logic [3:0]  rec_grid_rows = '0;

    logic         wf_req_valid;
    logic         wf_req_ready;
    logic [39:0]  wf_req_addr;
    logic [7:0]   wf_req_len;
    logic [15:0]  wf_req_tag;
    logic         wf_rsp_valid;
    logic         wf_rsp_ready;
    logic [255:0] wf_rsp_data;
    logic [15:0]  wf_rsp_tag;
    logic [7:0]   wf_rsp_beat;
    logic         wf_rsp_last;
    logic         wf_rsp_err;
    logic         wf_busy;
    logic         rf_req_valid;
    logic         rf_req_ready;
    logic [39:0]  rf_req_addr;
    logic [7:0]   rf_req_len;
    logic [15:0]  rf_req_tag;
    logic         rf_rsp_valid;
    logic         rf_rsp_ready;
    logic [255:0] rf_rsp_data;
    logic [15:0]  rf_rsp_tag;
    logic [7:0]   rf_rsp_beat;
    logic         rf_rsp_last;
    logic         rf_rsp_err;
    logic         rf_busy;
    logic         wf_wr_en;
    logic         wf_wr_set;
    logic [3:0]   wf_wr_bank;
    logic [7:0]   wf_wr_addr [4];
    logic [63:0]  wf_wr_data [4];
    logic         wf_win_ready;
    logic         wf_win_set;
    logic         sad_win_free = 1'b0;
    logic         sad_win_set = 1'b0;
    logic [39:0]  araddr;
    logic [7:0]   arlen;
    logic [2:0]   arsize;
    logic [1:0]   arburst;
    logic [4:0]   arid;
    logic [3:0]   arcache;
    logic [2:0]   arprot;
    logic         arvalid;
    logic         arready;
    logic [4:0]   rid;
    logic [255:0] rdata;
    logic [1:0]   rresp;
    logic         rlast;
    logic         rvalid;
    logic         rready;
    logic         axi_stray;
    logic         axi_err;

    eis_wfetch dut (
        .clk(clk), .rst(rst),
        .frm_start(frm_start), .rec_ref_base(rec_ref_base), .rec_ref_stride(rec_ref_stride),
        .rec_grid_x0(rec_grid_x0), .rec_grid_y0(rec_grid_y0), .rec_grid_px(rec_grid_px),
        .rec_grid_py(rec_grid_py), .rec_grid_cols(rec_grid_cols), .rec_grid_rows(rec_grid_rows),
        .frm_abort(1'b0), .frm_flush(1'b0), .wf_idle(),
        .wf_req_valid(wf_req_valid), .wf_req_ready(wf_req_ready), .wf_req_addr(wf_req_addr),
        .wf_req_len(wf_req_len), .wf_req_tag(wf_req_tag),
        .wf_rsp_valid(wf_rsp_valid), .wf_rsp_ready(wf_rsp_ready), .wf_rsp_data(wf_rsp_data),
        .wf_rsp_tag(wf_rsp_tag), .wf_rsp_beat(wf_rsp_beat), .wf_rsp_last(wf_rsp_last),
        .wf_rsp_err(wf_rsp_err),
        .wf_wr_en(wf_wr_en), .wf_wr_set(wf_wr_set), .wf_wr_bank(wf_wr_bank),
        .wf_wr_addr0(wf_wr_addr[0]), .wf_wr_addr1(wf_wr_addr[1]), .wf_wr_addr2(wf_wr_addr[2]),
        .wf_wr_addr3(wf_wr_addr[3]),
        .wf_wr_data0(wf_wr_data[0]), .wf_wr_data1(wf_wr_data[1]), .wf_wr_data2(wf_wr_data[2]),
        .wf_wr_data3(wf_wr_data[3]),
        .wf_win_ready(wf_win_ready), .wf_win_set(wf_win_set),
        .sad_win_free(sad_win_free), .sad_win_set(sad_win_set)
    );

    eis_axi u_axi (
        .clk(clk), .rst(rst),
        .wf_req_valid(wf_req_valid), .wf_req_ready(wf_req_ready), .wf_req_addr(wf_req_addr),
        .wf_req_len(wf_req_len), .wf_req_tag(wf_req_tag),
        .wf_rsp_valid(wf_rsp_valid), .wf_rsp_ready(wf_rsp_ready), .wf_rsp_data(wf_rsp_data),
        .wf_rsp_tag(wf_rsp_tag), .wf_rsp_beat(wf_rsp_beat), .wf_rsp_last(wf_rsp_last),
        .wf_rsp_err(wf_rsp_err), .wf_busy(wf_busy),
        .rf_req_valid(rf_req_valid), .rf_req_ready(rf_req_ready), .rf_req_addr(rf_req_addr),
        .rf_req_len(rf_req_len), .rf_req_tag(rf_req_tag),
        .rf_rsp_valid(rf_rsp_valid), .rf_rsp_ready(rf_rsp_ready), .rf_rsp_data(rf_rsp_data),
        .rf_rsp_tag(rf_rsp_tag), .rf_rsp_beat(rf_rsp_beat), .rf_rsp_last(rf_rsp_last),
        .rf_rsp_err(rf_rsp_err), .rf_busy(rf_busy),
        .m_axi_araddr(araddr), .m_axi_arlen(arlen), .m_axi_arsize(arsize),
        .m_axi_arburst(arburst), .m_axi_arid(arid), .m_axi_arcache(arcache),
        .m_axi_arprot(arprot), .m_axi_arvalid(arvalid), .m_axi_arready(arready),
        .m_axi_rid(rid), .m_axi_rdata(rdata), .m_axi_rresp(rresp), .m_axi_rlast(rlast),
        .m_axi_rvalid(rvalid), .m_axi_rready(rready),
        .axi_stray(axi_stray), .axi_err(axi_err)
    );

    // ------------------------------------------------------------------
    // Reference image: byte at address A.
    // ------------------------------------------------------------------
    function automatic logic [7:0] mem_byte(input logic [39:0] a);
        logic [63:0] h;
        h = {24'd0, a} * 64'h9E37_79B9_7F4A_7C15;
        return h[47:40];
    endfunction

    function automatic logic [255:0] mem_beat(input logic [39:0] a);
        logic [255:0] v;
        for (int k = 0; k < 32; k++) v[8*k +: 8] = mem_byte(a + 40'(k));
        return v;
    endfunction

    function automatic logic [63:0] mem_word(input logic [39:0] a);
        logic [63:0] v;
        for (int k = 0; k < 8; k++) v[8*k +: 8] = mem_byte(a + 40'(k));
        return v;
    endfunction

    longint cycle = 0;
    int     errors = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string msg);
        if (errors < 20) $display("FAIL cycle %0d: %s", cycle, msg);
        errors++;
    endtask

    // ------------------------------------------------------------------
    // Memory model (AXI slave).
    // ------------------------------------------------------------------
    int lat_min = 300;
    int lat_max = 400;
    localparam int MB = 64;
    bit          mb_v    [MB];
    logic [39:0] mb_addr [MB];
    int          mb_len  [MB];
    int          mb_id   [MB];
    int          mb_beat [MB];
    longint      mb_t    [MB];
    bit          id_busy [32];
    bit          mb_stale [MB];
    int          n_stale_sent = 0;
    int          n_stray = 0;
    int          cur_b = -1;
    int          n_split = 0;
    int          n_ar = 0;
    int          n_4beat = 0;

    logic        ar_pend = 1'b0;
    logic [39:0] ar_addr_p;
    logic [7:0]  ar_len_p;
    logic [4:0]  ar_id_p;
    logic        arready_r = 1'b0;
    logic        rvalid_r = 1'b0;
    logic [4:0]  rid_r;
    logic [255:0] rdata_r;
    logic        rlast_r;

    assign arready = arready_r;
    assign rvalid = rvalid_r;
    assign rid = rid_r;
    assign rdata = rdata_r;
    assign rresp = 2'b00;
    assign rlast = rlast_r;

    always @(posedge clk) begin
        if (rst && arvalid && arready) fail("AR handshake in reset");
        if (rst && rvalid && rready) fail("R handshake in reset");
        if (ar_pend && !rst) begin
            if (!arvalid) fail("ARVALID fell before ARREADY");
            else if (araddr !== ar_addr_p || arlen !== ar_len_p || arid !== ar_id_p) fail("AR fields changed before ARREADY");
        end
        ar_pend <= arvalid && !arready && !rst;
        ar_addr_p <= araddr;
        ar_len_p <= arlen;
        ar_id_p <= arid;
        if (arvalid && !rst) begin
            if (arsize !== 3'd5 || arburst !== 2'b01 || arcache !== 4'b0011 || arprot !== 3'b000) fail("AR constant fields wrong");
            if ({2'b00, araddr[11:0]} + 14'(32 * (int'(arlen) + 1)) > 14'd4096) fail($sformatf("burst crosses 4 KB: addr %h len %0d", araddr, arlen));
            if (araddr[4:0] != 5'd0) fail("ARADDR not 32-byte aligned");
        end
        if (arvalid && arready && !rst) begin
            int k;
            k = -1;
            for (int m = MB - 1; m >= 0; m--) if (!mb_v[m]) k = m;
            if (id_busy[arid]) fail($sformatf("ARID %0d reused while in flight", arid));
            if (k < 0) begin
                fail("memory model full");
            end else begin
                mb_v[k] = 1'b1;
                mb_addr[k] = araddr;
                mb_len[k] = int'(arlen);
                mb_id[k] = int'(arid);
                mb_beat[k] = 0;
                mb_t[k] = cycle + longint'($urandom_range(lat_min, lat_max));
                mb_stale[k] = 1'b0;
                id_busy[arid] = 1'b1;
                n_ar++;
            end
        end
        arready_r <= ($urandom_range(0, 99) < 70);
        if (axi_stray && !rst) n_stray++;
        if (rvalid_r && rready && !rst) begin
            if (mb_stale[cur_b]) n_stale_sent++;
            mb_beat[cur_b]++;
            if (mb_beat[cur_b] > mb_len[cur_b]) begin
                mb_v[cur_b] = 1'b0;
                if (!mb_stale[cur_b]) id_busy[mb_id[cur_b]] = 1'b0;
            end
            cur_b = -1;
            rvalid_r <= 1'b0;
        end
        if (cur_b < 0 && $urandom_range(0, 99) >= 15) begin
            int cand [$];
            cand.delete();
            for (int k = 0; k < MB; k++) if (mb_v[k] && mb_t[k] <= cycle) cand.push_back(k);
            if (cand.size() > 0) begin
                logic [39:0] a;
                cur_b = cand[$urandom_range(0, cand.size() - 1)];
                a = mb_addr[cur_b] + 40'(32 * mb_beat[cur_b]);
                rvalid_r <= 1'b1;
                rid_r <= 5'(mb_id[cur_b]);
                rdata_r <= mem_beat(a);
                rlast_r <= (mb_beat[cur_b] == mb_len[cur_b]);
            end
        end
    end

    // ------------------------------------------------------------------
    // Source-fetch traffic sharing the master (responses only counted).
    // ------------------------------------------------------------------
    bit          rf_on = 1'b0;
    logic        rq_valid = 1'b0;
    logic [39:0] rq_addr;
    logic [7:0]  rq_len;
    logic [15:0] rq_tag = 16'h2000;  // bit 13 set: never a window-fetch tag
    int          rf_out = 0;
    int          rf_done = 0;
    assign rf_req_valid = rq_valid;
    assign rf_req_addr = rq_addr;
    assign rf_req_len = rq_len;
    assign rf_req_tag = rq_tag;
    assign rf_rsp_ready = 1'b1;

    always @(posedge clk) begin
        if (rst) begin
            rq_valid <= 1'b0;
        end else begin
            if (rf_req_valid && rf_req_ready) begin
                rf_out++;
                rq_valid <= 1'b0;
                rq_tag <= {3'b001, rq_tag[12:0] + 13'd1};
            end
            if ((!rq_valid || rf_req_ready) && rf_on && rf_out < 8 && $urandom_range(0, 99) < 5) begin
                rq_valid <= 1'b1;
                rq_addr <= {8'h7F, 20'($urandom), 7'($urandom_range(0, 120)), 5'd0};
                rq_len <= 8'($urandom_range(0, 6));
            end
            if (rf_rsp_valid && rf_rsp_ready && rf_rsp_last) begin
                rf_out--;
                rf_done++;
            end
            if (wf_rsp_valid && wf_rsp_tag[13]) fail("window-fetch response with a source-fetch tag");
            if (rf_rsp_valid && !rf_rsp_tag[13]) fail("source-fetch response with a window-fetch tag");
        end
    end

    // ------------------------------------------------------------------
    // Frame settings of the frame being fetched, and the SAD model.
    // ------------------------------------------------------------------
    logic [39:0] f_base;
    longint      f_stride;
    longint      f_x0;
    longint      f_y0;
    longint      f_px;
    longint      f_py;
    longint      f_cols;
    longint      f_rows;
    int          win_count;     // windows checked in this frame
    int          win_total = 0;
    int          exp_set = 0;
    bit          owned [2];
    logic [63:0] bank [2][4][256];
    bit          wrote [2][4][256];
    int          search_min = 0;
    int          search_max = 200;
    longint      free_at [2];
    longint      last_ready = 0;
    longint      max_gap = 0;
    bit          measure_gap = 1'b0;
    int          filling;

    // search-order block of window n of the frame
    function automatic logic [39:0] win_row_addr(input int n, input int r);
        int c;
        int g;
        longint bx;
        longint by;
        c = int'(longint'(n) % f_cols);
        g = int'(longint'(n) / f_cols);
        bx = f_x0 + longint'(c) * f_px;
        by = f_y0 + longint'(g) * f_py;
        return f_base + 40'((by - 32 + longint'(r)) * f_stride + bx - 32);
    endfunction

    task automatic check_window(input int s, input int n);
        int bad;
        bad = 0;
        for (int r = 0; r < 80; r++) begin
            logic [39:0] ra;
            ra = win_row_addr(n, r);
            for (int w = 0; w < 10; w++) begin
                int i;
                i = 10 * r + w;
                if (!wrote[s][i % 4][i / 4]) begin
                    if (bad < 4) fail($sformatf("window %0d set %0d: word %0d (row %0d) not written", n, s, i, r));
                    bad++;
                end else if (bank[s][i % 4][i / 4] !== mem_word(ra + 40'(8 * w))) begin
                    if (bad < 4) fail($sformatf("window %0d set %0d: word %0d (row %0d, w %0d) is %h, expected %h", n, s, i, r, w, bank[s][i % 4][i / 4], mem_word(ra + 40'(8 * w))));
                    bad++;
                end
            end
        end
        for (int b = 0; b < 4; b++) for (int a = 0; a < 256; a++) wrote[s][b][a] = 1'b0;
    endtask

    always @(posedge clk) begin
        if (rst) begin
            sad_win_free <= 1'b0;
        end else begin
            sad_win_free <= 1'b0;
            if (wf_wr_en) begin
                if (owned[wf_wr_set]) fail($sformatf("write to set %0d held by the search", wf_wr_set));
                for (int j = 0; j < 4; j++) begin
                    if (wf_wr_bank[j]) begin
                        if (wf_wr_addr[j] > 8'd199) fail("window write above word 199");
                        bank[wf_wr_set][j][wf_wr_addr[j]] = wf_wr_data[j];
                        wrote[wf_wr_set][j][wf_wr_addr[j]] = 1'b1;
                    end
                end
            end
            if (wf_win_ready) begin
                if (int'(wf_win_set) != exp_set) fail($sformatf("window in set %0d, expected set %0d", wf_win_set, exp_set));
                if (owned[wf_win_set]) fail("window ready in a set held by the search");
                if (longint'(win_count) >= f_cols * f_rows) fail("more windows than blocks");
                check_window(int'(wf_win_set), win_count);
                if (measure_gap && win_count > 0 && cycle - last_ready > max_gap) max_gap = cycle - last_ready;
                last_ready = cycle;
                owned[wf_win_set] = 1'b1;
                free_at[wf_win_set] = cycle + longint'($urandom_range(search_min, search_max));
                win_count++;
                win_total++;
                exp_set = 1 - exp_set;
            end
            // the search takes the sets in order; a set is freed after its search time
            for (int s = 0; s < 2; s++) begin
                if (owned[s] && free_at[s] <= cycle && !sad_win_free && (!owned[1 - s] || free_at[1 - s] > free_at[s] || (free_at[1 - s] == free_at[s] && s == 0))) begin
                    sad_win_free <= 1'b1;
                    sad_win_set <= 1'(s);
                    owned[s] = 1'b0;
                    break;
                end
            end
        end
    end

    // window-fetch requests lie in the frame's buffer
    always @(posedge clk) begin
        if (!rst && wf_req_valid && wf_req_ready) begin
            logic [39:0] lo_a;
            logic [39:0] hi_a;
            lo_a = f_base + 40'((f_y0 - 32) * f_stride + f_x0 - 32 - 32);
            hi_a = f_base + 40'((f_y0 - 32 + (f_rows - 1) * f_py + 80) * f_stride);
            if (wf_req_addr < lo_a || wf_req_addr >= hi_a) fail($sformatf("request %h outside the frame buffer %h..%h", wf_req_addr, lo_a, hi_a));
            if (wf_req_addr[11:0] == 12'd0 && wf_req_tag[1:0] != 2'd0) n_split++;
            if (wf_req_len == 8'd3) n_4beat++;
        end
    end

    task automatic run_frame(input logic [39:0] base, input int stride, input int x0, input int y0,
                             input int px, input int py, input int cols, input int rows);
        longint t0;
        longint t_first;
        f_base = base;
        f_stride = longint'(stride);
        f_x0 = longint'(x0);
        f_y0 = longint'(y0);
        f_px = longint'(px);
        f_py = longint'(py);
        f_cols = longint'(cols);
        f_rows = longint'(rows);
        win_count = 0;
        @(negedge clk);
        frm_start = 1'b1;
        rec_ref_base = base;
        rec_ref_stride = 16'(stride);
        rec_grid_x0 = 13'(x0);
        rec_grid_y0 = 13'(y0);
        rec_grid_px = 8'(px);
        rec_grid_py = 8'(py);
        rec_grid_cols = 5'(cols);
        rec_grid_rows = 4'(rows);
        @(negedge clk);
        frm_start = 1'b0;
        // the record changes after the frame start; the unit must have latched it
        rec_ref_base = ~base;
        rec_ref_stride = 16'h5A5A;
        rec_grid_x0 = 13'd4000;
        rec_grid_y0 = 13'd4000;
        rec_grid_px = 8'd8;
        rec_grid_py = 8'd200;
        rec_grid_cols = 5'd3;
        rec_grid_rows = 4'd9;
        t0 = cycle;
        t_first = 0;
        while (win_count < cols * rows && cycle - t0 < 2000000) begin
            @(posedge clk);
            if (win_count > 0 && t_first == 0) t_first = cycle - t0;
        end
        if (win_count < cols * rows) fail($sformatf("frame stopped after %0d of %0d windows", win_count, cols * rows));
        while ((owned[0] || owned[1]) && cycle - t0 < 2000000) @(posedge clk);
        repeat (3) @(posedge clk);
        $display("frame base %h stride %0d x0 %0d y0 %0d px %0d py %0d %0dx%0d: %0d windows in %0d cycles, first after %0d",
                 base, stride, x0, y0, px, py, cols, rows, win_count, cycle - t0, t_first);
    endtask

    int seed;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (int k = 0; k < MB; k++) mb_v[k] = 1'b0;
        for (int k = 0; k < MB; k++) mb_stale[k] = 1'b0;
        for (int k = 0; k < 32; k++) id_busy[k] = 1'b0;
        owned[0] = 1'b0;
        owned[1] = 1'b0;
        for (int s = 0; s < 2; s++) for (int b = 0; b < 4; b++) for (int a = 0; a < 256; a++) wrote[s][b][a] = 1'b0;
        repeat (5) @(posedge clk);
        rst = 1'b0;
        rf_on = 1'b1;
        repeat (20) @(posedge clk);
        // default geometry (two grid rows), stride 1056, offset 8 bytes in a beat: 3-beat rows
        run_frame(40'h01_2345_6000, 1056, 40, 40, 64, 46, 16, 2);
        // stride 4224: rows cross 4 KB boundaries; pitch 24 gives every offset in a beat
        run_frame(40'h02_0000_0f00, 4224, 56, 33, 24, 16, 12, 2);
        // base moved by 8 bytes each column pattern, odd y0, small grid at the right edge
        run_frame(40'h03_0000_0020, 4224, 32, 47, 16, 17, 5, 3);
        // fast search: the window interval must stay under a block's search time
        search_min = 0;
        search_max = 0;
        measure_gap = 1'b1;
        run_frame(40'h04_0000_0000, 4224, 48, 36, 40, 40, 8, 2);
        measure_gap = 1'b0;
        $display("window interval with an immediate search: at most %0d cycles", max_gap);
        if (max_gap > 9360) fail($sformatf("window interval %0d cycles exceeds 9,360", max_gap));
        // core reset in mid-frame with bursts outstanding; the old bursts' beats still arrive
        // after the reset and are discarded; then a whole frame
        rf_on = 1'b0;
        while (rf_out > 0) @(posedge clk);
        search_min = 0;
        search_max = 200;
        f_base = 40'h06_0000_0000;
        f_stride = 1056;
        f_x0 = 40;
        f_y0 = 40;
        f_px = 64;
        f_py = 46;
        f_cols = 16;
        f_rows = 2;
        win_count = 0;
        @(negedge clk);
        frm_start = 1'b1;
        rec_ref_base = f_base;
        rec_ref_stride = 16'd1056;
        rec_grid_x0 = 13'd40;
        rec_grid_y0 = 13'd40;
        rec_grid_px = 8'd64;
        rec_grid_py = 8'd46;
        rec_grid_cols = 5'd16;
        rec_grid_rows = 4'd2;
        @(negedge clk);
        frm_start = 1'b0;
        while (win_count < 3) @(posedge clk);
        repeat (300) @(posedge clk);
        @(negedge clk);
        rst = 1'b1;
        begin
            int n_out;
            n_out = 0;
            for (int k = 0; k < MB; k++) begin
                if (mb_v[k]) begin
                    mb_stale[k] = 1'b1;
                    n_out++;
                end
            end
            for (int k = 0; k < 32; k++) id_busy[k] = 1'b0;
            $display("core reset with %0d bursts outstanding", n_out);
            if (n_out < 8) fail("too few bursts outstanding at the reset");
        end
        owned[0] = 1'b0;
        owned[1] = 1'b0;
        exp_set = 0;
        for (int s2 = 0; s2 < 2; s2++) for (int b = 0; b < 4; b++) for (int a = 0; a < 256; a++) wrote[s2][b][a] = 1'b0;
        repeat (10) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        n_stale_sent = 0;
        n_stray = 0;
        begin
            int left;
            left = 1;
            while (left > 0 || rvalid_r) begin
                @(posedge clk);
                left = 0;
                for (int k = 0; k < MB; k++) if (mb_v[k]) left++;
            end
        end
        repeat (5) @(posedge clk);
        $display("after the reset: %0d old beats arrived, %0d axi_stray pulses", n_stale_sent, n_stray);
        if (n_stale_sent == 0 || n_stray != n_stale_sent) fail("old beats after the reset not all discarded and counted");
        if (wf_busy) fail("window fetch busy after the reset");
        rf_on = 1'b1;
        run_frame(40'h07_0000_0008, 1056, 40, 40, 64, 46, 6, 1);
        // one column, grid_y0 = 32 (no step before the first row), the largest grid_py
        run_frame(40'h08_0000_0010, 4224, 32, 32, 16, 255, 1, 3);
        // slow search: the fetch runs two sets ahead and waits
        search_min = 3000;
        search_max = 6000;
        run_frame(40'h05_0000_0018, 1056, 64, 40, 64, 46, 4, 1);
        rf_on = 1'b0;
        while (rf_out > 0) @(posedge clk);
        $display("%0d windows, %0d AR bursts, %0d split second halves, %0d four-beat requests, %0d source bursts",
                 win_total, n_ar, n_split, n_4beat, rf_done);
        if (n_split == 0) fail("no row was split at a 4 KB boundary");
        if (n_4beat == 0) fail("no four-beat row");
        if (wf_busy) fail("window fetch still busy at the end");
        repeat (10) @(posedge clk);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #3000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
