// Sixteen-bit saturating event counter with a clear that keeps a same-cycle event.
module event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        event_pulse,
    input  wire        clear,
    output reg  [15:0] count
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
        end else if (clear) begin
            count <= {15'd0, event_pulse};
        end else if (event_pulse & (count != 16'hFFFF)) begin
            count <= count + 1'b1;
        end
    end

endmodule
