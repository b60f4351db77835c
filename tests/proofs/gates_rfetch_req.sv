// Miter of the source fetch's request sequencer, its clock gate written as an enable, and the
// ungated copy.
// req_valid, busy, box_done and box_done_set must be equal in every cycle, and req_addr, req_len
// and req_tag wherever req_valid is high, because the gated datapath holds the last box's values
// while idle. No rule of the port protocol is assumed.
module gates_rfetch_proof_req_equiv (
    input wire clk,
    input wire rst,
    input wire frame_start,
    input wire [39:0] src_y_base,
    input wire [39:0] src_c_base,
    input wire [15:0] src_y_stride,
    input wire [15:0] src_c_stride,
    input wire box_valid,
    input wire box_set,
    input wire [12:0] box_y_x0,
    input wire [12:0] box_y_y0,
    input wire [2:0] box_y_beats,
    input wire [6:0] box_y_rows,
    input wire [12:0] box_c_x0,
    input wire [12:0] box_c_y0,
    input wire [2:0] box_c_beats,
    input wire [6:0] box_c_rows,
    input wire [7:0] box_c_base,
    input wire req_ready,
    input wire beat_written
);

    // Each copy's outputs in one vector (req_valid 0, req_addr 40:1, req_len 48:41, req_tag 64:49,
    // busy 65, box_done 66, box_done_set 67), and its registers (pstate, rfetch_wfetch_state_port.py).
    wire [67:0] o_new;
    wire [67:0] o_old;
    wire [278:0] s_new;
    wire [278:0] s_old;

    eis_rfetch_req_new u_new (
        .clk (clk),
        .rst (rst),
        .frame_start (frame_start),
        .src_y_base (src_y_base),
        .src_c_base (src_c_base),
        .src_y_stride (src_y_stride),
        .src_c_stride (src_c_stride),
        .box_valid (box_valid),
        .box_set (box_set),
        .box_y_x0 (box_y_x0),
        .box_y_y0 (box_y_y0),
        .box_y_beats (box_y_beats),
        .box_y_rows (box_y_rows),
        .box_c_x0 (box_c_x0),
        .box_c_y0 (box_c_y0),
        .box_c_beats (box_c_beats),
        .box_c_rows (box_c_rows),
        .box_c_base (box_c_base),
        .req_ready (req_ready),
        .beat_written (beat_written),
        .req_valid (o_new[0]),
        .req_addr (o_new[40:1]),
        .req_len (o_new[48:41]),
        .req_tag (o_new[64:49]),
        .busy (o_new[65]),
        .box_done (o_new[66]),
        .box_done_set (o_new[67]),
        .pstate (s_new)
    );

    eis_rfetch_req_old u_old (
        .clk (clk),
        .rst (rst),
        .frame_start (frame_start),
        .src_y_base (src_y_base),
        .src_c_base (src_c_base),
        .src_y_stride (src_y_stride),
        .src_c_stride (src_c_stride),
        .box_valid (box_valid),
        .box_set (box_set),
        .box_y_x0 (box_y_x0),
        .box_y_y0 (box_y_y0),
        .box_y_beats (box_y_beats),
        .box_y_rows (box_y_rows),
        .box_c_x0 (box_c_x0),
        .box_c_y0 (box_c_y0),
        .box_c_beats (box_c_beats),
        .box_c_rows (box_c_rows),
        .box_c_base (box_c_base),
        .req_ready (req_ready),
        .beat_written (beat_written),
        .req_valid (o_old[0]),
        .req_addr (o_old[40:1]),
        .req_len (o_old[48:41]),
        .req_tag (o_old[64:49]),
        .busy (o_old[65]),
        .box_done (o_old[66]),
        .box_done_set (o_old[67]),
        .pstate (s_old)
    );


    // Each copy's registers.
    wire [2:0]   state = s_old[166:164];

    // CLAIM AND INVARIANT
    // Every register is equal but those that the ungated copy loads in every idle cycle (plane, k,
    // row_addr, nb, nrows, ybits, xbyte, nbase, nstride). They are equal out of S_IDLE (state 0),
    // because the gated copy loads them in the last idle cycle, at the hand-over.
    always @(*) begin
        assert (o_new[0] == o_old[0]);
        assert (!o_old[0] || (o_new[64:1] == o_old[64:1]));
        assert (o_new[67:65] == o_old[67:65]);
        assert (s_new[278:164] == s_old[278:164]);
        assert (s_new[118:93] == s_old[118:93]);
        if (state != 3'd0) begin
            assert (s_new[163:119] == s_old[163:119]);
            assert (s_new[92:0] == s_old[92:0]);
        end
    end

endmodule
