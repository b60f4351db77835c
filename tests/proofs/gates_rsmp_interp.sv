// Miter of the resampler's interpolator, its clock gate written as an enable, and the ungated copy.
// Each copy has its own inputs but clk, rst and c_v, because the address pipeline leaves the
// fields free while c_v is low and the read words free outside the read stage's q_v. o_v must be
// equal in every cycle, and the sample's byte and flags wherever o_v is high.
module gates_rsmp_proof_interp_equiv (
    input wire clk,
    input wire rst,
    input wire c_v,
    input wire c_set_new,
    input wire [2:0] c_byte0_new,
    input wire [2:0] c_byte1_new,
    input wire c_rx0_new,
    input wire c_ry0_new,
    input wire [5:0] c_wx_new,
    input wire [5:0] c_wy_new,
    input wire c_tile_end_new,
    input wire c_frame_first_new,
    input wire c_frame_last_new,
    input wire [255:0] rd_a_new,
    input wire [255:0] rd_b_new,
    input wire c_set_old,
    input wire [2:0] c_byte0_old,
    input wire [2:0] c_byte1_old,
    input wire c_rx0_old,
    input wire c_ry0_old,
    input wire [5:0] c_wx_old,
    input wire [5:0] c_wy_old,
    input wire c_tile_end_old,
    input wire c_frame_first_old,
    input wire c_frame_last_old,
    input wire [255:0] rd_a_old,
    input wire [255:0] rd_b_old
);

    wire o_v_new;
    wire [7:0] o_byte_new;
    wire o_tile_end_new;
    wire o_frame_first_new;
    wire o_frame_last_new;
    wire [255:0] s_new;
    wire o_v_old;
    wire [7:0] o_byte_old;
    wire o_tile_end_old;
    wire o_frame_first_old;
    wire o_frame_last_old;
    wire [255:0] s_old;

    eis_rsmp_interp_new u_new (
        .clk (clk),
        .rst (rst),
        .c_v (c_v),
        .c_set (c_set_new),
        .c_byte0 (c_byte0_new),
        .c_byte1 (c_byte1_new),
        .c_rx0 (c_rx0_new),
        .c_ry0 (c_ry0_new),
        .c_wx (c_wx_new),
        .c_wy (c_wy_new),
        .c_tile_end (c_tile_end_new),
        .c_frame_first (c_frame_first_new),
        .c_frame_last (c_frame_last_new),
        .rd_a (rd_a_new),
        .rd_b (rd_b_new),
        .o_v (o_v_new),
        .o_byte (o_byte_new),
        .o_tile_end (o_tile_end_new),
        .o_frame_first (o_frame_first_new),
        .o_frame_last (o_frame_last_new),
        .pstate (s_new)
    );

    eis_rsmp_interp_old u_old (
        .clk (clk),
        .rst (rst),
        .c_v (c_v),
        .c_set (c_set_old),
        .c_byte0 (c_byte0_old),
        .c_byte1 (c_byte1_old),
        .c_rx0 (c_rx0_old),
        .c_ry0 (c_ry0_old),
        .c_wx (c_wx_old),
        .c_wy (c_wy_old),
        .c_tile_end (c_tile_end_old),
        .c_frame_first (c_frame_first_old),
        .c_frame_last (c_frame_last_old),
        .rd_a (rd_a_old),
        .rd_b (rd_b_old),
        .o_v (o_v_old),
        .o_byte (o_byte_old),
        .o_tile_end (o_tile_end_old),
        .o_frame_first (o_frame_first_old),
        .o_frame_last (o_frame_last_old),
        .pstate (s_old)
    );

    // registers: valid bits of q, e, m, g, h, i, then each stage's data
    wire q_v_new;
    wire e_v_new;
    wire m_v_new;
    wire g_v_new;
    wire h_v_new;
    wire i_v_new;
    wire q_set_new;
    wire [2:0] q_byte0_new;
    wire [2:0] q_byte1_new;
    wire q_rx0_new;
    wire q_ry0_new;
    wire [5:0] q_wx_new;
    wire [5:0] q_wy_new;
    wire [2:0] q_flags_new;
    wire [7:0] e_p00_new;
    wire [7:0] e_p10_new;
    wire [7:0] e_p01_new;
    wire [7:0] e_p11_new;
    wire [5:0] e_wx_new;
    wire [5:0] e_wy_new;
    wire [2:0] e_flags_new;
    wire [7:0] m_a0_new;
    wire [8:0] m_d0_new;
    wire [8:0] m_c_new;
    wire [9:0] m_ee_new;
    wire [5:0] m_wx_new;
    wire [5:0] m_wy_new;
    wire [2:0] m_flags_new;
    wire [13:0] g_h0_new;
    wire [14:0] g_dv_new;
    wire [5:0] g_wy_new;
    wire [2:0] g_flags_new;
    wire [13:0] h_h0_new;
    wire [17:0] h_pl_new;
    wire [17:0] h_ph_new;
    wire [2:0] h_flags_new;
    wire [13:0] i_h0_new;
    wire [19:0] i_pv_new;
    wire [2:0] i_flags_new;
    assign {q_v_new, e_v_new, m_v_new, g_v_new, h_v_new, i_v_new, q_set_new, q_byte0_new, q_byte1_new, q_rx0_new, q_ry0_new, q_wx_new, q_wy_new, q_flags_new, e_p00_new, e_p10_new, e_p01_new, e_p11_new, e_wx_new, e_wy_new, e_flags_new, m_a0_new, m_d0_new, m_c_new, m_ee_new, m_wx_new, m_wy_new, m_flags_new, g_h0_new, g_dv_new, g_wy_new, g_flags_new, h_h0_new, h_pl_new, h_ph_new, h_flags_new, i_h0_new, i_pv_new, i_flags_new} = s_new;
    wire q_v_old;
    wire e_v_old;
    wire m_v_old;
    wire g_v_old;
    wire h_v_old;
    wire i_v_old;
    wire q_set_old;
    wire [2:0] q_byte0_old;
    wire [2:0] q_byte1_old;
    wire q_rx0_old;
    wire q_ry0_old;
    wire [5:0] q_wx_old;
    wire [5:0] q_wy_old;
    wire [2:0] q_flags_old;
    wire [7:0] e_p00_old;
    wire [7:0] e_p10_old;
    wire [7:0] e_p01_old;
    wire [7:0] e_p11_old;
    wire [5:0] e_wx_old;
    wire [5:0] e_wy_old;
    wire [2:0] e_flags_old;
    wire [7:0] m_a0_old;
    wire [8:0] m_d0_old;
    wire [8:0] m_c_old;
    wire [9:0] m_ee_old;
    wire [5:0] m_wx_old;
    wire [5:0] m_wy_old;
    wire [2:0] m_flags_old;
    wire [13:0] g_h0_old;
    wire [14:0] g_dv_old;
    wire [5:0] g_wy_old;
    wire [2:0] g_flags_old;
    wire [13:0] h_h0_old;
    wire [17:0] h_pl_old;
    wire [17:0] h_ph_old;
    wire [2:0] h_flags_old;
    wire [13:0] i_h0_old;
    wire [19:0] i_pv_old;
    wire [2:0] i_flags_old;
    assign {q_v_old, e_v_old, m_v_old, g_v_old, h_v_old, i_v_old, q_set_old, q_byte0_old, q_byte1_old, q_rx0_old, q_ry0_old, q_wx_old, q_wy_old, q_flags_old, e_p00_old, e_p10_old, e_p01_old, e_p11_old, e_wx_old, e_wy_old, e_flags_old, m_a0_old, m_d0_old, m_c_old, m_ee_old, m_wx_old, m_wy_old, m_flags_old, g_h0_old, g_dv_old, g_wy_old, g_flags_old, h_h0_old, h_pl_old, h_ph_old, h_flags_old, i_h0_old, i_pv_old, i_flags_old} = s_old;

    // inputs equal under c_v (fields) and q_v (read words)
    always @(*) begin
        if (c_v) begin
            assume (c_set_new == c_set_old);
            assume (c_byte0_new == c_byte0_old);
            assume (c_byte1_new == c_byte1_old);
            assume (c_rx0_new == c_rx0_old);
            assume (c_ry0_new == c_ry0_old);
            assume (c_wx_new == c_wx_old);
            assume (c_wy_new == c_wy_old);
            assume (c_tile_end_new == c_tile_end_old);
            assume (c_frame_first_new == c_frame_first_old);
            assume (c_frame_last_new == c_frame_last_old);
        end
        if (q_v_old) begin
            assume (rd_a_new == rd_a_old);
            assume (rd_b_new == rd_b_old);
        end
    end

    // CLAIM AND INVARIANT
    // The valid bits are equal, and each stage's data are equal while its valid bit is high.
    always @(*) begin
        assert (o_v_new == o_v_old);
        if (o_v_old) begin
            assert (o_byte_new == o_byte_old);
            assert (o_tile_end_new == o_tile_end_old);
            assert (o_frame_first_new == o_frame_first_old);
            assert (o_frame_last_new == o_frame_last_old);
        end
        assert (q_v_new == q_v_old);
        assert (e_v_new == e_v_old);
        assert (m_v_new == m_v_old);
        assert (g_v_new == g_v_old);
        assert (h_v_new == h_v_old);
        assert (i_v_new == i_v_old);
        if (q_v_old) begin
            assert (q_set_new == q_set_old);
            assert (q_byte0_new == q_byte0_old);
            assert (q_byte1_new == q_byte1_old);
            assert (q_rx0_new == q_rx0_old);
            assert (q_ry0_new == q_ry0_old);
            assert (q_wx_new == q_wx_old);
            assert (q_wy_new == q_wy_old);
            assert (q_flags_new == q_flags_old);
        end
        if (e_v_old) begin
            assert (e_p00_new == e_p00_old);
            assert (e_p10_new == e_p10_old);
            assert (e_p01_new == e_p01_old);
            assert (e_p11_new == e_p11_old);
            assert (e_wx_new == e_wx_old);
            assert (e_wy_new == e_wy_old);
            assert (e_flags_new == e_flags_old);
        end
        if (m_v_old) begin
            assert (m_a0_new == m_a0_old);
            assert (m_d0_new == m_d0_old);
            assert (m_c_new == m_c_old);
            assert (m_ee_new == m_ee_old);
            assert (m_wx_new == m_wx_old);
            assert (m_wy_new == m_wy_old);
            assert (m_flags_new == m_flags_old);
        end
        if (g_v_old) begin
            assert (g_h0_new == g_h0_old);
            assert (g_dv_new == g_dv_old);
            assert (g_wy_new == g_wy_old);
            assert (g_flags_new == g_flags_old);
        end
        if (h_v_old) begin
            assert (h_h0_new == h_h0_old);
            assert (h_pl_new == h_pl_old);
            assert (h_ph_new == h_ph_old);
            assert (h_flags_new == h_flags_old);
        end
        if (i_v_old) begin
            assert (i_h0_new == i_h0_old);
            assert (i_pv_new == i_pv_old);
            assert (i_flags_new == i_flags_old);
        end
    end

endmodule
