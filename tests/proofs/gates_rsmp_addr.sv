// Miter of the resampler's address pipeline, its clock gate written as an enable, and the ungated
// copy.
// c_v and rd_done must be equal in every cycle, and the access stage's fields and rd_done_set
// wherever c_v is high. The rows geo_hl and geo_hc are read only by the module's assertion, which
// the copies leave out, so Yosys removes them and they are not compared.
module gates_rsmp_proof_addr_equiv (
    input wire clk,
    input wire rst,
    input wire box_valid,
    input wire box_set,
    input wire [2:0] box_y_beats,
    input wire [6:0] box_y_rows,
    input wire [2:0] box_c_beats,
    input wire [6:0] box_c_rows,
    input wire [7:0] box_c_base,
    input wire s_v,
    input wire [9:0] s_rx,
    input wire [9:0] s_ry,
    input wire [5:0] s_wx,
    input wire [5:0] s_wy,
    input wire s_plane,
    input wire s_cr,
    input wire s_set,
    input wire s_tile_end,
    input wire s_frame_first,
    input wire s_frame_last
);

    wire c_v_new;
    wire c_set_new;
    wire [7:0] c_addr0_new;
    wire [7:0] c_addr1_new;
    wire [7:0] c_addr2_new;
    wire [7:0] c_addr3_new;
    wire [2:0] c_byte0_new;
    wire [2:0] c_byte1_new;
    wire c_rx0_new;
    wire c_ry0_new;
    wire [5:0] c_wx_new;
    wire [5:0] c_wy_new;
    wire c_tile_end_new;
    wire c_frame_first_new;
    wire c_frame_last_new;
    wire rd_done_new;
    wire rd_done_set_new;
    wire b_v_new;
    wire [7:0] b_m0_new;
    wire [7:0] b_m1_new;
    wire [4:0] b_c0w_new;
    wire [4:0] b_c1w_new;
    wire [2:0] b_byte0_new;
    wire [2:0] b_byte1_new;
    wire b_rx0_new;
    wire b_ry0_new;
    wire [5:0] b_wx_new;
    wire [5:0] b_wy_new;
    wire b_set_new;
    wire b_tile_end_new;
    wire b_frame_first_new;
    wire b_frame_last_new;
    wire [2:0] geo_bl0_new;
    wire [2:0] geo_bl1_new;
    wire [2:0] geo_bc0_new;
    wire [2:0] geo_bc1_new;
    wire [7:0] geo_cb0_new;
    wire [7:0] geo_cb1_new;

    wire c_v_old;
    wire c_set_old;
    wire [7:0] c_addr0_old;
    wire [7:0] c_addr1_old;
    wire [7:0] c_addr2_old;
    wire [7:0] c_addr3_old;
    wire [2:0] c_byte0_old;
    wire [2:0] c_byte1_old;
    wire c_rx0_old;
    wire c_ry0_old;
    wire [5:0] c_wx_old;
    wire [5:0] c_wy_old;
    wire c_tile_end_old;
    wire c_frame_first_old;
    wire c_frame_last_old;
    wire rd_done_old;
    wire rd_done_set_old;
    wire b_v_old;
    wire [7:0] b_m0_old;
    wire [7:0] b_m1_old;
    wire [4:0] b_c0w_old;
    wire [4:0] b_c1w_old;
    wire [2:0] b_byte0_old;
    wire [2:0] b_byte1_old;
    wire b_rx0_old;
    wire b_ry0_old;
    wire [5:0] b_wx_old;
    wire [5:0] b_wy_old;
    wire b_set_old;
    wire b_tile_end_old;
    wire b_frame_first_old;
    wire b_frame_last_old;
    wire [2:0] geo_bl0_old;
    wire [2:0] geo_bl1_old;
    wire [2:0] geo_bc0_old;
    wire [2:0] geo_bc1_old;
    wire [7:0] geo_cb0_old;
    wire [7:0] geo_cb1_old;

    eis_rsmp_addr_new u_new (
        .clk (clk),
        .rst (rst),
        .box_valid (box_valid),
        .box_set (box_set),
        .box_y_beats (box_y_beats),
        .box_y_rows (box_y_rows),
        .box_c_beats (box_c_beats),
        .box_c_rows (box_c_rows),
        .box_c_base (box_c_base),
        .s_v (s_v),
        .s_rx (s_rx),
        .s_ry (s_ry),
        .s_wx (s_wx),
        .s_wy (s_wy),
        .s_plane (s_plane),
        .s_cr (s_cr),
        .s_set (s_set),
        .s_tile_end (s_tile_end),
        .s_frame_first (s_frame_first),
        .s_frame_last (s_frame_last),
        .c_v (c_v_new),
        .c_set (c_set_new),
        .c_addr0 (c_addr0_new),
        .c_addr1 (c_addr1_new),
        .c_addr2 (c_addr2_new),
        .c_addr3 (c_addr3_new),
        .c_byte0 (c_byte0_new),
        .c_byte1 (c_byte1_new),
        .c_rx0 (c_rx0_new),
        .c_ry0 (c_ry0_new),
        .c_wx (c_wx_new),
        .c_wy (c_wy_new),
        .c_tile_end (c_tile_end_new),
        .c_frame_first (c_frame_first_new),
        .c_frame_last (c_frame_last_new),
        .rd_done (rd_done_new),
        .rd_done_set (rd_done_set_new),
        .b_v (b_v_new),
        .b_m0 (b_m0_new),
        .b_m1 (b_m1_new),
        .b_c0w (b_c0w_new),
        .b_c1w (b_c1w_new),
        .b_byte0 (b_byte0_new),
        .b_byte1 (b_byte1_new),
        .b_rx0 (b_rx0_new),
        .b_ry0 (b_ry0_new),
        .b_wx (b_wx_new),
        .b_wy (b_wy_new),
        .b_set (b_set_new),
        .b_tile_end (b_tile_end_new),
        .b_frame_first (b_frame_first_new),
        .b_frame_last (b_frame_last_new),
        .\geo_bl[0] (geo_bl0_new),
        .\geo_bl[1] (geo_bl1_new),
        .\geo_bc[0] (geo_bc0_new),
        .\geo_bc[1] (geo_bc1_new),
        .\geo_cb[0] (geo_cb0_new),
        .\geo_cb[1] (geo_cb1_new)
    );

    eis_rsmp_addr_old u_old (
        .clk (clk),
        .rst (rst),
        .box_valid (box_valid),
        .box_set (box_set),
        .box_y_beats (box_y_beats),
        .box_y_rows (box_y_rows),
        .box_c_beats (box_c_beats),
        .box_c_rows (box_c_rows),
        .box_c_base (box_c_base),
        .s_v (s_v),
        .s_rx (s_rx),
        .s_ry (s_ry),
        .s_wx (s_wx),
        .s_wy (s_wy),
        .s_plane (s_plane),
        .s_cr (s_cr),
        .s_set (s_set),
        .s_tile_end (s_tile_end),
        .s_frame_first (s_frame_first),
        .s_frame_last (s_frame_last),
        .c_v (c_v_old),
        .c_set (c_set_old),
        .c_addr0 (c_addr0_old),
        .c_addr1 (c_addr1_old),
        .c_addr2 (c_addr2_old),
        .c_addr3 (c_addr3_old),
        .c_byte0 (c_byte0_old),
        .c_byte1 (c_byte1_old),
        .c_rx0 (c_rx0_old),
        .c_ry0 (c_ry0_old),
        .c_wx (c_wx_old),
        .c_wy (c_wy_old),
        .c_tile_end (c_tile_end_old),
        .c_frame_first (c_frame_first_old),
        .c_frame_last (c_frame_last_old),
        .rd_done (rd_done_old),
        .rd_done_set (rd_done_set_old),
        .b_v (b_v_old),
        .b_m0 (b_m0_old),
        .b_m1 (b_m1_old),
        .b_c0w (b_c0w_old),
        .b_c1w (b_c1w_old),
        .b_byte0 (b_byte0_old),
        .b_byte1 (b_byte1_old),
        .b_rx0 (b_rx0_old),
        .b_ry0 (b_ry0_old),
        .b_wx (b_wx_old),
        .b_wy (b_wy_old),
        .b_set (b_set_old),
        .b_tile_end (b_tile_end_old),
        .b_frame_first (b_frame_first_old),
        .b_frame_last (b_frame_last_old),
        .\geo_bl[0] (geo_bl0_old),
        .\geo_bl[1] (geo_bl1_old),
        .\geo_bc[0] (geo_bc0_old),
        .\geo_bc[1] (geo_bc1_old),
        .\geo_cb[0] (geo_cb0_old),
        .\geo_cb[1] (geo_cb1_old)
    );

    // CLAIM AND INVARIANT
    // The box geometry and b_v are equal, and stage b's data are equal while b_v is high.
    always @(*) begin
        assert (c_v_new == c_v_old);
        assert (rd_done_new == rd_done_old);
        if (c_v_old) begin
            assert (c_set_new == c_set_old);
            assert (c_addr0_new == c_addr0_old);
            assert (c_addr1_new == c_addr1_old);
            assert (c_addr2_new == c_addr2_old);
            assert (c_addr3_new == c_addr3_old);
            assert (c_byte0_new == c_byte0_old);
            assert (c_byte1_new == c_byte1_old);
            assert (c_rx0_new == c_rx0_old);
            assert (c_ry0_new == c_ry0_old);
            assert (c_wx_new == c_wx_old);
            assert (c_wy_new == c_wy_old);
            assert (c_tile_end_new == c_tile_end_old);
            assert (c_frame_first_new == c_frame_first_old);
            assert (c_frame_last_new == c_frame_last_old);
            assert (rd_done_set_new == rd_done_set_old);
        end
        assert (b_v_new == b_v_old);
        assert (geo_bl0_new == geo_bl0_old);
        assert (geo_bl1_new == geo_bl1_old);
        assert (geo_bc0_new == geo_bc0_old);
        assert (geo_bc1_new == geo_bc1_old);
        assert (geo_cb0_new == geo_cb0_old);
        assert (geo_cb1_new == geo_cb1_old);
        if (b_v_old) begin
            assert (b_m0_new == b_m0_old);
            assert (b_m1_new == b_m1_old);
            assert (b_c0w_new == b_c0w_old);
            assert (b_c1w_new == b_c1w_old);
            assert (b_byte0_new == b_byte0_old);
            assert (b_byte1_new == b_byte1_old);
            assert (b_rx0_new == b_rx0_old);
            assert (b_ry0_new == b_ry0_old);
            assert (b_wx_new == b_wx_old);
            assert (b_wy_new == b_wy_old);
            assert (b_set_new == b_set_old);
            assert (b_tile_end_new == b_tile_end_old);
            assert (b_frame_first_new == b_frame_first_old);
            assert (b_frame_last_new == b_frame_last_old);
        end
    end

endmodule
