// Drives the two receive banks from flops, link layer writes ahead of host reads.
module receive_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rxbuf_write,
    input  wire [7:0]   rxbuf_row,
    input  wire [127:0] rxbuf_data,
    input  wire [1:0]   read_request,
    input  wire [7:0]   read_row0,
    input  wire [7:0]   read_row1,
    output wire         read_grant,
    output reg  [1:0]   receive_enable,
    output reg  [1:0]   receive_write,
    output reg  [15:0]  receive_address,
    output reg  [127:0] receive_data_in
);

    // The link layer's write is always taken, so reads wait for a free cycle.
    assign read_grant = ~rxbuf_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_enable  <= 2'b00;
            receive_write   <= 2'b00;
            receive_address <= 16'd0;
        end else if (rxbuf_write) begin
            receive_enable  <= 2'b11;
            receive_write   <= 2'b11;
            receive_address <= {rxbuf_row, rxbuf_row};
        end else begin
            receive_enable  <= read_request;
            receive_write   <= 2'b00;
            receive_address <= {read_row1, read_row0};
        end
    end

    always @(posedge clk) begin
        if (rxbuf_write) begin
            receive_data_in <= rxbuf_data;
        end
    end

endmodule
