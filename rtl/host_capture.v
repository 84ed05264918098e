// Host byte capture and its crossing into the core clock domain.
module host_capture (
    input  wire       host_rx_clock,
    input  wire       host_rx_rst_n,
    input  wire       host_rx_frame,
    input  wire [7:0] host_rx_data,
    input  wire       clk,
    input  wire       rst_n,
    output wire       entry_valid,
    output wire       entry_frame,
    output wire [7:0] entry_byte,
    input  wire       entry_pop
);

    // CAPTURE DOMAIN
    reg       capture_frame;
    reg [7:0] capture_data;
    reg       frame_previous;
    reg       armed;

    // The frame register leaves reset high, so a packet already running
    // when the reset ends is ignored until the frame is seen low.
    always @(posedge host_rx_clock or negedge host_rx_rst_n) begin
        if (!host_rx_rst_n) begin
            capture_frame  <= 1'b1;
            capture_data   <= 8'd0;
            frame_previous <= 1'b0;
            armed          <= 1'b0;
        end else begin
            capture_frame  <= host_rx_frame;
            capture_data   <= host_rx_data;
            frame_previous <= capture_frame;
            armed          <= armed | ~capture_frame;
        end
    end

    // Every packet byte is written, and so is the first low beat after a
    // packet, which marks its end for the parser.
    wire beat_write = armed & (capture_frame | frame_previous);

    // CROSSING
    wire       fifo_valid;
    wire [8:0] fifo_entry;
    wire       fifo_pop;

    async_fifo #(
        .WIDTH         (9),
        .ADDRESS_WIDTH (4)
    ) u_beat_fifo (
        .write_clk    (host_rx_clock),
        .write_rst_n  (host_rx_rst_n),
        .write_enable (beat_write),
        .write_data   ({capture_frame, capture_data}),
        .read_clk     (clk),
        .read_rst_n   (rst_n),
        .read_enable  (fifo_pop),
        .read_data    (fifo_entry),
        .read_valid   (fifo_valid)
    );

    // OUTPUT REGISTER
    // One registered entry keeps the FIFO read mux out of the parser's cycle.
    reg       stage_valid;
    reg [8:0] stage_entry;

    assign fifo_pop = ~stage_valid | entry_pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_entry <= 9'd0;
        end else if (fifo_pop) begin
            stage_valid <= fifo_valid;
            if (fifo_valid) begin
                stage_entry <= fifo_entry;
            end
        end
    end

    assign entry_valid = stage_valid;
    assign entry_frame = stage_entry[8];
    assign entry_byte  = stage_entry[7:0];

endmodule
