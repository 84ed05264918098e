// Chien search over WIDTH flit positions a cycle, in flit order
module bch_chien #(
    parameter  WIDTH = 32,
    localparam INDEX_BITS = $clog2(512 / WIDTH)
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             start,           // locator valid, load the terms
    input  wire [49:0]      locator,         // coefficients of x^4 down to x^0
    input  wire             degree_excess,
    output reg              active,          // error_flags cover word index in this cycle
    output reg  [INDEX_BITS-1:0] index,
    output wire [WIDTH-1:0] error_flags,     // bit k: flit bit WIDTH index + k is in error
    output reg  [2:0]       degree,          // locator degree when correctable
    output reg              correctable      // the degree is at most 4
);

    localparam [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(512 / WIDTH - 1);
    localparam INPUTS = 50;                  // constant term, then terms of x^4 down to x^1

    function [9:0] alpha_power;
        input integer exponent;
        integer k;
        begin
            alpha_power = 10'd1;
            for (k = 0; k < exponent % 1023; k = k + 1)
                alpha_power = {alpha_power[8:0], 1'b0} ^ (alpha_power[9] ? 10'h009 : 10'h000);
        end
    endfunction

    // Bit m of the sum over i of term[i] alpha^(i j), term[0] being the constant
    function [INPUTS-1:0] evaluation_mask;
        input integer j;
        input [3:0]   m;
        integer column;
        reg [9:0] power;
        begin
            for (column = 0; column < INPUTS; column = column + 1) begin
                if (column < 40)
                    power = alpha_power((column % 10) + (column / 10 + 1) * j);
                else
                    power = alpha_power(column - 40);
                evaluation_mask[column] = power[m];
            end
        end
    endfunction

    // TERMS
    // Flit bit b is in error when the locator is zero at alpha^(b-511). Term i
    // starts as lambda[i] alpha^(-511 i) = lambda[i] alpha^(512 i) and moves on by
    // alpha^(WIDTH i) a word.
    reg  [39:0] terms;                       // x^4 down to x^1, 10 bits each
    reg  [9:0]  constant_term;
    wire [39:0] start_terms;
    wire [39:0] next_terms;
    reg  [2:0]  locator_degree;

    genvar i, j, m;
    generate
        for (i = 1; i <= 4; i = i + 1) begin : g_term
            gf_constant_multiply #(.POWER(512 * i)) u_start (
                .a      (locator[10 * i +: 10]),
                .product(start_terms[10 * (i - 1) +: 10])
            );
            gf_constant_multiply #(.POWER(WIDTH * i)) u_next (
                .a      (terms[10 * (i - 1) +: 10]),
                .product(next_terms[10 * (i - 1) +: 10])
            );
        end
    endgenerate

    integer d;
    always @(*) begin
        locator_degree = 3'd0;
        for (d = 1; d <= 4; d = d + 1) begin
            if (locator[10 * d +: 10] != 10'd0)
                locator_degree = d[2:0];
        end
    end

    always @(posedge clk) begin
        if (start) begin
            terms <= start_terms;
            constant_term <= locator[9:0];
            degree <= locator_degree;
            correctable <= !degree_excess;
        end else if (active) begin
            terms <= next_terms;
        end
    end

    // WORD COUNT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            index <= {INDEX_BITS{1'b0}};
        end else if (start) begin
            active <= 1'b1;
            index <= {INDEX_BITS{1'b0}};
        end else if (active) begin
            active <= index != LAST_INDEX;
            index <= index + 1'b1;
        end
    end

    // EVALUATION
    // A locator above degree 4 is uncorrectable and flips nothing
    generate
        for (j = 0; j < WIDTH; j = j + 1) begin : g_position
            wire [9:0] value;
            for (m = 0; m < 10; m = m + 1) begin : g_bit
                localparam [INPUTS-1:0] MASK = evaluation_mask(j, m);
                assign value[m] = ^({constant_term, terms} & MASK);
            end
            assign error_flags[j] = correctable && (value == 10'd0);
        end
    endgenerate

endmodule
