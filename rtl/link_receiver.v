// Link byte capture, clock crossing, flit framing and the receive word FIFO.
module link_receiver #(
    parameter WIDTH = 32
) (
    input  wire             link_rx_clock,
    input  wire             link_rx_rst_n,
    input  wire             link_rx_frame,
    input  wire [7:0]       link_rx_data,
    input  wire             clk,
    input  wire             rst_n,
    output wire             rx_flit_ready,
    output wire [WIDTH-1:0] rx_word,
    input  wire             rx_word_pop
);

    function integer bits_for;
        input integer value;
        integer remaining;
        begin
            bits_for = 1;
            remaining = value >> 1;
            while (remaining > 0) begin
                bits_for = bits_for + 1;
                remaining = remaining >> 1;
            end
        end
    endfunction

    localparam BYTES_PER_WORD = WIDTH / 8;
    localparam FLIT_WORDS     = 512 / WIDTH;
    localparam DEPTH          = FLIT_WORDS + FLIT_WORDS / 2;
    localparam POINTER_WIDTH  = bits_for(DEPTH - 1);
    localparam COUNT_WIDTH    = bits_for(DEPTH);

    localparam [COUNT_WIDTH-1:0]   FLIT_WORD_COUNT = FLIT_WORDS[COUNT_WIDTH-1:0];
    localparam [COUNT_WIDTH:0]     DEPTH_COUNT     = DEPTH[COUNT_WIDTH:0];
    localparam [POINTER_WIDTH-1:0] LAST_POINTER    = DEPTH[POINTER_WIDTH-1:0] - 1'b1;

    // CAPTURE DOMAIN
    reg       capture_frame;
    reg [7:0] capture_data;

    always @(posedge link_rx_clock or negedge link_rx_rst_n) begin
        if (!link_rx_rst_n) begin
            capture_frame <= 1'b0;
            capture_data  <= 8'd0;
        end else begin
            capture_frame <= link_rx_frame;
            capture_data  <= link_rx_data;
        end
    end

    // CROSSING
    wire       fifo_valid;
    wire [8:0] fifo_beat;

    // The core side reads twice as fast as beats arrive, so it pops every
    // cycle and eight entries never fill.
    async_fifo #(
        .WIDTH         (9),
        .ADDRESS_WIDTH (3)
    ) u_beat_fifo (
        .write_clk    (link_rx_clock),
        .write_rst_n  (link_rx_rst_n),
        .write_enable (1'b1),
        .write_data   ({capture_frame, capture_data}),
        .read_clk     (clk),
        .read_rst_n   (rst_n),
        .read_enable  (1'b1),
        .read_data    (fifo_beat),
        .read_valid   (fifo_valid)
    );

    // Each beat is registered once in the core domain, which keeps the FIFO
    // read mux out of the word assembly's cycle. The register loads only a
    // valid entry, since the entry under an empty read pointer may be changing.
    reg       beat_valid;
    reg [8:0] beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat       <= 9'd0;
        end else begin
            beat_valid <= fifo_valid;
            if (fifo_valid) begin
                beat <= fifo_beat;
            end
        end
    end

    // WORD ASSEMBLY
    reg                     in_flit;
    reg [5:0]               beat_count;
    reg [WIDTH-9:0]         word_shift;
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] flit_start;
    reg [COUNT_WIDTH-1:0]   partial_words;

    wire                     beat_frame  = beat[8];
    wire [7:0]               beat_byte   = beat[7:0];
    wire                     flit_byte   = beat_valid & (beat_frame | in_flit);
    wire [5:0]               beat_index  = beat_frame ? 6'd0 : beat_count;
    wire                     word_done   = flit_byte & ((beat_index % BYTES_PER_WORD) == BYTES_PER_WORD - 1);
    wire                     flit_done   = flit_byte & (beat_index == 6'd63);
    wire [WIDTH-1:0]         word_value  = {beat_byte, word_shift};

    // A frame pulse drops the partial flit by moving back to its start.
    wire [POINTER_WIDTH-1:0] word_pointer = beat_frame ? flit_start : write_pointer;
    wire [COUNT_WIDTH-1:0]   word_count   = beat_frame ? {COUNT_WIDTH{1'b0}} : partial_words;
    wire [POINTER_WIDTH-1:0] word_pointer_next = (word_pointer == LAST_POINTER) ? {POINTER_WIDTH{1'b0}} : word_pointer + 1'b1;

    reg  [COUNT_WIDTH-1:0]   committed_words;
    wire [COUNT_WIDTH:0]     words_held = committed_words + word_count;
    wire                     room       = (words_held < DEPTH_COUNT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flit       <= 1'b0;
            beat_count    <= 6'd0;
            write_pointer <= {POINTER_WIDTH{1'b0}};
            flit_start    <= {POINTER_WIDTH{1'b0}};
            partial_words <= {COUNT_WIDTH{1'b0}};
        end else if (flit_byte) begin
            beat_count <= beat_index + 1'b1;
            if (word_done & ~room) begin
                in_flit       <= 1'b0;
                write_pointer <= flit_start;
                partial_words <= {COUNT_WIDTH{1'b0}};
            end else if (flit_done) begin
                in_flit       <= 1'b0;
                write_pointer <= word_pointer_next;
                flit_start    <= word_pointer_next;
                partial_words <= {COUNT_WIDTH{1'b0}};
            end else if (word_done) begin
                in_flit       <= 1'b1;
                write_pointer <= word_pointer_next;
                partial_words <= word_count + 1'b1;
            end else begin
                in_flit       <= 1'b1;
                write_pointer <= word_pointer;
                partial_words <= word_count;
            end
        end
    end

    always @(posedge clk) begin
        if (flit_byte) begin
            word_shift <= word_value[WIDTH-1:8];
        end
    end

    // RECEIVE WORD FIFO
    reg [WIDTH-1:0]         words [0:DEPTH-1];
    reg [POINTER_WIDTH-1:0] read_pointer;

    wire                     word_write = word_done & room;
    wire                     flit_commit = flit_done & room;
    wire                     pop_taken = rx_word_pop & (committed_words != {COUNT_WIDTH{1'b0}});
    wire [POINTER_WIDTH-1:0] read_pointer_next = (read_pointer == LAST_POINTER) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
    wire [COUNT_WIDTH-1:0]   committed_added = flit_commit ? FLIT_WORD_COUNT : {COUNT_WIDTH{1'b0}};

    always @(posedge clk) begin
        if (word_write) begin
            words[word_pointer] <= word_value;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer    <= {POINTER_WIDTH{1'b0}};
            committed_words <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (pop_taken) begin
                read_pointer <= read_pointer_next;
            end
            committed_words <= committed_words + committed_added - {{(COUNT_WIDTH-1){1'b0}}, pop_taken};
        end
    end

    assign rx_flit_ready = (committed_words >= FLIT_WORD_COUNT);
    assign rx_word       = words[read_pointer];

endmodule
