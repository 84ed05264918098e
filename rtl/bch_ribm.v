// Error locator by the reformulated inversionless Berlekamp-Massey algorithm, binary form
module bch_ribm (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,            // syndromes final, load the array
    input  wire [39:0] syndromes,        // S7, S5, S3, S1 from the top
    output reg         done,             // locator valid in this cycle
    output wire [49:0] locator,          // coefficients of x^4 down to x^0
    output wire        degree_excess     // the locator has a term above x^4
);

    localparam T = 4;
    localparam TOP = 3 * T;              // array positions 0 to 3t

    function [9:0] alpha_power;
        input integer exponent;
        integer k;
        begin
            alpha_power = 10'd1;
            for (k = 0; k < exponent % 1023; k = k + 1)
                alpha_power = {alpha_power[8:0], 1'b0} ^ (alpha_power[9] ? 10'h009 : 10'h000);
        end
    endfunction

    // Bits i of a whose alpha^(i 2^n) has bit m set, for a^(2^n)
    function [9:0] frobenius_mask;
        input integer n;
        input [3:0]   m;
        integer i;
        reg [9:0] power;
        begin
            for (i = 0; i < 10; i = i + 1) begin
                power = alpha_power(i << n);
                frobenius_mask[i] = power[m];
            end
        end
    endfunction

    // EVEN SYNDROMES
    wire [9:0] s1 = syndromes[9:0];
    wire [9:0] s3 = syndromes[19:10];
    wire [9:0] s5 = syndromes[29:20];
    wire [9:0] s7 = syndromes[39:30];
    wire [9:0] s2;
    wire [9:0] s4;
    wire [9:0] s6;
    wire [9:0] s8;

    genvar i, m;
    generate
        for (m = 0; m < 10; m = m + 1) begin : g_square
            localparam [9:0] SQUARE = frobenius_mask(1, m);
            localparam [9:0] FOURTH = frobenius_mask(2, m);
            localparam [9:0] EIGHTH = frobenius_mask(3, m);
            assign s2[m] = ^(s1 & SQUARE);
            assign s4[m] = ^(s1 & FOURTH);
            assign s6[m] = ^(s3 & SQUARE);
            assign s8[m] = ^(s1 & EIGHTH);
        end
    endgenerate

    // ITERATION
    // An iteration is an even step and the odd step after it, whose discrepancy
    // is zero for a binary code. The odd step's factor gamma is dropped, since
    // it only scales the array. delta[1] and delta[3] then feed nothing, and
    // synthesis removes them.
    reg  [9:0]        delta [0:TOP];
    reg  [9:0]        theta [1:TOP];     // theta[0] is never read
    reg  [9:0]        gamma;
    reg  signed [4:0] order;             // r - 2L of the algorithm
    reg  [T-1:0]      step;              // one bit per iteration
    wire [9:0]        updated [0:TOP];

    wire [9:0] discrepancy = delta[0];
    wire       jump = (discrepancy != 10'd0) && !order[4];

    generate
        for (i = 0; i <= TOP; i = i + 1) begin : g_position
            wire [9:0] scaled;           // gamma delta[i+2]
            wire [9:0] cancel;           // discrepancy theta[i+1]

            if (i + 2 <= TOP) begin : g_scaled
                gf_multiply u_scale (
                    .a      (gamma),
                    .b      (delta[i + 2]),
                    .product(scaled)
                );
            end else begin : g_scaled_top
                assign scaled = 10'd0;
            end

            if (i + 1 <= TOP) begin : g_cancel
                gf_multiply u_cancel (
                    .a      (discrepancy),
                    .b      (theta[i + 1]),
                    .product(cancel)
                );
            end else begin : g_cancel_top
                assign cancel = 10'd0;
            end

            assign updated[i] = scaled ^ cancel;
        end
    endgenerate

    // LOAD
    wire [9:0] syndrome [1:2*T];

    assign syndrome[1] = s1;
    assign syndrome[2] = s2;
    assign syndrome[3] = s3;
    assign syndrome[4] = s4;
    assign syndrome[5] = s5;
    assign syndrome[6] = s6;
    assign syndrome[7] = s7;
    assign syndrome[8] = s8;

    integer p;
    always @(posedge clk) begin
        if (start) begin
            for (p = 0; p <= TOP; p = p + 1)
                delta[p] <= (p < 2 * T) ? syndrome[p + 1] : (p == TOP) ? 10'd1 : 10'd0;
            for (p = 1; p <= TOP; p = p + 1)
                theta[p] <= (p < 2 * T) ? syndrome[p + 1] : (p == TOP) ? 10'd1 : 10'd0;
            gamma <= 10'd1;
            order <= 5'sd0;
        end else if (step != {T{1'b0}}) begin
            for (p = 0; p <= TOP; p = p + 1)
                delta[p] <= updated[p];
            if (jump) begin
                for (p = 1; p <= TOP; p = p + 1)
                    theta[p] <= (p < TOP) ? delta[p + 1] : 10'd0;
                gamma <= discrepancy;
                order <= -order;
            end else begin
                order <= order + 5'sd2;
            end
        end
    end

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= {T{1'b0}};
            done <= 1'b0;
        end else begin
            step <= {step[T-2:0], start};
            done <= step[T-1];
        end
    end

    // LOCATOR
    // Above degree 4 the low coefficients mix with evaluator terms, so only
    // degree_excess is meaningful then. The high ones are exact.
    assign locator = {delta[8], delta[7], delta[6], delta[5], delta[4]};
    assign degree_excess = (delta[9] | delta[10] | delta[11] | delta[12]) != 10'd0;

endmodule
