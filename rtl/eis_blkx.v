// Block extractor: unpacks the ISP stream into the 16-pixel block rows of the block queue.
module eis_blkx (
    input  wire         clk,
    input  wire         rst,
    // scan shift, low when unconnected
    input  wire         scan_en = 1'b0,
    // ISP quarter-scale luma stream
    input  wire [63:0]  s_isp_tdata,
    input  wire         s_isp_tvalid,
    output wire         s_isp_tready,
    input  wire         s_isp_tlast,
    input  wire         s_isp_tuser,
    // frame start hand-shake with u_frame
    output wire         blkx_sof,
    input  wire         frm_take,
    // cut frames
    output wire         blkx_cut,
    input  wire         frm_cut_busy,
    // grid settings, latched at an accepted frame start
    input  wire [12:0]  cfg_grid_x0,
    input  wire [12:0]  cfg_grid_y0,
    input  wire [7:0]   cfg_grid_px,
    input  wire [7:0]   cfg_grid_py,
    input  wire [4:0]   cfg_grid_cols,
    input  wire [3:0]   cfg_grid_rows,
    // block queue
    output wire         blkx_bq_we,
    output wire [7:0]   blkx_bq_addr,
    output wire [127:0] blkx_bq_wd,
    output wire         blkx_row_ready,
    output wire [3:0]   blkx_row_idx,
    input  wire         sad_row_done
);

    localparam [1:0] L_GAP  = 2'd0;   // lines before the next grid row
    localparam [1:0] L_ROW  = 2'd1;   // one of the 16 lines of a grid row
    localparam [1:0] L_DONE = 2'd2;   // every grid row of the frame is captured

    // ------------------------------------------------------------------
    // Stage 1: port register.
    // ------------------------------------------------------------------
    reg        tready_q;
    reg        v1;
    reg        u1;
    reg        l1;
    reg [63:0] d1;

    assign s_isp_tready = tready_q & ~rst;
    wire hs = s_isp_tvalid & s_isp_tready;

    always @(posedge clk) begin
        if (rst) begin
            v1 <= 1'b0;
        end else begin
            v1 <= hs;
        end
    end

    // Pipeline clock gate u_cg_pipe
    // Open when a beat arrives (hs) or stage 1 holds one (v1). The valid bits v1 and we2 and the
    // control registers stay on clk. While the gate is closed, d1, u1 and l1 hold the last beat and
    // addr2, wd2 the last write, which nothing reads then.
    wire cg_pipe_en;
    wire gclk_pipe;

    assign cg_pipe_en = hs | v1;

    eis_clk_gate u_cg_pipe (
        .clk     (clk),
        .en      (cg_pipe_en),
        .test_en (scan_en),
        .gclk    (gclk_pipe)
    );

    always @(posedge gclk_pipe) begin
        u1 <= s_isp_tuser;
        l1 <= s_isp_tlast;
        d1 <= s_isp_tdata;
    end

    wire sof = v1 & u1;
    assign blkx_sof = sof;

    // FRAME, LINE AND BEAT STATE
    reg        cap;        // the current frame is captured
    reg [1:0]  ls;
    reg [12:0] gap;        // lines still to drop after this one before the grid row
    reg [3:0]  br;         // line within the grid row
    reg [3:0]  rg;         // grid row
    reg [9:0]  xb;         // beat within the line
    reg [9:0]  nxb;        // first beat of the next block in this line
    reg [4:0]  c;          // next block column
    reg        half;       // the first beat of a block row is held in lo
    reg [63:0] lo;
    reg [9:0]  x0b_q;
    reg [4:0]  pxb_q;
    reg [7:0]  py_q;
    reg [4:0]  cols_q;
    reg [3:0]  rows_q;
    reg        qbusy;      // the queue holds a grid row not yet searched
    reg        qown;       // that row was captured in the current frame
    reg        qcut;       // that row belongs to a cut frame: freed when the cut has ended
    reg        row_ready_q;
    reg [3:0]  row_idx_q;
    reg        we2;
    reg [7:0]  addr2;
    reg [127:0] wd2;

    wire in_row   = cap & (ls == L_ROW);
    wire blk_on   = in_row & (c != cols_q);
    wire take_lo  = v1 & ~u1 & blk_on & ~half & (xb == nxb);
    wire take_hi  = v1 & ~u1 & in_row & half;
    wire line_end = v1 & ~u1 & cap & l1;
    wire row_end  = line_end & (ls == L_ROW) & (br == 4'd15);
    wire hold     = in_row & (br == 4'd0) & qbusy;
    // A frame start before the grid is complete cuts the captured frame. Its queued row is
    // withdrawn at once, and the queue is freed when frm_cut_busy falls or the SAD array finishes
    // the row.
    wire cut      = sof & cap & (ls != L_DONE);
    wire qfree    = sad_row_done | (qcut & ~frm_cut_busy);

    always @(posedge clk) begin
        if (rst) begin
            tready_q <= 1'b0;
            cap <= 1'b0;
            ls <= L_DONE;
            half <= 1'b0;
            qbusy <= 1'b0;
            qown <= 1'b0;
            qcut <= 1'b0;
            row_ready_q <= 1'b0;
            we2 <= 1'b0;
        end else begin
            tready_q <= ~hold;
            we2 <= take_hi;
            if (sof) begin
                cap <= frm_take;
                ls <= L_GAP;
                half <= 1'b0;
            end else begin
                if (take_lo) begin
                    half <= 1'b1;
                end
                if (take_hi || line_end) begin
                    half <= 1'b0;
                end
                if (line_end) begin
                    case (ls)
                        L_GAP: begin
                            if (gap == 13'd0) begin
                                ls <= L_ROW;
                            end
                        end
                        L_ROW: begin
                            if (br == 4'd15) begin
                                if (rg == rows_q - 4'd1) begin
                                    ls <= L_DONE;
                                end else if (py_q == 8'd16) begin
                                    ls <= L_ROW;
                                end else begin
                                    ls <= L_GAP;
                                end
                            end
                        end
                        default: begin
                            ls <= L_DONE;
                        end
                    endcase
                end
            end
            if (row_end) begin
                qbusy <= 1'b1;
            end else if (qfree) begin
                qbusy <= 1'b0;
            end
            if (sof) begin
                qown <= 1'b0;
            end else if (row_end) begin
                qown <= 1'b1;
            end
            if (qfree) begin
                qcut <= 1'b0;
            end else if (cut & qbusy & qown) begin
                qcut <= 1'b1;
            end
            row_ready_q <= qbusy & ~qcut & ~sad_row_done & ~(cut & qown);
        end
    end

    always @(posedge gclk_pipe) begin
        if (sof) begin
            x0b_q <= cfg_grid_x0[12:3];
            pxb_q <= cfg_grid_px[7:3];
            py_q <= cfg_grid_py;
            cols_q <= cfg_grid_cols;
            rows_q <= cfg_grid_rows;
            gap <= cfg_grid_y0 - 13'd1;
            rg <= 4'd0;
            br <= 4'd0;
            xb <= 10'd1;
            nxb <= cfg_grid_x0[12:3];
            c <= 5'd0;
        end else if (v1) begin
            xb <= xb + 10'd1;
            if (take_lo) begin
                lo <= d1;
            end
            if (take_hi) begin
                c <= c + 5'd1;
                nxb <= nxb + {5'd0, pxb_q};
            end
            if (line_end) begin
                xb <= 10'd0;
                nxb <= x0b_q;
                c <= 5'd0;
                if (ls == L_GAP) begin
                    gap <= gap - 13'd1;
                    br <= 4'd0;
                end else if (ls == L_ROW) begin
                    br <= br + 4'd1;
                    if (br == 4'd15) begin
                        rg <= rg + 4'd1;
                        gap <= {5'd0, py_q} - 13'd17;
                    end
                end
            end
        end
    end

    always @(posedge gclk_pipe) begin
        if (row_end) begin
            row_idx_q <= rg;
        end
    end

    always @(posedge gclk_pipe) begin
        addr2 <= {c[3:0], br};
        wd2 <= {d1, lo};
    end

    assign blkx_bq_we     = we2;
    assign blkx_bq_addr   = addr2;
    assign blkx_bq_wd     = wd2;
    assign blkx_row_ready = row_ready_q;
    assign blkx_row_idx   = row_idx_q;
    assign blkx_cut       = cut;

    // assertion
    always @(posedge clk) assert (!(!rst && take_lo && qbusy)) else $error("eis_blkx: block row while the queue is busy");
    always @(posedge clk) assert (!(!rst && qcut && !qbusy)) else $error("eis_blkx: cut row marked in an empty queue");
    always @(posedge clk) assert (!(!rst && sof && l1)) else $error("eis_blkx: line of one beat");
    always @(posedge clk) assert (!(!rst && sof && frm_take && (cfg_grid_x0[2:0] != 3'd0 || cfg_grid_px[2:0] != 3'd0))) else $error("eis_blkx: grid_x0 or grid_px not a multiple of 8");
    always @(posedge clk) assert (!(!rst && sof && frm_take && (cfg_grid_x0 < 13'd32 || cfg_grid_px < 8'd16 || cfg_grid_py < 8'd16))) else $error("eis_blkx: grid origin or pitch below its least value");
    always @(posedge clk) assert (!(!rst && sof && frm_take && (cfg_grid_cols == 5'd0 || cfg_grid_cols > 5'd16 || cfg_grid_rows == 4'd0 || cfg_grid_rows > 4'd12))) else $error("eis_blkx: grid size out of range");

endmodule
