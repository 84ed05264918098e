// Flit builder, flit encoder and link serializer of the transmit direction.
module transmitter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_tx_clock,
    input  wire         link_beat_phase,
    output reg  [7:0]   link_tx_data,
    output reg          link_tx_frame,
    output wire [6:0]   slot_cycle,
    input  wire         payload_valid,
    input  wire [383:0] payload_data,
    output wire         payload_take,
    input  wire         build_allowed,
    input  wire [11:0]  build_sequence,
    input  wire [11:0]  header_ack,
    input  wire [11:0]  header_credit,
    input  wire         restart,
    output wire         build_start,
    output reg          build_active,
    output wire [6:0]   build_slot,
    output wire         build_done,
    output wire         write_request,
    output wire [7:0]   write_address,
    output wire [255:0] write_data,
    input  wire         write_grant,
    input  wire [1:0]   slot_kind,
    input  wire [63:0]  control_header,
    input  wire         control_start,
    input  wire [255:0] replay_data_out,
    input  wire         inject_arm,
    input  wire [8:0]   inject_first,
    input  wire [3:0]   inject_count
);

    localparam [1:0] KIND_EMPTY   = 2'd0;
    localparam [1:0] KIND_DATA    = 2'd1;
    localparam [1:0] KIND_CONTROL = 2'd2;

    localparam [3:0] LAST_ENCODER_WORD = 4'd13;

    // ENCODER SHARING
    // A control flit waits at most for one build to finish, and its check
    // bits are still needed only halfway through its slot.
    reg        control_pending;
    reg        control_active;
    reg        encoder_feeding;
    reg [3:0]  encoder_index;
    reg        encoder_valid;
    reg        encoder_first;
    reg [31:0] encoder_word;

    reg        build_finishing;
    reg        build_cancelled;
    reg        row0_written;
    reg        row1_data;
    reg        codes_ready;
    reg        request_row0;
    reg        request_row1;
    reg [11:0] build_header_sequence;
    reg [11:0] build_header_ack;
    reg [11:0] build_header_credit;

    wire        encoder_out_valid;
    wire [23:0] encoder_crc;
    wire [39:0] encoder_check;

    wire encoder_idle  = ~build_active & ~control_active;
    wire control_begin = encoder_idle & control_pending;

    assign build_start = encoder_idle & ~control_pending & ~control_start & payload_valid & build_allowed & ~restart;

    // BUILD
    wire [63:0] build_header = {20'd0, build_header_credit, build_header_ack, build_header_sequence, 4'b0000, 4'd1};
    wire        row0_grant   = write_grant & request_row0;
    wire        row1_grant   = write_grant & request_row1;
    wire        codes_arrive = encoder_out_valid & ~control_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_active          <= 1'b0;
            build_finishing       <= 1'b0;
            build_cancelled       <= 1'b0;
            row0_written          <= 1'b0;
            row1_data             <= 1'b0;
            codes_ready           <= 1'b0;
            request_row0          <= 1'b0;
            request_row1          <= 1'b0;
            build_header_sequence <= 12'd0;
            build_header_ack      <= 12'd0;
            build_header_credit   <= 12'd0;
        end else begin
            if (build_start) begin
                build_active          <= 1'b1;
                build_cancelled       <= 1'b0;
                row0_written          <= 1'b0;
                row1_data             <= 1'b0;
                codes_ready           <= 1'b0;
                request_row0          <= 1'b1;
                request_row1          <= 1'b0;
                build_header_sequence <= build_sequence;
                build_header_ack      <= header_ack;
                build_header_credit   <= header_credit;
            end else begin
                if (restart & build_active) begin
                    build_cancelled <= 1'b1;
                end
                if (row0_grant) begin
                    row0_written <= 1'b1;
                    row1_data    <= 1'b1;
                    request_row0 <= 1'b0;
                end
                if (codes_arrive) begin
                    codes_ready <= 1'b1;
                end
                if (row1_grant) begin
                    row1_data <= 1'b0;
                end
                request_row1 <= (request_row1 & ~row1_grant) | (codes_arrive & (row0_written | row0_grant)) | (row0_grant & codes_ready);
                if (build_finishing) begin
                    build_active <= 1'b0;
                end
            end
            build_finishing <= row1_grant;
        end
    end

    // UPSET INJECTION
    // The upset is taken by the next build, so it lands in the stored copy
    // after encoding, as an SRAM upset would.
    reg       inject_pending;
    reg [8:0] inject_pending_first;
    reg [3:0] inject_pending_count;
    reg       inject_active;
    reg [8:0] inject_active_first;
    reg [3:0] inject_active_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_pending       <= 1'b0;
            inject_pending_first <= 9'd0;
            inject_pending_count <= 4'd0;
            inject_active        <= 1'b0;
            inject_active_first  <= 9'd0;
            inject_active_count  <= 4'd0;
        end else begin
            if (inject_arm) begin
                inject_pending       <= inject_count != 4'd0;
                inject_pending_first <= inject_first;
                inject_pending_count <= inject_count;
            end else if (build_start) begin
                inject_pending <= 1'b0;
            end
            if (build_start) begin
                inject_active       <= inject_pending;
                inject_active_first <= inject_pending_first;
                inject_active_count <= inject_pending_count;
            end else if (build_finishing) begin
                inject_active <= 1'b0;
            end
        end
    end

    // Counts above 8 give an empty window.
    wire [7:0]  inject_ones      = 8'hFF >> (4'd8 - inject_active_count);
    wire [15:0] inject_window    = {8'd0, inject_ones} << inject_active_first[2:0];
    wire [5:0]  inject_byte      = inject_active_first[8:3];
    wire [5:0]  inject_next_byte = inject_byte + 6'd1;
    reg  [255:0] inject_mask;
    integer      byte_index;

    always @(*) begin
        inject_mask = 256'd0;
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin
            if (inject_active & ({row1_data, 5'd0} + byte_index[5:0] == inject_byte)) begin
                inject_mask[8*byte_index +: 8] = inject_window[7:0];
            end else if (inject_active & ({row1_data, 5'd0} + byte_index[5:0] == inject_next_byte)) begin
                inject_mask[8*byte_index +: 8] = inject_window[15:8];
            end
        end
    end

    // A build cancelled by a restart still writes both rows, so the slot
    // holds a whole codeword for the scrubber, but it is neither counted
    // nor taken from the host.
    assign build_done    = build_finishing & ~build_cancelled & ~restart;
    assign payload_take  = build_done;
    assign build_slot    = build_header_sequence[6:0];
    assign write_request = request_row0 | request_row1;
    assign write_address = {build_slot, row0_written};
    // The 256-bit data select has a flop of its own, so the request and
    // address logic do not sit behind its fanout.
    assign write_data    = inject_mask ^ (row1_data ? {encoder_check, encoder_crc, payload_data[383:192]}
                                                    : {payload_data[191:0], build_header});

    // ENCODER FEED
    reg [31:0] build_word;

    always @(*) begin
        case (encoder_index)
            4'd0:    build_word = build_header[31:0];
            4'd1:    build_word = build_header[63:32];
            4'd2:    build_word = payload_data[31:0];
            4'd3:    build_word = payload_data[63:32];
            4'd4:    build_word = payload_data[95:64];
            4'd5:    build_word = payload_data[127:96];
            4'd6:    build_word = payload_data[159:128];
            4'd7:    build_word = payload_data[191:160];
            4'd8:    build_word = payload_data[223:192];
            4'd9:    build_word = payload_data[255:224];
            4'd10:   build_word = payload_data[287:256];
            4'd11:   build_word = payload_data[319:288];
            4'd12:   build_word = payload_data[351:320];
            default: build_word = payload_data[383:352];
        endcase
    end

    wire [31:0] control_word = (encoder_index == 4'd0) ? control_header[31:0] :
                               (encoder_index == 4'd1) ? control_header[63:32] :
                               32'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_pending <= 1'b0;
            control_active  <= 1'b0;
            encoder_feeding <= 1'b0;
            encoder_index   <= 4'd0;
            encoder_valid   <= 1'b0;
            encoder_first   <= 1'b0;
        end else begin
            if (control_start) begin
                control_pending <= 1'b1;
            end else if (control_begin) begin
                control_pending <= 1'b0;
            end
            if (control_begin) begin
                control_active <= 1'b1;
            end else if (encoder_out_valid & control_active) begin
                control_active <= 1'b0;
            end

            if (control_begin | build_start) begin
                encoder_feeding <= 1'b1;
                encoder_index   <= 4'd0;
            end else if (encoder_feeding) begin
                encoder_feeding <= (encoder_index != LAST_ENCODER_WORD);
                encoder_index   <= encoder_index + 1'b1;
            end
            encoder_valid <= encoder_feeding;
            encoder_first <= encoder_feeding & (encoder_index == 4'd0);
        end
    end

    always @(posedge clk) begin
        encoder_word <= control_active ? control_word : build_word;
    end

    flit_encoder u_encoder (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (encoder_valid),
        .in_first  (encoder_first),
        .in_word   (encoder_word),
        .out_valid (encoder_out_valid),
        .out_crc   (encoder_crc),
        .out_check (encoder_check)
    );

    reg [63:0] control_codes;

    always @(posedge clk) begin
        if (encoder_out_valid & control_active) begin
            control_codes <= {encoder_check, encoder_crc};
        end
    end

    // SERIALIZER
    // Row 0 of the next slot and row 1 of this one are read so that they
    // reach the pin registers in the cycles that move beats 63 and 31.
    reg [5:0]   beat;
    reg [1:0]   current_kind;
    reg [255:0] shift;
    reg [7:0]   beat_data;
    reg         beat_frame;

    wire beat_move = link_beat_phase;
    wire slot_last = (beat == 6'd63);
    wire half_last = (beat == 6'd31);
    wire sending   = (current_kind != KIND_EMPTY);

    assign slot_cycle = {beat, link_beat_phase};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat         <= 6'd0;
            current_kind <= KIND_EMPTY;
            beat_data    <= 8'd0;
            beat_frame   <= 1'b0;
        end else if (beat_move) begin
            beat       <= beat + 1'b1;
            beat_data  <= sending ? shift[7:0] : 8'd0;
            beat_frame <= sending & (beat == 6'd0);
            if (slot_last) begin
                current_kind <= slot_kind;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_move) begin
            if (slot_last) begin
                case (slot_kind)
                    KIND_DATA:    shift <= replay_data_out;
                    KIND_CONTROL: shift <= {192'd0, control_header};
                    default:      shift <= 256'd0;
                endcase
            end else if (half_last) begin
                case (current_kind)
                    KIND_DATA:    shift <= replay_data_out;
                    KIND_CONTROL: shift <= {control_codes, 192'd0};
                    default:      shift <= 256'd0;
                endcase
            end else begin
                shift <= {8'd0, shift[255:8]};
            end
        end
    end

    // PORT REGISTERS
    // The beat register changes only at the end of a phase-high cycle, so
    // these flops on the divided clock see a full core period either side.
    always @(posedge link_tx_clock or negedge rst_n) begin
        if (!rst_n) begin
            link_tx_data  <= 8'd0;
            link_tx_frame <= 1'b0;
        end else begin
            link_tx_data  <= beat_data;
            link_tx_frame <= beat_frame;
        end
    end

endmodule
