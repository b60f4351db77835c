// Checker of the box-field rule that the proof of eis_rfetch_req assumes.
`timescale 1ns/1ps

// Bound into every eis_rfetch_req and run with the top-level bench. Out of the idle state the
// eight box fields must hold, and the first violation is reported with $error. The other rule of
// that proof, no frame start while a box is fetched, is the unit's own assertion.
module rfetch_req_rules (
    input wire        clk,
    input wire        rst,
    input wire [2:0]  state,
    input wire [72:0] box_now
);

    reg  [72:0] box_last;
    reg         started = 1'b0;
    longint     busy_cycles = 0;
    longint     violations = 0;

    always @(posedge clk) begin
        if (started && (state != 3'd0)) begin
            busy_cycles <= busy_cycles + 1;
            if (box_now != box_last) begin
                if (violations == 0) begin
                    $error("rfetch_req_rules: box fields changed out of the idle state (state %0d, rst %b): %h, before %h",
                           state, rst, box_now, box_last);
                end
                violations <= violations + 1;
            end
        end
        box_last <= box_now;
        started <= 1'b1;
    end

    final begin
        $display("rfetch_req_rules: %0d cycles out of the idle state checked, %0d with changed box fields", busy_cycles, violations);
    end

endmodule

bind eis_rfetch_req rfetch_req_rules u_rfetch_req_rules (
    .clk     (clk),
    .rst     (rst),
    .state   (state),
    .box_now ({box_y_x0, box_y_y0, box_y_beats, box_y_rows, box_c_x0, box_c_y0, box_c_beats, box_c_rows})
);
