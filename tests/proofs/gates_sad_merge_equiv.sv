// Miter of the SAD array's merge at SAD_COLS = 12, its clock gates u_cg_scan and u_cg_res written
// as enables, and the ungated copy.
// Every output and register must be equal in every cycle under any inputs, because each bank
// keeps its own load condition and the next-state function is unchanged.
module gates_sad_merge_equiv (
    input wire         clk,
    input wire         rst,
    input wire         frm_start,
    input wire [3:0]   last_col,
    input wire [3:0]   last_row,
    input wire [15:0]  contrast_min,
    input wire         load,
    input wire [191:0] sads_s,
    input wire [191:0] sads_c,
    input wire         est_busy
);

    // Each copy's outputs (frame_done 0, vec_we 1, vec_addr 9:2, vec_wd 41:10) and registers
    // (gates_sad_cut.py's pstate, 606 bits, in the order of GATES_SAD_MERGE_REGS in gates_sad.mk).
    wire [41:0]  o_new;
    wire [41:0]  o_old;
    wire [605:0] st_new;
    wire [605:0] st_old;

    eis_sad_merge_new #(
        .SAD_COLS (12)
    ) u_new (
        .clk          (clk),
        .scan_en      (1'b0),
        .rst          (rst),
        .frm_start    (frm_start),
        .last_col     (last_col),
        .last_row     (last_row),
        .contrast_min (contrast_min),
        .load         (load),
        .sads_s       (sads_s),
        .sads_c       (sads_c),
        .est_busy     (est_busy),
        .vec_we       (o_new[1]),
        .vec_addr     (o_new[9:2]),
        .vec_wd       (o_new[41:10]),
        .frame_done   (o_new[0]),
        .pstate       (st_new)
    );

    eis_sad_merge_old #(
        .SAD_COLS (12)
    ) u_old (
        .clk          (clk),
        .rst          (rst),
        .frm_start    (frm_start),
        .last_col     (last_col),
        .last_row     (last_row),
        .contrast_min (contrast_min),
        .load         (load),
        .sads_s       (sads_s),
        .sads_c       (sads_c),
        .est_busy     (est_busy),
        .vec_we       (o_old[1]),
        .vec_addr     (o_old[9:2]),
        .vec_wd       (o_old[41:10]),
        .frame_done   (o_old[0]),
        .pstate       (st_old)
    );

    always @* begin
        assert (o_new == o_old);
        assert (st_new == st_old);
    end

endmodule
