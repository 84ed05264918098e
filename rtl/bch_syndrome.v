// Odd syndromes S1, S3, S5, S7 of a flit, updated once a word by Horner's rule
module bch_syndrome #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_word,
    input  wire             in_last,
    output wire [39:0]      syndromes    // S7, S5, S3, S1 from the top
);

    localparam INPUTS = 10 + WIDTH;

    function [9:0] alpha_power;
        input integer exponent;
        integer k;
        begin
            alpha_power = 10'd1;
            for (k = 0; k < exponent % 1023; k = k + 1)
                alpha_power = {alpha_power[8:0], 1'b0} ^ (alpha_power[9] ? 10'h009 : 10'h000);
        end
    endfunction

    // S' = S alpha^(p WIDTH) + sum of in_word[k] alpha^(p (WIDTH-1-k)), bit m
    function [INPUTS-1:0] horner_mask;
        input integer p;
        input [3:0]   m;
        integer column;
        reg [9:0] power;
        begin
            for (column = 0; column < INPUTS; column = column + 1) begin
                if (column < 10)
                    power = alpha_power(column + p * WIDTH);
                else
                    power = alpha_power(p * (WIDTH - 1 - (column - 10)));
                horner_mask[column] = power[m];
            end
        end
    endfunction

    // FLIT POSITION
    reg continuing;    // the next word belongs to the same flit

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            continuing <= 1'b0;
        else if (in_valid)
            continuing <= !in_last;
    end

    // ACCUMULATORS
    genvar s, m;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_syndrome
            reg  [9:0] value;
            wire [9:0] previous = continuing ? value : 10'd0;
            wire [9:0] next_value;

            for (m = 0; m < 10; m = m + 1) begin : g_bit
                localparam [INPUTS-1:0] MASK = horner_mask(2 * s + 1, m);
                assign next_value[m] = ^({in_word, previous} & MASK);
            end

            always @(posedge clk) begin
                if (in_valid)
                    value <= next_value;
            end

            assign syndromes[10 * s +: 10] = value;
        end
    endgenerate

endmodule
