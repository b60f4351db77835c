// Sequencer ROM of the path estimator: the program of one estimate.
module eis_est_rom (
    input  wire [7:0]  pc,
    output reg  [34:0] ins
);

    // operations
    localparam [4:0] OP_NOP  = 5'd0;
    localparam [4:0] OP_ADD  = 5'd1;
    localparam [4:0] OP_SUB  = 5'd2;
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

    // sources
    localparam [5:0] R0 = 6'd0;
    localparam [5:0] R1 = 6'd1;
    localparam [5:0] R2 = 6'd2;
    localparam [5:0] R3 = 6'd3;
    localparam [5:0] R4 = 6'd4;
    localparam [5:0] R5 = 6'd5;
    localparam [5:0] R6 = 6'd6;
    localparam [5:0] R7 = 6'd7;
    localparam [5:0] R8 = 6'd8;
    localparam [5:0] R9 = 6'd9;
    localparam [5:0] R10 = 6'd10;
    localparam [5:0] R11 = 6'd11;
    localparam [5:0] R12 = 6'd12;
    localparam [5:0] R13 = 6'd13;
    localparam [5:0] R14 = 6'd14;
    localparam [5:0] R15 = 6'd15;
    localparam [5:0] R16 = 6'd16;
    localparam [5:0] R17 = 6'd17;
    localparam [5:0] R18 = 6'd18;
    localparam [5:0] R19 = 6'd19;
    localparam [5:0] K32      = 6'd24;
    localparam [5:0] K2P22    = 6'd25;
    localparam [5:0] K128     = 6'd26;
    localparam [5:0] K63      = 6'd27;
    localparam [5:0] K33      = 6'd28;
    localparam [5:0] K31      = 6'd29;
    localparam [5:0] K17      = 6'd30;
    localparam [5:0] K16      = 6'd31;
    localparam [5:0] S_N      = 6'd32;
    localparam [5:0] S_X      = 6'd33;
    localparam [5:0] S_Y      = 6'd34;
    localparam [5:0] S_XX     = 6'd35;
    localparam [5:0] S_XY     = 6'd36;
    localparam [5:0] S_YY     = 6'd37;
    localparam [5:0] S_U      = 6'd38;
    localparam [5:0] S_XU     = 6'd39;
    localparam [5:0] S_YU     = 6'd40;
    localparam [5:0] S_V      = 6'd41;
    localparam [5:0] S_XV     = 6'd42;
    localparam [5:0] S_YV     = 6'd43;
    localparam [5:0] F_COLS1  = 6'd44;
    localparam [5:0] F_ROWS1  = 6'd45;
    localparam [5:0] F_GPX    = 6'd46;
    localparam [5:0] F_GPY    = 6'd47;
    localparam [5:0] F_MININL = 6'd48;
    localparam [5:0] F_QT     = 6'd49;
    localparam [5:0] F_RT     = 6'd50;
    localparam [5:0] F_QL     = 6'd51;
    localparam [5:0] F_RL     = 6'd52;
    localparam [5:0] F_CLAMP  = 6'd53;
    localparam [5:0] F_WS     = 6'd54;
    localparam [5:0] F_HS     = 6'd55;
    localparam [5:0] F_OTX    = 6'd56;
    localparam [5:0] F_OTY    = 6'd57;
    localparam [5:0] K15      = 6'd58;
    localparam [5:0] K7       = 6'd59;
    localparam [5:0] K4       = 6'd60;
    localparam [5:0] K2       = 6'd61;
    localparam [5:0] K1       = 6'd62;
    localparam [5:0] K0       = 6'd63;
    localparam [5:0] S_NONE   = 6'd63;

    // destinations
    localparam [4:0] OUTF     = 5'd25;
    localparam [4:0] PBX      = 5'd26;
    localparam [4:0] PBY      = 5'd27;
    localparam [4:0] D_NONE   = 5'd31;

    // flags
    localparam [4:0] G_OVF    = 5'd0;
    localparam [4:0] G_PASSF  = 5'd2;
    localparam [4:0] G_IDENTF = 5'd3;
    localparam [4:0] G_LINZF  = 5'd4;
    localparam [4:0] G_ALWAYS = 5'd7;

    // branch targets
    localparam [7:0] L_SOLVE  = 8'd0;
    localparam [7:0] L_CONV   = 8'd66;
    localparam [7:0] L_IDENT  = 8'd78;
    localparam [7:0] L_KAL    = 8'd85;
    localparam [7:0] L_CLB    = 8'd141;
    localparam [7:0] L_LINZ   = 8'd203;
    localparam [7:0] L_CLT    = 8'd209;

    function [34:0] pack;
        input [4:0] op;
        input [5:0] dst;
        input [5:0] sa;
        input [5:0] sb;
        input [4:0] sh;
        input [7:0] tgt;
        begin
            pack = {op, dst[4:0], sa, sb, sh, tgt};
        end
    endfunction

    always @(*) begin
        case (pc)
            8'd0: ins = pack(OP_BLT, {1'b0, D_NONE}, S_N, F_MININL, 5'd0, L_IDENT);  // fewer used vectors than the minimum
            8'd1: ins = pack(OP_MUL, {1'b0, D_NONE}, S_XX, S_YY, 5'd0, 8'd0);
            8'd2: ins = pack(OP_MSU, {1'b0, D_NONE}, S_XY, S_XY, 5'd0, 8'd0);
            8'd3: ins = pack(OP_RACC, R8, S_NONE, S_NONE, 5'd0, 8'd0);  // c00 = sxx syy - sxy sxy
            8'd4: ins = pack(OP_MUL, {1'b0, D_NONE}, S_XY, S_Y, 5'd0, 8'd0);
            8'd5: ins = pack(OP_MSU, {1'b0, D_NONE}, S_X, S_YY, 5'd0, 8'd0);
            8'd6: ins = pack(OP_RACC, R9, S_NONE, S_NONE, 5'd0, 8'd0);  // c01 = sxy sy - sx syy
            8'd7: ins = pack(OP_MUL, {1'b0, D_NONE}, S_X, S_XY, 5'd0, 8'd0);
            8'd8: ins = pack(OP_MSU, {1'b0, D_NONE}, S_XX, S_Y, 5'd0, 8'd0);
            8'd9: ins = pack(OP_RACC, R10, S_NONE, S_NONE, 5'd0, 8'd0);  // c02 = sx sxy - sxx sy
            8'd10: ins = pack(OP_MUL, {1'b0, D_NONE}, S_N, S_YY, 5'd0, 8'd0);
            8'd11: ins = pack(OP_MSU, {1'b0, D_NONE}, S_Y, S_Y, 5'd0, 8'd0);
            8'd12: ins = pack(OP_RACC, R11, S_NONE, S_NONE, 5'd0, 8'd0);  // c11 = n syy - sy sy
            8'd13: ins = pack(OP_MUL, {1'b0, D_NONE}, S_X, S_Y, 5'd0, 8'd0);
            8'd14: ins = pack(OP_MSU, {1'b0, D_NONE}, S_N, S_XY, 5'd0, 8'd0);
            8'd15: ins = pack(OP_RACC, R12, S_NONE, S_NONE, 5'd0, 8'd0);  // c12 = sx sy - n sxy
            8'd16: ins = pack(OP_MUL, {1'b0, D_NONE}, S_N, S_XX, 5'd0, 8'd0);
            8'd17: ins = pack(OP_MSU, {1'b0, D_NONE}, S_X, S_X, 5'd0, 8'd0);
            8'd18: ins = pack(OP_RACC, R13, S_NONE, S_NONE, 5'd0, 8'd0);  // c22 = n sxx - sx sx
            8'd19: ins = pack(OP_MUL, {1'b0, D_NONE}, R8, S_N, 5'd0, 8'd0);
            8'd20: ins = pack(OP_MAC, {1'b0, D_NONE}, R9, S_X, 5'd0, 8'd0);
            8'd21: ins = pack(OP_MAC, {1'b0, D_NONE}, R10, S_Y, 5'd0, 8'd0);
            8'd22: ins = pack(OP_LDDA, {1'b0, D_NONE}, S_NONE, S_NONE, 5'd0, 8'd0);  // divisor = det (det = 0: every division overflows)
            8'd23: ins = pack(OP_MUL, {1'b0, D_NONE}, R8, S_U, 5'd0, 8'd0);
            8'd24: ins = pack(OP_MAC, {1'b0, D_NONE}, R9, S_XU, 5'd0, 8'd0);
            8'd25: ins = pack(OP_MAC, {1'b0, D_NONE}, R10, S_YU, 5'd0, 8'd0);
            8'd26: ins = pack(OP_DIVA, {1'b0, D_NONE}, S_NONE, S_NONE, 5'd20, 8'd0);
            8'd27: ins = pack(OP_MUL, {1'b0, D_NONE}, R9, S_U, 5'd0, 8'd0);
            8'd28: ins = pack(OP_MAC, {1'b0, D_NONE}, R11, S_XU, 5'd0, 8'd0);
            8'd29: ins = pack(OP_MAC, {1'b0, D_NONE}, R12, S_YU, 5'd0, 8'd0);
            8'd30: ins = pack(OP_RQ, R14, S_NONE, S_NONE, 5'd0, 8'd0);  // p0
            8'd31: ins = pack(OP_DIVA, {1'b0, D_NONE}, S_NONE, S_NONE, 5'd20, 8'd0);
            8'd32: ins = pack(OP_MUL, {1'b0, D_NONE}, R10, S_U, 5'd0, 8'd0);
            8'd33: ins = pack(OP_MAC, {1'b0, D_NONE}, R12, S_XU, 5'd0, 8'd0);
            8'd34: ins = pack(OP_MAC, {1'b0, D_NONE}, R13, S_YU, 5'd0, 8'd0);
            8'd35: ins = pack(OP_RQ, R15, S_NONE, S_NONE, 5'd0, 8'd0);  // p1
            8'd36: ins = pack(OP_DIVA, {1'b0, D_NONE}, S_NONE, S_NONE, 5'd20, 8'd0);
            8'd37: ins = pack(OP_MUL, {1'b0, D_NONE}, R8, S_V, 5'd0, 8'd0);
            8'd38: ins = pack(OP_MAC, {1'b0, D_NONE}, R9, S_XV, 5'd0, 8'd0);
            8'd39: ins = pack(OP_MAC, {1'b0, D_NONE}, R10, S_YV, 5'd0, 8'd0);
            8'd40: ins = pack(OP_RQ, R16, S_NONE, S_NONE, 5'd0, 8'd0);  // p2
            8'd41: ins = pack(OP_DIVA, {1'b0, D_NONE}, S_NONE, S_NONE, 5'd20, 8'd0);
            8'd42: ins = pack(OP_MUL, {1'b0, D_NONE}, R9, S_V, 5'd0, 8'd0);
            8'd43: ins = pack(OP_MAC, {1'b0, D_NONE}, R11, S_XV, 5'd0, 8'd0);
            8'd44: ins = pack(OP_MAC, {1'b0, D_NONE}, R12, S_YV, 5'd0, 8'd0);
            8'd45: ins = pack(OP_RQ, R17, S_NONE, S_NONE, 5'd0, 8'd0);  // q0
            8'd46: ins = pack(OP_DIVA, {1'b0, D_NONE}, S_NONE, S_NONE, 5'd20, 8'd0);
            8'd47: ins = pack(OP_MUL, {1'b0, D_NONE}, R10, S_V, 5'd0, 8'd0);
            8'd48: ins = pack(OP_MAC, {1'b0, D_NONE}, R12, S_XV, 5'd0, 8'd0);
            8'd49: ins = pack(OP_MAC, {1'b0, D_NONE}, R13, S_YV, 5'd0, 8'd0);
            8'd50: ins = pack(OP_RQ, R18, S_NONE, S_NONE, 5'd0, 8'd0);  // q1
            8'd51: ins = pack(OP_DIVA, {1'b0, D_NONE}, S_NONE, S_NONE, 5'd20, 8'd0);
            8'd52: ins = pack(OP_RQ, R19, S_NONE, S_NONE, 5'd0, 8'd0);  // q2
            8'd53: ins = pack(OP_BF, {1'b0, D_NONE}, S_NONE, S_NONE, G_OVF, L_IDENT);
            8'd54: ins = pack(OP_BF, {1'b0, D_NONE}, S_NONE, S_NONE, G_PASSF, L_CONV);
            8'd55: ins = pack(OP_MUL, {1'b0, D_NONE}, R15, F_COLS1, 5'd0, 8'd0);
            8'd56: ins = pack(OP_MAC, {1'b0, D_NONE}, R16, F_ROWS1, 5'd0, 8'd0);
            8'd57: ins = pack(OP_RACC, R8, S_NONE, S_NONE, 5'd0, 8'd0);
            8'd58: ins = pack(OP_SUB, {1'b0, PBX}, R14, R8, 5'd0, 8'd0);  // bx = p0 - (cols-1) p1 - (rows-1) p2
            8'd59: ins = pack(OP_MUL, {1'b0, D_NONE}, R18, F_COLS1, 5'd0, 8'd0);
            8'd60: ins = pack(OP_MAC, {1'b0, D_NONE}, R19, F_ROWS1, 5'd0, 8'd0);
            8'd61: ins = pack(OP_RACC, R9, S_NONE, S_NONE, 5'd0, 8'd0);
            8'd62: ins = pack(OP_SUB, {1'b0, PBY}, R17, R9, 5'd0, 8'd0);  // by = q0 - (cols-1) q1 - (rows-1) q2
            8'd63: ins = pack(OP_PASS, {1'b0, D_NONE}, S_NONE, S_NONE, 5'd0, 8'd0);
            8'd64: ins = pack(OP_SETF, {1'b0, D_NONE}, S_NONE, S_NONE, G_PASSF, 8'd0);
            8'd65: ins = pack(OP_BF, {1'b0, D_NONE}, S_NONE, S_NONE, G_ALWAYS, L_SOLVE);
            8'd66: ins = pack(OP_LDD, {1'b0, D_NONE}, F_GPX, S_NONE, 5'd0, 8'd0);
            8'd67: ins = pack(OP_DIV, {1'b0, D_NONE}, R15, S_NONE, 5'd3, 8'd0);
            8'd68: ins = pack(OP_RQ, R15, S_NONE, S_NONE, 5'd0, 8'd0);  // ma
            8'd69: ins = pack(OP_DIV, {1'b0, D_NONE}, R18, S_NONE, 5'd3, 8'd0);
            8'd70: ins = pack(OP_RQ, R18, S_NONE, S_NONE, 5'd0, 8'd0);  // md
            8'd71: ins = pack(OP_LDD, {1'b0, D_NONE}, F_GPY, S_NONE, 5'd0, 8'd0);
            8'd72: ins = pack(OP_DIV, {1'b0, D_NONE}, R16, S_NONE, 5'd3, 8'd0);
            8'd73: ins = pack(OP_RQ, R16, S_NONE, S_NONE, 5'd0, 8'd0);  // mb
            8'd74: ins = pack(OP_DIV, {1'b0, D_NONE}, R19, S_NONE, 5'd3, 8'd0);
            8'd75: ins = pack(OP_RQ, R19, S_NONE, S_NONE, 5'd0, 8'd0);  // me
            8'd76: ins = pack(OP_BF, {1'b0, D_NONE}, S_NONE, S_NONE, G_OVF, L_IDENT);
            8'd77: ins = pack(OP_BF, {1'b0, D_NONE}, S_NONE, S_NONE, G_ALWAYS, L_KAL);
            8'd78: ins = pack(OP_SETF, {1'b0, D_NONE}, S_NONE, S_NONE, G_IDENTF, 8'd0);
            8'd79: ins = pack(OP_ADD, R14, K0, K0, 5'd0, 8'd0);
            8'd80: ins = pack(OP_ADD, R15, K0, K0, 5'd0, 8'd0);
            8'd81: ins = pack(OP_ADD, R16, K0, K0, 5'd0, 8'd0);
            8'd82: ins = pack(OP_ADD, R17, K0, K0, 5'd0, 8'd0);
            8'd83: ins = pack(OP_ADD, R18, K0, K0, 5'd0, 8'd0);
            8'd84: ins = pack(OP_ADD, R19, K0, K0, 5'd0, 8'd0);
            8'd85: ins = pack(OP_SHL, R8, F_QT, S_NONE, 5'd8, 8'd0);
            8'd86: ins = pack(OP_ADD, R8, R6, R8, 5'd0, 8'd0);  // pm = p_t + q_t << 8
            8'd87: ins = pack(OP_SHL, R9, F_RT, S_NONE, 5'd8, 8'd0);
            8'd88: ins = pack(OP_ADD, R10, R8, R9, 5'd0, 8'd0);
            8'd89: ins = pack(OP_LDD, {1'b0, D_NONE}, R10, S_NONE, 5'd0, 8'd0);
            8'd90: ins = pack(OP_DIV, {1'b0, D_NONE}, R8, S_NONE, 5'd16, 8'd0);
            8'd91: ins = pack(OP_RQ, R11, S_NONE, S_NONE, 5'd0, 8'd0);  // k_t
            8'd92: ins = pack(OP_MUL, {1'b0, D_NONE}, R9, R11, 5'd16, 8'd0);
            8'd93: ins = pack(OP_RACC, R6, S_NONE, S_NONE, 5'd0, 8'd0);  // p_t
            8'd94: ins = pack(OP_SUB, R8, R14, R0, 5'd0, 8'd0);
            8'd95: ins = pack(OP_MUL, {1'b0, D_NONE}, R8, R11, 5'd16, 8'd0);
            8'd96: ins = pack(OP_MSU, {1'b0, D_NONE}, R8, K1, 5'd0, 8'd0);
            8'd97: ins = pack(OP_RACC, R0, S_NONE, S_NONE, 5'd0, 8'd0);  // e_c
            8'd98: ins = pack(OP_SUB, R8, R17, R1, 5'd0, 8'd0);
            8'd99: ins = pack(OP_MUL, {1'b0, D_NONE}, R8, R11, 5'd16, 8'd0);
            8'd100: ins = pack(OP_MSU, {1'b0, D_NONE}, R8, K1, 5'd0, 8'd0);
            8'd101: ins = pack(OP_RACC, R1, S_NONE, S_NONE, 5'd0, 8'd0);  // e_f
            8'd102: ins = pack(OP_SHL, R8, F_QL, S_NONE, 5'd8, 8'd0);
            8'd103: ins = pack(OP_ADD, R8, R7, R8, 5'd0, 8'd0);
            8'd104: ins = pack(OP_SHL, R9, F_RL, S_NONE, 5'd8, 8'd0);
            8'd105: ins = pack(OP_ADD, R10, R8, R9, 5'd0, 8'd0);
            8'd106: ins = pack(OP_LDD, {1'b0, D_NONE}, R10, S_NONE, 5'd0, 8'd0);
            8'd107: ins = pack(OP_DIV, {1'b0, D_NONE}, R8, S_NONE, 5'd16, 8'd0);
            8'd108: ins = pack(OP_RQ, R11, S_NONE, S_NONE, 5'd0, 8'd0);  // k_l
            8'd109: ins = pack(OP_MUL, {1'b0, D_NONE}, R9, R11, 5'd16, 8'd0);
            8'd110: ins = pack(OP_RACC, R7, S_NONE, S_NONE, 5'd0, 8'd0);  // p_l
            8'd111: ins = pack(OP_SUB, R8, R15, R2, 5'd0, 8'd0);
            8'd112: ins = pack(OP_MUL, {1'b0, D_NONE}, R8, R11, 5'd16, 8'd0);
            8'd113: ins = pack(OP_MSU, {1'b0, D_NONE}, R8, K1, 5'd0, 8'd0);
            8'd114: ins = pack(OP_RACC, R2, S_NONE, S_NONE, 5'd0, 8'd0);  // e_a
            8'd115: ins = pack(OP_SUB, R8, R16, R3, 5'd0, 8'd0);
            8'd116: ins = pack(OP_MUL, {1'b0, D_NONE}, R8, R11, 5'd16, 8'd0);
            8'd117: ins = pack(OP_MSU, {1'b0, D_NONE}, R8, K1, 5'd0, 8'd0);
            8'd118: ins = pack(OP_RACC, R3, S_NONE, S_NONE, 5'd0, 8'd0);  // e_b
            8'd119: ins = pack(OP_SUB, R8, R18, R4, 5'd0, 8'd0);
            8'd120: ins = pack(OP_MUL, {1'b0, D_NONE}, R8, R11, 5'd16, 8'd0);
            8'd121: ins = pack(OP_MSU, {1'b0, D_NONE}, R8, K1, 5'd0, 8'd0);
            8'd122: ins = pack(OP_RACC, R4, S_NONE, S_NONE, 5'd0, 8'd0);  // e_d
            8'd123: ins = pack(OP_SUB, R8, R19, R5, 5'd0, 8'd0);
            8'd124: ins = pack(OP_MUL, {1'b0, D_NONE}, R8, R11, 5'd16, 8'd0);
            8'd125: ins = pack(OP_MSU, {1'b0, D_NONE}, R8, K1, 5'd0, 8'd0);
            8'd126: ins = pack(OP_RACC, R5, S_NONE, S_NONE, 5'd0, 8'd0);  // e_e
            8'd127: ins = pack(OP_SHL, R8, F_CLAMP, S_NONE, 5'd6, 8'd0);
            8'd128: ins = pack(OP_SUB, R9, K0, R8, 5'd0, 8'd0);
            8'd129: ins = pack(OP_MAX, R2, R2, R9, 5'd0, 8'd0);
            8'd130: ins = pack(OP_MIN, R2, R2, R8, 5'd0, 8'd0);
            8'd131: ins = pack(OP_MAX, R3, R3, R9, 5'd0, 8'd0);
            8'd132: ins = pack(OP_MIN, R3, R3, R8, 5'd0, 8'd0);
            8'd133: ins = pack(OP_MAX, R4, R4, R9, 5'd0, 8'd0);
            8'd134: ins = pack(OP_MIN, R4, R4, R8, 5'd0, 8'd0);
            8'd135: ins = pack(OP_MAX, R5, R5, R9, 5'd0, 8'd0);
            8'd136: ins = pack(OP_MIN, R5, R5, R8, 5'd0, 8'd0);
            8'd137: ins = pack(OP_SHL, R14, F_OTX, S_NONE, 5'd6, 8'd0);
            8'd138: ins = pack(OP_SUB, R14, R14, K1, 5'd0, 8'd0);  // wo1
            8'd139: ins = pack(OP_SHL, R15, F_OTY, S_NONE, 5'd4, 8'd0);
            8'd140: ins = pack(OP_SUB, R15, R15, K1, 5'd0, 8'd0);  // ho1
            8'd141: ins = pack(OP_ADD, R8, R2, K2P22, 5'd0, 8'd0);  // A
            8'd142: ins = pack(OP_ADD, R11, R5, K2P22, 5'd0, 8'd0);  // E
            8'd143: ins = pack(OP_ABS, R12, R8, S_NONE, 5'd0, 8'd0);
            8'd144: ins = pack(OP_ABS, R13, R3, S_NONE, 5'd0, 8'd0);
            8'd145: ins = pack(OP_ABS, R18, R4, S_NONE, 5'd0, 8'd0);
            8'd146: ins = pack(OP_ABS, R19, R11, S_NONE, 5'd0, 8'd0);
            8'd147: ins = pack(OP_MUL, {1'b0, D_NONE}, R12, K63, 5'd0, 8'd0);
            8'd148: ins = pack(OP_MAC, {1'b0, D_NONE}, R13, K15, 5'd0, 8'd0);
            8'd149: ins = pack(OP_RACC, R16, S_NONE, S_NONE, 5'd0, 8'd0);
            8'd150: ins = pack(OP_SHR, R16, R16, S_NONE, 5'd22, 8'd0);
            8'd151: ins = pack(OP_ADD, R16, R16, K33, 5'd0, 8'd0);
            8'd152: ins = pack(OP_SHR, R16, R16, S_NONE, 5'd5, 8'd0);
            8'd153: ins = pack(OP_ADD, R16, R16, K1, 5'd0, 8'd0);  // bl
            8'd154: ins = pack(OP_MUL, {1'b0, D_NONE}, R18, K63, 5'd0, 8'd0);
            8'd155: ins = pack(OP_MAC, {1'b0, D_NONE}, R19, K15, 5'd0, 8'd0);
            8'd156: ins = pack(OP_RACC, R17, S_NONE, S_NONE, 5'd0, 8'd0);
            8'd157: ins = pack(OP_SHR, R17, R17, S_NONE, 5'd22, 8'd0);
            8'd158: ins = pack(OP_ADD, R17, R17, K4, 5'd0, 8'd0);
            8'd159: ins = pack(OP_SHR, R17, R17, S_NONE, 5'd1, 8'd0);  // hl2
            8'd160: ins = pack(OP_MUL, {1'b0, D_NONE}, R12, K31, 5'd0, 8'd0);
            8'd161: ins = pack(OP_MAC, {1'b0, D_NONE}, R13, K7, 5'd0, 8'd0);
            8'd162: ins = pack(OP_RACC, R9, S_NONE, S_NONE, 5'd0, 8'd0);
            8'd163: ins = pack(OP_SHR, R9, R9, S_NONE, 5'd22, 8'd0);
            8'd164: ins = pack(OP_ADD, R9, R9, K17, 5'd0, 8'd0);
            8'd165: ins = pack(OP_SHR, R9, R9, S_NONE, 5'd4, 8'd0);
            8'd166: ins = pack(OP_ADD, R9, R9, K1, 5'd0, 8'd0);  // bc
            8'd167: ins = pack(OP_MUL, {1'b0, D_NONE}, R18, K31, 5'd0, 8'd0);
            8'd168: ins = pack(OP_MAC, {1'b0, D_NONE}, R19, K7, 5'd0, 8'd0);
            8'd169: ins = pack(OP_RACC, R10, S_NONE, S_NONE, 5'd0, 8'd0);
            8'd170: ins = pack(OP_SHR, R10, R10, S_NONE, 5'd22, 8'd0);
            8'd171: ins = pack(OP_ADD, R10, R10, K4, 5'd0, 8'd0);
            8'd172: ins = pack(OP_SHR, R10, R10, S_NONE, 5'd1, 8'd0);  // hc2
            8'd173: ins = pack(OP_MUL, {1'b0, D_NONE}, R16, R17, 5'd0, 8'd0);
            8'd174: ins = pack(OP_MAC, {1'b0, D_NONE}, R9, R10, 5'd0, 8'd0);
            8'd175: ins = pack(OP_RACC, R16, S_NONE, S_NONE, 5'd0, 8'd0);  // half words
            8'd176: ins = pack(OP_MUL, {1'b0, D_NONE}, R12, R14, 5'd5, 8'd0);
            8'd177: ins = pack(OP_MAC, {1'b0, D_NONE}, R13, R15, 5'd5, 8'd0);
            8'd178: ins = pack(OP_MAC, {1'b0, D_NONE}, K2, K1, 5'd0, 8'd0);
            8'd179: ins = pack(OP_RACC, R9, S_NONE, S_NONE, 5'd0, 8'd0);  // exx
            8'd180: ins = pack(OP_MUL, {1'b0, D_NONE}, R18, R14, 5'd5, 8'd0);
            8'd181: ins = pack(OP_MAC, {1'b0, D_NONE}, R19, R15, 5'd5, 8'd0);
            8'd182: ins = pack(OP_MAC, {1'b0, D_NONE}, K2, K1, 5'd0, 8'd0);
            8'd183: ins = pack(OP_RACC, R10, S_NONE, S_NONE, 5'd0, 8'd0);  // eyy
            8'd184: ins = pack(OP_SUB, R12, F_WS, K2, 5'd0, 8'd0);
            8'd185: ins = pack(OP_SHL, R12, R12, S_NONE, 5'd17, 8'd0);
            8'd186: ins = pack(OP_SUB, R12, R9, R12, 5'd0, 8'd0);  // lo_x
            8'd187: ins = pack(OP_SUB, R13, F_WS, K1, 5'd0, 8'd0);
            8'd188: ins = pack(OP_SUB, R13, R13, K2, 5'd0, 8'd0);
            8'd189: ins = pack(OP_SHL, R13, R13, S_NONE, 5'd17, 8'd0);
            8'd190: ins = pack(OP_SUB, R13, R13, R9, 5'd0, 8'd0);  // hi_x
            8'd191: ins = pack(OP_SUB, R18, F_HS, K2, 5'd0, 8'd0);
            8'd192: ins = pack(OP_SHL, R18, R18, S_NONE, 5'd17, 8'd0);
            8'd193: ins = pack(OP_SUB, R18, R10, R18, 5'd0, 8'd0);  // lo_y
            8'd194: ins = pack(OP_SUB, R19, F_HS, K1, 5'd0, 8'd0);
            8'd195: ins = pack(OP_SUB, R19, R19, K2, 5'd0, 8'd0);
            8'd196: ins = pack(OP_SHL, R19, R19, S_NONE, 5'd17, 8'd0);
            8'd197: ins = pack(OP_SUB, R19, R19, R10, 5'd0, 8'd0);  // hi_y
            8'd198: ins = pack(OP_BF, {1'b0, D_NONE}, S_NONE, S_NONE, G_LINZF, L_CLT);
            8'd199: ins = pack(OP_BLT, {1'b0, D_NONE}, K128, R16, 5'd0, L_LINZ);
            8'd200: ins = pack(OP_BLT, {1'b0, D_NONE}, R13, R12, 5'd0, L_LINZ);
            8'd201: ins = pack(OP_BLT, {1'b0, D_NONE}, R19, R18, 5'd0, L_LINZ);
            8'd202: ins = pack(OP_BF, {1'b0, D_NONE}, S_NONE, S_NONE, G_ALWAYS, L_CLT);
            8'd203: ins = pack(OP_SETF, {1'b0, D_NONE}, S_NONE, S_NONE, G_LINZF, 8'd0);
            8'd204: ins = pack(OP_ADD, R2, K0, K0, 5'd0, 8'd0);
            8'd205: ins = pack(OP_ADD, R3, K0, K0, 5'd0, 8'd0);
            8'd206: ins = pack(OP_ADD, R4, K0, K0, 5'd0, 8'd0);
            8'd207: ins = pack(OP_ADD, R5, K0, K0, 5'd0, 8'd0);
            8'd208: ins = pack(OP_BF, {1'b0, D_NONE}, S_NONE, S_NONE, G_ALWAYS, L_CLB);
            8'd209: ins = pack(OP_MAX, R0, R0, R12, 5'd0, 8'd0);
            8'd210: ins = pack(OP_MIN, R0, R0, R13, 5'd0, 8'd0);
            8'd211: ins = pack(OP_MAX, R1, R1, R18, 5'd0, 8'd0);
            8'd212: ins = pack(OP_MIN, R1, R1, R19, 5'd0, 8'd0);
            8'd213: ins = pack(OP_SUB, R16, F_HS, K1, 5'd0, 8'd0);
            8'd214: ins = pack(OP_SHL, R16, R16, S_NONE, 5'd16, 8'd0);
            8'd215: ins = pack(OP_MUL, {1'b0, D_NONE}, R16, K32, 5'd0, 8'd0);
            8'd216: ins = pack(OP_MAC, {1'b0, D_NONE}, R1, K16, 5'd0, 8'd0);
            8'd217: ins = pack(OP_MSU, {1'b0, D_NONE}, R4, R14, 5'd1, 8'd0);
            8'd218: ins = pack(OP_MSU, {1'b0, D_NONE}, R11, R15, 5'd1, 8'd0);
            8'd219: ins = pack(OP_RACC, {1'b0, OUTF}, S_NONE, S_NONE, 5'd0, 8'd0);  // f
            8'd220: ins = pack(OP_SUB, R16, F_WS, K1, 5'd0, 8'd0);
            8'd221: ins = pack(OP_SHL, R16, R16, S_NONE, 5'd16, 8'd0);
            8'd222: ins = pack(OP_MUL, {1'b0, D_NONE}, R16, K32, 5'd0, 8'd0);
            8'd223: ins = pack(OP_MAC, {1'b0, D_NONE}, R0, K16, 5'd0, 8'd0);
            8'd224: ins = pack(OP_MSU, {1'b0, D_NONE}, R8, R14, 5'd1, 8'd0);
            8'd225: ins = pack(OP_MSU, {1'b0, D_NONE}, R3, R15, 5'd1, 8'd0);
            8'd226: ins = pack(OP_DONE, {1'b0, D_NONE}, S_NONE, S_NONE, 5'd0, 8'd0);  // c stays in the accumulator

            default: ins = pack(OP_NOP, {1'b0, D_NONE}, S_NONE, S_NONE, 5'd0, 8'd0);
        endcase
    end

endmodule
