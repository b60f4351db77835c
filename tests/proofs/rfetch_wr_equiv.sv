// Miter of the source fetch's write side and its reference copy: the same cache writes, one cycle later.
module rfetch_wr_equiv (
    input wire clk,
    input wire rst,
    input wire rsp_valid,
    input wire [255:0] rsp_data,
    input wire [15:0] rsp_tag,
    input wire [7:0] rsp_beat
);

    // Each copy's outputs in one vector (rsp_ready 0, wr_en 1, wr_set 2, wr_bank 6:3, wr_addr 14:7,
    // wr_even 78:15, wr_odd 142:79, beat_written 143), and its register ph (pstate,
    // rfetch_wfetch_state_port.py).
    wire [143:0] o_new;
    wire [143:0] o_old;
    wire [0:0] s_new;
    wire [0:0] s_old;

    rfetch_wr_new u_new (
        .clk (clk),
        .rst (rst),
        .rsp_valid (rsp_valid),
        .rsp_data (rsp_data),
        .rsp_tag (rsp_tag),
        .rsp_beat (rsp_beat),
        .rsp_ready (o_new[0]),
        .wr_en (o_new[1]),
        .wr_set (o_new[2]),
        .wr_bank (o_new[6:3]),
        .wr_addr (o_new[14:7]),
        .wr_even (o_new[78:15]),
        .wr_odd (o_new[142:79]),
        .beat_written (o_new[143]),
        .pstate (s_new)
    );

    rfetch_wr_old u_old (
        .clk (clk),
        .rst (rst),
        .rsp_valid (rsp_valid),
        .rsp_data (rsp_data),
        .rsp_tag (rsp_tag),
        .rsp_beat (rsp_beat),
        .rsp_ready (o_old[0]),
        .wr_en (o_old[1]),
        .wr_set (o_old[2]),
        .wr_bank (o_old[6:3]),
        .wr_addr (o_old[14:7]),
        .wr_even (o_old[78:15]),
        .wr_odd (o_old[142:79]),
        .beat_written (o_old[143]),
        .pstate (s_old)
    );


    // Reference cache write and written-beat flag of the last cycle, and whether that cycle was in
    // reset. The reference passes a beat through in a cycle of reset and the current copy drops it.
    // started is 0 in the first cycle only.
    reg  [143:1] o_old_last;
    reg          rst_last;
    reg          started;

    always @(posedge clk) begin
        o_old_last <= o_old[143:1];
        rst_last <= rst;
        started <= 1'b1;
    end

    // CLAIM AND INVARIANT
    // rsp_ready is equal in every cycle. Outside the first cycle and the cycles after reset, the
    // current cache write and beat_written equal the reference's of the cycle before. The half-beat
    // flags ph are equal.
    always @(*) begin
        assert (o_new[0] == o_old[0]);
        assert (!started || rst_last || (o_new[143:1] == o_old_last));
        assert (s_new == s_old);
    end

endmodule
