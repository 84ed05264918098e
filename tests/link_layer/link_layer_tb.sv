`timescale 1ns/1ps
module link_layer_tb;
    parameter integer DECODER_WIDTH = 32;

    localparam integer WIDTH = DECODER_WIDTH;
    localparam integer FLIT_WORDS = 512 / WIDTH;
    localparam integer PASS_LIMIT = 3000 * 32 / WIDTH;   // the specification's scrub pass, scaled by width

    reg clk = 0;
    always #3.75 clk = ~clk;
    reg rst_n = 1;
    initial #1 rst_n = 0;

    wire link_tx_clock;
    wire link_beat_phase;
    clock_divider u_div (.clk(clk), .rst_n(rst_n), .clk_out(link_tx_clock), .phase(link_beat_phase));

    // DUT PORTS
    wire             rx_flit_ready;
    wire [WIDTH-1:0] rx_word;
    wire             rx_word_pop;
    reg              link_rx_ready;
    wire [7:0]       link_tx_data;
    wire             link_tx_frame;
    wire             replay_enable;
    wire             replay_write;
    wire [7:0]       replay_address;
    wire [255:0]     replay_data_in;
    wire [255:0]     replay_data_out;
    wire             rxbuf_write;
    wire [7:0]       rxbuf_row;
    wire [127:0]     rxbuf_data;
    wire [6:0]       rxbuf_committed;
    reg  [6:0]       rxbuf_freed;
    wire             payload_valid;
    reg  [383:0]     payload_data;
    wire             payload_take;
    wire [2:0]       build_places_free;
    reg              scrub_enable;
    reg  [7:0]       handshake_period;
    reg  [7:0]       replay_timeout;
    wire             link_up;
    wire             nak_pending;
    wire [11:0]      next_send;
    wire [11:0]      expected;
    wire [7:0]       replay_occupancy;
    wire             event_corrected;
    wire             event_uncorrectable;
    wire             event_nak_sent;
    wire             event_replay;
    wire             event_scrub_rewrite;
    wire             event_lost;
    wire             alarm_uncorrectable;
    wire             alarm_lost;
    wire             log_valid;
    wire [6:0]       log_slot;
    wire [3:0]       log_count;
    wire             log_overflow;
    reg              log_pop;
    wire             scrub_pass_done;
    wire [15:0]      scrub_pass_cycles;
    reg              inject_arm = 0;
    reg  [8:0]       inject_first = 0;
    reg  [3:0]       inject_count = 0;

    link_layer #(.WIDTH(WIDTH)) dut (.*);

    integer errors = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("ERROR @%0d: %s", cycle, message);
        end
    endtask

    // REPLAY BANKS
    sram_256x64 u_bank0 (
        .clk(clk), .rst_n(rst_n), .func_enable(replay_enable), .func_write(replay_write), .func_address(replay_address),
        .func_data(replay_data_in[63:0]), .bist_enable(1'b0), .bist_access(1'b0), .bist_write(1'b0),
        .bist_address(8'd0), .bist_data(64'd0), .data_out(replay_data_out[63:0])
    );
    sram_256x64 u_bank1 (
        .clk(clk), .rst_n(rst_n), .func_enable(replay_enable), .func_write(replay_write), .func_address(replay_address),
        .func_data(replay_data_in[127:64]), .bist_enable(1'b0), .bist_access(1'b0), .bist_write(1'b0),
        .bist_address(8'd0), .bist_data(64'd0), .data_out(replay_data_out[127:64])
    );
    sram_256x64 u_bank2 (
        .clk(clk), .rst_n(rst_n), .func_enable(replay_enable), .func_write(replay_write), .func_address(replay_address),
        .func_data(replay_data_in[191:128]), .bist_enable(1'b0), .bist_access(1'b0), .bist_write(1'b0),
        .bist_address(8'd0), .bist_data(64'd0), .data_out(replay_data_out[191:128])
    );
    sram_256x64 u_bank3 (
        .clk(clk), .rst_n(rst_n), .func_enable(replay_enable), .func_write(replay_write), .func_address(replay_address),
        .func_data(replay_data_in[255:192]), .bist_enable(1'b0), .bist_access(1'b0), .bist_write(1'b0),
        .bist_address(8'd0), .bist_data(64'd0), .data_out(replay_data_out[255:192])
    );

    // The macro arrays are read and upset by hierarchical reference.
    function automatic [255:0] bank_row(input integer row);
        bank_row = {u_bank3.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row],
                    u_bank2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row],
                    u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row],
                    u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row]};
    endfunction

    task automatic flip_bit(input integer row, input integer position);
        integer b;
        begin
            b = position % 64;
            case (position / 64)
                0: u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][b] = ~u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][b];
                1: u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][b] = ~u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][b];
                2: u_bank2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][b] = ~u_bank2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][b];
                default: u_bank3.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][b] = ~u_bank3.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[row][b];
            endcase
        end
    endtask

    function automatic [511:0] stored_flit(input integer slot);
        stored_flit = {bank_row(2 * slot + 1), bank_row(2 * slot)};
    endfunction

    // CRC AND CODE CHECK
    function automatic [23:0] crc_of(input [511:0] f);
        reg [23:0] c;
        reg fb;
        integer b;
        begin
            c = 24'hB704CE;
            for (b = 0; b < 448; b = b + 1) begin
                fb = c[23] ^ f[b];
                c = {c[22:0], 1'b0};
                if (fb) c = c ^ 24'h864CFB;
            end
            crc_of = c;
        end
    endfunction

    // Remainder of the first `bits` bits of a flit, bit 0 first, by the
    // code's generator.
    function automatic [39:0] remainder_of(input [511:0] f, input integer bits);
        reg [39:0] r;
        reg fb;
        integer b;
        begin
            r = 0;
            for (b = 0; b < bits; b = b + 1) begin
                fb = f[b] ^ r[39];
                r = {r[38:0], 1'b0};
                if (fb) r = r ^ 40'h82_EBE9_1E9B;
            end
            remainder_of = r;
        end
    endfunction

    function automatic bit codeword_ok(input [511:0] f);
        reg [23:0] c;
        integer b;
        begin
            c = crc_of(f);
            codeword_ok = 1;
            for (b = 0; b < 24; b = b + 1) if (f[448 + b] != c[23 - b]) codeword_ok = 0;
            if (remainder_of(f, 512) != 0) codeword_ok = 0;
        end
    endfunction

    // A flit whose header the loopback has changed is encoded again: the CRC
    // over bits 0 to 447, then the check bits of the whole codeword.
    function automatic [511:0] encode_flit(input [511:0] f);
        reg [23:0] c;
        reg [39:0] r;
        integer b;
        begin
            c = crc_of(f);
            for (b = 0; b < 24; b = b + 1) f[448 + b] = c[23 - b];
            r = remainder_of(f, 472);
            for (b = 0; b < 40; b = b + 1) f[472 + b] = r[39 - b];
            encode_flit = f;
        end
    endfunction

    // HOST SOURCE
    // The directed cases hold the host to choose the cycle of a build start.
    function automatic [383:0] make_payload(input integer n);
        integer k;
        begin
            make_payload[31:0] = n;
            for (k = 1; k < 12; k = k + 1) make_payload[32*k +: 32] = n * 32'h9E3779B1 + k * 32'h01234567;
        end
    endfunction

    integer payloads_made = 0;
    integer payloads_taken = 0;
    reg host_enable = 0;
    reg host_hold = 0;
    reg payload_offer;
    assign payload_valid = payload_offer & ~host_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_offer <= 0;
        end else begin
            if (payload_take) begin
                if (!payload_offer) fail("payload_take without a payload");
                payloads_taken = payloads_taken + 1;
            end
            if (payload_take || !payload_offer) begin
                if (host_enable) begin
                    payload_data <= make_payload(payloads_made);
                    payloads_made = payloads_made + 1;
                    payload_offer <= 1;
                end else begin
                    payload_offer <= 0;
                end
            end
        end
    end

    // LINK LOOPBACK
    // Beats are sampled in the core cycle of each rise of the divided clock,
    // when the port registers are stable.
    reg [511:0]     link_flit;
    integer         link_beat = -1;
    integer         flits_seen = 0;
    integer         data_sent = 0;
    integer         handshakes_sent = 0;
    integer         lost_sent = 0;
    integer         naks_seen = 0;
    reg             link_drop = 0;
    integer         upset_sequence = -1;
    reg             rx_flush = 0;
    integer         last_frame_cycle = 0;
    reg             verbose = 0;
    reg [WIDTH-1:0] rx_mem [0:1023];
    integer         rx_write = 0;
    reg  [9:0]      rx_read = 0;
    integer         rx_committed = 0;
    integer         rx_added;
    integer         flip_next = 0;
    integer         corrupted_sequence = -1;
    integer         corrupted_cycle = 0;
    integer         resent_cycle = 0;

    // PEER CONTROLS
    // The loopback stands in for the peer. As a flit arrives it can have its
    // ack field held at held_ack, or restart_req set if it is a handshake
    // (the codeword is then encoded again). Every flit can be delayed by
    // link_delay core cycles, and flits that left before drop_sent_before
    // are dropped once a restart has come.
    reg             ack_hold = 0;
    reg  [11:0]     held_ack = 0;
    reg             restart_inject = 0;
    integer         link_delay = 0;
    integer         drop_sent_before = -1;
    integer         restart_cycle = -1;
    integer         peer_changes = 0;
    reg  [511:0]    delay_flits [$];
    integer         delay_sent [$];
    integer         delay_due [$];

    task automatic link_arrive(input [511:0] f, input integer sent);
        reg changed;
        begin
            changed = 0;
            if (restart_cycle >= 0 && sent < drop_sent_before) begin
                if (verbose) $display("  @%0d link: flit seq %0d sent at %0d dropped behind the restart", cycle, f[19:8], sent);
            end else begin
                if (ack_hold && codeword_ok(f) && f[31:20] != held_ack) begin
                    f[31:20] = held_ack;
                    changed = 1;
                end
                if (restart_inject && codeword_ok(f) && f[3:0] == 4'd2) begin
                    f[5] = 1'b1;
                    restart_inject = 0;
                    changed = 1;
                    $display("  @%0d link: restart_req set in a handshake with seq %0d", cycle, f[19:8]);
                end
                if (changed) begin
                    f = encode_flit(f);
                    peer_changes = peer_changes + 1;
                end
                if (!link_drop && link_rx_ready) begin
                    if (rx_committed > FLIT_WORDS / 2) fail("link word FIFO overflow");
                    for (integer w = 0; w < FLIT_WORDS; w = w + 1) rx_mem[(rx_write + w) % 1024] <= f[WIDTH*w +: WIDTH];
                    rx_write = (rx_write + FLIT_WORDS) % 1024;
                    rx_added = FLIT_WORDS;
                end
            end
        end
    endtask

    task automatic link_deliver(input [511:0] f);
        integer w, k, pos;
        reg [3:0] t;
        begin
            flits_seen = flits_seen + 1;
            t = f[3:0];
            if (!codeword_ok(f) && f[19:8] != upset_sequence) fail($sformatf("sent flit %0d is not a valid codeword", flits_seen));
            if (t == 1) data_sent = data_sent + 1;
            if (t == 2) handshakes_sent = handshakes_sent + 1;
            if (t == 3) lost_sent = lost_sent + 1;
            if (t == 2 && f[4]) naks_seen = naks_seen + 1;
            if (verbose) $display("  @%0d link flit type %0d seq %0d ack %0d credit %0d nak %0d", cycle, t, f[19:8], f[31:20], f[43:32], f[4]);
            if (t == 1 && f[19:8] == corrupted_sequence && resent_cycle == 0) resent_cycle = cycle;
            if (t == 1 && flip_next != 0) begin
                corrupted_sequence = f[19:8];
                corrupted_cycle = cycle;
                resent_cycle = 0;
                for (k = 0; k < flip_next; k = k + 1) begin
                    pos = (k * 97 + 13) % 512;
                    f[pos] = ~f[pos];
                end
                $display("  @%0d link: %0d bit errors in data flit seq %0d", cycle, flip_next, f[19:8]);
                flip_next = 0;
            end
            if (link_delay == 0) begin
                link_arrive(f, cycle);
            end else begin
                delay_flits.push_back(f);
                delay_sent.push_back(cycle);
                delay_due.push_back(cycle + link_delay);
            end
        end
    endtask

    // Bench state that the DUT reads is updated with nonblocking assignments.
    always @(posedge clk) begin
        rx_added = 0;
        if (rx_flush) begin
            rx_read <= rx_write[9:0];
            rx_committed <= 0;
            link_beat = -1;
        end else if (rx_word_pop) begin
            if (rx_committed == 0) fail("pop of an empty word FIFO");
            rx_read <= rx_read + 1;
        end
        if (delay_due.size() > 0 && delay_due[0] <= cycle) begin
            link_arrive(delay_flits.pop_front(), delay_sent.pop_front());
            void'(delay_due.pop_front());
        end
        if (link_tx_clock) begin
            if (link_tx_frame) begin
                if (link_beat >= 0 && link_beat < 64) fail("frame in mid-flit");
                if (last_frame_cycle != 0 && ((cycle - last_frame_cycle) % 128) != 0) fail($sformatf("frame spacing %0d", cycle - last_frame_cycle));
                last_frame_cycle = cycle;
                link_beat = 0;
            end
            if (link_beat >= 0 && link_beat < 64) begin
                link_flit[8*link_beat +: 8] = link_tx_data;
                link_beat = link_beat + 1;
                if (link_beat == 64) begin
                    link_deliver(link_flit);
                    link_beat = -1;
                end
            end
        end
        if (!rx_flush) rx_committed <= rx_committed + rx_added - (rx_word_pop ? 1 : 0);
    end
    assign rx_flit_ready = (rx_committed >= FLIT_WORDS);
    assign rx_word = rx_mem[rx_read];

    // RECEIVE BUFFER AND HOST DRAIN
    reg [127:0] rxbuf_mem [0:255];
    always @(posedge clk) if (rxbuf_write) rxbuf_mem[rxbuf_row] <= rxbuf_data;

    integer next_payload = 0;
    integer delivered = 0;
    integer lost_notices = 0;
    integer drain_timer = 0;
    integer drain_period = 100;
    reg     payload_jumps_ok = 0;   // payloads discarded by a restart leave a gap
    integer payload_jumps = 0;

    always @(posedge clk or negedge rst_n) begin
        reg [511:0] f;
        reg [5:0] e;
        integer n;
        if (!rst_n) begin
            rxbuf_freed <= 0;
            drain_timer = 0;
        end else if (rxbuf_committed != rxbuf_freed) begin
            if (((rxbuf_committed - rxbuf_freed) & 7'h7F) > 64) fail("receive buffer over 64 entries");
            drain_timer = drain_timer + 1;
            if (drain_timer >= drain_period) begin
                drain_timer = 0;
                e = rxbuf_freed[5:0];
                f = {rxbuf_mem[4*e+3], rxbuf_mem[4*e+2], rxbuf_mem[4*e+1], rxbuf_mem[4*e]};
                if (f[3:0] == 1) begin
                    n = f[95:64];
                    if (n != next_payload) begin
                        if (payload_jumps_ok && n > next_payload) payload_jumps = payload_jumps + 1;
                        else fail($sformatf("host got payload %0d, expected %0d", n, next_payload));
                    end
                    if (f[447:64] != make_payload(n)) fail($sformatf("payload %0d corrupted", n));
                    next_payload = n + 1;
                    delivered = delivered + 1;
                end else if (f[3:0] == 3) begin
                    $display("  @%0d host: lost notice for sequence %0d", cycle, f[19:8]);
                    lost_notices = lost_notices + 1;
                    next_payload = next_payload + 1;
                end else begin
                    fail($sformatf("receive entry of type %0d", f[3:0]));
                end
                rxbuf_freed <= rxbuf_freed + 1;
            end
        end
    end

    // EVENT COUNTS
    integer count_corrected = 0;
    integer count_uncorrectable = 0;
    integer count_nak = 0;
    integer count_replay = 0;
    integer count_rewrite = 0;
    integer count_lost = 0;
    integer count_alarm_uncorrectable = 0;
    integer count_alarm_lost = 0;
    integer count_overflow = 0;
    integer passes = 0;
    integer pass_cycles [$];

    always @(posedge clk) begin
        if (event_corrected) count_corrected = count_corrected + 1;
        if (event_uncorrectable) count_uncorrectable = count_uncorrectable + 1;
        if (event_nak_sent) count_nak = count_nak + 1;
        if (event_replay) count_replay = count_replay + 1;
        if (event_scrub_rewrite) count_rewrite = count_rewrite + 1;
        if (event_lost) count_lost = count_lost + 1;
        if (alarm_uncorrectable) count_alarm_uncorrectable = count_alarm_uncorrectable + 1;
        if (alarm_lost) count_alarm_lost = count_alarm_lost + 1;
        if (log_overflow) count_overflow = count_overflow + 1;
        if (scrub_pass_done) begin
            passes = passes + 1;
            pass_cycles.push_back(scrub_pass_cycles);
        end
    end

    // UNKNOWN CONTROL OUTPUTS
    wire [127:0] control_outputs = {rx_word_pop, link_tx_data, link_tx_frame, replay_enable, replay_write, replay_address,
        rxbuf_write, rxbuf_row, rxbuf_committed, payload_take, build_places_free, link_up, nak_pending, next_send, expected,
        replay_occupancy, event_corrected, event_uncorrectable, event_nak_sent, event_replay, event_scrub_rewrite, event_lost,
        alarm_uncorrectable, alarm_lost, log_valid, log_slot, log_count, log_overflow, scrub_pass_done, scrub_pass_cycles};
    integer unknown_reports = 0;

    always @(posedge clk) begin
        if (rst_n && (^control_outputs === 1'bx) && unknown_reports < 5) begin
            unknown_reports = unknown_reports + 1;
            fail($sformatf("unknown control output %b", control_outputs));
        end
    end

    // PROTOCOL INVARIANTS
    always @(posedge clk) begin
        if (rst_n && link_up) begin
            if (((dut.u_control.next_build - dut.u_control.acked) & 12'hFFF) > 128) fail("window over 128");
            if (((dut.u_control.next_send - dut.u_control.acked) & 12'hFFF) > ((dut.u_control.next_new - dut.u_control.acked) & 12'hFFF))
                fail("next_send outside acked to next_new");
            if (((dut.u_control.next_build - dut.u_control.next_new) & 12'hFFF) > 4) fail("more than four built ahead");
        end
        // Control flit check bits must be ready when row 1 is loaded.
        if (dut.u_tx.slot_cycle == 7'd63 && dut.u_tx.current_kind == 2'd2 && (dut.u_tx.control_active || dut.u_tx.control_pending))
            fail("control flit check bits late");
    end

    // REPLAY TIME-OUT RULE
    // The specification's rule, checked at every slot decision: the time-out
    // counts decisions at which flits are unacknowledged and acked has not
    // moved since the previous decision; the count restarts when acked moves,
    // when every flit is acknowledged or when the time-out fires; next_send
    // goes back at the first decision after REPLAY_TIMEOUT counted ones.
    // REPLAY_TIMEOUT of 0 is taken as 1. A restart counts as a move.
    integer     rule_count = 0;
    reg         rule_valid = 0;
    reg  [11:0] rule_acked;
    reg         rule_restarted = 0;
    integer     moved_at_limit = 0;    // decisions with the count at its limit and acked moved
    integer     timeouts_fired = 0;

    always @(posedge clk) begin
        integer limit;
        reg moved, unacked, fire;
        if (!rst_n) begin
            rule_valid = 0;
            rule_count = 0;
        end else begin
            if (dut.u_control.restart_now) rule_restarted = 1;
            if (dut.slot_cycle == 7'd121) begin
                limit = (replay_timeout == 8'd0) ? 1 : replay_timeout;
                moved = rule_restarted || (rule_valid && dut.u_control.acked != rule_acked);
                unacked = (dut.u_control.acked != dut.u_control.next_new);
                fire = rule_valid && link_up && unacked && !moved && rule_count >= limit;
                if (link_up && unacked && moved && rule_count >= limit) moved_at_limit = moved_at_limit + 1;
                if (fire) timeouts_fired = timeouts_fired + 1;
                if (rule_valid && dut.u_control.timeout_fire !== fire)
                    fail($sformatf("replay time-out %0s at a decision with the count at %0d of %0d, acked %0d (%0s), next_new %0d",
                        fire ? "missing" : "fired", rule_count, limit, dut.u_control.acked, moved ? "moved" : "not moved",
                        dut.u_control.next_new));
                if (!link_up || fire || !unacked || moved) rule_count = 0;
                else if (rule_count < 255) rule_count = rule_count + 1;
                rule_acked = dut.u_control.acked;
                rule_valid = 1;
                rule_restarted = 0;
            end
        end
    end

    // ACKNOWLEDGED FLITS ARE NOT SENT AGAIN
    // A data slot decided after acked has passed its sequence is a replay of
    // an acknowledged flit. The decision is applied in slot cycle 122, and
    // acked can have moved since the decision only in that cycle.
    integer ack_in_apply = 0;
    always @(posedge clk) begin
        if (rst_n && link_up && dut.slot_cycle == 7'd122) begin
            if (dut.u_control.decided == 2'd1 &&
                ((dut.u_control.decided_sequence - dut.u_control.acked) & 12'h800) != 0)
                fail($sformatf("data flit %0d decided with acked at %0d", dut.u_control.decided_sequence, dut.u_control.acked));
            if (dut.u_control.compare_valid && dut.u_control.verdict_good && dut.u_control.ack_moves &&
                dut.u_control.decided_timeout && dut.u_control.header_ack_field != ((dut.u_control.acked + 1) & 12'hFFF))
                ack_in_apply = ack_in_apply + 1;
        end
    end

    // ADVERTISED CREDIT
    // The credit that a build or a slot decision takes is never beyond the
    // room in the receive buffer, expected - occupancy + 64, in the numbering
    // of the moment. It may lag behind the room by a cycle.
    integer restart_builds = 0;      // builds started in the cycle after a restart
    integer restart_decisions = 0;   // handshakes decided in the cycle after a restart
    reg     restart_before = 0;
    always @(posedge clk) begin
        reg [11:0] room;
        if (rst_n) begin
            room = (dut.u_control.expected + 12'd64 - {5'd0, (rxbuf_committed - rxbuf_freed) & 7'h7F}) & 12'hFFF;
            if (((room - dut.u_control.header_credit) & 12'h800) != 0)
                fail($sformatf("advertised credit %0d is beyond the room %0d (expected %0d)", dut.u_control.header_credit, room,
                    dut.u_control.expected));
            if (restart_before && dut.u_tx.build_start) restart_builds = restart_builds + 1;
            if (restart_before && dut.slot_cycle == 7'd121 && dut.u_control.handshake_due) restart_decisions = restart_decisions + 1;
            restart_before = dut.u_control.restart_now;
        end
    end

    reg trace = 0;
    always @(posedge clk) begin
        if (trace) begin
            if (dut.decoder_out_valid && dut.decoder_out_tag[7])
                $display("@%0d scrub out slot %0d first %b last %b good %b corrected %b", cycle, dut.decoder_out_tag[6:0],
                    dut.decoder_out_first, dut.decoder_out_last, dut.decoder_out_good, dut.decoder_out_corrected);
            if (dut.u_control.write_grant) $display("@%0d transmit grant row %0d", cycle, dut.u_control.write_address);
            if (dut.u_control.rewrite_grant) $display("@%0d rewrite grant row %0d", cycle, dut.u_control.rewrite_address);
            if (dut.u_control.scrub_grant) $display("@%0d scrub read grant row %0d", cycle, dut.u_control.scrub_address);
            if (dut.u_control.serial_request) $display("@%0d serializer read", cycle);
        end
    end

    // SHADOW OF TRANSMIT WRITES
    // Every rewrite must restore exactly what the transmitter wrote, and a
    // slot may be logged only when it holds five or more bit errors.
    reg [255:0] shadow [0:255];
    reg         transmit_issue = 0;
    reg [255:0] transmit_mask;
    integer     rewrites_checked = 0;
    integer     logs_checked = 0;
    integer     discards = 0;
    integer     uncaptured = 0;
    integer     verdicts = 0;

    function automatic integer distance(input integer slot);
        integer b;
        reg [255:0] d0, d1;
        begin
            d0 = bank_row(2 * slot) ^ shadow[2 * slot];
            d1 = bank_row(2 * slot + 1) ^ shadow[2 * slot + 1];
            distance = 0;
            for (b = 0; b < 256; b = b + 1) distance = distance + d0[b] + d1[b];
        end
    endfunction

    always @(posedge clk) begin
        if (replay_enable && replay_write) begin
            if (transmit_issue) begin
                shadow[replay_address] <= replay_data_in ^ transmit_mask;
            end else begin
                rewrites_checked = rewrites_checked + 1;
                if (replay_data_in !== shadow[replay_address])
                    fail($sformatf("rewrite of row %0d differs from what was written", replay_address));
            end
        end
        transmit_issue <= dut.u_control.write_grant;
        transmit_mask <= dut.u_tx.inject_mask;
        if (dut.u_control.u_scrub.failed) begin
            logs_checked = logs_checked + 1;
            if (distance(dut.u_control.u_scrub.verdict_slot) < 5)
                fail($sformatf("slot %0d logged with %0d bit errors", dut.u_control.u_scrub.verdict_slot, distance(dut.u_control.u_scrub.verdict_slot)));
        end
        if (dut.u_control.u_scrub.last_word) begin
            verdicts = verdicts + 1;
            if (dut.u_control.u_scrub.captured & ~dut.u_control.u_scrub.head_stale &
                (dut.u_control.u_scrub.head_disturbed | dut.u_control.u_scrub.hit_now | dut.u_control.u_scrub.rebuilding))
                discards = discards + 1;
        end
        if (dut.u_control.u_scrub.uncaptured) uncaptured = uncaptured + 1;
    end

    // SCRUB WINDOW PROBES
    // Cycles of the events on one watched slot, counted from the cycle
    // numbers of the posedge that ends them.
    integer watch_slot = -1;
    integer pick_cycle;
    integer read_cycle;
    integer build_cycle;
    integer write_cycle;
    integer first_out_cycle;
    integer verdict_cycle;
    integer verdict_corrected;
    integer row1_read_cycle;
    integer pick_slot_cycle;
    integer late_rewrites;
    integer rewrite_cycles [$];
    integer serial_cycles [$];

    task automatic watch(input integer slot);
        begin
            watch_slot = slot;
            pick_cycle = -1;
            read_cycle = -1;
            row1_read_cycle = -1;
            build_cycle = -1;
            write_cycle = -1;
            first_out_cycle = -1;
            verdict_cycle = -1;
            verdict_corrected = 0;
            late_rewrites = 0;
            rewrite_cycles.delete();
            serial_cycles.delete();
        end
    endtask

    wire       scrub_picked = dut.u_control.u_scrub.walk_picked;
    wire [6:0] scrub_walk   = dut.u_control.u_scrub.walk_slot[6:0];
    wire       scrub_out    = dut.decoder_out_valid & dut.decoder_out_tag[7] & (dut.decoder_out_tag[6:0] == watch_slot[6:0]);

    always @(posedge clk) begin
        if (watch_slot >= 0) begin
            if (pick_cycle < 0 && scrub_picked && scrub_walk == watch_slot) begin
                pick_cycle = cycle;
                pick_slot_cycle = dut.slot_cycle;
            end
            if (read_cycle >= 0 && row1_read_cycle < 0 && dut.u_control.scrub_grant && dut.u_control.scrub_address == {watch_slot[6:0], 1'b1})
                row1_read_cycle = cycle;
            if (pick_cycle >= 0 && read_cycle < 0 && dut.u_control.u_scrub.first_read_grant && scrub_walk == watch_slot) read_cycle = cycle;
            if (build_cycle < 0 && dut.u_tx.build_start && dut.u_control.build_sequence[6:0] == watch_slot) build_cycle = cycle;
            if (write_cycle < 0 && dut.u_control.write_grant && dut.u_control.write_address[7:1] == watch_slot) write_cycle = cycle;
            if (pick_cycle >= 0 && scrub_out && dut.decoder_out_first && first_out_cycle < 0) first_out_cycle = cycle;
            if (first_out_cycle >= 0 && scrub_out && dut.decoder_out_last && verdict_cycle < 0) begin
                verdict_cycle = cycle;
                verdict_corrected = dut.u_control.u_scrub.needs_write;
            end
            if (dut.u_control.rewrite_grant && dut.u_control.rewrite_address[7:1] == watch_slot) begin
                rewrite_cycles.push_back(cycle);
                if (write_cycle >= 0) late_rewrites = late_rewrites + 1;
            end
            if (dut.u_control.serial_request) serial_cycles.push_back(cycle);
        end
    end

    function automatic bit serial_in(input integer c);
        integer k;
        begin
            serial_in = 0;
            for (k = 0; k < serial_cycles.size(); k = k + 1) if (serial_cycles[k] == c) serial_in = 1;
        end
    endfunction

    // COMMON TASKS
    task automatic wait_cycles(input integer n);
        repeat (n) @(posedge clk);
    endtask

    task automatic wait_slots(input integer n);
        repeat (n * 128) @(posedge clk);
    endtask

    function automatic integer find_acked_slot(input integer distance);
        find_acked_slot = (dut.u_control.acked - distance) & 7'h7F;
    endfunction

    task automatic report_counts(input string title);
        $display("%s: data %0d hs %0d lost %0d naks %0d | delivered %0d lost_notices %0d | corrected %0d uncorrectable %0d nak %0d replay %0d rewrite %0d lost %0d alarmU %0d alarmL %0d log %0d passes %0d",
            title, data_sent, handshakes_sent, lost_sent, naks_seen, delivered, lost_notices, count_corrected, count_uncorrectable,
            count_nak, count_replay, count_rewrite, count_lost, count_alarm_uncorrectable, count_alarm_lost, log_count, passes);
    endtask

    task automatic pop_log;
        begin
            @(negedge clk) log_pop = 1;
            @(negedge clk) log_pop = 0;
        end
    endtask

    // Waits at a negedge until the walk picks the slot.
    task automatic wait_pick(input integer slot, output bit found);
        integer limit;
        begin
            limit = 0;
            found = 0;
            while (!found && limit < 4 * PASS_LIMIT) begin
                @(negedge clk);
                limit = limit + 1;
                if (scrub_picked && scrub_walk == slot) found = 1;
            end
        end
    endtask

    // Checks that a slot holds the last codeword the transmitter wrote, that
    // no rewrite followed that write and that nothing was logged.
    task automatic check_slot(input string name, input integer slot, input integer log_before, input integer alarms_before);
        reg [511:0] f;
        begin
            f = stored_flit(slot);
            if (write_cycle < 0) fail($sformatf("%s: no transmit write to slot %0d", name, slot));
            if (f != {shadow[2 * slot + 1], shadow[2 * slot]}) fail($sformatf("%s: slot %0d does not hold the codeword written last", name, slot));
            if (!codeword_ok(f)) fail($sformatf("%s: slot %0d does not hold a whole codeword", name, slot));
            if (f[19:8] != ((dut.u_control.next_build - 1) & 12'hFFF)) fail($sformatf("%s: slot %0d holds sequence %0d", name, slot, f[19:8]));
            if (late_rewrites != 0) fail($sformatf("%s: %0d rewrites of slot %0d after the transmit write", name, late_rewrites, slot));
            if (log_count != log_before) fail($sformatf("%s: error log changed from %0d to %0d entries", name, log_before, log_count));
            if (count_alarm_uncorrectable != alarms_before) fail($sformatf("%s: uncorrectable alarm raised", name));
            if (dut.u_control.lost_marks[slot] !== 1'b0) fail($sformatf("%s: slot %0d marked lost", name, slot));
        end
    endtask

    // Arms the transmitter's upset for the next data flit built and waits
    // for that build; the flit's sequence is then not held to be a codeword.
    task automatic inject_next(input [8:0] first, input [3:0] count, output integer target);
        begin
            inject_first = first;
            inject_count = count;
            inject_arm = 1;
            @(negedge clk);
            inject_arm = 0;
            while (!dut.u_tx.inject_active) @(negedge clk);
            target = dut.u_tx.build_slot;
            upset_sequence = dut.u_tx.build_header_sequence;
        end
    endtask

    // PEER CASES
    // Slot cycle at which received verdicts are registered with no link
    // delay: the most frequent of eight, since a scrub flit in the decoder
    // can hold one back.
    task automatic verdict_phase(output integer phase);
        integer k, best;
        integer seen [0:127];
        begin
            for (k = 0; k < 128; k = k + 1) seen[k] = 0;
            for (k = 0; k < 8; k = k + 1) begin
                @(negedge clk);
                while (!dut.u_control.verdict_valid) @(negedge clk);
                seen[dut.slot_cycle] = seen[dut.slot_cycle] + 1;
            end
            best = 0;
            for (k = 1; k < 128; k = k + 1) if (seen[k] > seen[best]) best = k;
            phase = best;
        end
    endtask

    // The link delay moves by at most 8 cycles a slot, so that flits never
    // arrive closer together than the receive FIFO allows.
    task automatic set_delay(input integer target);
        begin
            while (link_delay != target) begin
                if (target > link_delay) link_delay = (target - link_delay > 8) ? link_delay + 8 : target;
                else link_delay = (link_delay - target > 8) ? link_delay - 8 : target;
                wait_cycles(128);
            end
        end
    endtask

    // Link delay at which the verdicts are registered at slot cycle `at`.
    function automatic integer delay_for(input integer phase0, input integer at);
        delay_for = (at - phase0 + 256) % 128;
    endfunction

    // TIME-OUT GO-BACK AND ACKS
    // The peer holds its ack field for a while and then lets the true ack
    // through. With REPLAY_TIMEOUT 2, a handshake in every second slot (a
    // replayed data flit carries the ack of its build) and every verdict
    // registered at slot cycle 120 or 121, the released ack is pending in
    // the apply cycle of a time-out go-back made from the old acked. With
    // REPLAY_TIMEOUT 14 the ack is released as the count reaches its limit,
    // so that acked moves in the slot before the decision at which the
    // time-out would fire, when that slot brings a handshake: its verdict is
    // registered at slot cycle 100, late enough that the flit arrives after
    // the release at either width. The
    // scrub walk stands still, so that scrub flits seldom hold a received
    // flit back from the decoder and the verdicts keep their slot cycle.
    task automatic case_timeout;
        integer phase0, ep, waited, moved_before;
        reg [31:0] seed;
        begin
            seed = 32'h2468_ACE1;
            @(negedge clk);
            scrub_enable = 0;
            wait_slots(2);
            verdict_phase(phase0);
            $display("  verdicts registered at slot cycle %0d with no link delay", phase0);
            replay_timeout = 2;
            handshake_period = 1;
            for (ep = 0; ep < 60 && ack_in_apply < 3; ep = ep + 1) begin
                set_delay(delay_for(phase0, 120 + ep % 2));
                @(negedge clk);
                held_ack = dut.u_control.acked;
                ack_hold = 1;
                seed = seed * 1103515245 + 12345;
                wait_cycles(3 * 128 + (seed >> 8) % (4 * 128));
                @(negedge clk);
                ack_hold = 0;
                wait_cycles(2 * 128);
            end
            $display("CASE timeout_go_back: %0d episodes, %0d acks pending in the apply cycle of a time-out go-back, %0d time-outs",
                ep, ack_in_apply, timeouts_fired);
            if (ack_in_apply == 0) fail("time-out go-back: no ack reached the apply cycle of a time-out go-back");

            replay_timeout = 14;
            set_delay(delay_for(phase0, 100));
            moved_before = moved_at_limit;
            for (ep = 0; ep < 24 && moved_at_limit < moved_before + 3; ep = ep + 1) begin
                @(negedge clk);
                held_ack = dut.u_control.acked;
                ack_hold = 1;
                waited = 0;
                while (!dut.u_control.timeout_reached && waited < 40 * 128) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                ack_hold = 0;
                wait_cycles(3 * 128);
            end
            $display("CASE timeout_moved: %0d episodes, %0d decisions with the count at its limit after acked moved, %0d time-outs",
                ep, moved_at_limit - moved_before, timeouts_fired);
            if (moved_at_limit == moved_before) fail("time-out after a move: acked never moved with the count at its limit");
            replay_timeout = 32;
            handshake_period = 16;
            scrub_enable = 1;
        end
    endtask

    // CREDIT AFTER A PEER RESTART
    // The host is drained slowly, so the receive buffer is part full and the
    // credits bind; builds then wait for places, and one starts in the cycle
    // after a restart. The peer sets restart_req in one handshake, aimed on
    // even trials so that the restart comes in the cycle before a slot
    // decision. Flits that left up to three slots after the restart carry
    // the old numbering and are dropped, as a restarted peer would not send
    // them. The scrub walk stands still, so that the verdicts keep their
    // slot cycle.
    task automatic case_restart;
        integer phase0, trial, waited;
        begin
            @(negedge clk);
            scrub_enable = 0;
            wait_slots(2);
            verdict_phase(phase0);
            payload_jumps_ok = 1;
            drain_period = 300;
            wait_slots(60);
            for (trial = 0; trial < 16 && (restart_builds == 0 || restart_decisions == 0); trial = trial + 1) begin
                set_delay((trial % 2 == 0) ? delay_for(phase0, 119) : (trial * 37) % 128);
                @(negedge clk);
                restart_inject = 1;
                waited = 0;
                while (!dut.u_control.restart_now && waited < 40 * 128) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                if (!dut.u_control.restart_now) begin
                    fail("restart: restart_req did not restart the state for the peer");
                    break;
                end
                restart_cycle = cycle;
                drop_sent_before = cycle + 3 * 128;
                $display("  restart trial %0d: restart at slot cycle %0d with %0d receive entries occupied, expected %0d, credit register %0d",
                    trial, dut.slot_cycle, (rxbuf_committed - rxbuf_freed) & 7'h7F, dut.u_control.expected, dut.u_control.header_credit);
                wait_slots(30);
                if (!link_up) fail("restart: link down after a peer restart");
            end
            $display("CASE restart_credit: %0d trials, builds in the cycle after a restart %0d, decisions in the cycle after a restart %0d, %0d payload gaps",
                trial, restart_builds, restart_decisions, payload_jumps);
            if (restart_builds == 0) fail("restart: no build started in the cycle after a restart");
            if (restart_decisions == 0) fail("restart: no handshake decided in the cycle after a restart");
            drain_period = 100;
            scrub_enable = 1;
        end
    endtask

    // UNCORRECTABLE ENTRY WITH SCRUBBING DISABLED
    // Six bits of the next data flit are inverted as it is stored, with the
    // scrub enable clear. Each replay of it fails, and the replay time-outs
    // must still get the slot marked lost, so that a lost flit goes out and
    // payloads resume within three time-outs. The walk itself stands still.
    task automatic case_scrub_off;
        integer passes_before, alarms_before, notices_before, delivered_before, rewrites_before, waited, bound, target;
        begin
            bound = 3 * (replay_timeout + 1) + 8;
            @(negedge clk);
            scrub_enable = 0;
            wait_slots(2);
            passes_before = passes;
            alarms_before = count_alarm_uncorrectable;
            notices_before = lost_notices;
            rewrites_before = count_rewrite;
            inject_next(9'd200, 4'd6, target);
            waited = 0;
            while (lost_notices == notices_before && waited < bound * 128) begin
                @(negedge clk);
                waited = waited + 1;
            end
            $display("CASE scrub_off: flit %0d in slot %0d stored with six upsets, lost notice after %0d slots (bound %0d), log %0d entries, head %0d",
                upset_sequence, target, waited / 128, bound, log_count, log_slot);
            if (lost_notices == notices_before) fail($sformatf("scrub off: no lost flit for the broken entry within %0d slots", bound));
            delivered_before = delivered;
            wait_slots(30);
            if (delivered < delivered_before + 10) fail("scrub off: payloads did not resume after the lost flit");
            if (passes != passes_before) fail("scrub off: a scrub pass completed while scrubbing was disabled");
            if (count_alarm_uncorrectable != alarms_before + 1) fail("scrub off: uncorrectable alarm not raised once");
            if (log_count != 1 || log_slot != target) fail($sformatf("scrub off: log holds %0d entries, head %0d", log_count, log_slot));
            if (count_rewrite != rewrites_before) fail("scrub off: a rewrite while scrubbing was disabled");
            pop_log;
            scrub_enable = 1;
            upset_sequence = -1;
        end
    endtask

    integer i, slot, start_data, start_hs, start_cycle, mark_count, mark_replay;
    reg [255:0] saved0, saved1;

    // A single directed case can be chosen, for example +case=split2 or
    // +case=rewrite1; the bench then ends after the directed cases. The peer
    // cases +case=timeout, +case=restart and +case=scrub_off each run alone
    // after the bring-up.
    string  chosen_case = "";
    integer split_only = -1;
    integer rewrite_only = -1;
    string  peer_case = "";

    initial begin
        link_rx_ready = 0;
        scrub_enable = 1;
        handshake_period = 16;
        replay_timeout = 32;
        log_pop = 0;
        if ($test$plusargs("verbose")) verbose = 1;
        if ($test$plusargs("trace")) trace = 1;
        if ($value$plusargs("case=%s", chosen_case)) begin
            if (chosen_case.substr(0, 4) == "split") split_only = chosen_case.substr(5, 5).atoi();
            else if (chosen_case.substr(0, 6) == "rewrite") rewrite_only = chosen_case.substr(7, 7).atoi();
            else if (chosen_case == "timeout" || chosen_case == "restart" || chosen_case == "scrub_off") peer_case = chosen_case;
            else fail($sformatf("unknown case %s", chosen_case));
            $display("directed case %s only", chosen_case);
        end
        repeat (5) @(posedge clk);
        rst_n = 1;
        repeat (40) @(posedge clk);
        link_rx_ready = 1;

        // BRING-UP
        wait_slots(6);
        if (!link_up) fail("link not up after 6 slots");
        report_counts("bring-up");
        if (count_lost != 0 || count_alarm_lost != 0) fail("loss during bring-up");

        // A peer case runs alone after 30 slots of full load, then drains.
        if (peer_case != "") begin
            host_enable = 1;
            wait_slots(30);
            if (peer_case == "timeout") case_timeout;
            else if (peer_case == "restart") case_restart;
            else case_scrub_off;
            report_counts(peer_case);
            ack_hold = 0;
            set_delay(0);
            host_enable = 0;
            wait_slots(60);
            report_counts("final");
            if (!payload_jumps_ok && payloads_taken != next_payload) fail($sformatf("host saw %0d payloads of %0d taken", next_payload, payloads_taken));
            if (dut.u_control.acked != dut.u_control.next_build) fail("not all acknowledged at the end");
            if (errors == 0) $display("BENCH PASS");
            else $display("BENCH FAIL (%0d errors)", errors);
            $finish;
        end

        // FULL LOAD
        host_enable = 1;
        start_cycle = cycle;
        start_data = data_sent;
        start_hs = handshakes_sent;
        wait_slots(340);
        $display("FIGURE tx_data_per_slot %0.4f (P/(P+1) = %0.4f), handshakes %0d over %0d slots",
            (data_sent - start_data) / 340.0, 16.0 / 17.0, handshakes_sent - start_hs, 340);
        report_counts("full load");
        if (delivered < 300) fail("too few payloads delivered at full load");
        if (count_uncorrectable || count_nak || count_replay || count_lost || log_count || count_alarm_uncorrectable)
            fail("errors or replays with a clean link");
        if (pass_cycles.size() < 2 || pass_cycles[pass_cycles.size() - 1] > PASS_LIMIT) fail("scrub pass over the limit at full load");
        $display("FIGURE scrub_pass_cycles %0d", pass_cycles[pass_cycles.size() - 1]);

        // LINK ERRORS
        mark_count = count_nak;
        mark_replay = count_replay;
        flip_next = 6;
        wait_slots(40);
        report_counts("uncorrectable on link");
        if (count_uncorrectable != 1) fail("uncorrectable flit not counted");
        if (count_nak != mark_count + 1) fail("no NAK sent");
        if (count_replay != mark_replay + 1) fail("no replay");
        if (resent_cycle == 0 || resent_cycle - corrupted_cycle > 12 * 128)
            fail($sformatf("flit %0d not resent within 12 slots of its NAK", corrupted_sequence));
        corrupted_sequence = -1;
        flip_next = 3;
        wait_slots(20);
        if (count_corrected != 1) fail("corrected flit not counted");
        report_counts("correctable on link");

        // SCRUB CORRECTION
        slot = find_acked_slot(40);
        saved0 = bank_row(2 * slot);
        saved1 = bank_row(2 * slot + 1);
        mark_count = count_rewrite;
        flip_bit(2 * slot, 17);
        flip_bit(2 * slot + 1, 200);
        $display("  @%0d scrub: two bit errors put in slot %0d", cycle, slot);
        wait_cycles(PASS_LIMIT + 200);
        if (count_rewrite != mark_count + 1) fail("scrub rewrite missing");
        if (bank_row(2 * slot) != saved0 || bank_row(2 * slot + 1) != saved1) fail("slot not restored by the scrubber");
        if (log_count != 0) fail("log entry for a correctable slot");
        report_counts("scrub correction");

        // SCRUB UNCORRECTABLE, ACKNOWLEDGED SLOT
        slot = find_acked_slot(50);
        for (i = 0; i < 7; i = i + 1) flip_bit(2 * slot, i * 31);
        $display("  @%0d scrub: seven bit errors put in acknowledged slot %0d", cycle, slot);
        mark_count = count_lost;
        wait_cycles(PASS_LIMIT + 200);
        if (log_count != 1 || log_slot != slot) fail($sformatf("log %0d entries, head %0d, expected slot %0d", log_count, log_slot, slot));
        if (count_alarm_uncorrectable != 1) fail("alarm_uncorrectable not raised once");
        if (count_lost != mark_count) fail("acknowledged slot marked lost");
        report_counts("scrub uncorrectable");
        pop_log;
        if (log_count != 0) fail("log pop");

        // LOST FLIT
        // The link drops everything for a while, so acknowledgments stop and
        // the window fills; an unacknowledged slot is then broken.
        link_drop = 1;
        wait_slots(12);
        slot = (expected + 2) & 7'h7F;
        for (i = 0; i < 7; i = i + 1) flip_bit(2 * slot + 1, i * 29 + 3);
        $display("  @%0d lost: seven bit errors put in unacknowledged slot %0d (acked %0d next_build %0d)", cycle, slot,
            dut.u_control.acked, dut.u_control.next_build);
        wait_cycles(PASS_LIMIT + 500);
        if (dut.u_control.lost_marks[slot] !== 1'b1) fail("slot not marked lost");
        if (count_alarm_uncorrectable != 2) fail("alarm_uncorrectable not raised once for the second broken slot");
        if (log_count != 1) fail("broken slot not logged once");
        link_drop = 0;
        wait_slots(80);
        report_counts("lost flit");
        if (lost_sent < 1) fail("no lost flit sent");
        if (lost_notices != 1) fail("no lost notice at the host");
        if (count_lost < 2) fail("lost events missing");
        if (count_alarm_uncorrectable != 2 || log_count != 1) fail("broken slot logged again");
        pop_log;

        // LINK RECEIVE RESET
        mark_count = count_nak;
        @(negedge clk);
        link_rx_ready = 0;
        rx_flush = 1;
        wait_cycles(30);
        @(negedge clk);
        rx_flush = 0;
        link_rx_ready = 1;
        wait_slots(40);
        if (count_nak < mark_count + 1) fail("no NAK after the receive reset");
        report_counts("receive reset");

        // SPLIT SCRUB READ
        // The walk waits on slot 127 while slot 127 is built at a chosen cycle,
        // and is started again in the last cycle of that build. It then skips
        // slot 127 and picks slot 0 three cycles later with the scrubber idle,
        // so slot 0 is read in the pick cycle. Slot 0 is the next to be built
        // and holds a codeword with one upset, so a rewrite after the new row
        // 0 would be seen. Aiming the pick at slot cycle 122 or 123 puts a
        // serializer read in the cycle of the transmit write request.
        begin
            integer trial, offset, serial_wanted, target_cycle, phase, tries, log_before, alarms_before, want;
            integer release_cycle, build_length;
            integer done [0:3];
            bit found;
            bit serial_hit;
            for (want = 0; want < 4; want = want + 1)
                done[want] = (rewrite_only >= 0 || (split_only >= 0 && want != split_only)) ? 1 : 0;
            build_length = 19;
            for (trial = 0; trial < 16 && !(done[0] > 0 && done[1] > 0 && done[2] > 0 && done[3] > 0); trial = trial + 1) begin
                want = (done[0] == 0) ? 0 : (done[1] == 0) ? 1 : (done[2] == 0) ? 2 : 3;
                offset = want % 2;
                serial_wanted = want / 2;

                @(negedge clk);
                host_hold = 0;
                scrub_enable = 1;
                while (dut.u_control.next_build[6:0] != 7'd100) @(negedge clk);
                while (!(scrub_walk == 7'd127 && dut.u_control.u_scrub.walk_checked && !dut.u_control.u_scrub.read_busy)) @(negedge clk);
                scrub_enable = 0;
                if (dut.u_control.next_build[6:0] < 7'd100) begin
                    $display("  split read trial %0d: walk stopped too late, retried", trial);
                    continue;
                end
                while (!(dut.u_control.next_build[6:0] == 7'd127 && !dut.u_tx.build_active)) @(negedge clk);
                host_hold = 1;
                while (build_places_free < 3'd2) @(negedge clk);
                flip_bit(1, 77);
                log_before = log_count;
                alarms_before = count_alarm_uncorrectable;
                watch(0);

                // Serializer reads come at slot cycles 124 and 60 of a data slot.
                target_cycle = serial_wanted ? 123 - offset : 20;
                phase = (target_cycle - 3 - build_length + 256) % 128;
                tries = 0;
                while (!dut.u_tx.build_active && tries < 8) begin
                    while (dut.slot_cycle != phase) @(negedge clk);
                    release_cycle = cycle;
                    host_hold = 0;
                    @(negedge clk);
                    host_hold = 1;
                    tries = tries + 1;
                end
                while (!dut.u_tx.build_finishing) @(negedge clk);
                build_length = cycle - release_cycle;
                scrub_enable = 1;
                wait_pick(0, found);
                if (!found) begin
                    fail("split read: slot 0 never picked");
                    break;
                end
                repeat (offset) @(negedge clk);
                host_hold = 0;
                @(negedge clk);
                host_hold = 1;
                wait_cycles(FLIT_WORDS * 4 + 200);
                if (build_cycle < 0) begin
                    @(negedge clk) host_hold = 0;
                    while (build_cycle < 0) @(negedge clk);
                    host_hold = 1;
                    wait_cycles(FLIT_WORDS * 4 + 200);
                end
                check_slot($sformatf("split read, offset %0d", offset), 0, log_before, alarms_before);
                serial_hit = serial_in(build_cycle + 1);
                $display("  split read trial %0d: pick at slot cycle %0d, build start %0d, row 0 read %0d, transmit grant %0d, row 1 read %0d, verdict %0d, serializer read in the request cycle %b",
                    trial, pick_slot_cycle, build_cycle - pick_cycle, read_cycle - pick_cycle, write_cycle - pick_cycle,
                    row1_read_cycle - pick_cycle, verdict_cycle - pick_cycle, serial_hit);
                if (build_cycle == pick_cycle + offset && read_cycle == pick_cycle && row1_read_cycle > write_cycle &&
                    write_cycle == build_cycle + 1 + serial_wanted && serial_hit == serial_wanted)
                    done[want] = done[want] + 1;
                watch(-1);
                host_hold = 0;
            end
            $display("CASE split_read: %0d trials, write between the row reads after an offer in the pick cycle %0d, the next cycle %0d, the same behind a serializer read %0d and %0d",
                trial, done[0], done[1], done[2], done[3]);
            if (done[0] == 0) fail("split read: no build started in the pick cycle between the row reads");
            if (done[1] == 0) fail("split read: no build started the cycle after the pick between the row reads");
            if (done[2] == 0) fail("split read: no build started in the pick cycle with its write behind a serializer read");
            if (done[3] == 0) fail("split read: no build started the cycle after the pick with its write behind a serializer read");
            scrub_enable = 1;
            report_counts("split read");
        end

        // DELAYED REWRITE
        // An upset is put into one flit with the scrubber stopped, and the
        // walk is started again when that slot is the next to be built. The
        // build is started so that its first write is granted in the verdict
        // cycle, in the cycle of the first rewrite, or between the two rows;
        // these writes reach the macro one cycle later.
        begin
            integer trial, want, target, log_before, alarms_before, rewrites_before, grant_offset;
            integer done [0:2];
            bit found;
            for (want = 0; want < 3; want = want + 1)
                done[want] = (split_only >= 0 || (rewrite_only >= 0 && want != rewrite_only)) ? 1 : 0;
            for (trial = 0; trial < 12 && !(done[0] > 0 && done[1] > 0 && done[2] > 0); trial = trial + 1) begin
                want = (done[0] == 0) ? 0 : (done[1] == 0) ? 1 : 2;
                @(negedge clk);
                scrub_enable = 0;
                inject_next(9'd37 + 9'd101 * want, 4'd1, target);

                // 128 builds later the slot is the next to be built.
                wait_cycles(256);
                @(negedge clk);
                while (!(dut.u_control.next_build[6:0] == target && !dut.u_tx.build_active)) @(negedge clk);
                host_hold = 1;
                while (build_places_free < 3'd2) @(negedge clk);
                if (codeword_ok(stored_flit(target)) || distance(target) != 1) fail($sformatf("delayed rewrite: slot %0d does not hold the upset codeword", target));
                log_before = log_count;
                alarms_before = count_alarm_uncorrectable;
                rewrites_before = count_rewrite;
                watch(target);
                scrub_enable = 1;
                wait_pick(target, found);
                while (first_out_cycle < 0 && found) @(negedge clk);
                if (!found) begin
                    fail($sformatf("delayed rewrite: slot %0d never picked", target));
                    break;
                end

                // The verdict comes with the last word, FLIT_WORDS - 1 cycles after the first.
                while (cycle < first_out_cycle + FLIT_WORDS - 2 + want) @(negedge clk);
                host_hold = 0;
                @(negedge clk);
                host_hold = 1;
                wait_cycles(FLIT_WORDS * 4 + 200);
                if (build_cycle < 0) begin
                    @(negedge clk) host_hold = 0;
                    while (build_cycle < 0) @(negedge clk);
                    host_hold = 1;
                    wait_cycles(FLIT_WORDS * 4 + 200);
                end
                check_slot($sformatf("delayed rewrite, want %0d", want), target, log_before, alarms_before);
                grant_offset = write_cycle - verdict_cycle;
                $display("  delayed rewrite trial %0d slot %0d: verdict %0d corrected %0d, build start %0d, transmit grant %0d, rewrite grants %0d%s, serializer %b%b%b",
                    trial, target, verdict_cycle, verdict_corrected, build_cycle - verdict_cycle, grant_offset, rewrite_cycles.size(),
                    rewrite_cycles.size() > 0 ? $sformatf(" first at %0d", rewrite_cycles[0] - verdict_cycle) : "",
                    serial_in(verdict_cycle), serial_in(verdict_cycle + 1), serial_in(verdict_cycle + 2));
                if (grant_offset == 0 && rewrite_cycles.size() == 0) done[0] = done[0] + 1;
                if (grant_offset == 1 && verdict_corrected && rewrite_cycles.size() == 0) done[1] = done[1] + 1;
                if (grant_offset == 2 && verdict_corrected && rewrite_cycles.size() == 1 && rewrite_cycles[0] == verdict_cycle + 1)
                    done[2] = done[2] + 1;
                if (grant_offset <= 2 && count_rewrite != rewrites_before) fail("delayed rewrite: a rewrite event for a cancelled rewrite");
                if (verdict_cycle != first_out_cycle + FLIT_WORDS - 1) fail("delayed rewrite: verdict not FLIT_WORDS - 1 cycles after the first word");
                watch(-1);
                host_hold = 0;
            end
            $display("CASE delayed_rewrite: %0d trials, write granted in the verdict cycle %0d, in the first rewrite's cycle %0d, between the rows %0d",
                trial, done[0], done[1], done[2]);
            if (done[0] == 0) fail("delayed rewrite: no transmit write granted in the verdict cycle");
            if (done[1] == 0) fail("delayed rewrite: no transmit write granted in place of the first rewrite");
            if (done[2] == 0) fail("delayed rewrite: no transmit write granted between the rewrite rows");
            scrub_enable = 1;
            upset_sequence = -1;
            report_counts("delayed rewrite");
        end

        if (chosen_case != "") begin
            if (errors == 0) $display("BENCH PASS");
            else $display("BENCH FAIL (%0d errors)", errors);
            $finish;
        end

        // SCRUB STRESS
        // Random bit errors go into acknowledged slots at full load, some of
        // them shortly before the slot is built again.
        begin
            integer k, n, b, r;
            reg [31:0] seed;
            seed = 32'h1234_5678;
            for (k = 0; k < 300; k = k + 1) begin
                wait_cycles(200 + (seed % 200));
                seed = seed * 1103515245 + 12345;
                if ((seed >> 16) % 2 == 0) slot = (dut.u_control.next_build + 1 + (seed >> 8) % 3) & 7'h7F;
                else slot = (dut.u_control.acked - 1 - ((seed >> 8) % 100)) & 7'h7F;
                n = ((seed >> 20) % 4 == 0) ? 6 + (seed >> 24) % 4 : 1 + (seed >> 24) % 4;
                for (b = 0; b < n; b = b + 1) begin
                    seed = seed * 1103515245 + 12345;
                    r = (seed >> 4) % 512;
                    flip_bit(2 * slot + r / 256, r % 256);
                end
                if (log_valid) pop_log;
            end
            wait_cycles(PASS_LIMIT);
            report_counts("scrub stress");
            $display("  stress: %0d rewrites checked, %0d logs checked, %0d verdicts, %0d discarded, %0d uncaptured",
                rewrites_checked, logs_checked, verdicts, discards, uncaptured);
            if (rewrites_checked < 20 || logs_checked < 5) fail("stress did not exercise rewrites and logs");
        end

        // LOG OVERFLOW
        // Nine broken acknowledged slots fill the eight-entry log and drop one.
        begin
            integer k, b;
            while (log_valid) pop_log;
            mark_count = count_overflow;
            mark_replay = count_alarm_uncorrectable;
            for (k = 0; k < 9; k = k + 1) begin
                slot = (dut.u_control.acked - 20 - 3 * k) & 7'h7F;
                for (b = 0; b < 6; b = b + 1) flip_bit(2 * slot, b * 37 + k);
            end
            wait_cycles(PASS_LIMIT);
            if (log_count != 8 || count_overflow != mark_count + 1 || count_alarm_uncorrectable != mark_replay + 9)
                fail($sformatf("log overflow: %0d entries, %0d overflows, %0d alarms", log_count, count_overflow - mark_count, count_alarm_uncorrectable - mark_replay));
            while (log_valid) pop_log;
            report_counts("log overflow");
        end

        // HANDSHAKE PERIOD 0 IS TAKEN AS 1
        handshake_period = 0;
        start_data = data_sent;
        start_hs = handshakes_sent;
        wait_slots(100);
        if ((handshakes_sent - start_hs) < 49 || (handshakes_sent - start_hs) > 51 || (data_sent - start_data) < 49)
            fail($sformatf("period 0: %0d handshakes, %0d data flits in 100 slots", handshakes_sent - start_hs, data_sent - start_data));
        handshake_period = 16;

        // DRAIN AND FINAL CHECKS
        host_enable = 0;
        wait_slots(60);
        report_counts("final");
        if (payloads_taken != next_payload) fail($sformatf("host saw %0d payloads of %0d taken", next_payload, payloads_taken));
        if (dut.u_control.acked != dut.u_control.next_build) fail("not all acknowledged at the end");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #50000000;
        $display("BENCH FAIL: time-out");
        $finish;
    end
endmodule
