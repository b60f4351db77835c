// AXI read master: the window fetch's and the source fetch's reads on the block's AXI4 read port.
module eis_axi (
    input  wire         clk,
    input  wire         rst,
    // scan shift, low when unconnected
    input  wire         scan_en = 1'b0,
    // window fetch requester
    input  wire         wf_req_valid,
    output wire         wf_req_ready,
    input  wire [39:0]  wf_req_addr,
    input  wire [7:0]   wf_req_len,
    input  wire [15:0]  wf_req_tag,
    output wire         wf_rsp_valid,
    input  wire         wf_rsp_ready,
    output wire [255:0] wf_rsp_data,
    output wire [15:0]  wf_rsp_tag,
    output wire [7:0]   wf_rsp_beat,
    output wire         wf_rsp_last,
    output wire         wf_rsp_err,
    output wire         wf_busy,
    // source fetch requester
    input  wire         rf_req_valid,
    output wire         rf_req_ready,
    input  wire [39:0]  rf_req_addr,
    input  wire [7:0]   rf_req_len,
    input  wire [15:0]  rf_req_tag,
    output wire         rf_rsp_valid,
    input  wire         rf_rsp_ready,
    output wire [255:0] rf_rsp_data,
    output wire [15:0]  rf_rsp_tag,
    output wire [7:0]   rf_rsp_beat,
    output wire         rf_rsp_last,
    output wire         rf_rsp_err,
    output wire         rf_busy,
    // AXI4 read address channel
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire [4:0]   m_axi_arid,
    output wire [3:0]   m_axi_arcache,
    output wire [2:0]   m_axi_arprot,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    // AXI4 read data channel
    input  wire [4:0]   m_axi_rid,
    input  wire [255:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    // status pulses
    output wire         axi_stray,
    output wire         axi_err
);

    integer i;

    // OUTSTANDING TABLE
    reg [31:0] ent_valid;
    reg [31:0] ent_owner;
    reg [13:0] ent_tag [0:31];    // tag bits 13:0; bits 15:14 of a tag are 0 (assertion)
    reg [2:0]  ent_beat [0:31];

    // FREE ENTRY SEARCH
    // Lowest free index, registered. It cannot be stale, because no request is accepted in the
    // cycle after an allocation (the AR register is still full then).
    wire [31:0] fr_l0 = ~ent_valid;
    wire [15:0] fr_a1;
    wire [15:0] fr_i1;
    wire [7:0]  fr_a2;
    wire [15:0] fr_i2;
    wire [3:0]  fr_a3;
    wire [11:0] fr_i3;
    wire [1:0]  fr_a4;
    wire [7:0]  fr_i4;
    wire        fr_a5;
    wire [4:0]  fr_i5;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_fr1
            assign fr_a1[g] = fr_l0[2*g] | fr_l0[2*g+1];
            assign fr_i1[g] = ~fr_l0[2*g];
        end
        for (g = 0; g < 8; g = g + 1) begin : g_fr2
            assign fr_a2[g] = fr_a1[2*g] | fr_a1[2*g+1];
            assign fr_i2[2*g+1:2*g] = fr_a1[2*g] ? {1'b0, fr_i1[2*g]} : {1'b1, fr_i1[2*g+1]};
        end
        for (g = 0; g < 4; g = g + 1) begin : g_fr3
            assign fr_a3[g] = fr_a2[2*g] | fr_a2[2*g+1];
            assign fr_i3[3*g+2:3*g] = fr_a2[2*g] ? {1'b0, fr_i2[4*g+1:4*g]} : {1'b1, fr_i2[4*g+3:4*g+2]};
        end
        for (g = 0; g < 2; g = g + 1) begin : g_fr4
            assign fr_a4[g] = fr_a3[2*g] | fr_a3[2*g+1];
            assign fr_i4[4*g+3:4*g] = fr_a3[2*g] ? {1'b0, fr_i3[6*g+2:6*g]} : {1'b1, fr_i3[6*g+5:6*g+3]};
        end
    endgenerate
    assign fr_a5 = fr_a4[0] | fr_a4[1];
    assign fr_i5 = fr_a4[0] ? {1'b0, fr_i4[3:0]} : {1'b1, fr_i4[7:4]};

    reg       free_ok_q;
    reg [4:0] free_idx_q;

    always @(posedge clk) begin
        if (rst) begin
            free_ok_q <= 1'b0;
            free_idx_q <= 5'd0;
        end else begin
            free_ok_q <= fr_a5;
            free_idx_q <= fr_i5;
        end
    end

    // AR GRANT
    reg        ar_valid_q;
    reg [39:0] ar_addr_q;
    reg [7:0]  ar_len_q;
    reg [4:0]  ar_id_q;
    reg        last_wf_q;   // 1: the window fetch had the last grant

    wire ar_open = ~ar_valid_q & free_ok_q & ~rst;
    wire wf_pick = wf_req_valid & (~rf_req_valid | ~last_wf_q);
    wire rf_pick = rf_req_valid & ~wf_pick;
    wire wf_acc  = ar_open & wf_pick;
    wire rf_acc  = ar_open & rf_pick;
    wire alloc   = wf_acc | rf_acc;

    assign wf_req_ready = wf_acc;
    assign rf_req_ready = rf_acc;

    always @(posedge clk) begin
        if (rst) begin
            ar_valid_q <= 1'b0;
            last_wf_q <= 1'b0;
        end else begin
            if (alloc) begin
                ar_valid_q <= 1'b1;
            end else if (m_axi_arready) begin
                ar_valid_q <= 1'b0;
            end
            if (wf_acc) begin
                last_wf_q <= 1'b1;
            end else if (rf_acc) begin
                last_wf_q <= 1'b0;
            end
        end
    end

    assign m_axi_araddr  = ar_addr_q;
    assign m_axi_arlen   = ar_len_q;
    assign m_axi_arsize  = 3'd5;
    assign m_axi_arburst = 2'b01;
    assign m_axi_arid    = ar_id_q;
    assign m_axi_arcache = 4'b0011;
    assign m_axi_arprot  = 3'b000;
    assign m_axi_arvalid = ar_valid_q & ~rst;

    // ------------------------------------------------------------------
    // R: one input register (h_*), looked up in the table and handed to the owner.
    // ------------------------------------------------------------------
    reg         rready_q;
    reg         h_valid;
    reg [4:0]   h_id;
    reg [255:0] h_data;
    reg [1:0]   h_resp;
    reg         h_last;

    assign m_axi_rready = rready_q & ~rst;
    wire r_acc = m_axi_rvalid & m_axi_rready;

    // An entry takes beats only once its AR has left: a beat whose RID is that of the AR still
    // waiting in the AR register is a stray like one with no entry.
    wire        h_ent   = ent_valid[h_id] & ~(ar_valid_q & (ar_id_q == h_id));
    wire        h_own   = ent_owner[h_id];
    wire [13:0] h_tag   = ent_tag[h_id];
    wire [2:0]  h_beat  = ent_beat[h_id];
    wire        h_stray = h_valid & ~h_ent;
    wire        h_wf    = h_valid & h_ent & ~h_own;
    wire        h_rf    = h_valid & h_ent & h_own;
    wire        h_give  = (h_wf & wf_rsp_ready) | (h_rf & rf_rsp_ready);
    wire        h_take  = h_stray | h_give;
    wire        h_err   = h_resp != 2'b00;
    wire [2:0]  h_beat_inc = h_beat + 3'd1;

    always @(posedge clk) begin
        if (rst) begin
            h_valid <= 1'b0;
            rready_q <= 1'b0;
        end else begin
            h_valid <= r_acc | (h_valid & ~h_take);
            rready_q <= ~(r_acc | (h_valid & ~h_take));
        end
    end

    // R input register, gated by u_cg_rdata
    // Holds the last beat outside the cycles where h_valid is high and the cycle after a hand-over.
    wire cg_rdata_en;
    wire gclk_rdata;

    assign cg_rdata_en = r_acc;

    eis_clk_gate u_cg_rdata (
        .clk     (clk),
        .en      (cg_rdata_en),
        .test_en (scan_en),
        .gclk    (gclk_rdata)
    );

    always @(posedge gclk_rdata) begin
        h_id <= m_axi_rid;
        h_data <= m_axi_rdata;
        h_resp <= m_axi_rresp;
        h_last <= m_axi_rlast;
    end

    assign wf_rsp_valid = h_wf;
    assign wf_rsp_data  = h_data;
    assign wf_rsp_tag   = {2'b00, h_tag};
    assign wf_rsp_beat  = {5'd0, h_beat};
    assign wf_rsp_last  = h_last;
    assign wf_rsp_err   = h_err;
    assign rf_rsp_valid = h_rf;
    assign rf_rsp_data  = h_data;
    assign rf_rsp_tag   = {2'b00, h_tag};
    assign rf_rsp_beat  = {5'd0, h_beat};
    assign rf_rsp_last  = h_last;
    assign rf_rsp_err   = h_err;

    // AR fields and table, gated by u_cg_table
    // The gate is open at an allocation, while h_valid holds a beat and in reset.
    wire cg_table_en;
    wire gclk_table;

    assign cg_table_en = alloc | h_valid | rst;

    eis_clk_gate u_cg_table (
        .clk     (clk),
        .en      (cg_table_en),
        .test_en (scan_en),
        .gclk    (gclk_table)
    );

    always @(posedge gclk_table) begin
        if (alloc) begin
            ar_addr_q <= wf_acc ? wf_req_addr : rf_req_addr;
            ar_len_q <= wf_acc ? wf_req_len : rf_req_len;
            ar_id_q <= free_idx_q;
        end
    end

    // TABLE UPDATES
    // Allocation and release never name the same entry, since one is free and the other valid.
    always @(posedge gclk_table) begin
        if (rst) begin
            ent_valid <= 32'd0;
        end else begin
            for (i = 0; i < 32; i = i + 1) begin
                if (alloc && free_idx_q == i[4:0]) begin
                    ent_valid[i] <= 1'b1;
                end else if (h_give && h_last && h_id == i[4:0]) begin
                    ent_valid[i] <= 1'b0;
                end
            end
        end
    end

    always @(posedge gclk_table) begin
        for (i = 0; i < 32; i = i + 1) begin
            if (alloc && free_idx_q == i[4:0]) begin
                ent_owner[i] <= rf_acc;
                ent_tag[i] <= wf_acc ? wf_req_tag[13:0] : rf_req_tag[13:0];
                ent_beat[i] <= 3'd0;
            end else if (h_give && h_id == i[4:0]) begin
                ent_beat[i] <= h_beat_inc;
            end
        end
    end

    // STATUS
    reg stray_q;
    reg err_q;

    always @(posedge clk) begin
        if (rst) begin
            stray_q <= 1'b0;
            err_q <= 1'b0;
        end else begin
            stray_q <= h_stray;
            err_q <= h_give & h_err;
        end
    end

    assign axi_stray = stray_q;
    assign axi_err   = err_q;
    assign wf_busy   = |(ent_valid & ~ent_owner);
    assign rf_busy   = |(ent_valid & ent_owner);

    // assertion
    always @(posedge clk) assert (!(!rst && wf_req_valid && wf_req_tag[15:14] != 2'b00)) else $error("eis_axi: wf tag wider than 14 bits");
    always @(posedge clk) assert (!(!rst && rf_req_valid && rf_req_tag[15:14] != 2'b00)) else $error("eis_axi: rf tag wider than 14 bits");
    always @(posedge clk) assert (!(!rst && wf_req_valid && wf_req_len > 8'd7)) else $error("eis_axi: wf burst longer than 8 beats");
    always @(posedge clk) assert (!(!rst && rf_req_valid && rf_req_len > 8'd7)) else $error("eis_axi: rf burst longer than 8 beats");
    always @(posedge clk) assert (!(!rst && wf_req_valid && ({2'b00, wf_req_addr[11:0]} + {1'b0, wf_req_len, 5'd0} + 14'd32) > 14'd4096)) else $error("eis_axi: wf burst crosses 4 KB");
    always @(posedge clk) assert (!(!rst && rf_req_valid && ({2'b00, rf_req_addr[11:0]} + {1'b0, rf_req_len, 5'd0} + 14'd32) > 14'd4096)) else $error("eis_axi: rf burst crosses 4 KB");
    always @(posedge clk) assert (!(!rst && h_give && !h_last && h_beat == 3'd7)) else $error("eis_axi: burst longer than 8 beats returned");

endmodule
