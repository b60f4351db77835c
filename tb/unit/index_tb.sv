// index_tb: unit bench of the array-index assertions of eis_rsmp_out (the beat buffer's read
// and write pointers, three entries) and eis_rfetch_req (the bit index k of the row multiplier,
// 13 bits of y0).
//
// With no case, the bench streams 12 beats (96 samples) through eis_rsmp_out with m_enc_tready
// low at random, and hands two boxes to eis_rfetch_req, answering every request with its beats.
// Checks: every output beat equals the 8 samples pushed for it, with its tile-end and
// frame-first flags; the first request of each plane of each box starts at
// y0 x stride + base + x bytes; each box ends with box_done and no beat outstanding. It then
// prints BENCH PASS.
//
// With +case=FILE (a case of tests/cases/index/, one line "NAME VALUE"), the bench also forces
// that index to that value for one cycle where the unit uses it: rd_ptr or wr_ptr of
// eis_rsmp_out after the first beats, or k of eis_rfetch_req in a cycle of its multiply state.
// The unit's assertion must then stop the run with its message (make index-check compares the
// message with the case's .expect file); the bad index is a state that no input reaches.
`timescale 1ns/1ps

module index_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #0.444 clk = ~clk;

    int errors = 0;
    longint cyc = 0;
    always @(posedge clk) cyc <= cyc + 1;

    task automatic error(string what);
        errors++;
        if (errors <= 10) $display("ERROR at cycle %0d: %s", cyc, what);
    endtask

    // --------------------------------------------------------------------------------
    // eis_rsmp_out
    // --------------------------------------------------------------------------------
    logic        o_v = 1'b0;
    logic [7:0]  o_byte = 8'd0;
    logic        o_tile_end = 1'b0;
    logic        o_frame_first = 1'b0;
    logic        o_frame_last = 1'b0;
    wire  [63:0] m_enc_tdata;
    wire         m_enc_tvalid;
    logic        m_enc_tready = 1'b0;
    wire         m_enc_tlast;
    wire         m_enc_tuser;
    wire         beat_pop;
    wire         frame_done;

    eis_rsmp_out u_out (
        .clk           (clk),
        .rst           (rst),
        .o_v           (o_v),
        .o_byte        (o_byte),
        .o_tile_end    (o_tile_end),
        .o_frame_first (o_frame_first),
        .o_frame_last  (o_frame_last),
        .m_enc_tdata   (m_enc_tdata),
        .m_enc_tvalid  (m_enc_tvalid),
        .m_enc_tready  (m_enc_tready),
        .m_enc_tlast   (m_enc_tlast),
        .m_enc_tuser   (m_enc_tuser),
        .beat_pop      (beat_pop),
        .frame_done    (frame_done)
    );

    // --------------------------------------------------------------------------------
    // eis_rfetch_req
    // --------------------------------------------------------------------------------
    logic        frame_start = 1'b0;
    logic [39:0] src_y_base = 40'h12_3456_7800;
    logic [39:0] src_c_base = 40'h12_4000_0040;
    logic [15:0] src_y_stride = 16'd4224;
    logic [15:0] src_c_stride = 16'd4256;
    logic        box_valid = 1'b0;
    logic        box_set = 1'b0;
    logic [12:0] box_y_x0 = 13'd0;
    logic [12:0] box_y_y0 = 13'd0;
    logic [2:0]  box_y_beats = 3'd0;
    logic [6:0]  box_y_rows = 7'd0;
    logic [12:0] box_c_x0 = 13'd0;
    logic [12:0] box_c_y0 = 13'd0;
    logic [2:0]  box_c_beats = 3'd0;
    logic [6:0]  box_c_rows = 7'd0;
    logic [7:0]  box_c_base = 8'd0;
    wire         req_valid;
    logic        req_ready = 1'b1;
    wire  [39:0] req_addr;
    wire  [7:0]  req_len;
    wire  [15:0] req_tag;
    logic        beat_written = 1'b0;
    wire         req_busy;
    wire         box_done;
    wire         box_done_set;

    eis_rfetch_req u_req (
        .clk          (clk),
        .rst          (rst),
        .frame_start  (frame_start),
        .src_y_base   (src_y_base),
        .src_c_base   (src_c_base),
        .src_y_stride (src_y_stride),
        .src_c_stride (src_c_stride),
        .box_valid    (box_valid),
        .box_set      (box_set),
        .box_y_x0     (box_y_x0),
        .box_y_y0     (box_y_y0),
        .box_y_beats  (box_y_beats),
        .box_y_rows   (box_y_rows),
        .box_c_x0     (box_c_x0),
        .box_c_y0     (box_c_y0),
        .box_c_beats  (box_c_beats),
        .box_c_rows   (box_c_rows),
        .box_c_base   (box_c_base),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_addr     (req_addr),
        .req_len      (req_len),
        .req_tag      (req_tag),
        .beat_written (beat_written),
        .busy         (req_busy),
        .box_done     (box_done),
        .box_done_set (box_done_set)
    );

    // --------------------------------------------------------------------------------
    // Case: an index to force
    // --------------------------------------------------------------------------------
    string case_file = "";
    string force_name = "";
    int    force_value = -1;

    initial begin
        int fd;
        int n;
        if ($value$plusargs("case=%s", case_file)) begin
            fd = $fopen(case_file, "r");
            if (fd == 0) begin
                $display("BENCH FAIL cannot read the case %s", case_file);
                $finish;
            end
            n = $fscanf(fd, "%s %d", force_name, force_value);
            $fclose(fd);
            if (n != 2 || !(force_name == "rd_ptr" || force_name == "wr_ptr" || force_name == "k")) begin
                $display("BENCH FAIL the case %s is not one line NAME VALUE with NAME rd_ptr, wr_ptr or k", case_file);
                $finish;
            end
            $display("case %s: %s forced to %0d for one cycle", case_file, force_name, force_value);
        end
    end

    // --------------------------------------------------------------------------------
    // Encoder stream: samples in, beats out
    // --------------------------------------------------------------------------------
    localparam int BEATS = 12;
    logic [63:0] exp_data [0:BEATS-1];
    logic [1:0]  exp_flag [0:BEATS-1];     // {tile end, frame first}
    int pushed = 0;                          // beats whose 8 samples are all in
    int popped = 0;
    bit rng_on = 1'b0;

    always @(posedge clk) begin
        if (!rst && m_enc_tvalid && m_enc_tready) begin
            if (popped >= BEATS) begin
                error("a beat after the last one pushed");
            end else begin
                if (m_enc_tdata !== exp_data[popped])
                    error($sformatf("beat %0d: data 0x%016x, expected 0x%016x", popped, m_enc_tdata, exp_data[popped]));
                if ({m_enc_tlast, m_enc_tuser} !== exp_flag[popped])
                    error($sformatf("beat %0d: tlast %b tuser %b, expected %b %b", popped, m_enc_tlast, m_enc_tuser,
                                    exp_flag[popped][1], exp_flag[popped][0]));
            end
            popped++;
        end
    end

    always @(negedge clk) begin
        if (rng_on) m_enc_tready <= ($urandom_range(0, 99) < 60);
    end

    task automatic stream_beats();
        for (int b = 0; b < BEATS; b++) begin
            exp_flag[b] = {(b % 4 == 3), (b == 0)};
            for (int s = 0; s < 8; s++) exp_data[b][8*s +: 8] = 8'((b * 29 + s * 7 + 3) & 255);
        end
        for (int b = 0; b < BEATS; b++) begin
            // at most two beats waiting, so that no sample meets a full buffer
            while (pushed - popped >= 2) @(negedge clk);
            for (int s = 0; s < 8; s++) begin
                @(negedge clk);
                o_v = 1'b1;
                o_byte = exp_data[b][8*s +: 8];
                o_frame_first = (b == 0) && (s == 0);
                o_tile_end = exp_flag[b][1];
                o_frame_last = (b == BEATS - 1);
            end
            @(negedge clk);
            o_v = 1'b0;
            pushed++;
        end
    endtask

    // --------------------------------------------------------------------------------
    // Source fetch requests: answer each request with its beats
    // --------------------------------------------------------------------------------
    int beats_due = 0;
    int requests = 0;
    longint first_addr [0:1];
    bit plane_seen [0:1];

    always @(posedge clk) begin
        if (!rst && req_valid && req_ready) begin
            beats_due += int'(req_len) + 1;
            requests++;
            if (!plane_seen[req_tag[13]]) begin
                plane_seen[req_tag[13]] = 1'b1;
                first_addr[req_tag[13]] = longint'(req_addr);
            end
        end
    end

    always @(negedge clk) begin
        beat_written <= 1'b0;
        if (!rst && beats_due > 0 && $urandom_range(0, 3) == 0) begin
            beat_written <= 1'b1;
            beats_due--;
        end
    end

    task automatic one_box(int y_x0, int y_y0, int y_beats, int y_rows, int c_x0, int c_y0, int c_beats, int c_rows);
        longint y_expect;
        longint c_expect;
        longint start;
        plane_seen[0] = 1'b0;
        plane_seen[1] = 1'b0;
        @(negedge clk);
        box_y_x0 = 13'(y_x0);
        box_y_y0 = 13'(y_y0);
        box_y_beats = 3'(y_beats);
        box_y_rows = 7'(y_rows);
        box_c_x0 = 13'(c_x0);
        box_c_y0 = 13'(c_y0);
        box_c_beats = 3'(c_beats);
        box_c_rows = 7'(c_rows);
        box_c_base = 8'd40;
        box_valid = 1'b1;
        @(negedge clk);
        box_valid = 1'b0;
        start = cyc;
        while (!box_done) begin
            @(posedge clk);
            if (cyc - start > 20000) begin
                $display("BENCH FAIL box_done never came (%0d requests, %0d beats due)", requests, beats_due);
                $finish;
            end
        end
        y_expect = longint'(y_y0) * longint'(src_y_stride) + longint'(src_y_base) + longint'(y_x0);
        c_expect = longint'(c_y0) * longint'(src_c_stride) + longint'(src_c_base) + 2 * longint'(c_x0);
        if (!plane_seen[0] || first_addr[0] != y_expect)
            error($sformatf("first luma request at 0x%010x, expected 0x%010x", first_addr[0], y_expect));
        if (!plane_seen[1] || first_addr[1] != c_expect)
            error($sformatf("first chroma request at 0x%010x, expected 0x%010x", first_addr[1], c_expect));
        if (req_busy || beats_due != 0) error("box done with beats outstanding");
    endtask

    // --------------------------------------------------------------------------------
    // The forced index: one cycle, where the unit uses it
    // --------------------------------------------------------------------------------
    task automatic force_index();
        if (force_name == "rd_ptr") begin
            wait (popped >= 2);
            @(negedge clk);
            force u_out.rd_ptr = 2'(force_value);
            @(negedge clk);
            release u_out.rd_ptr;
        end else if (force_name == "wr_ptr") begin
            wait (popped >= 2);
            @(negedge clk);
            force u_out.wr_ptr = 2'(force_value);
            @(negedge clk);
            release u_out.wr_ptr;
        end else if (force_name == "k") begin
            // u_req's multiply state is state 1 (S_MUL)
            wait (u_req.state == 3'd1);
            @(negedge clk);
            force u_req.k = 4'(force_value);
            @(negedge clk);
            release u_req.k;
        end
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);
        frame_start = 1'b1;
        @(negedge clk);
        frame_start = 1'b0;
        rng_on = 1'b1;
        fork
            stream_beats();
            begin
                one_box(96, 37, 3, 5, 48, 18, 2, 3);
                one_box(4000, 4101, 7, 9, 2000, 2050, 4, 5);
            end
            if (force_name != "") force_index();
        join
        while (popped < BEATS) begin
            @(posedge clk);
            if (cyc > 100000) begin
                $display("BENCH FAIL only %0d of %0d beats out", popped, BEATS);
                $finish;
            end
        end
        repeat (5) @(posedge clk);
        $display("%0d beats out, %0d source requests", popped, requests);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
