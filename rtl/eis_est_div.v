// Iterative divider of the path estimator: one quotient bit a cycle.
module eis_est_div (
    input  wire               clk,
    input  wire               rst,
    input  wire               run,        // estimate running, opens the clock gate
    input  wire               scan_en = 1'b0, // scan shift: the clock gate's test enable
    input  wire               ld_den,     // load the divisor
    input  wire [39:0]        den_in,
    input  wire               start,      // start one division
    input  wire signed [43:0] num_in,
    input  wire [4:0]         sh_in,      // 3, 16 or 20 (any other value acts as 20)
    output wire               busy,
    output wire signed [31:0] q,
    output reg                ovf
);

    localparam [1:0] S_IDLE  = 2'd0;
    localparam [1:0] S_CHECK = 2'd1;
    localparam [1:0] S_ITER  = 2'd2;

    reg [1:0]  state;
    reg [39:0] den;
    reg        neg;
    reg [39:0] rem;       // partial remainder (below den in the steps)
    reg [25:0] lq;        // dividend bits still to shift in, then quotient bits
    reg [4:0]  cnt;

    // |num| * 2^sh = {rem, lq}: rem = floor(|num| * 2^sh / 2^26), below 2^38 (|num| < 2^43)
    wire [42:0] mag = num_in[43] ? (43'd0 - num_in[42:0]) : num_in[42:0];
    reg  [63:0] dividend;
    always @(*) begin
        case (sh_in)
            5'd3:    dividend = {18'd0, mag, 3'd0};
            5'd16:   dividend = {5'd0, mag, 16'd0};
            default: dividend = {1'b0, mag, 20'd0};
        endcase
    end

    wire [40:0] rsh  = {rem[39:0], lq[25]};
    wire [41:0] diff = {1'b0, rsh} - {2'b00, den};
    wire        ge   = ~diff[41];
    wire        fits = (rem < den);

    // clock gate of the divider
    wire cg_div_en = rst | run | (state != S_IDLE);
    wire gclk_div;

    eis_clk_gate u_cg_div (
        .clk     (clk),
        .en      (cg_div_en),
        .test_en (scan_en),
        .gclk    (gclk_div)
    );

    always @(posedge gclk_div) begin
        if (rst) begin
            den <= 40'd0;
        end else if (ld_den) begin
            den <= den_in;
        end
    end

    always @(posedge gclk_div) begin
        if (rst) begin
            state <= S_IDLE;
            neg   <= 1'b0;
            rem   <= 40'd0;
            lq    <= 26'd0;
            cnt   <= 5'd0;
            ovf   <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (start) begin
                        neg   <= num_in[43];
                        rem   <= {2'b00, dividend[63:26]};
                        lq    <= dividend[25:0];
                        ovf   <= 1'b0;
                        state <= S_CHECK;
                    end
                end
                S_CHECK: begin
                    cnt <= 5'd25;
                    if (fits) begin
                        state <= S_ITER;
                    end else begin
                        ovf   <= 1'b1;
                        lq    <= 26'd0;
                        state <= S_IDLE;
                    end
                end
                default: begin
                    if (ge) begin
                        rem <= diff[39:0];
                    end else begin
                        rem <= rsh[39:0];
                    end
                    lq  <= {lq[24:0], ge};
                    cnt <= cnt - 5'd1;
                    if (cnt == 5'd0) begin
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

    assign busy = (state != S_IDLE);
    assign q    = neg ? (32'sd0 - {6'd0, lq}) : {6'd0, lq};

endmodule
