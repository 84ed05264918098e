// Product of a GF(2^10) element and the constant alpha^POWER
module gf_constant_multiply #(
    parameter POWER = 1
) (
    input  wire [9:0] a,
    output wire [9:0] product
);

    function [9:0] alpha_power;
        input integer exponent;
        integer k;
        begin
            alpha_power = 10'd1;
            for (k = 0; k < exponent % 1023; k = k + 1)
                alpha_power = {alpha_power[8:0], 1'b0} ^ (alpha_power[9] ? 10'h009 : 10'h000);
        end
    endfunction

    // Input bits i whose alpha^(POWER+i) has bit m set
    function [9:0] product_mask;
        input [3:0]   m;
        integer i;
        reg [9:0] power;
        begin
            for (i = 0; i < 10; i = i + 1) begin
                power = alpha_power(POWER + i);
                product_mask[i] = power[m];
            end
        end
    endfunction

    genvar m;
    generate
        for (m = 0; m < 10; m = m + 1) begin : g_bit
            localparam [9:0] MASK = product_mask(m);
            assign product[m] = ^(a & MASK);
        end
    endgenerate

endmodule
