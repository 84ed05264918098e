// Product of two GF(2^10) elements, field polynomial x^10 + x^3 + 1
module gf_multiply (
    input  wire [9:0] a,
    input  wire [9:0] b,
    output wire [9:0] product
);

    function [9:0] alpha_power;
        input integer exponent;
        integer k;
        begin
            alpha_power = 10'd1;
            for (k = 0; k < exponent; k = k + 1)
                alpha_power = {alpha_power[8:0], 1'b0} ^ (alpha_power[9] ? 10'h009 : 10'h000);
        end
    endfunction

    // Partial products a[j] b[i] whose alpha^(i+j) has bit m set
    function [99:0] product_mask;
        input [3:0]   m;
        integer i, j;
        reg [9:0] power;
        begin
            for (i = 0; i < 10; i = i + 1) begin
                for (j = 0; j < 10; j = j + 1) begin
                    power = alpha_power(i + j);
                    product_mask[10 * i + j] = power[m];
                end
            end
        end
    endfunction

    wire [99:0] partial;    // a[j] b[i] at 10 i + j

    genvar i, m;
    generate
        for (i = 0; i < 10; i = i + 1) begin : g_partial
            assign partial[10 * i +: 10] = a & {10{b[i]}};
        end

        // Masked parity keeps each bit a balanced XOR tree
        for (m = 0; m < 10; m = m + 1) begin : g_bit
            localparam [99:0] MASK = product_mask(m);
            assign product[m] = ^(partial & MASK);
        end
    endgenerate

endmodule
