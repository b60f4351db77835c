    // The part of the invariant that relates the registers that differ between the copies.
    // The reference copy decodes the word at pc in the execute cycle. The current one registers its
    // sources (src_a, src_b), the read address (rf_ra) and its execute controls (x_*) from the same
    // word a cycle ahead, so outside the idle state they equal a function of the reference copy's
    // ROM word at pc (u_seq.rom_ins).
    localparam [4:0] OP_ADD  = 5'd1;
    localparam [4:0] OP_SHL  = 5'd3;
    localparam [4:0] OP_SHR  = 5'd4;
    localparam [4:0] OP_MAX  = 5'd5;
    localparam [4:0] OP_MIN  = 5'd6;
    localparam [4:0] OP_ABS  = 5'd7;
    localparam [4:0] OP_MUL  = 5'd8;
    localparam [4:0] OP_MAC  = 5'd9;
    localparam [4:0] OP_MSU  = 5'd10;
    localparam [4:0] OP_RACC = 5'd11;
    localparam [4:0] OP_LDD  = 5'd12;
    localparam [4:0] OP_LDDA = 5'd13;
    localparam [4:0] OP_DIV  = 5'd14;
    localparam [4:0] OP_DIVA = 5'd15;
    localparam [4:0] OP_RQ   = 5'd16;
    localparam [4:0] OP_BLT  = 5'd17;
    localparam [4:0] OP_BF   = 5'd18;
    localparam [4:0] OP_SETF = 5'd19;
    localparam [4:0] OP_PASS = 5'd21;
    localparam [4:0] OP_DONE = 5'd22;

    localparam [1:0] S_IDLE  = 2'd0;
    localparam [1:0] S_READ  = 2'd1;
    localparam [1:0] S_READB = 2'd3;
    localparam [1:0] S_EXEC  = 2'd2;

    // reference word at pc and its fields
    wire [4:0] w_op  = r10_u_seq_rom_ins[34:30];
    wire [4:0] w_dst = r10_u_seq_rom_ins[29:25];
    wire [5:0] w_sa  = r10_u_seq_rom_ins[24:19];
    wire [5:0] w_sb  = r10_u_seq_rom_ins[18:13];
    wire [4:0] w_sh  = r10_u_seq_rom_ins[12:8];
    wire [7:0] w_tgt = r10_u_seq_rom_ins[7:0];
    wire       w_alu = (w_op >= OP_ADD) && (w_op <= OP_ABS);
    wire       w_wr  = w_alu || (w_op == OP_RACC) || (w_op == OP_RQ);

    // reference branch flag of the word, changed only at the end of an execute cycle
    reg w_flag;
    always @(*) begin
        case (w_sh[2:0])
            3'd0:    w_flag = r10_u_seq_f_ovf;
            3'd2:    w_flag = r10_u_seq_f_pass;
            3'd3:    w_flag = r10_u_seq_f_ident;
            3'd4:    w_flag = r10_u_seq_f_linz;
            3'd7:    w_flag = 1'b1;
            default: w_flag = 1'b0;
        endcase
    end

    // the arithmetic unit's result code of the current copy (R_SUM 0, R_SHL 1, R_SHR 2,
    // R_MAX 3, R_MIN 4)
    reg [2:0] w_res;
    always @(*) begin
        case (w_op)
            OP_SHL:  w_res = 3'd1;
            OP_SHR:  w_res = 3'd2;
            OP_MAX:  w_res = 3'd3;
            OP_MIN:  w_res = 3'd4;
            default: w_res = 3'd0;
        endcase
    end

    wire st_idle  = (r10_u_seq_state == S_IDLE);
    wire st_read  = (r10_u_seq_state == S_READ);
    wire st_readb = (r10_u_seq_state == S_READB);
    wire st_exec  = (r10_u_seq_state == S_EXEC);
    wire decoded  = st_readb || st_exec;

    always @(*) begin
        // program counter: the reference holds the last word's address while idle, the current copy 0
        assert (st_idle || (cur_u_seq_pc == r10_u_seq_pc));
        assert (!st_idle || (cur_u_seq_pc == 8'd0));
        // the sources of the word at pc, and the read address
        assert (st_idle || (cur_u_seq_src_a == w_sa));
        assert (st_idle || (cur_u_seq_src_b == w_sb));
        assert (!st_read || (cur_u_seq_rf_ra == w_sa[4:0]));
        assert (!st_readb || (cur_u_seq_rf_ra == w_sb[4:0]));
        // the execute controls, registered at the end of the read cycle
        assert (!decoded || (cur_u_seq_x_add == (w_op == OP_ADD)));
        assert (!decoded || (cur_u_seq_x_abs == (w_op == OP_ABS)));
        assert (!decoded || (cur_u_seq_x_res == w_res));
        assert (!decoded || (cur_u_seq_x_sh == w_sh));
        assert (!decoded || (cur_u_seq_x_wsel == (w_wr ? (20'd1 << w_dst) : 20'd0)));
        assert (!decoded || (cur_u_seq_x_racc == (w_op == OP_RACC)));
        assert (!decoded || (cur_u_seq_x_rq == (w_op == OP_RQ)));
        assert (!decoded || (cur_u_seq_x_mul == ((w_op == OP_MUL) || (w_op == OP_MAC) || (w_op == OP_MSU))));
        assert (!decoded || (cur_u_seq_x_mul_op == ((w_op == OP_MUL) ? 2'd0 : ((w_op == OP_MAC) ? 2'd1 : 2'd2))));
        assert (!decoded || (cur_u_seq_x_ldd == ((w_op == OP_LDD) || (w_op == OP_LDDA))));
        assert (!decoded || (cur_u_seq_x_ldda == (w_op == OP_LDDA)));
        assert (!decoded || (cur_u_seq_x_div == ((w_op == OP_DIV) || (w_op == OP_DIVA))));
        assert (!decoded || (cur_u_seq_x_diva == (w_op == OP_DIVA)));
        assert (!decoded || (cur_u_seq_x_wait_mul == ((w_op == OP_RACC) || (w_op == OP_LDDA) || (w_op == OP_DIVA) || (w_op == OP_DONE))));
        assert (!decoded || (cur_u_seq_x_wait_div == ((w_op == OP_LDD) || (w_op == OP_LDDA) || (w_op == OP_DIV) || (w_op == OP_DIVA) || (w_op == OP_RQ))));
        assert (!decoded || (cur_u_seq_x_pass == (w_op == OP_PASS)));
        assert (!decoded || (cur_u_seq_x_blt == (w_op == OP_BLT)));
        assert (!decoded || (cur_u_seq_x_bf == ((w_op == OP_BF) && w_flag)));
        assert (!decoded || (cur_u_seq_x_tgt == w_tgt));
        assert (!decoded || (cur_u_seq_x_outf == ((w_op == OP_RACC) && (w_dst == 5'd25))));
        assert (!decoded || (cur_u_seq_x_pbx == (w_alu && (w_dst == 5'd26))));
        assert (!decoded || (cur_u_seq_x_pby == (w_alu && (w_dst == 5'd27))));
        assert (!decoded || (cur_u_seq_x_set_pass == ((w_op == OP_SETF) && (w_sh[2:0] == 3'd2))));
        assert (!decoded || (cur_u_seq_x_set_ident == ((w_op == OP_SETF) && (w_sh[2:0] == 3'd3))));
        assert (!decoded || (cur_u_seq_x_set_linz == ((w_op == OP_SETF) && (w_sh[2:0] == 3'd4))));
        assert (!decoded || (cur_u_seq_x_done == (w_op == OP_DONE)));
        // the multiplier's last stage (as in the proof of eis_est_mul alone)
        assert (!r10_u_mul_v2 || (cur_u_mul_ld2 == (r10_u_mul_op2 == 2'd0)));
        assert (!r10_u_mul_v2 || (cur_u_mul_sub2 == (r10_u_mul_op2 == 2'd2)));
        assert (!r10_u_mul_v2 || (cur_u_mul_sh2 == (4'd1 << r10_u_mul_sh2)));
    end

    // A gated register of the current copy holds while its gate's enable is low, where the reference
    // copy's may load. Three relations of the registers, asserted equal in both copies, make those
    // loads unreachable (gates_est_invariant.vh).
    always @(*) begin
        assert (st_idle || (r10_est_busy && r10_started && !r10_u_seq_done));
        assert (!r10_u_seq_done || (r10_est_busy && r10_started && st_idle));
        assert (!r10_u_pass_vec_re || r10_u_pass_va);
    end
