// Random comparison of the resampler's interpolator with its reference copy.
`timescale 1ns/1ps

// Both modules get the same random inputs, with the field extremes often (bytes 0 and 255,
// weights 0, 1, 62 and 63) and a reset in about one cycle of 5,000. c_v is low in about one cycle
// of 8, and at times for 1 to 24 cycles in a row, so that the pipeline empties and the clock gate
// closes. o_v is compared after every rising edge, and the byte and flags where o_v is high.
// +cycles=N sets the length (default 20,000,000).
// This is a test, not a proof, because the proof of the same claim is undecided.
module rsmp_interp_compare_tb;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         c_v = 1'b0;
    logic         c_set = 1'b0;
    logic [2:0]   c_byte0 = 3'd0;
    logic [2:0]   c_byte1 = 3'd0;
    logic         c_rx0 = 1'b0;
    logic         c_ry0 = 1'b0;
    logic [5:0]   c_wx = 6'd0;
    logic [5:0]   c_wy = 6'd0;
    logic         c_tile_end = 1'b0;
    logic         c_frame_first = 1'b0;
    logic         c_frame_last = 1'b0;
    logic [255:0] rd_a = 256'd0;
    logic [255:0] rd_b = 256'd0;
    wire  [11:0]  o_new;
    wire  [11:0]  o_old;

    always #0.5 clk = ~clk;

    eis_rsmp_interp u_new (
        .clk           (clk),
        .rst           (rst),
        .c_v           (c_v),
        .c_set         (c_set),
        .c_byte0       (c_byte0),
        .c_byte1       (c_byte1),
        .c_rx0         (c_rx0),
        .c_ry0         (c_ry0),
        .c_wx          (c_wx),
        .c_wy          (c_wy),
        .c_tile_end    (c_tile_end),
        .c_frame_first (c_frame_first),
        .c_frame_last  (c_frame_last),
        .rd_a          (rd_a),
        .rd_b          (rd_b),
        .o_v           (o_new[0]),
        .o_byte        (o_new[8:1]),
        .o_tile_end    (o_new[9]),
        .o_frame_first (o_new[10]),
        .o_frame_last  (o_new[11])
    );

    eis_rsmp_interp_r10 u_old (
        .clk           (clk),
        .rst           (rst),
        .c_v           (c_v),
        .c_set         (c_set),
        .c_byte0       (c_byte0),
        .c_byte1       (c_byte1),
        .c_rx0         (c_rx0),
        .c_ry0         (c_ry0),
        .c_wx          (c_wx),
        .c_wy          (c_wy),
        .c_tile_end    (c_tile_end),
        .c_frame_first (c_frame_first),
        .c_frame_last  (c_frame_last),
        .rd_a          (rd_a),
        .rd_b          (rd_b),
        .o_v           (o_old[0]),
        .o_byte        (o_old[8:1]),
        .o_tile_end    (o_old[9]),
        .o_frame_first (o_old[10]),
        .o_frame_last  (o_old[11])
    );

    function automatic logic [7:0] pick_byte();
        case ($urandom_range(0, 7))
            0: return 8'd0;
            1: return 8'd255;
            default: return 8'($urandom());
        endcase
    endfunction

    function automatic logic [5:0] pick_weight();
        case ($urandom_range(0, 9))
            0: return 6'd0;
            1: return 6'd1;
            2: return 6'd62;
            3: return 6'd63;
            default: return 6'($urandom());
        endcase
    endfunction

    longint cycles = 64'd20000000;
    longint samples = 0;
    longint resets = 0;
    logic   failed = 1'b0;
    int     idle = 0;
    longint idle_cycles = 0;

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        repeat (2) @(posedge clk);
        for (longint c = 0; c < cycles; c++) begin
            #0.1;
            if ((o_new[0] !== o_old[0]) || (o_old[0] && (o_new !== o_old))) begin
                $display("BENCH FAIL outputs differ at cycle %0d: o_byte %0d (release 1.0: %0d), {frame_last, frame_first, tile_end, v} %b (release 1.0: %b)",
                         c, o_new[8:1], o_old[8:1], {o_new[11:9], o_new[0]}, {o_old[11:9], o_old[0]});
                failed = 1'b1;
                break;
            end
            if (o_new[0]) samples++;
            rst = ($urandom_range(0, 4999) == 0);
            if (rst) resets++;
            if ((idle == 0) && ($urandom_range(0, 499) == 0)) idle = $urandom_range(1, 24);
            c_v = (idle == 0) && ($urandom_range(0, 7) != 0);
            if (idle != 0) begin
                idle--;
                idle_cycles++;
            end
            c_set = $urandom_range(0, 1);
            c_byte0 = 3'($urandom());
            c_byte1 = 3'($urandom());
            c_rx0 = $urandom_range(0, 1);
            c_ry0 = $urandom_range(0, 1);
            c_wx = pick_weight();
            c_wy = pick_weight();
            c_tile_end = ($urandom_range(0, 63) == 0);
            c_frame_first = ($urandom_range(0, 255) == 0);
            c_frame_last = ($urandom_range(0, 255) == 0);
            for (int b = 0; b < 32; b++) begin
                rd_a[8 * b +: 8] = pick_byte();
                rd_b[8 * b +: 8] = pick_byte();
            end
            @(posedge clk);
        end
        if (!failed) begin
            $display("- %0d cycles compared, %0d output samples, %0d resets, %0d cycles in idle stretches", cycles, samples, resets, idle_cycles);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
