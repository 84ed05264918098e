// Host transmit serializer for credit, read data, data and lost packets.
module host_serializer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         host_tx_clock,
    input  wire         host_beat_phase,
    output reg          host_tx_frame,
    output reg  [7:0]   host_tx_data,
    input  wire         host_rx_ready,
    input  wire         restart_request,
    input  wire [7:0]   granted,
    input  wire         read_pending,
    input  wire [7:0]   read_address,
    input  wire [31:0]  read_value,
    output wire         read_sent,
    input  wire [6:0]   rxbuf_committed,
    output reg  [6:0]   rxbuf_freed,
    output reg  [1:0]   read_request,
    output reg  [7:0]   read_row0,
    output reg  [7:0]   read_row1,
    input  wire         read_grant,
    input  wire [127:0] receive_data_out
);

    localparam [7:0] TYPE_DATA    = 8'h81;
    localparam [7:0] TYPE_CREDIT  = 8'h82;
    localparam [7:0] TYPE_READ    = 8'h83;
    localparam [7:0] TYPE_LOST    = 8'h84;
    localparam [7:0] TYPE_RESTART = 8'h85;

    localparam [2:0] KIND_RESTART = 3'd0;
    localparam [2:0] KIND_READ    = 3'd1;
    localparam [2:0] KIND_CREDIT  = 3'd2;
    localparam [2:0] KIND_DATA    = 3'd3;
    localparam [2:0] KIND_LOST    = 3'd4;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_SEND = 2'd1;
    localparam [1:0] STATE_GAP  = 2'd2;

    localparam [1:0] ENTRY_EMPTY = 2'd0;
    localparam [1:0] ENTRY_FETCH = 2'd1;
    localparam [1:0] ENTRY_READY = 2'd2;
    localparam [1:0] ENTRY_BUSY  = 2'd3;

    reg [1:0] state;
    reg [2:0] kind;
    reg [5:0] beat_index;
    reg [7:0] packet_value;
    reg       restart_pending;
    reg [7:0] granted_sent;
    reg [2:0] word_index;   // 64-bit word of the entry, odd words in bank 1
    reg [2:0] byte_index;
    reg       beat_frame;
    reg [7:0] beat_data;
    reg [1:0] entry_state;
    reg [2:0] landing;

    // PACKET CHOICE
    wire [3:0] header_type = receive_data_out[3:0];
    wire       entry_lost  = (header_type == 4'd3);
    wire       entry_ready = (entry_state == ENTRY_READY);

    wire start_restart = restart_pending & host_rx_ready;
    wire start_read    = ~restart_pending & read_pending;
    wire start_credit  = ~restart_pending & ~read_pending & (granted != granted_sent);
    wire start_entry   = ~restart_pending & ~read_pending & (granted == granted_sent) & entry_ready;
    wire start_any     = start_restart | start_read | start_credit | start_entry;

    wire idle_beat = host_beat_phase & (state == STATE_IDLE);
    wire send_beat = host_beat_phase & (state == STATE_SEND);
    wire packet_start = idle_beat & start_any;

    reg [2:0] start_kind;
    reg [7:0] start_type;

    always @(*) begin
        if (start_restart) begin
            start_kind = KIND_RESTART;
            start_type = TYPE_RESTART;
        end else if (start_read) begin
            start_kind = KIND_READ;
            start_type = TYPE_READ;
        end else if (start_credit) begin
            start_kind = KIND_CREDIT;
            start_type = TYPE_CREDIT;
        end else if (entry_lost) begin
            start_kind = KIND_LOST;
            start_type = TYPE_LOST;
        end else begin
            start_kind = KIND_DATA;
            start_type = TYPE_DATA;
        end
    end

    // BYTE CHOICE
    reg [5:0] last_index;
    reg [7:0] send_byte;

    wire [63:0] data_word = word_index[0] ? receive_data_out[127:64] : receive_data_out[63:0];
    wire [7:0]  data_byte = data_word[8*byte_index +: 8];
    wire [7:0]  lost_byte = (beat_index == 6'd1) ? receive_data_out[15:8] : {4'd0, receive_data_out[19:16]};

    reg [7:0] read_byte;

    always @(*) begin
        case (beat_index[2:0])
            3'd1:    read_byte = read_address;
            3'd2:    read_byte = read_value[7:0];
            3'd3:    read_byte = read_value[15:8];
            3'd4:    read_byte = read_value[23:16];
            default: read_byte = read_value[31:24];
        endcase
    end

    always @(*) begin
        case (kind)
            KIND_READ: begin
                last_index = 6'd5;
                send_byte  = read_byte;
            end
            KIND_DATA: begin
                last_index = 6'd48;
                send_byte  = data_byte;
            end
            KIND_LOST: begin
                last_index = 6'd2;
                send_byte  = lost_byte;
            end
            default: begin
                last_index = 6'd1;
                send_byte  = packet_value;
            end
        endcase
    end

    wire last_beat  = send_beat & (beat_index == last_index);
    wire entry_kind = (kind == KIND_DATA) | (kind == KIND_LOST);
    wire entry_done = last_beat & entry_kind;

    assign read_sent = last_beat & (kind == KIND_READ);

    // BEAT REGISTERS
    // Everything here changes only at the end of a beat-phase cycle, so the
    // port registers on host_tx_clock see a full core period either side.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            kind         <= KIND_RESTART;
            beat_index   <= 6'd0;
            packet_value <= 8'd0;
            beat_frame   <= 1'b0;
            beat_data    <= 8'd0;
            word_index   <= 3'd0;
            byte_index   <= 3'd0;
        end else if (host_beat_phase) begin
            case (state)
                STATE_IDLE: begin
                    if (start_any) begin
                        state        <= STATE_SEND;
                        kind         <= start_kind;
                        beat_index   <= 6'd1;
                        packet_value <= granted;
                        beat_frame   <= 1'b1;
                        beat_data    <= start_type;
                        word_index   <= 3'd1;
                        byte_index   <= 3'd0;
                    end else begin
                        beat_frame   <= 1'b0;
                        beat_data    <= 8'd0;
                    end
                end
                STATE_SEND: begin
                    beat_frame <= 1'b1;
                    beat_data  <= send_byte;
                    beat_index <= beat_index + 1'b1;
                    byte_index <= byte_index + 1'b1;
                    if (byte_index == 3'd7) begin
                        word_index <= word_index + 1'b1;
                    end
                    if (beat_index == last_index) begin
                        state <= STATE_GAP;
                    end
                end
                default: begin
                    state      <= STATE_IDLE;
                    beat_frame <= 1'b0;
                    beat_data  <= 8'd0;
                end
            endcase
        end
    end

    // CREDIT RESTART AND CREDIT STATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_pending <= 1'b1;
            granted_sent    <= 8'd0;
        end else begin
            if (restart_request) begin
                restart_pending <= 1'b1;
            end else if (packet_start & start_restart) begin
                restart_pending <= 1'b0;
            end
            if (packet_start & (start_restart | start_credit)) begin
                granted_sent <= granted;
            end
        end
    end

    // PORT REGISTERS
    always @(posedge host_tx_clock or negedge rst_n) begin
        if (!rst_n) begin
            host_tx_frame <= 1'b0;
            host_tx_data  <= 8'd0;
        end else begin
            host_tx_frame <= beat_frame;
            host_tx_data  <= beat_data;
        end
    end

    // RECEIVE BUFFER READS
    // The first two words of an entry are fetched before its packet starts.
    // Each later word is fetched into the other bank's pin register when the
    // packet starts on the current word, eight beats before it is needed.
    wire       entry_waiting = (rxbuf_committed != rxbuf_freed);
    wire       fetch_start   = (entry_state == ENTRY_EMPTY) & entry_waiting;
    wire       fetch_granted = (entry_state == ENTRY_FETCH) & (read_request != 2'b00) & read_grant;
    wire [2:0] next_word     = word_index + 1'b1;
    wire       prefetch      = send_beat & (kind == KIND_DATA) & (byte_index == 3'd0) & (word_index <= 3'd5);
    wire [7:0] next_row      = {rxbuf_freed[5:0], next_word[2:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 2'b00;
            read_row0    <= 8'd0;
            read_row1    <= 8'd0;
        end else if (fetch_start) begin
            read_request <= 2'b11;
            read_row0    <= {rxbuf_freed[5:0], 2'b00};
            read_row1    <= {rxbuf_freed[5:0], 2'b00};
        end else if (prefetch & next_word[0]) begin
            read_request <= 2'b10;
            read_row1    <= next_row;
        end else if (prefetch) begin
            read_request <= 2'b01;
            read_row0    <= next_row;
        end else if (read_grant) begin
            read_request <= 2'b00;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_state <= ENTRY_EMPTY;
            landing     <= 3'd0;
            rxbuf_freed <= 7'd0;
        end else begin
            landing <= {landing[1:0], fetch_granted};
            case (entry_state)
                ENTRY_EMPTY: begin
                    if (entry_waiting) begin
                        entry_state <= ENTRY_FETCH;
                    end
                end
                ENTRY_FETCH: begin
                    if (landing[2]) begin
                        entry_state <= ENTRY_READY;
                    end
                end
                ENTRY_READY: begin
                    if (packet_start & start_entry) begin
                        entry_state <= ENTRY_BUSY;
                    end
                end
                default: begin
                    if (entry_done) begin
                        entry_state <= ENTRY_EMPTY;
                        rxbuf_freed <= rxbuf_freed + 1'b1;
                    end
                end
            endcase
        end
    end

endmodule
