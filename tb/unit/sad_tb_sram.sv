// Behavioural single-port SRAM of the SAD array's unit bench, with the eis_sram_* ports.
module sad_tb_sram #(
    parameter W = 64
) (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [W-1:0] wd,
    output logic [W-1:0] rd
);
    logic [W-1:0] mem [0:255];

    always @(posedge clk) begin
        if (ce && we) begin
            mem[addr] <= wd;
        end
        // rd is unknown after any edge but a read's, so a unit that uses it outside the cycle
        // after a read sees x (in a four-state run).
        if (ce && !we) begin
            rd <= mem[addr];
        end else begin
            rd <= 'x;
        end
    end
endmodule
