// Sequencer of the path estimator: runs the program of the ROM.
module eis_est_seq (
    input  wire               clk,
    input  wire               rst,
    input  wire               run,        // estimate running, opens the clock gate
    input  wire               scan_en = 1'b0, // scan shift: the clock gate's test enable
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
    // record fields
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
    output wire [19:0]        rf_wsel,    // one-hot: the word that rf_we writes
    output reg  [31:0]        rf_wd,
    output reg  [4:0]         rf_ra,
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
    // output F (C is the accumulator at the end)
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
    reg [7:0]  pc;            // 0 while idle
    reg [5:0]  src_a;         // sources of the instruction at pc, from the start of its read cycle
    reg [5:0]  src_b;
    reg [31:0] opa;
    reg [31:0] opb;
    reg        f_ovf;         // flag 0: a division overflowed
    reg        f_pass;        // flag 2: the residual pass was made
    reg        f_ident;       // flag 3: identity motion
    reg        f_linz;        // flag 4: the linear corrections were cleared
    reg        launched;      // PASS: the residual pass was started

    // word at pc and its two successors
    // The sources of pc + 1 and of the branch target load src_a and src_b when the word ends.
    wire [34:0] rom_ins;
    wire [34:0] seq_ins;
    wire [34:0] tgt_ins;
    reg  [7:0]  x_tgt;        // branch target of the instruction at pc (a registered decode)
    wire [7:0]  pc_seq = pc + 8'd1;

    eis_est_rom u_rom (
        .pc  (pc),
        .ins (rom_ins)
    );

    eis_est_rom u_rom_seq (
        .pc  (pc_seq),
        .ins (seq_ins)
    );

    eis_est_rom u_rom_tgt (
        .pc  (x_tgt),
        .ins (tgt_ins)
    );

    wire [5:0] rom_sa = rom_ins[24:19];
    wire [5:0] rom_sb = rom_ins[18:13];
    wire [5:0] seq_sa = seq_ins[24:19];
    wire [5:0] seq_sb = seq_ins[18:13];
    wire [5:0] tgt_sa = tgt_ins[24:19];
    wire [5:0] tgt_sb = tgt_ins[18:13];

    // single read port
    // A register as source b takes a second read cycle.

    // OPERAND SELECTION
    // A code that a source does not read gives 0.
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

    // execute controls, registered
    // They are decoded in the read cycle, so every instruction has at least one read cycle.
    wire [4:0] rom_op  = rom_ins[34:30];
    wire [4:0] rom_dst = rom_ins[29:25];
    wire [4:0] rom_sh  = rom_ins[12:8];
    wire       rom_alu = (rom_op >= OP_ADD) && (rom_op <= OP_ABS);
    wire       rom_wr  = rom_alu || (rom_op == OP_RACC) || (rom_op == OP_RQ);

    // branch flags
    // They change only in execute cycles, so the read cycle sees the last execute's flags.
    reg rom_flag;
    always @(*) begin
        case (rom_sh[2:0])
            3'd0:    rom_flag = f_ovf;
            3'd2:    rom_flag = f_pass;
            3'd3:    rom_flag = f_ident;
            3'd4:    rom_flag = f_linz;
            3'd7:    rom_flag = 1'b1;
            default: rom_flag = 1'b0;
        endcase
    end

    localparam [2:0] R_SUM = 3'd0;
    localparam [2:0] R_SHL = 3'd1;
    localparam [2:0] R_SHR = 3'd2;
    localparam [2:0] R_MAX = 3'd3;
    localparam [2:0] R_MIN = 3'd4;

    reg [2:0]  rom_res;
    always @(*) begin
        case (rom_op)
            OP_SHL:  rom_res = R_SHL;
            OP_SHR:  rom_res = R_SHR;
            OP_MAX:  rom_res = R_MAX;
            OP_MIN:  rom_res = R_MIN;
            default: rom_res = R_SUM;
        endcase
    end

    reg        x_add;         // the adder adds (else it subtracts: subtract, compare, branch)
    reg        x_abs;         // absolute value of source a
    reg [2:0]  x_res;         // the arithmetic unit's result
    reg [4:0]  x_sh;          // shift, flag or product shift field
    reg [19:0] x_wsel;        // one-hot: the register file word that the instruction writes
    reg        x_racc;        // the written word is the accumulator
    reg        x_rq;          // the written word is the quotient
    reg        x_mul;         // issues a product
    reg [1:0]  x_mul_op;
    reg        x_ldd;         // loads the divisor
    reg        x_ldda;        // from the accumulator
    reg        x_div;         // starts a division
    reg        x_diva;        // of the accumulator
    reg        x_wait_mul;    // waits for the multiplier
    reg        x_wait_div;    // waits for the divider
    reg        x_pass;        // starts the residual pass and waits for its end
    reg        x_blt;         // branches if source a is less than source b
    reg        x_bf;          // branches (its flag is set)
    reg        x_outf;        // writes output F
    reg        x_pbx;         // writes the pass start value of x
    reg        x_pby;         // writes the pass start value of y
    reg        x_set_pass;
    reg        x_set_ident;
    reg        x_set_linz;
    reg        x_done;

    wire       ex = (state == S_EXEC);

    // shared 33-bit adder
    wire [32:0] ax  = x_abs ? 33'd0 : {opa[31], opa};
    wire [32:0] ay  = x_abs ? {opa[31], opa} : {opb[31], opb};
    wire        inv = x_abs ? opa[31] : ~x_add;
    wire [32:0] sum = ax + (inv ? ~ay : ay) + {32'd0, inv};
    wire        lt  = sum[32];

    // The program shifts left by 4, 6, 8, 16 or 17 and right by 1, 4, 5 or 22 bits only.
    reg [31:0] shl;
    always @(*) begin
        case (x_sh)
            5'd4:    shl = {opa[27:0], 4'd0};
            5'd6:    shl = {opa[25:0], 6'd0};
            5'd8:    shl = {opa[23:0], 8'd0};
            5'd16:   shl = {opa[15:0], 16'd0};
            default: shl = {opa[14:0], 17'd0};
        endcase
    end

    reg [31:0] shr;
    always @(*) begin
        case (x_sh)
            5'd1:    shr = {{1{opa[31]}}, opa[31:1]};
            5'd4:    shr = {{4{opa[31]}}, opa[31:4]};
            5'd5:    shr = {{5{opa[31]}}, opa[31:5]};
            default: shr = {{22{opa[31]}}, opa[31:22]};
        endcase
    end

    reg [31:0] alu;
    always @(*) begin
        case (x_res)
            R_SHL:   alu = shl;
            R_SHR:   alu = shr;
            R_MAX:   alu = lt ? opb : opa;
            R_MIN:   alu = lt ? opa : opb;
            default: alu = sum[31:0];
        endcase
    end

    // end of the execute cycle
    wire stall = (x_wait_mul & mul_busy) | (x_wait_div & div_busy) | (x_pass & (~launched | pass_busy));
    wire adv   = ex & ~stall;
    wire taken = (x_blt & lt) | x_bf;

    // register file writes
    assign rf_we   = adv;
    assign rf_wsel = x_wsel;
    always @(*) begin
        if (x_racc) begin
            rf_wd = acc[31:0];
        end else if (x_rq) begin
            rf_wd = div_q;
        end else begin
            rf_wd = alu;
        end
    end

    // multiplier issue
    assign mul_v  = adv & x_mul;
    assign mul_op = x_mul_op;
    assign mul_x  = opa;
    assign mul_y  = opb[17:0];
    assign mul_sh = x_sh;

    // divider
    assign div_ld    = adv & x_ldd;
    assign div_den   = x_ldda ? acc[39:0] : {{8{opa[31]}}, opa};
    assign div_start = adv & x_div;
    assign div_num   = x_diva ? acc : {{12{opa[31]}}, opa};
    assign div_sh    = x_sh;

    // residual pass
    assign pass_ld_x  = adv & x_pbx;
    assign pass_ld_y  = adv & x_pby;
    assign pass_start = ex & x_pass & ~launched;

    // clock gate of the sequencer
    wire cg_seq_en = rst | run;
    wire gclk_seq;

    eis_clk_gate u_cg_seq (
        .clk     (clk),
        .en      (cg_seq_en),
        .test_en (scan_en),
        .gclk    (gclk_seq)
    );

    always @(posedge gclk_seq) begin
        if (rst) begin
            state    <= S_IDLE;
            pc       <= 8'd0;
            src_a    <= 6'd0;
            src_b    <= 6'd0;
            rf_ra    <= 5'd0;
            opa      <= 32'd0;
            opb      <= 32'd0;
            f_ovf    <= 1'b0;
            f_pass   <= 1'b0;
            f_ident  <= 1'b0;
            f_linz   <= 1'b0;
            launched <= 1'b0;
            done     <= 1'b0;
            out_f    <= 37'd0;
            x_add       <= 1'b0;
            x_abs       <= 1'b0;
            x_res       <= R_SUM;
            x_sh        <= 5'd0;
            x_wsel      <= 20'd0;
            x_racc      <= 1'b0;
            x_rq        <= 1'b0;
            x_mul       <= 1'b0;
            x_mul_op    <= 2'd0;
            x_ldd       <= 1'b0;
            x_ldda      <= 1'b0;
            x_div       <= 1'b0;
            x_diva      <= 1'b0;
            x_wait_mul  <= 1'b0;
            x_wait_div  <= 1'b0;
            x_pass      <= 1'b0;
            x_blt       <= 1'b0;
            x_bf        <= 1'b0;
            x_tgt       <= 8'd0;
            x_outf      <= 1'b0;
            x_pbx       <= 1'b0;
            x_pby       <= 1'b0;
            x_set_pass  <= 1'b0;
            x_set_ident <= 1'b0;
            x_set_linz  <= 1'b0;
            x_done      <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                S_IDLE: begin
                    if (go) begin
                        src_a   <= rom_sa;
                        src_b   <= rom_sb;
                        rf_ra   <= rom_sa[4:0];
                        f_ovf   <= 1'b0;
                        f_pass  <= 1'b0;
                        f_ident <= 1'b0;
                        f_linz  <= 1'b0;
                        state <= S_READ;
                    end
                end
                S_READ: begin
                    opa   <= pick_a(src_a, rf_rd);
                    opb   <= pick_b(src_b);
                    rf_ra <= src_b[4:0];
                    state <= (src_b < 6'd20) ? S_READB : S_EXEC;
                    x_add       <= (rom_op == OP_ADD);
                    x_abs       <= (rom_op == OP_ABS);
                    x_res       <= rom_res;
                    x_sh        <= rom_sh;
                    x_wsel      <= rom_wr ? (20'd1 << rom_dst) : 20'd0;
                    x_racc      <= (rom_op == OP_RACC);
                    x_rq        <= (rom_op == OP_RQ);
                    x_mul       <= (rom_op == OP_MUL) || (rom_op == OP_MAC) || (rom_op == OP_MSU);
                    x_mul_op    <= (rom_op == OP_MUL) ? 2'd0 : ((rom_op == OP_MAC) ? 2'd1 : 2'd2);
                    x_ldd       <= (rom_op == OP_LDD) || (rom_op == OP_LDDA);
                    x_ldda      <= (rom_op == OP_LDDA);
                    x_div       <= (rom_op == OP_DIV) || (rom_op == OP_DIVA);
                    x_diva      <= (rom_op == OP_DIVA);
                    x_wait_mul  <= (rom_op == OP_RACC) || (rom_op == OP_LDDA) || (rom_op == OP_DIVA) || (rom_op == OP_DONE);
                    x_wait_div  <= (rom_op == OP_LDD) || (rom_op == OP_LDDA) || (rom_op == OP_DIV) || (rom_op == OP_DIVA) || (rom_op == OP_RQ);
                    x_pass      <= (rom_op == OP_PASS);
                    x_blt       <= (rom_op == OP_BLT);
                    x_bf        <= (rom_op == OP_BF) && rom_flag;
                    x_tgt       <= rom_ins[7:0];
                    x_outf      <= (rom_op == OP_RACC) && (rom_dst == OUTF);
                    x_pbx       <= rom_alu && (rom_dst == PBX);
                    x_pby       <= rom_alu && (rom_dst == PBY);
                    x_set_pass  <= (rom_op == OP_SETF) && (rom_sh[2:0] == 3'd2);
                    x_set_ident <= (rom_op == OP_SETF) && (rom_sh[2:0] == 3'd3);
                    x_set_linz  <= (rom_op == OP_SETF) && (rom_sh[2:0] == 3'd4);
                    x_done      <= (rom_op == OP_DONE);
                end
                S_READB: begin
                    opb   <= rf_rd;
                    state <= S_EXEC;
                end
                default: begin
                    if (x_pass) begin
                        launched <= ~adv;
                    end
                    if (adv) begin
                        state <= S_READ;
                        pc    <= taken ? x_tgt : pc_seq;
                        src_a <= taken ? tgt_sa : seq_sa;
                        src_b <= taken ? tgt_sb : seq_sb;
                        rf_ra <= taken ? tgt_sa[4:0] : seq_sa[4:0];
                        if (x_outf) begin
                            out_f <= acc[36:0];
                        end
                        if (x_rq && div_ovf) begin
                            f_ovf <= 1'b1;
                        end
                        if (x_set_pass) begin
                            f_pass <= 1'b1;
                        end
                        if (x_set_ident) begin
                            f_ident <= 1'b1;
                        end
                        if (x_set_linz) begin
                            f_linz <= 1'b1;
                        end
                        if (x_done) begin
                            state <= S_IDLE;
                            pc    <= 8'd0;
                            done  <= 1'b1;
                        end
                    end
                end
            endcase
        end
    end

    assign ident = f_ident;

endmodule
