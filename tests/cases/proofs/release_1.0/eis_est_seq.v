// Written by tests/proofs/release_copies.sh: rtl/eis_est_seq.v of commit 6e5b249 (release 1.0), unchanged below.
// Sequencer of the path estimator: runs the program of the ROM.
module eis_est_seq (
    input  wire               clk,
    input  wire               rst,
    input  wire               go,         // start the program at address 0
    output reg                done,       // pulse: the program ended (DONE)
    output wire               ident,      // identity motion was used
    // sums
    input  wire [8:0]         s_n,
    input  wire signed [11:0] s_x,
    input  wire signed [11:0] s_y,
    input  wire signed [15:0] s_xx,
    input  wire signed [15:0] s_xy,
    input  wire signed [15:0] s_yy,
    input  wire signed [13:0] s_u,
    input  wire signed [17:0] s_xu,
    input  wire signed [17:0] s_yu,
    input  wire signed [13:0] s_v,
    input  wire signed [17:0] s_xv,
    input  wire signed [17:0] s_yv,
    // record fields of the frame being estimated
    input  wire [3:0]         f_cols1,
    input  wire [3:0]         f_rows1,
    input  wire [7:0]         f_gpx,
    input  wire [7:0]         f_gpy,
    input  wire [7:0]         f_mininl,
    input  wire [15:0]        f_qt,
    input  wire [15:0]        f_rt,
    input  wire [15:0]        f_ql,
    input  wire [15:0]        f_rl,
    input  wire [15:0]        f_clamp,
    input  wire [12:0]        f_ws,
    input  wire [12:0]        f_hs,
    input  wire [5:0]         f_otx,
    input  wire [7:0]         f_oty,
    // register file
    output wire               rf_we,
    output wire [4:0]         rf_wa,
    output reg  [31:0]        rf_wd,
    output wire [4:0]         rf_ra,
    input  wire [31:0]        rf_rd,
    // multiplier
    output wire               mul_v,
    output wire [1:0]         mul_op,
    output wire [31:0]        mul_x,
    output wire [17:0]        mul_y,
    output wire [4:0]         mul_sh,
    input  wire               mul_busy,
    input  wire signed [43:0] acc,
    // divider
    output wire               div_ld,
    output wire [39:0]        div_den,
    output wire               div_start,
    output wire [43:0]        div_num,
    output wire [4:0]         div_sh,
    input  wire               div_busy,
    input  wire [31:0]        div_q,
    input  wire               div_ovf,
    // residual pass
    output wire               pass_ld_x,
    output wire               pass_ld_y,
    output wire               pass_start,
    input  wire               pass_busy,
    // output F (C is the accumulator when the program ends)
    output reg  [36:0]        out_f
);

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

    localparam [4:0] OUTF = 5'd25;
    localparam [4:0] PBX  = 5'd26;
    localparam [4:0] PBY  = 5'd27;

    localparam [1:0] S_IDLE  = 2'd0;
    localparam [1:0] S_READ  = 2'd1;
    localparam [1:0] S_READB = 2'd3;
    localparam [1:0] S_EXEC  = 2'd2;

    reg [1:0]  state;
    reg [7:0]  pc;
    reg [31:0] opa;
    reg [31:0] opb;
    reg        f_ovf;         // flag 0: a division overflowed
    reg        f_pass;        // flag 2: the residual pass was made
    reg        f_ident;       // flag 3: identity motion
    reg        f_linz;        // flag 4: the linear corrections were cleared
    reg        launched;      // PASS: the residual pass was started

    wire [34:0] rom_ins;

    eis_est_rom u_rom (
        .pc  (pc),
        .ins (rom_ins)
    );

    wire [5:0] rom_sa = rom_ins[24:19];
    wire [5:0] rom_sb = rom_ins[18:13];

    // one read port: source a in the read cycle; a register as source b in a second read cycle
    assign rf_ra = (state == S_READB) ? rom_sb[4:0] : rom_sa[4:0];

    // operand selection. Source a reads the register file, the sums n, sx, sy, sxx and sxy,
    // the record fields other than the grid counts, and the constants 0, 2 and 128; source b
    // reads the register file (in a second read cycle), every sum, the grid counts, the
    // minimum of inliers and the other constants. A code that a source does not read gives 0.
    function [31:0] pick_a;
        input [5:0]  code;
        input [31:0] rfd;
        begin
            case (code)
                6'd26:   pick_a = 32'd128;
                6'd32:   pick_a = {23'd0, s_n};
                6'd33:   pick_a = {{20{s_x[11]}}, s_x};
                6'd34:   pick_a = {{20{s_y[11]}}, s_y};
                6'd35:   pick_a = {{16{s_xx[15]}}, s_xx};
                6'd36:   pick_a = {{16{s_xy[15]}}, s_xy};
                6'd46:   pick_a = {24'd0, f_gpx};
                6'd47:   pick_a = {24'd0, f_gpy};
                6'd49:   pick_a = {16'd0, f_qt};
                6'd50:   pick_a = {16'd0, f_rt};
                6'd51:   pick_a = {16'd0, f_ql};
                6'd52:   pick_a = {16'd0, f_rl};
                6'd53:   pick_a = {16'd0, f_clamp};
                6'd54:   pick_a = {19'd0, f_ws};
                6'd55:   pick_a = {19'd0, f_hs};
                6'd56:   pick_a = {26'd0, f_otx};
                6'd57:   pick_a = {24'd0, f_oty};
                6'd61:   pick_a = 32'd2;
                default: pick_a = code[5] ? 32'd0 : rfd;
            endcase
        end
    endfunction

    function [31:0] pick_b;
        input [5:0]  code;
        begin
            case (code)
                6'd24:   pick_b = 32'd32;
                6'd25:   pick_b = 32'd4194304;
                6'd27:   pick_b = 32'd63;
                6'd28:   pick_b = 32'd33;
                6'd29:   pick_b = 32'd31;
                6'd30:   pick_b = 32'd17;
                6'd31:   pick_b = 32'd16;
                6'd32:   pick_b = {23'd0, s_n};
                6'd33:   pick_b = {{20{s_x[11]}}, s_x};
                6'd34:   pick_b = {{20{s_y[11]}}, s_y};
                6'd35:   pick_b = {{16{s_xx[15]}}, s_xx};
                6'd36:   pick_b = {{16{s_xy[15]}}, s_xy};
                6'd37:   pick_b = {{16{s_yy[15]}}, s_yy};
                6'd38:   pick_b = {{18{s_u[13]}}, s_u};
                6'd39:   pick_b = {{14{s_xu[17]}}, s_xu};
                6'd40:   pick_b = {{14{s_yu[17]}}, s_yu};
                6'd41:   pick_b = {{18{s_v[13]}}, s_v};
                6'd42:   pick_b = {{14{s_xv[17]}}, s_xv};
                6'd43:   pick_b = {{14{s_yv[17]}}, s_yv};
                6'd44:   pick_b = {28'd0, f_cols1};
                6'd45:   pick_b = {28'd0, f_rows1};
                6'd48:   pick_b = {24'd0, f_mininl};
                6'd58:   pick_b = 32'd15;
                6'd59:   pick_b = 32'd7;
                6'd60:   pick_b = 32'd4;
                6'd61:   pick_b = 32'd2;
                6'd62:   pick_b = 32'd1;
                default: pick_b = 32'd0;
            endcase
        end
    endfunction

    // execute-cycle decode
    // the program counter holds through the read and execute cycles, and so does the word
    wire [4:0] op  = rom_ins[34:30];
    wire [4:0] dst = rom_ins[29:25];
    wire [4:0] sh  = rom_ins[12:8];
    wire [7:0] tgt = rom_ins[7:0];
    wire       ex  = (state == S_EXEC);

    // one 33-bit adder serves add, subtract, compare (min, max, branch) and absolute value
    wire        sub_op = (op != OP_ADD);
    wire [32:0] ax     = (op == OP_ABS) ? 33'd0 : {opa[31], opa};
    wire [32:0] ay     = (op == OP_ABS) ? {opa[31], opa} : {opb[31], opb};
    wire        inv    = (op == OP_ABS) ? opa[31] : sub_op;
    wire [32:0] sum    = ax + (inv ? ~ay : ay) + {32'd0, inv};
    wire        lt     = sum[32];

    // the program shifts left by 4, 6, 8, 16 or 17 bits and right by 1, 4, 5 or 22 bits
    reg [31:0] shl;
    always @(*) begin
        case (sh)
            5'd4:    shl = {opa[27:0], 4'd0};
            5'd6:    shl = {opa[25:0], 6'd0};
            5'd8:    shl = {opa[23:0], 8'd0};
            5'd16:   shl = {opa[15:0], 16'd0};
            default: shl = {opa[14:0], 17'd0};
        endcase
    end

    reg [31:0] shr;
    always @(*) begin
        case (sh)
            5'd1:    shr = {{1{opa[31]}}, opa[31:1]};
            5'd4:    shr = {{4{opa[31]}}, opa[31:4]};
            5'd5:    shr = {{5{opa[31]}}, opa[31:5]};
            default: shr = {{22{opa[31]}}, opa[31:22]};
        endcase
    end

    reg [31:0] alu;
    always @(*) begin
        case (op)
            OP_SHL:  alu = shl;
            OP_SHR:  alu = shr;
            OP_MAX:  alu = lt ? opb : opa;
            OP_MIN:  alu = lt ? opa : opb;
            default: alu = sum[31:0];
        endcase
    end

    wire is_alu  = (op >= OP_ADD) && (op <= OP_ABS);
    wire is_mul  = (op == OP_MUL) || (op == OP_MAC) || (op == OP_MSU);

    // whether the execute cycle ends this cycle
    reg stall;
    always @(*) begin
        case (op)
            OP_RACC: stall = mul_busy;
            OP_LDD:  stall = div_busy;
            OP_LDDA: stall = div_busy | mul_busy;
            OP_DIV:  stall = div_busy;
            OP_DIVA: stall = div_busy | mul_busy;
            OP_RQ:   stall = div_busy;
            OP_PASS: stall = ~launched | pass_busy;
            OP_DONE: stall = mul_busy;
            default: stall = 1'b0;
        endcase
    end

    wire adv = ex & ~stall;

    // branch flags
    reg flag;
    always @(*) begin
        case (sh[2:0])
            3'd0:    flag = f_ovf;
            3'd2:    flag = f_pass;
            3'd3:    flag = f_ident;
            3'd4:    flag = f_linz;
            3'd7:    flag = 1'b1;
            default: flag = 1'b0;
        endcase
    end

    wire taken = ((op == OP_BLT) && lt) || ((op == OP_BF) && flag);

    // register file writes
    wire wr_op = is_alu || (op == OP_RACC) || (op == OP_RQ);
    assign rf_we = adv & wr_op & (dst < 5'd20);
    assign rf_wa = dst;
    always @(*) begin
        case (op)
            OP_RACC: rf_wd = acc[31:0];
            OP_RQ:   rf_wd = div_q;
            default: rf_wd = alu;
        endcase
    end

    // multiplier issue
    assign mul_v  = adv & is_mul;
    assign mul_op = (op == OP_MUL) ? 2'd0 : ((op == OP_MAC) ? 2'd1 : 2'd2);
    assign mul_x  = opa;
    assign mul_y  = opb[17:0];
    assign mul_sh = sh;

    // divider
    assign div_ld    = adv & ((op == OP_LDD) || (op == OP_LDDA));
    assign div_den   = (op == OP_LDDA) ? acc[39:0] : {{8{opa[31]}}, opa};
    assign div_start = adv & ((op == OP_DIV) || (op == OP_DIVA));
    assign div_num   = (op == OP_DIVA) ? acc : {{12{opa[31]}}, opa};
    assign div_sh    = sh;

    // residual pass
    assign pass_ld_x  = adv & is_alu & (dst == PBX);
    assign pass_ld_y  = adv & is_alu & (dst == PBY);
    assign pass_start = ex & (op == OP_PASS) & ~launched;

    always @(posedge clk) begin
        if (rst) begin
            state    <= S_IDLE;
            pc       <= 8'd0;
            opa      <= 32'd0;
            opb      <= 32'd0;
            f_ovf    <= 1'b0;
            f_pass   <= 1'b0;
            f_ident  <= 1'b0;
            f_linz   <= 1'b0;
            launched <= 1'b0;
            done     <= 1'b0;
            out_f    <= 37'd0;
        end else begin
            done <= 1'b0;
            case (state)
                S_IDLE: begin
                    if (go) begin
                        pc    <= 8'd0;
                        f_ovf   <= 1'b0;
                        f_pass  <= 1'b0;
                        f_ident <= 1'b0;
                        f_linz  <= 1'b0;
                        state <= S_READ;
                    end
                end
                S_READ: begin
                    opa   <= pick_a(rom_sa, rf_rd);
                    opb   <= pick_b(rom_sb);
                    state <= (rom_sb < 6'd20) ? S_READB : S_EXEC;
                end
                S_READB: begin
                    opb   <= rf_rd;
                    state <= S_EXEC;
                end
                default: begin
                    if (op == OP_PASS) begin
                        launched <= ~adv;
                    end
                    if (adv) begin
                        state <= S_READ;
                        pc    <= taken ? tgt : (pc + 8'd1);
                        if ((op == OP_RACC) && (dst == OUTF)) begin
                            out_f <= acc[36:0];
                        end
                        if ((op == OP_RQ) && div_ovf) begin
                            f_ovf <= 1'b1;
                        end
                        if ((op == OP_SETF) && (sh[2:0] == 3'd2)) begin
                            f_pass <= 1'b1;
                        end
                        if ((op == OP_SETF) && (sh[2:0] == 3'd3)) begin
                            f_ident <= 1'b1;
                        end
                        if ((op == OP_SETF) && (sh[2:0] == 3'd4)) begin
                            f_linz <= 1'b1;
                        end
                        if (op == OP_DONE) begin
                            state <= S_IDLE;
                            done  <= 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    assign ident = f_ident;

endmodule
