// Asynchronous FIFO with Gray-coded pointers and a flop array.
module async_fifo #(
    parameter WIDTH         = 9,
    parameter ADDRESS_WIDTH = 3
) (
    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_enable,
    output wire [WIDTH-1:0] read_data,
    output wire             read_valid
);

    localparam DEPTH = 1 << ADDRESS_WIDTH;

    reg  [WIDTH-1:0]       memory [0:DEPTH-1];
    reg  [ADDRESS_WIDTH:0] write_binary;
    reg  [ADDRESS_WIDTH:0] write_gray;
    reg  [ADDRESS_WIDTH:0] read_binary;
    reg  [ADDRESS_WIDTH:0] read_gray;
    wire [ADDRESS_WIDTH:0] read_gray_synced;   // in the write domain
    wire [ADDRESS_WIDTH:0] write_gray_synced;  // in the read domain
    wire [ADDRESS_WIDTH:0] write_binary_next;
    wire [ADDRESS_WIDTH:0] read_binary_next;
    wire                   write_full;
    wire                   write_taken;
    wire                   read_taken;

    // WRITE SIDE
    // A write into a full FIFO is dropped, which the framing above sees as a
    // short flit or packet.
    assign write_full = (write_gray == {~read_gray_synced[ADDRESS_WIDTH:ADDRESS_WIDTH-1],
                                         read_gray_synced[ADDRESS_WIDTH-2:0]});
    assign write_taken = write_enable & ~write_full;
    assign write_binary_next = write_binary + 1'b1;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= {(ADDRESS_WIDTH+1){1'b0}};
            write_gray   <= {(ADDRESS_WIDTH+1){1'b0}};
        end else if (write_taken) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always @(posedge write_clk) begin
        if (write_taken) begin
            memory[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
        end
    end

    synchronizer #(
        .WIDTH (ADDRESS_WIDTH + 1)
    ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // READ SIDE
    assign read_valid = (read_gray != write_gray_synced);
    assign read_taken = read_enable & read_valid;
    assign read_binary_next = read_binary + 1'b1;
    assign read_data = memory[read_binary[ADDRESS_WIDTH-1:0]];

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= {(ADDRESS_WIDTH+1){1'b0}};
            read_gray   <= {(ADDRESS_WIDTH+1){1'b0}};
        end else if (read_taken) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

    synchronizer #(
        .WIDTH (ADDRESS_WIDTH + 1)
    ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

endmodule
