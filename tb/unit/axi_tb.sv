// Unit bench of the AXI read master (eis_axi).
`timescale 1ns/1ps

module axi_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #0.444 clk = ~clk;

    // DUT ports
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

    eis_axi dut (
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
    // Memory contents and error map: functions of the beat address.
    // ------------------------------------------------------------------
    function automatic logic [255:0] mem_beat(input logic [39:0] a);
        logic [255:0] v;
        logic [31:0]  s;
        s = a[36:5] * 32'h9E37_79B1 + {24'd0, a[39:32]};
        for (int k = 0; k < 8; k++) begin
            v[32*k +: 32] = s ^ (32'h85EB_CA77 * (k + 1));
        end
        return v;
    endfunction

    function automatic bit mem_err(input logic [39:0] a);
        return (a[16:5] % 12'd37) == 12'd5;
    endfunction

    // ------------------------------------------------------------------
    // Bench state.
    // ------------------------------------------------------------------
    longint cycle = 0;
    int     errors = 0;
    int     lat_min = 20;
    int     lat_max = 400;
    int     gap_pct = 20;         // RVALID gap probability, percent
    int     arready_pct = 70;
    bit     req_on = 1'b0;        // requesters may issue
    bit     deliver_stale = 1'b0; // the memory returns bursts issued before a reset
    bit     req_in_reset = 1'b0;  // requesters hold a request through a reset
    int     rsp_ready_pct [2];
    int     issue_pct [2];
    int     to_issue [2];         // bursts still to issue
    int     n_done [2];
    int     n_beats [2];
    int     n_err_beats = 0;
    int     n_err_pulse = 0;
    int     n_stray_sent = 0;
    int     n_stray_pulse = 0;
    int     max_out = 0;
    int     n_contended = 0;
    int     last_grant = -1;

    // Requester expectations, per requester and tag.
    logic [39:0] ex_addr [2][int];
    int          ex_len  [2][int];
    int          ex_beat [2][int];
    int          next_tag [2];
    int          out_cnt [2];

    // Memory model: bursts in flight.
    localparam int MB = 64;
    bit          mb_v     [MB];
    logic [39:0] mb_addr  [MB];
    int          mb_len   [MB];
    int          mb_id    [MB];
    int          mb_beat  [MB];
    longint      mb_t     [MB];
    bit          mb_stale [MB];
    bit          id_busy  [32];
    int          cur_b = -1;      // burst whose beat is on the R channel

    // Requester drive registers.
    logic [39:0] rq_addr [2];
    logic [7:0]  rq_len  [2];
    logic [15:0] rq_tag  [2];
    logic        rq_valid [2];

    assign wf_req_valid = rq_valid[0];
    assign wf_req_addr  = rq_addr[0];
    assign wf_req_len   = rq_len[0];
    assign wf_req_tag   = rq_tag[0];
    assign rf_req_valid = rq_valid[1];
    assign rf_req_addr  = rq_addr[1];
    assign rf_req_len   = rq_len[1];
    assign rf_req_tag   = rq_tag[1];

    task automatic fail(input string msg);
        $display("FAIL cycle %0d: %s", cycle, msg);
        errors++;
    endtask

    // Tags: 14 bits, a different value for each of 16,384 requests in a row, all bits toggling.
    function automatic logic [15:0] tag_of(input int n);
        logic [31:0] v;
        v = 32'(n) * 32'h0000_2F1B;
        return {2'b00, v[13:0]};
    endfunction

    task automatic new_request(input int p);
        logic [39:0] a;
        int len;
        int slot;
        len = $urandom_range(0, 7);
        slot = $urandom_range(0, 127 - len);
        a[39:32] = 8'($urandom_range(0, 255));
        a[31:12] = 20'($urandom);
        a[11:5] = slot[6:0];
        a[4:0] = 5'd0;
        // some requests end exactly at a 4 KB boundary
        if ($urandom_range(0, 7) == 0) begin
            a[11:5] = 7'(127 - len);
        end
        rq_addr[p] <= a;
        rq_len[p] <= 8'(len);
        rq_tag[p] <= tag_of(next_tag[p]);
        rq_valid[p] <= 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Requesters.
    // ------------------------------------------------------------------
    logic [1:0] rsp_rdy;
    assign wf_rsp_ready = rsp_rdy[0];
    assign rf_rsp_ready = rsp_rdy[1];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            if (wf_req_ready || rf_req_ready) fail("request accepted in reset");
            for (int p = 0; p < 2; p++) begin
                // a request may wait through the reset, to be seen in the first cycle after it
                if (req_in_reset && !rq_valid[p]) new_request(p);
                else if (!req_in_reset) rq_valid[p] <= 1'b0;
            end
            rsp_rdy <= 2'b00;
        end else begin
            // grants
            if (wf_req_valid && rf_req_valid && (wf_req_ready || rf_req_ready)) begin
                n_contended++;
                if (wf_req_ready && last_grant == 0) fail("round-robin: wf granted twice while rf waited");
                if (rf_req_ready && last_grant == 1) fail("round-robin: rf granted twice while wf waited");
            end
            if (wf_req_ready && rf_req_ready) fail("both requesters granted in one cycle");
            if (wf_req_ready && !wf_req_valid) fail("wf ready without valid");
            if (rf_req_ready && !rf_req_valid) fail("rf ready without valid");
            for (int p = 0; p < 2; p++) begin
                bit acc;
                acc = (p == 0) ? (wf_req_valid && wf_req_ready) : (rf_req_valid && rf_req_ready);
                if (acc) begin
                    last_grant = p;
                    ex_addr[p][int'(rq_tag[p])] = rq_addr[p];
                    ex_len[p][int'(rq_tag[p])] = int'(rq_len[p]);
                    ex_beat[p][int'(rq_tag[p])] = 0;
                    next_tag[p] = next_tag[p] + 1;
                    out_cnt[p]++;
                    to_issue[p]--;
                    rq_valid[p] <= 1'b0;
                end
                if ((!rq_valid[p] || acc) && req_on && to_issue[p] > 0 && $urandom_range(0, 99) < issue_pct[p]) begin
                    new_request(p);
                end
                rsp_rdy[p] <= ($urandom_range(0, 99) < rsp_ready_pct[p]);
            end
            if (out_cnt[0] + out_cnt[1] > max_out) max_out = out_cnt[0] + out_cnt[1];
        end
    end

    // Response checks.
    task automatic check_rsp(input int p, input logic [255:0] d, input logic [15:0] tg,
                             input logic [7:0] bt, input logic lst, input logic er);
        int t;
        logic [39:0] a;
        t = int'(tg);
        if (!ex_len[p].exists(t)) begin
            fail($sformatf("requester %0d: response with unknown tag %0d", p, t));
            return;
        end
        if (int'(bt) != ex_beat[p][t]) fail($sformatf("requester %0d tag %0d: beat %0d, expected %0d", p, t, bt, ex_beat[p][t]));
        a = ex_addr[p][t] + 40'(32 * ex_beat[p][t]);
        if (d !== mem_beat(a)) fail($sformatf("requester %0d tag %0d beat %0d: wrong data", p, t, bt));
        if (er !== mem_err(a)) fail($sformatf("requester %0d tag %0d beat %0d: err %0d, expected %0d", p, t, bt, er, mem_err(a)));
        if (lst !== (ex_beat[p][t] == ex_len[p][t])) fail($sformatf("requester %0d tag %0d beat %0d: wrong last", p, t, bt));
        if (er) n_err_beats++;
        n_beats[p]++;
        ex_beat[p][t]++;
        if (lst) begin
            ex_len[p].delete(t);
            ex_addr[p].delete(t);
            ex_beat[p].delete(t);
            out_cnt[p]--;
            n_done[p]++;
        end
    endtask

    // p_rsp_data holds a delivered beat through the cycle after its hand-shake
    logic         held_v = 1'b0;
    logic [255:0] held_d;
    always @(posedge clk) begin
        if (!rst && held_v && wf_rsp_data !== held_d) fail("response data changed in the cycle after the hand-shake");
        held_v <= !rst && ((wf_rsp_valid && wf_rsp_ready) || (rf_rsp_valid && rf_rsp_ready));
        held_d <= wf_rsp_data;
    end

    always @(posedge clk) begin
        if (!rst) begin
            if (wf_rsp_valid && rf_rsp_valid) fail("both response valids high");
            if (wf_rsp_valid && wf_rsp_ready) check_rsp(0, wf_rsp_data, wf_rsp_tag, wf_rsp_beat, wf_rsp_last, wf_rsp_err);
            if (rf_rsp_valid && rf_rsp_ready) check_rsp(1, rf_rsp_data, rf_rsp_tag, rf_rsp_beat, rf_rsp_last, rf_rsp_err);
            if (axi_err) n_err_pulse++;
            if (axi_stray) n_stray_pulse++;
        end
    end

    // busy flags follow the bench's own count (both change at the same edges)
    always @(negedge clk) begin
        if (!rst) begin
            if (wf_busy !== (out_cnt[0] > 0)) fail($sformatf("wf_busy %0d with %0d outstanding", wf_busy, out_cnt[0]));
            if (rf_busy !== (out_cnt[1] > 0)) fail($sformatf("rf_busy %0d with %0d outstanding", rf_busy, out_cnt[1]));
        end
    end

    // ------------------------------------------------------------------
    // Memory model (AXI slave).
    // ------------------------------------------------------------------
    logic        ar_pend = 1'b0;
    logic [39:0] ar_addr_p;
    logic [7:0]  ar_len_p;
    logic [4:0]  ar_id_p;
    logic        arready_r = 1'b0;
    logic        rvalid_r = 1'b0;
    logic [4:0]  rid_r;
    logic [255:0] rdata_r;
    logic [1:0]  rresp_r;
    logic        rlast_r;
    bit          drop_r = 1'b0;     // the NoC port is reset: the beat on R is dropped
    int          inject_id = -1;    // offer one beat with this RID, belonging to no burst

    assign arready = arready_r;
    assign rvalid = rvalid_r;
    assign rid = rid_r;
    assign rdata = rdata_r;
    assign rresp = rresp_r;
    assign rlast = rlast_r;

    function automatic int free_mb();
        for (int k = 0; k < MB; k++) if (!mb_v[k]) return k;
        return -1;
    endfunction

    always @(posedge clk) begin
        // handshakes while the master is in reset
        if (rst && arvalid && arready) fail("AR handshake in reset");
        if (rst && rvalid && rready) fail("R handshake in reset");
        // AR rules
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
            if (id_busy[arid]) fail($sformatf("ARID %0d reused while in flight", arid));
            k = free_mb();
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
            end
        end
        arready_r <= ($urandom_range(0, 99) < arready_pct);
        // R channel
        if (rvalid_r && rready && !rst && cur_b == -2) begin
            n_stray_sent++;
            inject_id = -1;
            cur_b = -1;
            rvalid_r <= 1'b0;
        end else if (rvalid_r && rready && !rst) begin
            if (mb_stale[cur_b]) n_stray_sent++;
            mb_beat[cur_b]++;
            if (mb_beat[cur_b] > mb_len[cur_b]) begin
                mb_v[cur_b] = 1'b0;
                if (!mb_stale[cur_b]) id_busy[mb_id[cur_b]] = 1'b0;
            end
            cur_b = -1;
            rvalid_r <= 1'b0;
        end
        if (drop_r) begin
            rvalid_r <= 1'b0;
            drop_r = 1'b0;
        end
        if (cur_b == -1 && inject_id >= 0) begin
            cur_b = -2;
            rvalid_r <= 1'b1;
            rid_r <= 5'(inject_id);
            rdata_r <= '0;
            rresp_r <= 2'b00;
            rlast_r <= 1'b1;
        end else if (cur_b < 0 && $urandom_range(0, 99) >= gap_pct) begin
            int cand [$];
            cand.delete();
            for (int k = 0; k < MB; k++) begin
                if (mb_v[k] && mb_t[k] <= cycle && (mb_stale[k] == deliver_stale)) cand.push_back(k);
            end
            if (cand.size() > 0) begin
                logic [39:0] a;
                cur_b = cand[$urandom_range(0, cand.size() - 1)];
                a = mb_addr[cur_b] + 40'(32 * mb_beat[cur_b]);
                rvalid_r <= 1'b1;
                rid_r <= 5'(mb_id[cur_b]);
                rdata_r <= mem_beat(a);
                rresp_r <= mem_err(a) ? 2'b10 : 2'b00;
                rlast_r <= (mb_beat[cur_b] == mb_len[cur_b]);
            end
        end
    end

    // A core reset: the master's state goes; bursts in flight become stale in the model.
    // The reset rises in a cycle in which a hand-shake would complete at the next edge: on R
    // (wait_for = 1) or on AR (wait_for = 2).
    task automatic core_reset(input int cycles, input bit keep_stale, input int wait_for);
        longint t0;
        t0 = cycle;
        @(negedge clk);
        while (cycle - t0 < 2000 && !((wait_for == 1 && rvalid && rready) || (wait_for == 2 && arvalid && arready))) @(negedge clk);
        if (cycle - t0 >= 2000) fail("no hand-shake to reset into");
        rst = 1'b1;
        req_on = 1'b0;
        last_grant = -1;
        for (int p = 0; p < 2; p++) begin
            ex_addr[p].delete();
            ex_len[p].delete();
            ex_beat[p].delete();
            out_cnt[p] = 0;
        end
        for (int k = 0; k < MB; k++) begin
            if (mb_v[k]) begin
                mb_stale[k] = 1'b1;
                if (!keep_stale) mb_v[k] = 1'b0;
            end
        end
        for (int k = 0; k < 32; k++) id_busy[k] = 1'b0;
        // without keep_stale the NoC port is reset too: the beat on the R channel goes as well
        if (!keep_stale) begin
            cur_b = -1;
            drop_r = 1'b1;
        end
        repeat (cycles) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
    endtask

    function automatic int stale_left();
        int n = 0;
        for (int k = 0; k < MB; k++) if (mb_v[k] && mb_stale[k]) n++;
        return n;
    endfunction

    task automatic run_traffic(input int n_wf, input int n_rf, input longint limit);
        longint t0;
        to_issue[0] = n_wf;
        to_issue[1] = n_rf;
        req_on = 1'b1;
        t0 = cycle;
        while ((to_issue[0] > 0 || to_issue[1] > 0 || out_cnt[0] > 0 || out_cnt[1] > 0 || rq_valid[0] || rq_valid[1]) && cycle - t0 < limit) @(posedge clk);
        if (cycle - t0 >= limit) fail($sformatf("traffic did not finish: %0d %0d to issue, %0d %0d outstanding", to_issue[0], to_issue[1], out_cnt[0], out_cnt[1]));
    endtask

    int seed;
    longint t_wait;
    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        for (int k = 0; k < MB; k++) mb_v[k] = 1'b0;
        for (int k = 0; k < 32; k++) id_busy[k] = 1'b0;
        for (int p = 0; p < 2; p++) begin
            next_tag[p] = 0;
            out_cnt[p] = 0;
            n_done[p] = 0;
            n_beats[p] = 0;
            to_issue[p] = 0;
            rq_valid[p] = 1'b0;
        end
        rsp_ready_pct[0] = 90;
        rsp_ready_pct[1] = 60;
        issue_pct[0] = 60;
        issue_pct[1] = 60;
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        @(posedge clk);

        // Phase 1: random traffic, both requesters, latency 20 to 400.
        run_traffic(300, 300, 60000);
        $display("phase 1: wf %0d bursts %0d beats, rf %0d bursts %0d beats, error beats %0d, most outstanding %0d, contended grants %0d",
                 n_done[0], n_beats[0], n_done[1], n_beats[1], n_err_beats, max_out, n_contended);
        if (max_out < 32) fail($sformatf("the table never filled: most outstanding %0d", max_out));

        // Phase 2: latency 400, both always requesting, responses always taken.
        lat_min = 400;
        lat_max = 400;
        issue_pct[0] = 100;
        issue_pct[1] = 100;
        rsp_ready_pct[0] = 100;
        rsp_ready_pct[1] = 100;
        run_traffic(200, 200, 60000);
        $display("phase 2: wf %0d bursts, rf %0d bursts, contended grants %0d", n_done[0], n_done[1], n_contended);

        // Phase 3: core reset with more than 16 bursts outstanding; the old bursts' beats
        // still arrive after the reset and must be discarded and counted.
        lat_min = 100;
        lat_max = 400;
        to_issue[0] = 40;
        to_issue[1] = 40;
        req_on = 1'b1;
        while (out_cnt[0] + out_cnt[1] < 20) @(posedge clk);
        // let some bursts start to return
        repeat (150) @(posedge clk);
        $display("phase 3: reset with %0d bursts outstanding", out_cnt[0] + out_cnt[1]);
        n_stray_sent = 0;
        n_stray_pulse = 0;
        core_reset(10, 1'b1, 1);
        deliver_stale = 1'b1;
        t_wait = cycle;
        while (stale_left() > 0 && cycle - t_wait < 5000) @(posedge clk);
        while (rvalid_r) @(posedge clk);
        repeat (5) @(posedge clk);
        deliver_stale = 1'b0;
        $display("phase 3: %0d old beats sent after the reset, %0d axi_stray pulses", n_stray_sent, n_stray_pulse);
        if (n_stray_sent == 0) fail("no old beat arrived after the reset");
        if (n_stray_pulse != n_stray_sent) fail("axi_stray count differs from the old beats sent");
        if (wf_busy || rf_busy) fail("busy after reset with no request");
        run_traffic(50, 50, 60000);

        // Phase 4: core reset with the old bursts dropped (as the NoC port does), and a request
        // from each requester in the first cycle after the reset ends.
        to_issue[0] = 30;
        to_issue[1] = 30;
        req_on = 1'b1;
        while (out_cnt[0] + out_cnt[1] < 16) @(posedge clk);
        req_in_reset = 1'b1;
        n_stray_pulse = 0;
        core_reset(10, 1'b0, 2);
        req_in_reset = 1'b0;
        if (!wf_req_valid || !rf_req_valid) fail("no request waiting in the first cycle after the reset");
        run_traffic(20, 20, 60000);
        if (n_stray_pulse != 0) fail("axi_stray after a reset that dropped the old bursts");
        $display("phase 4: wf %0d bursts, rf %0d bursts done in total", n_done[0], n_done[1]);

        // Phase 5: a beat whose RID is that of the AR still waiting for ARREADY is a stray.
        arready_pct = 0;
        to_issue[0] = 1;
        req_on = 1'b1;
        while (!arvalid) @(posedge clk);
        repeat (3) @(posedge clk);
        n_stray_sent = 0;
        n_stray_pulse = 0;
        inject_id = int'(arid);
        $display("phase 5: beat with RID %0d while that AR waits", arid);
        while (inject_id >= 0) @(posedge clk);
        repeat (5) @(posedge clk);
        if (n_stray_pulse != 1 || n_stray_sent != 1) fail($sformatf("beat on the waiting AR's ID: %0d axi_stray pulses", n_stray_pulse));
        arready_pct = 70;
        run_traffic(20, 20, 60000);

        if (n_err_pulse != n_err_beats) fail($sformatf("axi_err pulses %0d, error beats delivered %0d", n_err_pulse, n_err_beats));
        if (n_err_beats == 0) fail("no error beat was delivered");
        if (n_contended == 0) fail("no contended grant");
        repeat (10) @(posedge clk);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
