// Miter of the window fetch and its reference copy: the outputs equal in every cycle.
module wfetch_equiv (
    input wire clk,
    input wire rst,
    input wire frm_start,
    input wire [39:0] rec_ref_base,
    input wire [15:0] rec_ref_stride,
    input wire [12:0] rec_grid_x0,
    input wire [12:0] rec_grid_y0,
    input wire [7:0] rec_grid_px,
    input wire [7:0] rec_grid_py,
    input wire [4:0] rec_grid_cols,
    input wire [3:0] rec_grid_rows,
    input wire frm_abort,
    input wire frm_flush,
    input wire wf_req_ready,
    input wire wf_rsp_valid,
    input wire [255:0] wf_rsp_data,
    input wire [15:0] wf_rsp_tag,
    input wire [7:0] wf_rsp_beat,
    input wire wf_rsp_last,
    input wire wf_rsp_err,
    input wire sad_win_free,
    input wire sad_win_set
);

    // Each copy's outputs in one vector (wf_idle 0, wf_req_valid 1, wf_req_addr 41:2, wf_req_len
    // 49:42, wf_req_tag 65:50, wf_rsp_ready 66, wf_wr_en 67, wf_wr_set 68, wf_wr_bank 72:69,
    // wf_wr_addr0 80:73, wf_wr_addr1 88:81, wf_wr_addr2 96:89, wf_wr_addr3 104:97, wf_wr_data0
    // 168:105, wf_wr_data1 232:169, wf_wr_data2 296:233, wf_wr_data3 360:297, wf_win_ready 361,
    // wf_win_set 362), and its registers (pstate, rfetch_wfetch_state_port.py, in the order of
    // PROOFS_WFETCH_REGS in proofs.mk).
    wire [362:0] o_new;
    wire [362:0] o_old;
    wire [193:0] s_new;
    wire [193:0] s_old;

    wfetch_new u_new (
        .clk (clk),
        .rst (rst),
        .frm_start (frm_start),
        .rec_ref_base (rec_ref_base),
        .rec_ref_stride (rec_ref_stride),
        .rec_grid_x0 (rec_grid_x0),
        .rec_grid_y0 (rec_grid_y0),
        .rec_grid_px (rec_grid_px),
        .rec_grid_py (rec_grid_py),
        .rec_grid_cols (rec_grid_cols),
        .rec_grid_rows (rec_grid_rows),
        .frm_abort (frm_abort),
        .frm_flush (frm_flush),
        .wf_req_ready (wf_req_ready),
        .wf_rsp_valid (wf_rsp_valid),
        .wf_rsp_data (wf_rsp_data),
        .wf_rsp_tag (wf_rsp_tag),
        .wf_rsp_beat (wf_rsp_beat),
        .wf_rsp_last (wf_rsp_last),
        .wf_rsp_err (wf_rsp_err),
        .sad_win_free (sad_win_free),
        .sad_win_set (sad_win_set),
        .wf_idle (o_new[0]),
        .wf_req_valid (o_new[1]),
        .wf_req_addr (o_new[41:2]),
        .wf_req_len (o_new[49:42]),
        .wf_req_tag (o_new[65:50]),
        .wf_rsp_ready (o_new[66]),
        .wf_wr_en (o_new[67]),
        .wf_wr_set (o_new[68]),
        .wf_wr_bank (o_new[72:69]),
        .wf_wr_addr0 (o_new[80:73]),
        .wf_wr_addr1 (o_new[88:81]),
        .wf_wr_addr2 (o_new[96:89]),
        .wf_wr_addr3 (o_new[104:97]),
        .wf_wr_data0 (o_new[168:105]),
        .wf_wr_data1 (o_new[232:169]),
        .wf_wr_data2 (o_new[296:233]),
        .wf_wr_data3 (o_new[360:297]),
        .wf_win_ready (o_new[361]),
        .wf_win_set (o_new[362]),
        .pstate (s_new)
    );

    wfetch_old u_old (
        .clk (clk),
        .rst (rst),
        .frm_start (frm_start),
        .rec_ref_base (rec_ref_base),
        .rec_ref_stride (rec_ref_stride),
        .rec_grid_x0 (rec_grid_x0),
        .rec_grid_y0 (rec_grid_y0),
        .rec_grid_px (rec_grid_px),
        .rec_grid_py (rec_grid_py),
        .rec_grid_cols (rec_grid_cols),
        .rec_grid_rows (rec_grid_rows),
        .frm_abort (frm_abort),
        .frm_flush (frm_flush),
        .wf_req_ready (wf_req_ready),
        .wf_rsp_valid (wf_rsp_valid),
        .wf_rsp_data (wf_rsp_data),
        .wf_rsp_tag (wf_rsp_tag),
        .wf_rsp_beat (wf_rsp_beat),
        .wf_rsp_last (wf_rsp_last),
        .wf_rsp_err (wf_rsp_err),
        .sad_win_free (sad_win_free),
        .sad_win_set (sad_win_set),
        .wf_idle (o_old[0]),
        .wf_req_valid (o_old[1]),
        .wf_req_addr (o_old[41:2]),
        .wf_req_len (o_old[49:42]),
        .wf_req_tag (o_old[65:50]),
        .wf_rsp_ready (o_old[66]),
        .wf_wr_en (o_old[67]),
        .wf_wr_set (o_old[68]),
        .wf_wr_bank (o_old[72:69]),
        .wf_wr_addr0 (o_old[80:73]),
        .wf_wr_addr1 (o_old[88:81]),
        .wf_wr_addr2 (o_old[96:89]),
        .wf_wr_addr3 (o_old[104:97]),
        .wf_wr_data0 (o_old[168:105]),
        .wf_wr_data1 (o_old[232:169]),
        .wf_wr_data2 (o_old[296:233]),
        .wf_wr_data3 (o_old[360:297]),
        .wf_win_ready (o_old[361]),
        .wf_win_set (o_old[362]),
        .pstate (s_old)
    );

    // CLAIM AND INVARIANT
    // Equal outputs and equal registers in every cycle, because only the read address adder changed.
    always @(*) begin
        assert (o_new == o_old);
        assert (s_new == s_old);
    end

endmodule
