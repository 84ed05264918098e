// BCH decoder held back by eight more output stages, the bad input of the latency check
module bch_decoder #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_word,
    input  wire             in_last,
    input  wire [7:0]       in_tag,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_word,
    output wire             out_first,
    output wire             out_last,
    output wire [7:0]       out_tag,
    output wire             out_good,
    output wire             out_corrected
);

    localparam STAGES = 8;
    localparam BITS = WIDTH + 13;

    // DECODER
    wire             core_valid;
    wire [WIDTH-1:0] core_word;
    wire             core_first;
    wire             core_last;
    wire [7:0]       core_tag;
    wire             core_good;
    wire             core_corrected;

    bch_decoder_core #(.WIDTH(WIDTH)) u_core (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (in_valid),
        .in_word      (in_word),
        .in_last      (in_last),
        .in_tag       (in_tag),
        .out_valid    (core_valid),
        .out_word     (core_word),
        .out_first    (core_first),
        .out_last     (core_last),
        .out_tag      (core_tag),
        .out_good     (core_good),
        .out_corrected(core_corrected)
    );

    // DELAY LINE
    reg [BITS-1:0] line [0:STAGES-1];

    integer i;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < STAGES; i = i + 1)
                line[i] <= {BITS{1'b0}};
        end else begin
            line[0] <= {core_valid, core_first, core_last, core_good, core_corrected, core_tag, core_word};
            for (i = 1; i < STAGES; i = i + 1)
                line[i] <= line[i - 1];
        end
    end

    assign out_valid = line[STAGES-1][BITS-1];
    assign out_first = line[STAGES-1][BITS-2];
    assign out_last = line[STAGES-1][BITS-3];
    assign out_good = line[STAGES-1][BITS-4];
    assign out_corrected = line[STAGES-1][BITS-5];
    assign out_tag = line[STAGES-1][WIDTH+7:WIDTH];
    assign out_word = line[STAGES-1][WIDTH-1:0];

endmodule
