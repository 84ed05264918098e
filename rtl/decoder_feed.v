// Decoder input arbitration between received flits and scrub flits, with the decoder's input register.
module decoder_feed #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             rx_flit_ready,
    input  wire [WIDTH-1:0] rx_word,
    output wire             rx_word_pop,
    input  wire             link_rx_ready,
    input  wire             scrub_flit_ready,
    input  wire             scrub_word_valid,
    input  wire [WIDTH-1:0] scrub_word,
    input  wire [6:0]       scrub_slot,
    output wire             scrub_take,
    output wire             scrub_feeding,
    output reg              rx_tainted,
    output reg              in_valid,
    output reg  [WIDTH-1:0] in_word,
    output reg              in_last,
    output reg  [7:0]       in_tag
);

    localparam FLIT_WORDS = 512 / WIDTH;
    localparam COUNT_BITS = (WIDTH == 16) ? 5 : 4;

    localparam integer          LAST_INDEX = FLIT_WORDS - 1;
    localparam [COUNT_BITS-1:0] LAST_WORD  = LAST_INDEX[COUNT_BITS-1:0];

    reg                  busy;
    reg                  from_scrub;
    reg [COUNT_BITS-1:0] word_count;

    // FLIT BOUNDARY
    // A received flit goes first at every boundary, and the one being fed
    // is never interrupted.
    wire start_rx    = ~busy & rx_flit_ready & link_rx_ready;
    wire start_scrub = ~busy & ~start_rx & scrub_flit_ready;

    // WORD SOURCE
    // A received flit whose path is reset while it is fed is finished with
    // zero words and dropped, because its FIFO has been emptied.
    wire rx_active   = start_rx | (busy & ~from_scrub);
    wire rx_live     = rx_active & link_rx_ready & ~(busy & rx_tainted);
    wire scrub_active = start_scrub | (busy & from_scrub);

    assign rx_word_pop   = rx_live;
    assign scrub_take    = scrub_active & scrub_word_valid;
    assign scrub_feeding = busy & from_scrub;

    wire                  word_taken  = rx_active | scrub_take;
    wire [COUNT_BITS-1:0] word_index  = busy ? word_count : {COUNT_BITS{1'b0}};
    wire                  last_taken  = word_taken & (word_index == LAST_WORD);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            from_scrub <= 1'b0;
            word_count <= {COUNT_BITS{1'b0}};
            rx_tainted <= 1'b0;
        end else begin
            if (start_rx | start_scrub) begin
                from_scrub <= start_scrub;
            end
            if (start_rx) begin
                rx_tainted <= 1'b0;
            end else if (busy & ~from_scrub & ~link_rx_ready) begin
                rx_tainted <= 1'b1;
            end
            if (word_taken) begin
                busy       <= ~last_taken;
                word_count <= word_index + 1'b1;
            end
        end
    end

    // DECODER INPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_last  <= 1'b0;
            in_tag   <= 8'd0;
        end else begin
            in_valid <= word_taken;
            in_last  <= last_taken;
            if (start_rx) begin
                in_tag <= 8'd0;
            end else if (start_scrub) begin
                in_tag <= {1'b1, scrub_slot};
            end
        end
    end

    // The word register loads every cycle, and in_valid qualifies it.
    always @(posedge clk) begin
        in_word <= rx_live ? rx_word : (scrub_take ? scrub_word : {WIDTH{1'b0}});
    end

endmodule
