// Miter of the resampler's output buffer, its clock gate written as an enable, and the ungated
// copy.
// Each copy has its own sample byte and flags, assumed equal only where o_v is high. Every output
// must be equal in every cycle, m_enc_tdata included, and every register is asserted equal.
module gates_rsmp_proof_out_equiv (
    input wire clk,
    input wire rst,
    input wire o_v,
    input wire m_enc_tready,
    input wire [7:0] o_byte_new,
    input wire o_tile_end_new,
    input wire o_frame_first_new,
    input wire o_frame_last_new,
    input wire [7:0] o_byte_old,
    input wire o_tile_end_old,
    input wire o_frame_first_old,
    input wire o_frame_last_old
);

    wire [63:0] m_enc_tdata_new;
    wire m_enc_tvalid_new;
    wire m_enc_tlast_new;
    wire m_enc_tuser_new;
    wire beat_pop_new;
    wire frame_done_new;
    wire [2:0] asm_cnt_new;
    wire asm_user_new;
    wire [63:0] buf_data0_new;
    wire [63:0] buf_data1_new;
    wire [63:0] buf_data2_new;
    wire [2:0] buf_flag0_new;
    wire [2:0] buf_flag1_new;
    wire [2:0] buf_flag2_new;
    wire [1:0] wr_ptr_new;
    wire [1:0] rd_ptr_new;
    wire [1:0] count_new;
    wire tvalid_q_new;

    wire [63:0] m_enc_tdata_old;
    wire m_enc_tvalid_old;
    wire m_enc_tlast_old;
    wire m_enc_tuser_old;
    wire beat_pop_old;
    wire frame_done_old;
    wire [2:0] asm_cnt_old;
    wire asm_user_old;
    wire [63:0] buf_data0_old;
    wire [63:0] buf_data1_old;
    wire [63:0] buf_data2_old;
    wire [2:0] buf_flag0_old;
    wire [2:0] buf_flag1_old;
    wire [2:0] buf_flag2_old;
    wire [1:0] wr_ptr_old;
    wire [1:0] rd_ptr_old;
    wire [1:0] count_old;
    wire tvalid_q_old;

    eis_rsmp_out_new u_new (
        .clk (clk),
        .rst (rst),
        .o_v (o_v),
        .m_enc_tready (m_enc_tready),
        .o_byte (o_byte_new),
        .o_tile_end (o_tile_end_new),
        .o_frame_first (o_frame_first_new),
        .o_frame_last (o_frame_last_new),
        .m_enc_tdata (m_enc_tdata_new),
        .m_enc_tvalid (m_enc_tvalid_new),
        .m_enc_tlast (m_enc_tlast_new),
        .m_enc_tuser (m_enc_tuser_new),
        .beat_pop (beat_pop_new),
        .frame_done (frame_done_new),
        .asm_cnt (asm_cnt_new),
        .asm_user (asm_user_new),
        .\buf_data[0] (buf_data0_new),
        .\buf_data[1] (buf_data1_new),
        .\buf_data[2] (buf_data2_new),
        .\buf_flag[0] (buf_flag0_new),
        .\buf_flag[1] (buf_flag1_new),
        .\buf_flag[2] (buf_flag2_new),
        .wr_ptr (wr_ptr_new),
        .rd_ptr (rd_ptr_new),
        .count (count_new),
        .tvalid_q (tvalid_q_new)
    );

    eis_rsmp_out_old u_old (
        .clk (clk),
        .rst (rst),
        .o_v (o_v),
        .m_enc_tready (m_enc_tready),
        .o_byte (o_byte_old),
        .o_tile_end (o_tile_end_old),
        .o_frame_first (o_frame_first_old),
        .o_frame_last (o_frame_last_old),
        .m_enc_tdata (m_enc_tdata_old),
        .m_enc_tvalid (m_enc_tvalid_old),
        .m_enc_tlast (m_enc_tlast_old),
        .m_enc_tuser (m_enc_tuser_old),
        .beat_pop (beat_pop_old),
        .frame_done (frame_done_old),
        .asm_cnt (asm_cnt_old),
        .asm_user (asm_user_old),
        .\buf_data[0] (buf_data0_old),
        .\buf_data[1] (buf_data1_old),
        .\buf_data[2] (buf_data2_old),
        .\buf_flag[0] (buf_flag0_old),
        .\buf_flag[1] (buf_flag1_old),
        .\buf_flag[2] (buf_flag2_old),
        .wr_ptr (wr_ptr_old),
        .rd_ptr (rd_ptr_old),
        .count (count_old),
        .tvalid_q (tvalid_q_old)
    );

    // sample byte and flags equal under o_v
    always @(*) begin
        if (o_v) begin
            assume (o_byte_new == o_byte_old);
            assume (o_tile_end_new == o_tile_end_old);
            assume (o_frame_first_new == o_frame_first_old);
            assume (o_frame_last_new == o_frame_last_old);
        end
    end

    // claim and invariant
    always @(*) begin
        assert (m_enc_tdata_new == m_enc_tdata_old);
        assert (m_enc_tvalid_new == m_enc_tvalid_old);
        assert (m_enc_tlast_new == m_enc_tlast_old);
        assert (m_enc_tuser_new == m_enc_tuser_old);
        assert (beat_pop_new == beat_pop_old);
        assert (frame_done_new == frame_done_old);
        assert (asm_cnt_new == asm_cnt_old);
        assert (asm_user_new == asm_user_old);
        assert (buf_data0_new == buf_data0_old);
        assert (buf_data1_new == buf_data1_old);
        assert (buf_data2_new == buf_data2_old);
        assert (buf_flag0_new == buf_flag0_old);
        assert (buf_flag1_new == buf_flag1_old);
        assert (buf_flag2_new == buf_flag2_old);
        assert (wr_ptr_new == wr_ptr_old);
        assert (rd_ptr_new == rd_ptr_old);
        assert (count_new == count_old);
        assert (tvalid_q_new == tvalid_q_old);
    end

endmodule
