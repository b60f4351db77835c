// Miter of the resampler's interpolator and its reference copy: the outputs equal in every cycle.
module rsmp_interp_equiv (
    input wire         clk,
    input wire         rst,
    input wire         c_v,
    input wire         c_set,
    input wire [2:0]   c_byte0,
    input wire [2:0]   c_byte1,
    input wire         c_rx0,
    input wire         c_ry0,
    input wire [5:0]   c_wx,
    input wire [5:0]   c_wy,
    input wire         c_tile_end,
    input wire         c_frame_first,
    input wire         c_frame_last,
    input wire [255:0] rd_a,
    input wire [255:0] rd_b
);

    // Each copy's outputs in one vector: {o_frame_last, o_frame_first, o_tile_end, o_byte, o_v}.
    wire [11:0] o_new;
    wire [11:0] o_old;

    rsmp_interp_new u_new (
        .clk           (clk),
        .rst           (rst),
        .c_v           (c_v),
        .c_set         (c_set),
        .c_byte0       (c_byte0),
        .c_byte1       (c_byte1),
        .c_rx0         (c_rx0),
        .c_ry0         (c_ry0),
        .c_wx          (c_wx),
        .c_wy          (c_wy),
        .c_tile_end    (c_tile_end),
        .c_frame_first (c_frame_first),
        .c_frame_last  (c_frame_last),
        .rd_a          (rd_a),
        .rd_b          (rd_b),
        .o_v           (o_new[0]),
        .o_byte        (o_new[8:1]),
        .o_tile_end    (o_new[9]),
        .o_frame_first (o_new[10]),
        .o_frame_last  (o_new[11])
    );

    rsmp_interp_old u_old (
        .clk           (clk),
        .rst           (rst),
        .c_v           (c_v),
        .c_set         (c_set),
        .c_byte0       (c_byte0),
        .c_byte1       (c_byte1),
        .c_rx0         (c_rx0),
        .c_ry0         (c_ry0),
        .c_wx          (c_wx),
        .c_wy          (c_wy),
        .c_tile_end    (c_tile_end),
        .c_frame_first (c_frame_first),
        .c_frame_last  (c_frame_last),
        .rd_a          (rd_a),
        .rd_b          (rd_b),
        .o_v           (o_old[0]),
        .o_byte        (o_old[8:1]),
        .o_tile_end    (o_old[9]),
        .o_frame_first (o_old[10]),
        .o_frame_last  (o_old[11])
    );

    // claim: equal outputs in every cycle
    always @(*) begin
        assert (o_new == o_old);
    end

endmodule
