// Link protocol state, slot decisions, receive protocol, replay banks, decoder sharing and scrubbing.
module replay_controller #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             rx_flit_ready,
    input  wire [WIDTH-1:0] rx_word,
    output wire             rx_word_pop,
    input  wire             link_rx_ready,
    output wire             decoder_in_valid,
    output wire [WIDTH-1:0] decoder_in_word,
    output wire             decoder_in_last,
    output wire [7:0]       decoder_in_tag,
    input  wire             decoder_out_valid,
    input  wire [WIDTH-1:0] decoder_out_word,
    input  wire             decoder_out_first,
    input  wire             decoder_out_last,
    input  wire [7:0]       decoder_out_tag,
    input  wire             decoder_out_good,
    input  wire             decoder_out_corrected,
    input  wire [6:0]       slot_cycle,
    output wire             build_allowed,
    output wire [11:0]      build_sequence,
    output wire [11:0]      header_ack,
    output reg  [11:0]      header_credit,
    output wire             restart,
    input  wire             build_start,
    input  wire             build_active,
    input  wire [6:0]       build_slot,
    input  wire             build_done,
    input  wire             write_request,
    input  wire [7:0]       write_address,
    input  wire [255:0]     write_data,
    output wire             write_grant,
    output reg  [1:0]       slot_kind,
    output reg  [63:0]      control_header,
    output reg              control_start,
    output wire             replay_enable,
    output wire             replay_write,
    output wire [7:0]       replay_address,
    output wire [255:0]     replay_data_in,
    input  wire [255:0]     replay_data_out,
    output reg              rxbuf_write,
    output reg  [7:0]       rxbuf_row,
    output wire [127:0]     rxbuf_data,
    output reg  [6:0]       rxbuf_committed,
    input  wire [6:0]       rxbuf_freed,
    output wire [2:0]       build_places_free,
    input  wire             scrub_enable,
    input  wire [7:0]       handshake_period,
    input  wire [7:0]       replay_timeout,
    output wire             link_up,
    output reg              nak_pending,
    output wire [11:0]      next_send,
    output wire [11:0]      expected,
    output wire [7:0]       replay_occupancy,
    output reg              event_corrected,
    output reg              event_uncorrectable,
    output reg              event_nak_sent,
    output reg              event_replay,
    output wire             event_scrub_rewrite,
    output reg              event_lost,
    output wire             alarm_uncorrectable,
    output reg              alarm_lost,
    output wire             log_valid,
    output wire [6:0]       log_slot,
    output wire [3:0]       log_count,
    output wire             log_overflow,
    input  wire             log_pop,
    output wire             scrub_pass_done,
    output wire [15:0]      scrub_pass_cycles
);

    localparam [1:0] KIND_EMPTY   = 2'd0;
    localparam [1:0] KIND_DATA    = 2'd1;
    localparam [1:0] KIND_CONTROL = 2'd2;

    localparam [1:0] DECIDE_EMPTY     = 2'd0;
    localparam [1:0] DECIDE_SEND      = 2'd1;
    localparam [1:0] DECIDE_HANDSHAKE = 2'd2;

    localparam [3:0] TYPE_DATA      = 4'd1;
    localparam [3:0] TYPE_HANDSHAKE = 4'd2;
    localparam [3:0] TYPE_LOST      = 4'd3;

    // Slot cycles of the serializer's schedule: the decision is computed in
    // DECIDE_CYCLE and applied in the next, and row reads are granted three
    // cycles before the beats that move rows 0 and 1 into the serializer.
    localparam [6:0] DECIDE_CYCLE   = 7'd121;
    localparam [6:0] APPLY_CYCLE    = 7'd122;
    localparam [6:0] SETTLE_CYCLE   = 7'd123;
    localparam [6:0] ROW0_READ_CYCLE = 7'd124;
    localparam [6:0] ROW1_READ_CYCLE = 7'd60;

    localparam INDEX_BITS    = (WIDTH == 16) ? 5 : 4;
    localparam POSITION_BITS = (WIDTH == 16) ? 3 : 2;
    localparam HEADER_WORDS  = 64 / WIDTH;
    localparam ROW_WORDS     = 128 / WIDTH;
    localparam integer ROW_LAST_VALUE = ROW_WORDS - 1;

    localparam [POSITION_BITS-1:0] ROW_LAST = ROW_LAST_VALUE[POSITION_BITS-1:0];

    // VOTED STATE
    wire [73:0] copy0;
    wire [73:0] copy1;
    wire [73:0] copy2;

    wire        lane_build_load;
    wire [11:0] lane_build_value;
    reg         receive_send_load;
    reg  [11:0] receive_send_value;
    reg         decision_send_load;
    reg  [11:0] decision_send_value;
    reg         decision_new_load;
    reg  [11:0] decision_new_value;
    reg         acked_load;
    reg  [11:0] acked_value;
    reg         credit_load;
    reg  [11:0] credit_value;
    reg         expected_load;
    reg  [11:0] expected_value;
    reg         seen_clear;
    reg         up_set;
    reg         restart_now;

    wire [11:0] next_build;
    wire [11:0] next_new;
    wire [11:0] acked;
    wire [11:0] credit_limit;
    wire        peer_restart_seen;
    wire        up;

    wire [11:0] unused_next_build [1:2];
    wire [11:0] unused_next_send [1:2];
    wire [11:0] unused_next_new [1:2];
    wire [11:0] unused_acked [1:2];
    wire [11:0] unused_credit_limit [1:2];
    wire [11:0] unused_expected [1:2];
    wire        unused_seen [1:2];
    wire        unused_up [1:2];

    assign lane_build_load  = build_done;
    assign lane_build_value = next_build + 1'b1;

    protocol_state_lane u_lane0 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .copy_a              (copy0),
        .copy_b              (copy1),
        .copy_c              (copy2),
        .restart             (restart_now),
        .build_load          (lane_build_load),
        .build_value         (lane_build_value),
        .receive_send_load   (receive_send_load),
        .receive_send_value  (receive_send_value),
        .decision_send_load  (decision_send_load),
        .decision_send_value (decision_send_value),
        .new_load            (decision_new_load),
        .new_value           (decision_new_value),
        .acked_load          (acked_load),
        .acked_value         (acked_value),
        .credit_load         (credit_load),
        .credit_value        (credit_value),
        .expected_load       (expected_load),
        .expected_value      (expected_value),
        .seen_clear          (seen_clear),
        .up_set              (up_set),
        .copy                (copy0),
        .next_build          (next_build),
        .next_send           (next_send),
        .next_new            (next_new),
        .acked               (acked),
        .credit_limit        (credit_limit),
        .expected            (expected),
        .peer_restart_seen   (peer_restart_seen),
        .up                  (up)
    );

    protocol_state_lane u_lane1 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .copy_a              (copy0),
        .copy_b              (copy1),
        .copy_c              (copy2),
        .restart             (restart_now),
        .build_load          (lane_build_load),
        .build_value         (lane_build_value),
        .receive_send_load   (receive_send_load),
        .receive_send_value  (receive_send_value),
        .decision_send_load  (decision_send_load),
        .decision_send_value (decision_send_value),
        .new_load            (decision_new_load),
        .new_value           (decision_new_value),
        .acked_load          (acked_load),
        .acked_value         (acked_value),
        .credit_load         (credit_load),
        .credit_value        (credit_value),
        .expected_load       (expected_load),
        .expected_value      (expected_value),
        .seen_clear          (seen_clear),
        .up_set              (up_set),
        .copy                (copy1),
        .next_build          (unused_next_build[1]),
        .next_send           (unused_next_send[1]),
        .next_new            (unused_next_new[1]),
        .acked               (unused_acked[1]),
        .credit_limit        (unused_credit_limit[1]),
        .expected            (unused_expected[1]),
        .peer_restart_seen   (unused_seen[1]),
        .up                  (unused_up[1])
    );

    protocol_state_lane u_lane2 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .copy_a              (copy0),
        .copy_b              (copy1),
        .copy_c              (copy2),
        .restart             (restart_now),
        .build_load          (lane_build_load),
        .build_value         (lane_build_value),
        .receive_send_load   (receive_send_load),
        .receive_send_value  (receive_send_value),
        .decision_send_load  (decision_send_load),
        .decision_send_value (decision_send_value),
        .new_load            (decision_new_load),
        .new_value           (decision_new_value),
        .acked_load          (acked_load),
        .acked_value         (acked_value),
        .credit_load         (credit_load),
        .credit_value        (credit_value),
        .expected_load       (expected_load),
        .expected_value      (expected_value),
        .seen_clear          (seen_clear),
        .up_set              (up_set),
        .copy                (copy2),
        .next_build          (unused_next_build[2]),
        .next_send           (unused_next_send[2]),
        .next_new            (unused_next_new[2]),
        .acked               (unused_acked[2]),
        .credit_limit        (unused_credit_limit[2]),
        .expected            (unused_expected[2]),
        .peer_restart_seen   (unused_seen[2]),
        .up                  (unused_up[2])
    );

    assign restart = restart_now;

    // CREDIT LIMIT FOR THE PEER
    wire [6:0] occupancy   = rxbuf_committed - rxbuf_freed;
    wire       buffer_full = occupancy[6];

    // The register is loaded in the cycle of a restart from the restarted
    // expected, which is zero, so that no build or slot decision after the
    // restart takes the credit of the old numbering.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_credit <= 12'd64;
        end else if (restart_now) begin
            header_credit <= 12'd64 - {5'd0, occupancy};
        end else begin
            header_credit <= expected + 12'd64 - {5'd0, occupancy};
        end
    end

    // HOST BUILD PLACES
    wire [2:0] built_ahead = next_build[2:0] - next_new[2:0];
    wire [7:0] window_used = next_build[7:0] - acked[7:0];
    wire [2:0] place_count = 3'd4 - built_ahead;
    wire [7:0] window_room = 8'd128 - window_used;

    assign build_places_free = ~up ? 3'd0 :
                               (window_room < {5'd0, place_count}) ? window_room[2:0] :
                               place_count;
    assign replay_occupancy  = window_used;
    assign link_up           = up;
    assign build_sequence    = next_build;
    assign header_ack        = expected;

    // A build may not overwrite the slot that the serializer is reading.
    reg  [6:0] send_slot;
    wire       send_slot_busy = (slot_kind == KIND_DATA) & (send_slot == next_build[6:0]);

    assign build_allowed = (build_places_free != 3'd0) & ~send_slot_busy;

    // LOST MARKS
    reg  [127:0] lost_marks;
    wire         scrub_lost_set;
    wire [6:0]   scrub_lost_slot;
    wire [6:0]   scrub_walk_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_marks <= 128'd0;
        end else begin
            if (scrub_lost_set) begin
                lost_marks[scrub_lost_slot] <= 1'b1;
            end
            if (build_start) begin
                lost_marks[next_build[6:0]] <= 1'b0;
            end
        end
    end

    // SLOT DECISION
    reg        nak_due;
    reg        restart_ack_due;
    reg [2:0]  requests_sent;    // restart requests since rst_n, up to four
    reg [7:0]  period_count;
    reg [7:0]  timeout_count;
    reg        acked_moved;

    wire [7:0]  period_limit  = (handshake_period == 8'd0) ? 8'd1 : handshake_period;
    wire [7:0]  timeout_limit = (replay_timeout == 8'd0) ? 8'd1 : replay_timeout;

    // Both counters change only when a decision is applied, so their limit
    // comparisons are registered ahead of the next decision.
    reg period_due;
    reg timeout_reached;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_due      <= 1'b0;
            timeout_reached <= 1'b0;
        end else begin
            period_due      <= (period_count >= period_limit);
            timeout_reached <= (timeout_count >= timeout_limit);
        end
    end

    // The flit at next_send and the flit at acked, which a time-out sends
    // instead, are judged side by side to keep the decision shallow. A
    // time-out fires only when acked has not moved since the previous
    // decision was applied.
    wire        all_acked       = (acked == next_new);
    wire        timeout_fire    = up & ~all_acked & timeout_reached & ~acked_moved;
    wire [11:0] new_distance    = next_new - next_send;
    wire [11:0] credit_distance = credit_limit - next_send;
    wire [11:0] acked_credit    = credit_limit - acked;
    wire        send_below_new    = (new_distance != 12'd0) & ~new_distance[11];
    wire        send_below_credit = (credit_distance != 12'd0) & ~credit_distance[11];
    wire        acked_below_credit = (acked_credit != 12'd0) & ~acked_credit[11];
    wire        send_ready      = (next_send != next_build) & (send_below_new | send_below_credit);
    wire        acked_ready     = (acked != next_build) & (~all_acked | acked_below_credit);
    wire        send_ok         = up & ~peer_restart_seen & (timeout_fire ? acked_ready : send_ready);
    wire [11:0] effective       = timeout_fire ? acked : next_send;
    wire [11:0] effective_next  = timeout_fire ? acked + 1'b1 : next_send + 1'b1;
    wire        effective_new   = timeout_fire ? 1'b0 : (next_send == next_new);
    wire        handshake_due   = link_rx_ready & (~up | restart_ack_due | nak_due | period_due);

    reg  [1:0]  decided;
    reg  [11:0] decided_sequence;
    reg         decided_nak;
    reg         decided_timeout;
    reg         decided_all_acked;
    reg         decided_request;
    reg         decided_restart_ack;
    reg  [11:0] decided_ack;
    reg  [11:0] decided_credit;

    wire decide = (slot_cycle == DECIDE_CYCLE);
    wire apply  = (slot_cycle == APPLY_CYCLE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decided             <= DECIDE_EMPTY;
            decided_sequence    <= 12'd0;
            decided_nak         <= 1'b0;
            decided_timeout     <= 1'b0;
            decided_all_acked   <= 1'b1;
            decided_request     <= 1'b0;
            decided_restart_ack <= 1'b0;
            decided_ack         <= 12'd0;
            decided_credit      <= 12'd0;
            decision_send_load  <= 1'b0;
            decision_send_value <= 12'd0;
            decision_new_load   <= 1'b0;
            decision_new_value  <= 12'd0;
        end else begin
            decision_send_load <= 1'b0;
            decision_new_load  <= 1'b0;
            if (decide) begin
                decided             <= handshake_due ? DECIDE_HANDSHAKE : (send_ok ? DECIDE_SEND : DECIDE_EMPTY);
                decided_sequence    <= effective;
                decided_nak         <= nak_due;
                decided_timeout     <= timeout_fire;
                decided_all_acked   <= all_acked;
                decided_request     <= ~up;
                decided_restart_ack <= peer_restart_seen;
                decided_ack         <= expected;
                decided_credit      <= header_credit;
                decision_send_load  <= (~handshake_due & send_ok) | timeout_fire;
                decision_send_value <= (~handshake_due & send_ok) ? effective_next : effective;
                decision_new_load   <= ~handshake_due & send_ok & effective_new;
                decision_new_value  <= effective_next;
            end
        end
    end

    // SLOT KIND
    wire decided_lost   = (decided == DECIDE_SEND) & lost_marks[decided_sequence[6:0]];
    wire decided_control = (decided == DECIDE_HANDSHAKE) | decided_lost;
    wire [3:0] decided_type = (decided == DECIDE_HANDSHAKE) ? TYPE_HANDSHAKE : TYPE_LOST;
    wire       handshake    = (decided == DECIDE_HANDSHAKE);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_kind      <= KIND_EMPTY;
            send_slot      <= 7'd0;
            control_header <= 64'd0;
            control_start  <= 1'b0;
        end else begin
            control_start <= apply & decided_control;
            if (apply) begin
                slot_kind      <= decided_control ? KIND_CONTROL : ((decided == DECIDE_SEND) ? KIND_DATA : KIND_EMPTY);
                send_slot      <= decided_sequence[6:0];
                control_header <= {20'd0, decided_credit, decided_ack, decided_sequence,
                                   1'b0, handshake & decided_restart_ack, handshake & decided_request,
                                   handshake & decided_nak, decided_type};
            end
        end
    end

    // SERIALIZER READS
    wire       row0_read      = (slot_cycle == ROW0_READ_CYCLE);
    wire       row1_read      = (slot_cycle == ROW1_READ_CYCLE);
    wire       serial_request = (row0_read | row1_read) & (slot_kind == KIND_DATA);
    wire [7:0] serial_address = {send_slot, row1_read};

    // RECEIVE VERDICTS
    wire                  link_out   = decoder_out_valid & ~decoder_out_tag[7];
    reg  [INDEX_BITS-1:0] link_index;
    reg  [63:0]           header;
    reg  [127:0]          row_data;
    reg  [5:0]            entry;
    reg                   entry_room;
    wire                  rx_tainted;

    wire [INDEX_BITS-1:0] word_index = decoder_out_first ? {INDEX_BITS{1'b0}} : link_index;

    genvar k;
    generate
        for (k = 0; k < HEADER_WORDS; k = k + 1) begin : g_header
            always @(posedge clk) begin
                if (link_out & (word_index == k)) begin
                    header[WIDTH*k+WIDTH-1:WIDTH*k] <= decoder_out_word;
                end
            end
        end
        for (k = 0; k < ROW_WORDS; k = k + 1) begin : g_row
            always @(posedge clk) begin
                if (link_out & (word_index[POSITION_BITS-1:0] == k)) begin
                    row_data[WIDTH*k+WIDTH-1:WIDTH*k] <= decoder_out_word;
                end
            end
        end
    endgenerate

    assign rxbuf_data = row_data;

    // Rows are written as they come, before the verdict, into the entry after
    // the last committed one. A rejected flit is simply not committed.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_index  <= {INDEX_BITS{1'b0}};
            entry       <= 6'd0;
            entry_room  <= 1'b0;
            rxbuf_write <= 1'b0;
            rxbuf_row   <= 8'd0;
        end else begin
            rxbuf_write <= 1'b0;
            if (link_out) begin
                link_index <= word_index + 1'b1;
                if (decoder_out_first) begin
                    entry      <= rxbuf_committed[5:0];
                    entry_room <= ~buffer_full;
                end
                if (word_index[POSITION_BITS-1:0] == ROW_LAST) begin
                    rxbuf_write <= decoder_out_first ? ~buffer_full : entry_room;
                    rxbuf_row   <= {decoder_out_first ? rxbuf_committed[5:0] : entry,
                                    word_index[INDEX_BITS-1:POSITION_BITS]};
                end
            end
        end
    end

    // RECEIVE PROTOCOL
    // A verdict is registered, compared with the voted state in the next
    // cycle and applied in the one after. The apply step skips the cycle of
    // the slot decision, the cycle in which the decision is applied and the
    // one after, so that neither acts on a comparison that the other has made
    // stale and the two never load the voted state in the same cycle.
    wire [3:0]  header_type    = header[3:0];
    wire        header_nak     = header[4];
    wire        header_request = header[5];
    wire        header_ack_bit = header[6];
    wire [11:0] header_sequence = header[19:8];
    wire [11:0] header_ack_field = header[31:20];
    wire [11:0] header_credit_field = header[43:32];
    wire        header_ok      = (header_type >= TYPE_DATA) & (header_type <= TYPE_LOST) & ~header[7] & (header[63:44] == 20'd0);

    reg        verdict_valid;
    reg        verdict_good;
    reg        verdict_corrected;
    reg        compare_valid;

    wire hold = (slot_cycle == DECIDE_CYCLE) | (slot_cycle == APPLY_CYCLE) | (slot_cycle == SETTLE_CYCLE);
    wire act  = compare_valid & ~hold;

    wire last_good = decoder_out_good & header_ok;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_valid     <= 1'b0;
            verdict_good      <= 1'b0;
            verdict_corrected <= 1'b0;
            compare_valid     <= 1'b0;
        end else begin
            verdict_valid <= link_out & decoder_out_last & ~rx_tainted;
            if (link_out & decoder_out_last) begin
                verdict_good      <= last_good;
                verdict_corrected <= decoder_out_corrected;
            end
            if (verdict_valid) begin
                compare_valid <= 1'b1;
            end else if (act) begin
                compare_valid <= 1'b0;
            end
        end
    end

    // Comparisons
    reg        ack_in_window;
    reg        ack_moves;
    reg        ack_ahead_of_send;
    reg        ack_is_new;
    reg        credit_ahead;
    reg        sequence_equal;
    reg        sequence_ahead;
    reg [11:0] expected_plus_one;

    wire [11:0] ack_span      = header_ack_field - acked;
    wire [11:0] sent_span     = next_new - acked;
    wire [11:0] send_distance = header_ack_field - next_send;
    wire [11:0] credit_step   = header_credit_field - credit_limit;
    wire [11:0] sequence_step = header_sequence - expected;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_in_window     <= 1'b0;
            ack_moves         <= 1'b0;
            ack_ahead_of_send <= 1'b0;
            ack_is_new        <= 1'b0;
            credit_ahead      <= 1'b0;
            sequence_equal    <= 1'b0;
            sequence_ahead    <= 1'b0;
            expected_plus_one <= 12'd0;
        end else begin
            ack_in_window     <= (ack_span <= sent_span);
            ack_moves         <= (ack_span != 12'd0) & (ack_span <= sent_span);
            ack_ahead_of_send <= (send_distance != 12'd0) & ~send_distance[11];
            ack_is_new        <= (header_ack_field == next_new);
            credit_ahead      <= (credit_step != 12'd0) & ~credit_step[11];
            sequence_equal    <= (sequence_step == 12'd0);
            sequence_ahead    <= (sequence_step != 12'd0) & ~sequence_step[11];
            expected_plus_one <= expected + 1'b1;
        end
    end

    // Apply
    // Flit classes
    wire good          = act & verdict_good;
    wire carries_data  = (header_type == TYPE_DATA) | (header_type == TYPE_LOST);
    wire peer_restart  = good & header_request & ~peer_restart_seen;
    // A restart_ack that arrives before the fourth restart request may answer
    // a request from before rst_n, so it is ignored.
    wire coming_up     = good & header_ack_bit & ~up & requests_sent[2];
    wire tracking      = good & (up | coming_up) & ~peer_restart;
    wire accept        = tracking & carries_data & sequence_equal & entry_room;
    wire gap           = tracking & (carries_data ? (sequence_ahead | (sequence_equal & ~entry_room)) : sequence_ahead);
    wire bad           = act & ~verdict_good;
    wire nak_request   = (bad & up) | gap;
    wire go_back       = tracking & ack_in_window & (header_nak | ack_ahead_of_send);
    wire [7:0] discarded = next_build[7:0] - acked[7:0];

    // Lane requests
    always @(*) begin
        restart_now        = peer_restart;
        acked_load         = tracking & ack_moves;
        acked_value        = header_ack_field;
        receive_send_load  = go_back;
        receive_send_value = header_ack_field;
        credit_load        = tracking & credit_ahead;
        credit_value       = header_credit_field;
        expected_load      = accept;
        expected_value     = expected_plus_one;
        seen_clear         = good & ~header_request;
        up_set             = coming_up;
    end

    // FLAGS AND COUNTERS
    reg link_rx_ready_before;

    wire handshake_sent = apply & handshake;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nak_pending          <= 1'b0;
            nak_due              <= 1'b0;
            restart_ack_due      <= 1'b0;
            requests_sent        <= 3'd0;
            period_count         <= 8'd0;
            timeout_count        <= 8'd0;
            acked_moved          <= 1'b0;
            link_rx_ready_before <= 1'b0;
            rxbuf_committed      <= 7'd0;
        end else begin
            link_rx_ready_before <= link_rx_ready;

            // NAK
            if (peer_restart) begin
                nak_pending <= 1'b0;
            end else if (nak_request & ~nak_pending) begin
                nak_pending <= 1'b1;
            end else if (accept) begin
                nak_pending <= 1'b0;
            end

            // A receive path back from its own reset asks for a replay of
            // whatever the peer sent meanwhile.
            if (peer_restart) begin
                nak_due <= 1'b0;
            end else if ((nak_request & ~nak_pending) | (link_rx_ready & ~link_rx_ready_before & up)) begin
                nak_due <= 1'b1;
            end else if (handshake_sent & decided_nak) begin
                nak_due <= 1'b0;
            end

            // Handshake causes
            if (good & header_request) begin
                restart_ack_due <= 1'b1;
            end else if (handshake_sent) begin
                restart_ack_due <= 1'b0;
            end

            // Restart requests
            if (handshake_sent & decided_request & ~requests_sent[2]) begin
                requests_sent <= requests_sent + 1'b1;
            end

            if (apply) begin
                period_count <= handshake ? 8'd0 : ((period_count == 8'hFF) ? period_count : period_count + 1'b1);
            end

            // Replay time-out
            // Verdicts are held in the apply cycle, so acked_moved records
            // every move of acked since the previous decision was applied.
            if (apply) begin
                acked_moved <= 1'b0;
                if (decided_timeout | decided_all_acked | decided_request | acked_moved) begin
                    timeout_count <= 8'd0;
                end else if (timeout_count != 8'hFF) begin
                    timeout_count <= timeout_count + 1'b1;
                end
            end else if (acked_load | peer_restart) begin
                acked_moved <= 1'b1;
            end

            // Receive commit
            if (accept) begin
                rxbuf_committed <= rxbuf_committed + 1'b1;
            end
        end
    end

    // EVENTS
    // Lost flits sent or received and flits discarded by a restart are
    // counted one pulse a cycle from a pending count.
    reg  [7:0] lost_pending;
    reg  [7:0] discard_count;
    reg        lost_sent;
    reg        lost_received;
    wire [8:0] lost_total = {1'b0, lost_pending}
                          + {1'b0, discard_count}
                          + {8'd0, lost_sent}
                          + {8'd0, lost_received}
                          - {8'd0, (lost_pending != 8'd0)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_corrected     <= 1'b0;
            event_uncorrectable <= 1'b0;
            event_nak_sent      <= 1'b0;
            event_replay        <= 1'b0;
            event_lost          <= 1'b0;
            alarm_lost          <= 1'b0;
            lost_pending        <= 8'd0;
            discard_count       <= 8'd0;
            lost_sent           <= 1'b0;
            lost_received       <= 1'b0;
        end else begin
            lost_received       <= accept & (header_type == TYPE_LOST);
            discard_count       <= peer_restart ? discarded : 8'd0;
            lost_sent           <= apply & decided_lost;
            event_corrected     <= good & verdict_corrected;
            event_uncorrectable <= bad;
            event_nak_sent      <= handshake_sent & decided_nak;
            event_replay        <= (go_back & header_nak & ~ack_is_new) | (apply & decided_timeout);
            event_lost          <= (lost_pending != 8'd0);
            alarm_lost          <= lost_sent | lost_received;
            lost_pending        <= lost_total[8] ? 8'hFF : lost_total[7:0];
        end
    end

    // DECODER INPUT
    wire             scrub_flit_ready;
    wire             scrub_word_valid;
    wire [WIDTH-1:0] scrub_word;
    wire [6:0]       scrub_slot;
    wire             scrub_take;
    wire             scrub_feeding;

    decoder_feed #(
        .WIDTH (WIDTH)
    ) u_feed (
        .clk              (clk),
        .rst_n            (rst_n),
        .rx_flit_ready    (rx_flit_ready),
        .rx_word          (rx_word),
        .rx_word_pop      (rx_word_pop),
        .link_rx_ready    (link_rx_ready),
        .scrub_flit_ready (scrub_flit_ready),
        .scrub_word_valid (scrub_word_valid),
        .scrub_word       (scrub_word),
        .scrub_slot       (scrub_slot),
        .scrub_take       (scrub_take),
        .scrub_feeding    (scrub_feeding),
        .rx_tainted       (rx_tainted),
        .in_valid         (decoder_in_valid),
        .in_word          (decoder_in_word),
        .in_last          (decoder_in_last),
        .in_tag           (decoder_in_tag)
    );

    // REPLAY BANKS
    wire         scrub_request;
    wire [7:0]   scrub_address;
    wire         scrub_grant;
    wire         rewrite_request;
    wire [7:0]   rewrite_address;
    wire [255:0] rewrite_data;
    wire         rewrite_grant;

    replay_arbiter u_arbiter (
        .clk              (clk),
        .rst_n            (rst_n),
        .serial_request   (serial_request),
        .serial_address   (serial_address),
        .transmit_request (write_request),
        .transmit_address (write_address),
        .transmit_data    (write_data),
        .rewrite_request  (rewrite_request),
        .rewrite_address  (rewrite_address),
        .rewrite_data     (rewrite_data),
        .scrub_request    (scrub_request),
        .scrub_address    (scrub_address),
        .transmit_grant   (write_grant),
        .rewrite_grant    (rewrite_grant),
        .scrub_grant      (scrub_grant),
        .replay_enable    (replay_enable),
        .replay_write     (replay_write),
        .replay_address   (replay_address),
        .replay_data_in   (replay_data_in)
    );

    // SCRUBBER
    scrub_controller #(
        .WIDTH (WIDTH)
    ) u_scrub (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scrub_enable        (scrub_enable),
        .probe_request       (apply & decided_timeout),
        .probe_slot          (decided_sequence[6:0]),
        .build_active        (build_active),
        .build_slot          (build_slot),
        .transmit_grant      (write_grant),
        .transmit_address    (write_address),
        .scrub_request       (scrub_request),
        .scrub_address       (scrub_address),
        .scrub_grant         (scrub_grant),
        .rewrite_request     (rewrite_request),
        .rewrite_address     (rewrite_address),
        .rewrite_data        (rewrite_data),
        .rewrite_grant       (rewrite_grant),
        .replay_data_out     (replay_data_out),
        .scrub_flit_ready    (scrub_flit_ready),
        .scrub_word_valid    (scrub_word_valid),
        .scrub_word          (scrub_word),
        .scrub_slot          (scrub_slot),
        .scrub_take          (scrub_take),
        .scrub_feeding       (scrub_feeding),
        .out_valid           (decoder_out_valid),
        .out_word            (decoder_out_word),
        .out_first           (decoder_out_first),
        .out_last            (decoder_out_last),
        .out_tag             (decoder_out_tag),
        .out_good            (decoder_out_good),
        .out_corrected       (decoder_out_corrected),
        .walk_index          (scrub_walk_index),
        .walk_marked         (lost_marks[scrub_walk_index]),
        .lost_set            (scrub_lost_set),
        .lost_slot           (scrub_lost_slot),
        .alarm_uncorrectable (alarm_uncorrectable),
        .event_scrub_rewrite (event_scrub_rewrite),
        .log_valid           (log_valid),
        .log_slot            (log_slot),
        .log_count           (log_count),
        .log_overflow        (log_overflow),
        .log_pop             (log_pop),
        .scrub_pass_done     (scrub_pass_done),
        .scrub_pass_cycles   (scrub_pass_cycles)
    );

endmodule
