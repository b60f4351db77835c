// Behavioural single-port SRAM for the SAD array's unit bench.
// Same ports as the eis_sram_* wrappers. rd holds the word read at the last
// edge with ce = 1 and we = 0, and is unknown after any other edge, so a unit
// that uses rd outside the cycle after a read sees x (in a four-state run).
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
        if (ce && !we) begin
            rd <= mem[addr];
        end else begin
            rd <= 'x;
        end
    end
endmodule
