// Miter of the source fetch's request sequencer and its reference copy, under the port protocol.
module rfetch_req_equiv (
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
    wire [185:0] s_old;

    rfetch_req_new u_new (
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

    rfetch_req_old u_old (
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


    // registers of both copies, then the current copy's plane fields
    wire [39:0] y_base;
    wire [39:0] c_base;
    wire [15:0] y_stride;
    wire [15:0] c_stride;
    wire [2:0]  state;
    wire        plane;
    wire [3:0]  k;
    wire [39:0] row_addr;
    wire [6:0]  row;
    wire [7:0]  wb;
    wire        second;
    wire [9:0]  outstanding;
    wire [2:0]  nb;
    wire [6:0]  nrows;
    wire [12:0] ybits;
    wire [13:0] xbyte;
    wire [39:0] nbase;
    wire [15:0] nstride;
    assign {y_base, c_base, y_stride, c_stride, state, plane, k, row_addr, row, wb, second, outstanding} = s_old;
    assign {nb, nrows, ybits, xbyte, nbase, nstride} = s_new[92:0];

    // The box fields of the last cycle.
    reg  [72:0] box_last;
    wire [72:0] box_now = {box_y_x0, box_y_y0, box_y_beats, box_y_rows, box_c_x0, box_c_y0, box_c_beats, box_c_rows};

    always @(posedge clk) begin
        box_last <= box_now;
    end

    // PORT PROTOCOL RULES
    // A box's fields hold from its hand-over until the sequencer is idle again, and a frame's record
    // arrives only while the sequencer is idle and no box is handed over.
    always @(*) begin
        assume ((state == 3'd0) || (box_now == box_last));
        assume (!frame_start || ((state == 3'd0) && !box_valid));
    end

    // reference values of the plane's fields (state 0 is S_IDLE, 1 is S_MUL)
    wire [12:0] ny0 = plane ? box_c_y0 : box_y_y0;
    wire [12:0] ny0_at_k = ny0 << (4'd12 - k);

    // CLAIM AND INVARIANT
    // Outputs are equal in every cycle, and the request's address, length and tag whenever the
    // request is valid. The reference registers are equal, and out of S_IDLE the current plane fields
    // equal the reference's choice between the inputs and the frame registers. In S_MUL, k is at
    // most 12 and ybits is y0 shifted up by 12 - k.
    always @(*) begin
        assert (o_new[0] == o_old[0]);
        assert (!o_old[0] || (o_new[64:1] == o_old[64:1]));
        assert (o_new[67:65] == o_old[67:65]);
        // The current copy takes the next box's plane, k and row address only at the hand-over, and the
        // reference in every idle cycle, so they are equal out of S_IDLE.
        assert (s_new[278:164] == s_old[185:71]);
        assert (s_new[118:93] == s_old[25:0]);
        if (state != 3'd0) begin
            assert (s_new[163:119] == s_old[70:26]);
        end
        if (state != 3'd0) begin
            assert (nb == (plane ? box_c_beats : box_y_beats));
            assert (nrows == (plane ? box_c_rows : box_y_rows));
            assert (xbyte == (plane ? {box_c_x0, 1'b0} : {1'b0, box_y_x0}));
            assert (nbase == (plane ? c_base : y_base));
            assert (nstride == (plane ? c_stride : y_stride));
        end
        if (state == 3'd1) begin
            assert (k <= 4'd12);
            assert (ybits == ny0_at_k);
        end
    end

endmodule
