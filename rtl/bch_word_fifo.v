// Raw words of a flit held until the Chien search reaches them
module bch_word_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH = 22
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             write,
    input  wire [WIDTH-1:0] write_word,
    input  wire             read,            // remove the head word at the end of this cycle
    output reg  [WIDTH-1:0] read_word        // head word
);

    localparam POINTER_BITS = $clog2(DEPTH);
    localparam [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

    reg [WIDTH-1:0]        words [0:DEPTH-1];
    reg [POINTER_BITS-1:0] write_pointer;
    reg [DEPTH-1:0]        read_select;      // one-hot head position

    always @(posedge clk) begin
        if (write)
            words[write_pointer] <= write_word;
    end

    // The head is selected by a one-hot pointer, so no pointer bit fans out to
    // the whole read multiplexer in the cycle that corrects the word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            if (write)
                write_pointer <= (write_pointer == LAST) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            if (read)
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
    end

    integer r;
    always @(*) begin
        read_word = {WIDTH{1'b0}};
        for (r = 0; r < DEPTH; r = r + 1)
            read_word = read_word | (words[r] & {WIDTH{read_select[r]}});
    end

endmodule
