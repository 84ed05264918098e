// Host credit counter: grants one credit per free build place not yet promised.
module host_credit (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       host_rx_ready,
    input  wire [2:0] build_places_free,
    input  wire [1:0] staged,
    input  wire       payload_active,
    input  wire       credit_use,
    input  wire       payload_take,
    output wire       credit_available,
    output reg  [7:0] granted
);

    reg [2:0] outstanding;
    reg [1:0] take_holdoff;

    // GRANT
    // Grants pause for three cycles after a take, until the transmitter's
    // free place count has followed the build.
    wire [3:0] promised = {1'b0, outstanding} + {2'b00, staged} + {3'b000, payload_active};
    wire       grant    = host_rx_ready
                        & ~payload_take
                        & (take_holdoff == 2'd0)
                        & ({1'b0, build_places_free} > promised);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding  <= 3'd0;
            granted      <= 8'd0;
            take_holdoff <= 2'd0;
        end else begin
            outstanding <= outstanding + grant - credit_use;
            granted     <= granted + grant;
            if (payload_take) begin
                take_holdoff <= 2'd3;
            end else if (take_holdoff != 2'd0) begin
                take_holdoff <= take_holdoff - 1'b1;
            end
        end
    end

    assign credit_available = (outstanding != 3'd0);

endmodule
