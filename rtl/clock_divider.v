// Divide-by-two clock from a toggle flop, with a beat phase for core logic.
module clock_divider (
    input  wire clk,
    input  wire rst_n,
    output wire clk_out,
    output reg  phase
);

    reg toggle;

    // The phase flop repeats the toggle flop so that core logic never
    // reads the clock net as data.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle <= 1'b0;
            phase  <= 1'b0;
        end else begin
            toggle <= ~toggle;
            phase  <= ~phase;
        end
    end

    assign clk_out = toggle;

endmodule
