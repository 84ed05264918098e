// CRC-24 advanced over WIDTH bits, data[0] first
module crc24_step #(
    parameter WIDTH = 32
) (
    input  wire [23:0]      crc_in,
    input  wire [WIDTH-1:0] data,
    output wire [23:0]      crc_out
);

    localparam [23:0] POLYNOMIAL = 24'h864CFB;
    localparam INPUTS = 24 + WIDTH;

    // Serial definition run on each input alone, keeping output bit b
    function [INPUTS-1:0] crc_mask;
        input [4:0]   b;
        integer column, k;
        reg [INPUTS-1:0] inputs;
        reg [23:0] crc;
        begin
            for (column = 0; column < INPUTS; column = column + 1) begin
                inputs = {INPUTS{1'b0}};
                inputs[column] = 1'b1;
                crc = inputs[23:0];
                for (k = 0; k < WIDTH; k = k + 1)
                    crc = {crc[22:0], 1'b0} ^ ((crc[23] ^ inputs[24 + k]) ? POLYNOMIAL : 24'h000000);
                crc_mask[column] = crc[b];
            end
        end
    endfunction

    genvar b;
    generate
        for (b = 0; b < 24; b = b + 1) begin : g_bit
            localparam [INPUTS-1:0] MASK = crc_mask(b);
            assign crc_out[b] = ^({data, crc_in} & MASK);
        end
    endgenerate

endmodule
