// BCH decoder and CRC-24 recheck for one flit every 512/WIDTH cycles
module bch_decoder #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_word,
    input  wire             in_last,
    input  wire [7:0]       in_tag,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_word,
    output reg              out_first,
    output reg              out_last,
    output reg  [7:0]       out_tag,
    output reg              out_good,
    output reg              out_corrected
);

    localparam WORDS = 512 / WIDTH;
    localparam INDEX_BITS = $clog2(WORDS);
    localparam [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(WORDS - 1);
    localparam [INDEX_BITS-1:0] FIELD_INDEX = INDEX_BITS'(448 / WIDTH);    // first word of the CRC field
    localparam [23:0] CRC_INITIAL = 24'hB704CE;

    // Up to six words of the next flit arrive between in_last and the first
    // read of this flit's words, seven cycles later, so the delay line holds
    // a flit and six words.
    localparam DEPTH = WORDS + 6;

    // SYNDROMES
    wire [39:0] syndromes;
    reg         syndromes_done;
    reg  [7:0]  syndrome_tag;

    bch_syndrome #(.WIDTH(WIDTH)) u_syndrome (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (in_valid),
        .in_word  (in_word),
        .in_last  (in_last),
        .syndromes(syndromes)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            syndromes_done <= 1'b0;
            syndrome_tag <= 8'd0;
        end else begin
            syndromes_done <= in_valid && in_last;
            if (in_valid && in_last)
                syndrome_tag <= in_tag;
        end
    end

    // ERROR LOCATOR
    wire        locator_done;
    wire [49:0] locator;
    wire        degree_excess;

    bch_ribm u_ribm (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (syndromes_done),
        .syndromes    (syndromes),
        .done         (locator_done),
        .locator      (locator),
        .degree_excess(degree_excess)
    );

    // CHIEN SEARCH
    wire                  search_active;
    wire [INDEX_BITS-1:0] search_index;
    wire [WIDTH-1:0]      error_flags;
    wire [2:0]            search_degree;
    wire                  search_correctable;
    reg  [7:0]            search_tag;

    bch_chien #(.WIDTH(WIDTH)) u_chien (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (locator_done),
        .locator      (locator),
        .degree_excess(degree_excess),
        .active       (search_active),
        .index        (search_index),
        .error_flags  (error_flags),
        .degree       (search_degree),
        .correctable  (search_correctable)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            search_tag <= 8'd0;
        else if (locator_done)
            search_tag <= syndrome_tag;
    end

    // RAW WORDS
    wire [WIDTH-1:0] raw_word;

    bch_word_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .write     (in_valid),
        .write_word(in_word),
        .read      (search_active),
        .read_word (raw_word)
    );

    // CORRECTION
    reg                  corrected_valid;
    reg  [INDEX_BITS-1:0] corrected_index;
    reg  [WIDTH-1:0]     corrected_word;
    reg  [WIDTH-1:0]     corrected_flags;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_valid <= 1'b0;
            corrected_index <= {INDEX_BITS{1'b0}};
        end else begin
            corrected_valid <= search_active;
            corrected_index <= search_index;
        end
    end

    always @(posedge clk) begin
        if (search_active) begin
            corrected_word <= raw_word ^ error_flags;
            corrected_flags <= error_flags;
        end
    end

    // CRC RECHECK AND VERDICT
    // The CRC runs over the data words, then each field bit i, stored as
    // crc[23-i] at flit bit 448+i, is compared in the word that carries it.
    wire                  corrected_first = corrected_index == {INDEX_BITS{1'b0}};
    wire                  corrected_last = corrected_index == LAST_INDEX;
    wire [23:0]           crc_next;
    reg  [23:0]           crc;
    reg                   field_mismatch;
    reg                   crc_mismatch;
    reg  [2:0]            word_roots;
    reg  [2:0]            root_count;
    reg  [2:0]            verdict_degree;
    reg                   verdict_correctable;

    crc24_step #(.WIDTH(WIDTH)) u_crc (
        .crc_in (corrected_first ? CRC_INITIAL : crc),
        .data   (corrected_word),
        .crc_out(crc_next)
    );

    integer i;
    always @(*) begin
        field_mismatch = 1'b0;
        for (i = 0; i < 24; i = i + 1) begin
            if (corrected_index == FIELD_INDEX + INDEX_BITS'(i / WIDTH))
                field_mismatch = field_mismatch | (corrected_word[i % WIDTH] ^ crc[23 - i]);
        end
    end

    // A locator of degree 4 or less has at most four roots, so three bits count them
    integer k;
    always @(*) begin
        word_roots = 3'd0;
        for (k = 0; k < WIDTH; k = k + 1)
            word_roots = word_roots + {2'd0, corrected_flags[k]};
    end

    wire [2:0] roots = (corrected_first ? 3'd0 : root_count) + word_roots;
    wire       locator_good = verdict_correctable && roots == verdict_degree;

    always @(posedge clk) begin
        if (corrected_valid) begin
            if (corrected_index < FIELD_INDEX)
                crc <= crc_next;
            crc_mismatch <= !corrected_first && (crc_mismatch || field_mismatch);
            root_count <= roots;
        end
        if (corrected_valid && corrected_first) begin
            verdict_degree <= search_degree;
            verdict_correctable <= search_correctable;
        end
    end

    // OUTPUT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_tag <= 8'd0;
            out_good <= 1'b0;
            out_corrected <= 1'b0;
        end else begin
            out_valid <= corrected_valid;
            out_first <= corrected_valid && corrected_first;
            out_last <= corrected_valid && corrected_last;
            if (corrected_valid && corrected_first)
                out_tag <= search_tag;
            out_good <= corrected_valid && corrected_last && locator_good && !crc_mismatch && !field_mismatch;
            out_corrected <= corrected_valid && corrected_last && locator_good && roots != 3'd0;
        end
    end

    always @(posedge clk) begin
        if (corrected_valid)
            out_word <= corrected_word;
    end

endmodule
