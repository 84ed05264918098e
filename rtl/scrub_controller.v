// Replay buffer scrubber: slot walk, decoder feed reads, verdicts, rewrites and the error log.
module scrub_controller #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scrub_enable,
    input  wire             probe_request,
    input  wire [6:0]       probe_slot,
    input  wire             build_active,
    input  wire [6:0]       build_slot,
    input  wire             transmit_grant,
    input  wire [7:0]       transmit_address,
    output wire             scrub_request,
    output wire [7:0]       scrub_address,
    input  wire             scrub_grant,
    output wire             rewrite_request,
    output wire [7:0]       rewrite_address,
    output wire [255:0]     rewrite_data,
    input  wire             rewrite_grant,
    input  wire [255:0]     replay_data_out,
    output wire             scrub_flit_ready,
    output wire             scrub_word_valid,
    output wire [WIDTH-1:0] scrub_word,
    output wire [6:0]       scrub_slot,
    input  wire             scrub_take,
    input  wire             scrub_feeding,
    input  wire             out_valid,
    input  wire [WIDTH-1:0] out_word,
    input  wire             out_first,
    input  wire             out_last,
    input  wire [7:0]       out_tag,
    input  wire             out_good,
    input  wire             out_corrected,
    output wire [6:0]       walk_index,
    input  wire             walk_marked,
    output wire             lost_set,
    output wire [6:0]       lost_slot,
    output reg              alarm_uncorrectable,
    output reg              event_scrub_rewrite,
    output wire             log_valid,
    output wire [6:0]       log_slot,
    output wire [3:0]       log_count,
    output wire             log_overflow,
    input  wire             log_pop,
    output reg              scrub_pass_done,
    output reg  [15:0]      scrub_pass_cycles
);

    localparam ROW_WORDS  = 256 / WIDTH;
    localparam FLIT_WORDS = 512 / WIDTH;
    localparam INDEX_BITS = (WIDTH == 16) ? 5 : 4;

    localparam integer ROW_WORDS_VALUE = ROW_WORDS;
    localparam [4:0]   ROW_WORD_COUNT  = ROW_WORDS_VALUE[4:0];

    // A row read may be granted while the feed buffer still holds this many
    // words of the flit being fed, so its data lands as the last one leaves.
    localparam [4:0] READ_AHEAD_WORDS = 5'd4;

    integer i;

    wire [6:0] transmit_slot = transmit_address[7:1];

    // WRITTEN SLOTS
    // Slots are first written in index order, so a count of written slots
    // tells which ones hold a complete codeword.
    reg [7:0] written_slots;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_slots <= 8'd0;
        end else if (transmit_grant & transmit_address[0] & ~written_slots[7] & (transmit_slot == written_slots[6:0])) begin
            written_slots <= written_slots + 1'b1;
        end
    end

    // IN-FLIGHT SLOTS
    // One entry per scrub flit from its first row read to its verdict, oldest
    // first. A transmit write to the slot since its pick marks it disturbed,
    // and a restart of the walk marks every entry stale.
    reg [3:0]  entry_valid;
    reg [27:0] entry_slot;
    reg [3:0]  entry_disturbed;
    reg [3:0] entry_stale;

    wire [6:0] head_slot      = entry_slot[6:0];
    wire       head_disturbed = entry_disturbed[0];
    wire       head_stale     = entry_stale[0];
    wire       queue_full     = entry_valid[3];
    wire       queue_empty    = ~entry_valid[0];

    // WALK
    reg  [7:0] walk_slot;
    reg        row1_needed;
    reg  [6:0] row1_slot;
    reg  [2:0] read_stage;
    reg        read_busy;
    reg        read_row;
    reg  [6:0] read_slot;

    reg  [255:0] feed_data;
    reg  [4:0]   feed_count;
    reg          feed_row;
    reg  [6:0]   feed_slot;

    // The slot under the walk is checked in one cycle and read or skipped in
    // a later one, which keeps the check out of the arbiter's grant path.
    reg  walk_checked;
    reg  walk_ok;

    // A slot is picked once its check has passed, and a transmit write to it
    // from then until its first read is granted is carried into its entry.
    // The check sees the previous cycle, so a build that starts in the check
    // cycle writes only inside this window.
    reg  walk_hit;
    reg  read_hit;

    // TIME-OUT PROBE
    // With scrubbing disabled the walk stands still, but each replay time-out
    // has the slot at acked read once: the walk jumps to that slot, and back
    // to where it stood once the slot is read or found ineligible. An
    // uncorrectable unacknowledged entry is so marked lost whatever the
    // scrub enable holds.
    reg        probe_pending;
    reg  [6:0] probe_target;
    reg        probe_active;
    reg  [6:0] park_slot;
    wire       uncaptured;
    wire       first_read_grant;

    wire walk_open     = ~walk_slot[7];
    wire walk_written  = (walk_slot < written_slots);
    wire walk_building = build_active & (build_slot == walk_slot[6:0]);
    wire walk_eligible = walk_open & walk_written & ~walk_building & ~walk_marked;
    wire walk_skip     = scrub_enable & ~probe_active & walk_open & walk_checked & ~walk_ok;
    wire walk_picked   = walk_checked & walk_ok;
    wire walk_slot_hit = transmit_grant & (transmit_slot == walk_slot[6:0]);
    wire probe_jump    = ~scrub_enable & probe_pending & ~probe_active & walk_open & ~uncaptured;
    wire probe_end     = probe_active & (first_read_grant | (walk_checked & ~walk_ok));

    assign walk_index = walk_slot[6:0];

    wire feed_room     = (feed_count == 5'd0) | (scrub_feeding & (feed_count <= READ_AHEAD_WORDS));
    wire first_read_ok = (scrub_enable | probe_active) & walk_checked & walk_ok & ~queue_full;

    // Read requests
    assign scrub_request = ~read_busy & feed_room & (row1_needed | first_read_ok);
    assign scrub_address = row1_needed ? {row1_slot, 1'b1} : {walk_slot[6:0], 1'b0};

    assign first_read_grant = scrub_grant & ~row1_needed;
    wire first_read_done  = read_stage[0] & ~read_row;
    wire pass_end         = ~walk_open & queue_empty & ~row1_needed & ~first_read_done;

    // VERDICT SIDE
    reg          capturing;
    reg          captured;
    reg [INDEX_BITS-1:0] out_index;
    reg          rewrite_pending;
    reg          rewrite_row;
    reg          rewrite_upper;
    reg [6:0]    rewrite_slot;
    reg [511:0]  capture;

    wire scrub_out   = out_valid & out_tag[7];
    wire [6:0] verdict_slot = out_tag[6:0];
    wire first_word  = scrub_out & out_first;
    wire last_word   = scrub_out & out_last;
    wire capture_ok  = ~rewrite_pending & ~head_stale;
    assign uncaptured = first_word & ~capture_ok & ~head_stale;

    // QUEUE UPDATE
    reg [3:0]  next_valid;
    reg [27:0] next_slot;
    reg [3:0]  next_disturbed;
    reg [3:0] next_stale;
    reg       pushed;
    reg       uncaptured_before;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            next_valid[i]     = entry_valid[i];
            next_slot[7*i+:7] = entry_slot[7*i+:7];
            next_disturbed[i] = entry_disturbed[i] | (transmit_grant & (transmit_slot == entry_slot[7*i+:7]));
            next_stale[i]     = entry_stale[i];
        end
        if (last_word) begin
            for (i = 0; i < 3; i = i + 1) begin
                next_valid[i]     = next_valid[i + 1];
                next_slot[7*i+:7] = next_slot[7*i+7+:7];
                next_disturbed[i] = next_disturbed[i + 1];
                next_stale[i]     = next_stale[i + 1];
            end
            next_valid[3] = 1'b0;
        end
        // An entry joins the cycle after its read is granted, which keeps the
        // queue out of the grant path; a walk restart in the grant cycle
        // makes it stale.
        pushed = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            if (first_read_done & ~pushed & ~next_valid[i]) begin
                next_valid[i]     = 1'b1;
                next_slot[7*i+:7] = read_slot;
                next_disturbed[i] = read_hit | (transmit_grant & (transmit_slot == read_slot));
                next_stale[i]     = uncaptured_before;
                pushed            = 1'b1;
            end
        end
        if (uncaptured) begin
            next_stale = 4'b1111;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid       <= 4'd0;
            entry_slot        <= 28'd0;
            entry_disturbed   <= 4'd0;
            entry_stale       <= 4'd0;
            uncaptured_before <= 1'b0;
        end else begin
            uncaptured_before <= uncaptured;
            entry_valid     <= next_valid;
            entry_slot      <= next_slot;
            entry_disturbed <= next_disturbed;
            entry_stale     <= next_stale;
        end
    end

    // WALK AND READS
    // An uncaptured flit restarts the walk at its slot, and the flits read
    // after it are scrubbed again too.
    wire walk_moves = uncaptured | first_read_grant | walk_skip | pass_end | probe_jump | probe_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_slot    <= 8'd0;
            walk_checked <= 1'b0;
            walk_ok      <= 1'b0;
            walk_hit     <= 1'b0;
            read_hit     <= 1'b0;
            row1_needed  <= 1'b0;
            row1_slot   <= 7'd0;
            read_stage  <= 3'd0;
            read_busy   <= 1'b0;
            read_row    <= 1'b0;
            read_slot   <= 7'd0;
        end else begin
            if (uncaptured) begin
                walk_slot <= {1'b0, head_slot};
            end else if (probe_jump) begin
                walk_slot <= {1'b0, probe_target};
            end else if (probe_end) begin
                walk_slot <= {1'b0, park_slot};
            end else if (first_read_grant | walk_skip) begin
                walk_slot <= walk_slot + 1'b1;
            end else if (pass_end) begin
                walk_slot <= 8'd0;
            end

            // A slot marked lost by a verdict is checked again.
            walk_checked <= ~(walk_moves | lost_set);
            walk_ok      <= walk_eligible;

            // Pick window
            walk_hit <= ~walk_moves & (walk_hit | (walk_picked & walk_slot_hit));
            if (first_read_grant) begin
                read_hit <= walk_hit;
            end

            if (scrub_grant) begin
                row1_needed <= ~row1_needed;
                read_row    <= row1_needed;
                read_slot   <= scrub_address[7:1];
            end
            if (first_read_grant) begin
                row1_slot <= walk_slot[6:0];
            end
            read_stage <= {read_stage[1:0], scrub_grant};

            // The busy flag repeats the OR of the stages, so the last stage
            // flop drives only the 256-bit load of the feed buffer.
            read_busy  <= scrub_grant | read_stage[0] | read_stage[1];
        end
    end

    // Probe requests are taken only while scrubbing is disabled, and a later
    // request replaces a waiting one. An uncaptured flit ends a probe where
    // the walk restarts.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_pending <= 1'b0;
            probe_target  <= 7'd0;
            probe_active  <= 1'b0;
            park_slot     <= 7'd0;
        end else begin
            if (scrub_enable) begin
                probe_pending <= 1'b0;
            end else if (probe_request) begin
                probe_pending <= 1'b1;
                probe_target  <= probe_slot;
            end else if (probe_jump) begin
                probe_pending <= 1'b0;
            end
            if (uncaptured | probe_end) begin
                probe_active <= 1'b0;
            end else if (probe_jump) begin
                probe_active <= 1'b1;
                park_slot    <= walk_slot[6:0];
            end
        end
    end

    // FEED BUFFER
    // One read is in flight at a time, so the data arrives when the busy flag
    // is set and neither earlier stage is.
    wire arrival   = read_busy & ~read_stage[0] & ~read_stage[1];
    wire feed_load = read_stage[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed_count <= 5'd0;
            feed_row   <= 1'b0;
            feed_slot  <= 7'd0;
        end else if (arrival) begin
            feed_count <= ROW_WORD_COUNT;
            feed_row   <= read_row;
            feed_slot  <= read_slot;
        end else if (scrub_take) begin
            feed_count <= feed_count - 1'b1;
        end
    end

    always @(posedge clk) begin
        if (feed_load) begin
            feed_data <= replay_data_out;
        end else if (scrub_take) begin
            feed_data <= {{WIDTH{1'b0}}, feed_data[255:WIDTH]};
        end
    end

    assign scrub_flit_ready = (feed_count == ROW_WORD_COUNT) & ~feed_row;
    assign scrub_word_valid = (feed_count != 5'd0);
    assign scrub_word       = feed_data[WIDTH-1:0];
    assign scrub_slot       = feed_slot;

    // SCRUB BUFFER
    wire capture_word = scrub_out & (out_first ? capture_ok : capturing);
    wire [INDEX_BITS-1:0] capture_index = out_first ? {INDEX_BITS{1'b0}} : out_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            captured  <= 1'b0;
            out_index <= {INDEX_BITS{1'b0}};
        end else if (scrub_out) begin
            out_index <= capture_index + 1'b1;
            if (out_first) begin
                capturing <= capture_ok & ~out_last;
                captured  <= capture_ok;
            end else if (out_last) begin
                capturing <= 1'b0;
            end
        end
    end

    genvar w;
    generate
        for (w = 0; w < FLIT_WORDS; w = w + 1) begin : g_capture
            always @(posedge clk) begin
                if (capture_word & (capture_index == w)) begin
                    capture[WIDTH*w+WIDTH-1:WIDTH*w] <= out_word;
                end
            end
        end
    endgenerate

    // VERDICT
    wire header_ok   = (capture[3:0] >= 4'd1) & (capture[3:0] <= 4'd3) & ~capture[7] & (capture[63:44] == 20'd0);
    wire hit_now     = transmit_grant & (transmit_slot == verdict_slot);
    wire rebuilding  = build_active & (build_slot == verdict_slot);
    wire judged      = last_word & captured & ~head_stale & ~head_disturbed & ~hit_now & ~rebuilding;
    wire flit_good   = out_good & header_ok;
    wire needs_write = judged & flit_good & out_corrected;
    wire failed      = judged & ~flit_good;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alarm_uncorrectable <= 1'b0;
        end else begin
            alarm_uncorrectable <= failed;
        end
    end

    assign lost_set  = failed;
    assign lost_slot = verdict_slot;

    // REWRITE
    // A transmit write to the slot cancels the rows not yet rewritten, so a
    // new codeword is never overwritten by half of the old one.
    wire rewrite_hit = transmit_grant & (transmit_slot == rewrite_slot);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rewrite_pending     <= 1'b0;
            rewrite_row         <= 1'b0;
            rewrite_upper       <= 1'b0;
            rewrite_slot        <= 7'd0;
            event_scrub_rewrite <= 1'b0;
        end else begin
            event_scrub_rewrite <= rewrite_grant & rewrite_row;
            if (needs_write) begin
                rewrite_pending <= 1'b1;
                rewrite_row     <= 1'b0;
                rewrite_slot    <= verdict_slot;
            end else if (rewrite_hit | (rewrite_grant & rewrite_row)) begin
                rewrite_pending <= 1'b0;
            end else if (rewrite_grant) begin
                rewrite_row <= 1'b1;
            end
            if (needs_write | (rewrite_grant & rewrite_upper)) begin
                rewrite_upper <= 1'b0;
            end else if (rewrite_grant) begin
                rewrite_upper <= 1'b1;
            end
        end
    end

    assign rewrite_request = rewrite_pending;
    assign rewrite_address = {rewrite_slot, rewrite_row};
    assign rewrite_data    = rewrite_upper ? capture[511:256] : capture[255:0];

    // ERROR LOG
    error_log u_log (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (failed),
        .push_slot  (verdict_slot),
        .pop        (log_pop),
        .head_valid (log_valid),
        .head_slot  (log_slot),
        .count      (log_count),
        .overflow   (log_overflow)
    );

    // PASS LENGTH
    reg [15:0] pass_counter;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_counter      <= 16'd0;
            scrub_pass_cycles <= 16'd0;
            scrub_pass_done   <= 1'b0;
        end else begin
            scrub_pass_done <= pass_end;
            if (pass_end) begin
                scrub_pass_cycles <= pass_counter;
                pass_counter      <= 16'd1;
            end else if (pass_counter != 16'hFFFF) begin
                pass_counter <= pass_counter + 1'b1;
            end
        end
    end

endmodule
