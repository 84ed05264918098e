// CRC-24 and BCH check bits of a flit, 32 bits a cycle
module flit_encoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire [31:0] in_word,      // words 0 to 13, flit[447:0]
    output reg         out_valid,
    output reg  [23:0] out_crc,      // flit[471:448]
    output reg  [39:0] out_check     // flit[511:472]
);

    localparam [23:0] CRC_INITIAL = 24'hB704CE;

    // WORD COUNT
    reg [3:0] count;                 // words taken since in_first
    reg       finish;                // word 13 was taken in the last cycle

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
            finish <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            if (in_valid)
                count <= in_first ? 4'd1 : count + 4'd1;
            finish <= in_valid && (in_first ? 4'd0 : count) == 4'd13;
            out_valid <= finish;
        end
    end

    // CRC AND REMAINDER OVER THE DATA WORDS
    reg  [23:0] crc;
    reg  [39:0] remainder;
    wire [23:0] crc_next;
    wire [39:0] remainder_next;

    crc24_step #(.WIDTH(32)) u_crc (
        .crc_in (in_first ? CRC_INITIAL : crc),
        .data   (in_word),
        .crc_out(crc_next)
    );

    bch_remainder_step #(.WIDTH(32)) u_data (
        .remainder_in (in_first ? 40'd0 : remainder),
        .data         (in_word),
        .remainder_out(remainder_next)
    );

    always @(posedge clk) begin
        if (in_valid) begin
            crc <= crc_next;
            remainder <= remainder_next;
        end
    end

    // CRC FIELD INTO THE REMAINDER
    // Flit bit 448+i carries crc[23-i], so the field is the CRC reversed
    wire [23:0] crc_field;
    wire [39:0] remainder_final;

    genvar b;
    generate
        for (b = 0; b < 24; b = b + 1) begin : g_field
            assign crc_field[b] = crc[23 - b];
        end
    endgenerate

    bch_remainder_step #(.WIDTH(24)) u_field (
        .remainder_in (remainder),
        .data         (crc_field),
        .remainder_out(remainder_final)
    );

    // Flit bit 472+i is the coefficient of x^(39-i)
    integer i;
    always @(posedge clk) begin
        if (finish) begin
            out_crc <= crc_field;
            for (i = 0; i < 40; i = i + 1)
                out_check[i] <= remainder_final[39 - i];
        end
    end

endmodule
