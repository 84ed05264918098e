// Assembly and staging registers for host payloads on their way to the transmitter.
module host_payload_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         byte_write,
    input  wire [5:0]   byte_index,
    input  wire [7:0]   byte_value,
    input  wire         payload_complete,
    output reg          assembly_full,
    output reg          payload_valid,
    output reg  [383:0] payload_data,
    input  wire         payload_take
);

    reg [383:0] assembly;

    wire move = assembly_full & (~payload_valid | payload_take);

    // ASSEMBLY
    genvar k;
    generate
        for (k = 0; k < 48; k = k + 1) begin : g_byte
            always @(posedge clk) begin
                if (byte_write & (byte_index == k)) begin
                    assembly[8*k+7:8*k] <= byte_value;
                end
            end
        end
    endgenerate

    // STAGING
    // Both flags survive a host receive reset, so a complete payload is
    // still built and sent.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly_full <= 1'b0;
            payload_valid <= 1'b0;
        end else begin
            assembly_full <= payload_complete | (assembly_full & ~move);
            payload_valid <= move | (payload_valid & ~payload_take);
        end
    end

    always @(posedge clk) begin
        if (move) begin
            payload_data <= assembly;
        end
    end

endmodule
