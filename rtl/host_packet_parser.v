// Parses host packets into payload bytes, configuration accesses and drops.
module host_packet_parser (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        entry_valid,
    input  wire        entry_frame,
    input  wire [7:0]  entry_byte,
    output wire        entry_pop,
    input  wire        payload_hold,
    input  wire        credit_available,
    output wire        credit_use,
    output reg         payload_active,
    output wire        payload_byte_write,
    output wire [5:0]  payload_byte_index,
    output wire [7:0]  payload_byte,
    output wire        payload_complete,
    input  wire        read_pending,
    output reg         config_write,
    output reg         config_read,
    output reg  [7:0]  config_address,
    output reg  [23:0] config_value,
    output reg         packet_dropped
);

    localparam [7:0] TYPE_DATA         = 8'h01;
    localparam [7:0] TYPE_CONFIG_WRITE = 8'h02;
    localparam [7:0] TYPE_CONFIG_READ  = 8'h03;

    reg       in_packet;
    reg [7:0] packet_type;
    reg [5:0] byte_count;   // bytes so far, type byte included

    // ENTRY DECODE
    // The bytes of a credited data packet wait while the previous payload
    // is still in the assembly register. The transmitter takes a staged
    // payload within a few tens of cycles whenever a place is free, so the
    // sixteen-entry FIFO absorbs the wait.
    wire hold = payload_hold & payload_active;

    assign entry_pop = entry_valid & ~hold;

    wire packet_start = entry_pop & entry_frame & ~in_packet;
    wire packet_byte  = entry_pop & entry_frame & in_packet;
    wire packet_end   = entry_pop & ~entry_frame & in_packet;

    wire start_data     = packet_start & (entry_byte == TYPE_DATA);
    wire data_good      = (packet_type == TYPE_DATA) & (byte_count == 6'd49) & payload_active;
    wire write_good     = (packet_type == TYPE_CONFIG_WRITE) & (byte_count == 6'd6);
    wire read_good      = (packet_type == TYPE_CONFIG_READ) & (byte_count == 6'd2) & ~read_pending;

    // CREDIT AND PAYLOAD
    // The credit is spent on the type byte, as the host counts the packet
    // when it sends it, whatever its length turns out to be.
    assign credit_use         = start_data & credit_available;
    assign payload_byte_write = packet_byte & payload_active & (byte_count <= 6'd48);
    assign payload_byte_index = byte_count - 1'b1;
    assign payload_byte       = entry_byte;
    assign payload_complete   = packet_end & data_good;

    // PACKET STATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet      <= 1'b0;
            packet_type    <= 8'd0;
            byte_count     <= 6'd0;
            payload_active <= 1'b0;
        end else if (packet_start) begin
            in_packet      <= 1'b1;
            packet_type    <= entry_byte;
            byte_count     <= 6'd1;
            payload_active <= credit_use;
        end else if (packet_byte) begin
            if (byte_count != 6'd63) begin
                byte_count <= byte_count + 1'b1;
            end
        end else if (packet_end) begin
            in_packet      <= 1'b0;
            payload_active <= 1'b0;
        end
    end

    // CONFIGURATION FIELDS
    // No register has a writable bit above 23, so the last value byte is
    // not kept.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_address <= 8'd0;
            config_value   <= 24'd0;
        end else if (packet_byte) begin
            case (byte_count)
                6'd1:    config_address      <= entry_byte;
                6'd2:    config_value[7:0]   <= entry_byte;
                6'd3:    config_value[15:8]  <= entry_byte;
                6'd4:    config_value[23:16] <= entry_byte;
                default: ;
            endcase
        end
    end

    // OUTCOME
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_write   <= 1'b0;
            config_read    <= 1'b0;
            packet_dropped <= 1'b0;
        end else begin
            config_write   <= packet_end & write_good;
            config_read    <= packet_end & read_good;
            packet_dropped <= packet_end & ~data_good & ~write_good & ~read_good;
        end
    end

endmodule
