// BCH remainder modulo g(x) advanced over WIDTH message bits, data[0] first
module bch_remainder_step #(
    parameter WIDTH = 32
) (
    input  wire [39:0]      remainder_in,
    input  wire [WIDTH-1:0] data,
    output wire [39:0]      remainder_out
);

    localparam [39:0] GENERATOR = 40'h82_EBE9_1E9B;    // g(x) without its x^40 term
    localparam INPUTS = 40 + WIDTH;

    // Serial division run on each input alone, keeping output bit b
    function [INPUTS-1:0] remainder_mask;
        input [5:0]   b;
        integer column, k;
        reg [INPUTS-1:0] inputs;
        reg [39:0] remainder;
        begin
            for (column = 0; column < INPUTS; column = column + 1) begin
                inputs = {INPUTS{1'b0}};
                inputs[column] = 1'b1;
                remainder = inputs[39:0];
                for (k = 0; k < WIDTH; k = k + 1)
                    remainder = {remainder[38:0], 1'b0} ^ ((remainder[39] ^ inputs[40 + k]) ? GENERATOR : 40'h00_0000_0000);
                remainder_mask[column] = remainder[b];
            end
        end
    endfunction

    genvar b;
    generate
        for (b = 0; b < 40; b = b + 1) begin : g_bit
            localparam [INPUTS-1:0] MASK = remainder_mask(b);
            assign remainder_out[b] = ^({data, remainder_in} & MASK);
        end
    endgenerate

endmodule
