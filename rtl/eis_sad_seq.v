// Read sequencer of the SAD array.
module eis_sad_seq #(
    parameter SAD_COLS = 8
) (
    input  wire        clk,
    input  wire        rst,
    // block start
    input  wire        start,
    input  wire        start_set,
    input  wire [3:0]  start_col,
    input  wire        start_rowend,
    output wire        can_start,
    // access stage
    output reg         a_v,
    output reg         a_set,
    output reg  [7:0]  a_addr0,
    output reg  [7:0]  a_addr1,
    output reg  [7:0]  a_addr2,
    output reg  [7:0]  a_addr3,
    output reg  [4:0]  a_rot,
    output reg  [7:0]  a_bq_addr,
    output reg         a_first,
    output reg         a_last,
    output reg         a_blkend,
    output reg         a_rowend
);

    // dx0 of the last group: the largest multiple of SAD_COLS not above 64
    localparam integer LAST_DX0 = (64 / SAD_COLS) * SAD_COLS;
    localparam integer STEP_DX0 = SAD_COLS;

    reg        act;
    reg [3:0]  j;
    reg [6:0]  dx0;
    reg [6:0]  dy;
    reg [9:0]  rd_base;
    reg [9:0]  dy_base;
    reg        set;
    reg [3:0]  col;
    reg        rowend;

    wire       last_j;
    wire       last_g;
    wire       last_dy;
    wire       step_last;
    wire [6:0] dx0_next;
    wire [3:0] w0_next;
    wire [9:0] base_next_group;
    wire [9:0] base_next_row;
    wire [9:0] dy_base_next;
    wire       inc1;
    wire       inc2;

    assign last_j = (j == 4'd15);
    assign last_g = (dx0 == LAST_DX0[6:0]);
    assign last_dy = (dy == 7'd64);
    assign step_last = act & last_j & last_g & last_dy;
    assign can_start = ~act | ((j == 4'd14) & last_g & last_dy);

    assign dx0_next = dx0 + STEP_DX0[6:0];
    assign w0_next = dx0_next[6:3];
    assign base_next_group = dy_base + {6'd0, w0_next};
    assign base_next_row = rd_base + 10'd10;
    assign dy_base_next = dy_base + 10'd10;

    // bank b's address is one word higher when b < base mod 4
    assign inc1 = (rd_base[1:0] > 2'd1);
    assign inc2 = (rd_base[1:0] > 2'd2);

    // step counters
    always @(posedge clk) begin
        if (rst) begin
            act <= 1'b0;
            j <= 4'd0;
            dx0 <= 7'd0;
            dy <= 7'd0;
            rd_base <= 10'd0;
            dy_base <= 10'd0;
            set <= 1'b0;
            col <= 4'd0;
            rowend <= 1'b0;
        end else if (start) begin
            act <= 1'b1;
            j <= 4'd0;
            dx0 <= 7'd0;
            dy <= 7'd0;
            rd_base <= 10'd0;
            dy_base <= 10'd0;
            set <= start_set;
            col <= start_col;
            rowend <= start_rowend;
        end else if (act) begin
            if (!last_j) begin
                j <= j + 4'd1;
                rd_base <= base_next_row;
            end else if (!last_g) begin
                j <= 4'd0;
                dx0 <= dx0_next;
                rd_base <= base_next_group;
            end else if (!last_dy) begin
                j <= 4'd0;
                dx0 <= 7'd0;
                dy <= dy + 7'd1;
                dy_base <= dy_base_next;
                rd_base <= dy_base_next;
            end else begin
                act <= 1'b0;
            end
        end
    end

    // access stage: valid and tags
    always @(posedge clk) begin
        if (rst) begin
            a_v <= 1'b0;
            a_blkend <= 1'b0;
            a_rowend <= 1'b0;
        end else begin
            a_v <= act;
            a_blkend <= step_last;
            a_rowend <= step_last & rowend;
        end
    end

    // assertion
    always @(posedge clk) assert (!(!rst && start && act && !step_last)) else $error("eis_sad_seq: block start before the last step");

    // access stage: addresses, rotation and row tags (used only with a_v)
    always @(posedge clk) begin
        a_set <= set;
        a_addr0 <= rd_base[9:2] + {7'd0, (rd_base[1:0] != 2'd0)};
        a_addr1 <= rd_base[9:2] + {7'd0, inc1};
        a_addr2 <= rd_base[9:2] + {7'd0, inc2};
        a_addr3 <= rd_base[9:2];
        a_rot <= {rd_base[1:0], dx0[2:0]};
        a_bq_addr <= {col, j};
        a_first <= (j == 4'd0);
        a_last <= last_j;
    end

endmodule
