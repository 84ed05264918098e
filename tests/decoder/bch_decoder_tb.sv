// verilator lint_off INITIALDLY
module bch_decoder_tb;
    parameter integer DECODER_WIDTH = 32;

    localparam integer WIDTH = DECODER_WIDTH;
    localparam integer WORDS = 512 / WIDTH;
    localparam integer MAX_CASES = 1024;
    localparam integer MAX_FLITS = 4096;
    localparam integer LATENCY_LIMIT = 30;      // the specification's, at width 32
    localparam integer DRAIN_CYCLES = 400;
    localparam integer WATCHDOG_CYCLES = 100000;
    localparam integer MAX_MESSAGES = 40;

    // FLAG FIELDS OF A VECTOR RECORD
    localparam integer FLAG_PRESENT = 1024;
    localparam integer FLAG_GOOD = 1025;
    localparam integer FLAG_CORRECTED = 1026;

    reg clk;
    reg rst_n;
    reg in_valid;
    reg [WIDTH-1:0] in_word;
    reg in_last;
    reg [7:0] in_tag;
    wire out_valid;
    wire [WIDTH-1:0] out_word;
    wire out_first;
    wire out_last;
    wire [7:0] out_tag;
    wire out_good;
    wire out_corrected;

    bch_decoder #(.WIDTH(WIDTH)) dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_word(in_word),
        .in_last(in_last),
        .in_tag(in_tag),
        .out_valid(out_valid),
        .out_word(out_word),
        .out_first(out_first),
        .out_last(out_last),
        .out_tag(out_tag),
        .out_good(out_good),
        .out_corrected(out_corrected)
    );

    // VECTORS
    reg [1039:0] vectors [0:MAX_CASES-1];
    integer case_count;
    string vector_file;

    // SCOREBOARD
    integer flit_case [0:MAX_FLITS-1];         // case index of each flit fed
    reg [7:0] flit_tag [0:MAX_FLITS-1];
    integer flit_last_cycle [0:MAX_FLITS-1];   // cycle of its in_last word
    integer fed_flits;
    integer seen_last;
    integer checked_flits;
    integer out_index;
    reg out_differs;
    integer cycle;
    integer errors;
    integer latency;
    integer latency_max;
    integer previous_first_cycle;
    integer first_out_cycle;
    integer spacing_errors;
    reg check_spacing;
    reg in_reset;
    integer random_state;
    string phase;

    // CLOCK AND WATCHDOG
    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("ERROR watchdog: %0d cycles, %0d of %0d flits checked in phase %s", WATCHDOG_CYCLES,
                 checked_flits, fed_flits, phase);
        $display("BENCH FAIL");
        $finish;
    end

    function automatic [31:0] next_random;
        input integer unused;
        reg [31:0] x;
        begin
            x = random_state;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            random_state = x;
            next_random = x;
        end
    endfunction

    function automatic [WIDTH-1:0] random_word;
        input integer unused;
        integer i;
        reg [31:0] bits;
        begin
            random_word = {WIDTH{1'b0}};
            for (i = 0; i < WIDTH; i = i + 1) begin
                if (i % 32 == 0)
                    bits = next_random(0);
                random_word[i] = bits[i % 32];
            end
        end
    endfunction

    task automatic report_error(input string message);
        begin
            errors = errors + 1;
            if (errors <= MAX_MESSAGES)
                $display("ERROR cycle %0d phase %s: %s", cycle, phase, message);
            else if (errors == MAX_MESSAGES + 1)
                $display("ERROR further messages suppressed");
        end
    endtask

    // OUTPUT CHECKER
    // Signals are sampled at the clock edge that ends their cycle, so every
    // cycle number below is the cycle in which the signal was high.
    reg [511:0] expected_flit;
    reg [511:0] received_flit;
    reg [1039:0] record;
    integer number;

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (!rst_n || in_reset) begin
            if (out_valid !== 1'b0 && rst_n === 1'b0)
                report_error($sformatf("out_valid is %b during reset", out_valid));
        end else begin
            if (in_valid === 1'b1 && in_last === 1'b1) begin
                flit_last_cycle[seen_last % MAX_FLITS] = cycle;
                seen_last = seen_last + 1;
            end

            if (out_valid !== 1'b0 && out_valid !== 1'b1)
                report_error($sformatf("out_valid is %b", out_valid));

            if (out_valid === 1'b1) begin
                if (out_index == 0) begin
                    if (checked_flits >= seen_last)
                        report_error("output burst without a completed input flit");
                    if (check_spacing && previous_first_cycle >= 0 && cycle - previous_first_cycle != WORDS) begin
                        spacing_errors = spacing_errors + 1;
                        report_error($sformatf("flit %0d starts %0d cycles after the previous one, expected %0d",
                                               checked_flits, cycle - previous_first_cycle, WORDS));
                    end
                    if (checked_flits == 0)
                        first_out_cycle = cycle;
                    previous_first_cycle = cycle;
                    out_differs = 1'b0;
                end
                number = flit_case[checked_flits % MAX_FLITS];
                record = vectors[number];
                expected_flit = record[1023:512];
                received_flit = record[511:0];

                if (out_first !== (out_index == 0))
                    report_error($sformatf("case %0d word %0d: out_first %b", number, out_index, out_first));
                if (out_last !== (out_index == WORDS - 1))
                    report_error($sformatf("case %0d word %0d: out_last %b", number, out_index, out_last));
                if (out_tag !== flit_tag[checked_flits % MAX_FLITS])
                    report_error($sformatf("case %0d word %0d: out_tag %02h, expected %02h", number, out_index,
                                           out_tag, flit_tag[checked_flits % MAX_FLITS]));
                if (record[FLAG_GOOD] && out_word !== expected_flit[out_index * WIDTH +: WIDTH])
                    report_error($sformatf("case %0d word %0d: out_word %h, expected %h (received %h)", number,
                                           out_index, out_word, expected_flit[out_index * WIDTH +: WIDTH],
                                           received_flit[out_index * WIDTH +: WIDTH]));
                if (out_word !== received_flit[out_index * WIDTH +: WIDTH])
                    out_differs = 1'b1;

                if (out_index == WORDS - 1) begin
                    if (out_good !== record[FLAG_GOOD])
                        report_error($sformatf("case %0d: out_good %b, expected %b (class %0d, %0d bits flipped)",
                                               number, out_good, record[FLAG_GOOD], record[1031:1028],
                                               record[1039:1032]));
                    // The words of an uncorrectable flit are left open, so its flag is not checked
                    if (record[FLAG_GOOD] && out_corrected !== record[FLAG_CORRECTED])
                        report_error($sformatf("case %0d: out_corrected %b, expected %b", number, out_corrected,
                                               record[FLAG_CORRECTED]));
                    if (record[FLAG_GOOD] && out_corrected !== out_differs)
                        report_error($sformatf("case %0d: out_corrected %b but the words %s the received ones",
                                               number, out_corrected, out_differs ? "differ from" : "equal"));
                    latency = cycle - flit_last_cycle[checked_flits % MAX_FLITS];
                    if (latency_max < 0)
                        latency_max = latency;
                    else if (latency != latency_max) begin
                        report_error($sformatf("case %0d: latency %0d cycles, earlier flits %0d", number, latency,
                                               latency_max));
                        if (latency > latency_max)
                            latency_max = latency;
                    end
                    checked_flits = checked_flits + 1;
                    out_index = 0;
                end else begin
                    out_index = out_index + 1;
                end
            end else if (out_index != 0) begin
                report_error($sformatf("case %0d: output burst broken after word %0d",
                                       flit_case[checked_flits % MAX_FLITS], out_index - 1));
                out_index = 0;
                checked_flits = checked_flits + 1;
            end
        end
    end

    // STIMULUS
    task automatic idle_inputs;
        begin
            in_valid <= 1'b0;
            in_last <= 1'b0;
            in_word <= random_word(0);
        end
    endtask

    // bubble_percent is the chance of an idle cycle before each word
    task automatic feed_flit(input integer index, input integer bubble_percent);
        integer w;
        reg [511:0] flit;
        reg [7:0] tag;
        reg [31:0] bits;
        begin
            flit = vectors[index][511:0];
            bits = next_random(0);
            tag = bits[7:0];
            flit_case[fed_flits % MAX_FLITS] = index;
            flit_tag[fed_flits % MAX_FLITS] = tag;
            fed_flits = fed_flits + 1;
            for (w = 0; w < WORDS; w = w + 1) begin
                while (bubble_percent > 0 && next_random(0) % 100 < bubble_percent) begin
                    idle_inputs();
                    in_tag <= tag;
                    @(posedge clk);
                end
                in_valid <= 1'b1;
                in_word <= flit[w * WIDTH +: WIDTH];
                in_last <= (w == WORDS - 1);
                in_tag <= tag;
                @(posedge clk);
            end
            idle_inputs();
        end
    endtask

    task automatic wait_drain;
        integer waited;
        begin
            waited = 0;
            while (checked_flits < fed_flits && waited < DRAIN_CYCLES) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (checked_flits < fed_flits)
                report_error($sformatf("%0d flits fed, %0d came out", fed_flits, checked_flits));
            repeat (4) @(posedge clk);
        end
    endtask

    task automatic clear_scoreboard;
        begin
            fed_flits = 0;
            seen_last = 0;
            checked_flits = 0;
            out_index = 0;
            previous_first_cycle = -1;
        end
    endtask

    integer k;

    initial begin
        errors = 0;
        cycle = 0;
        latency_max = -1;
        spacing_errors = 0;
        check_spacing = 1'b0;
        in_reset = 1'b1;
        random_state = 32'h1D2C3B4A;
        phase = "load";
        clear_scoreboard();

        // load the cases
        for (k = 0; k < MAX_CASES; k = k + 1)
            vectors[k] = 1040'd0;
        if (!$value$plusargs("vectors=%s", vector_file))
            vector_file = "tests/cases/decoder_vectors.hex";
        $readmemh(vector_file, vectors);
        case_count = 0;
        while (case_count < MAX_CASES && vectors[case_count][FLAG_PRESENT] === 1'b1)
            case_count = case_count + 1;
        $display("decoder width %0d, %0d cases from %s", WIDTH, case_count, vector_file);
        if (case_count == 0) begin
            $display("ERROR no cases read");
            $display("BENCH FAIL");
            $finish;
        end

        // reset, then a flit in the first cycle after it
        rst_n = 1'b0;
        idle_inputs();
        in_tag <= 8'd0;
        repeat (5) @(posedge clk);
        phase = "back_to_back";
        rst_n <= 1'b1;
        in_reset = 1'b0;

        // back-to-back flits, one per WORDS cycles
        check_spacing = 1'b1;
        for (k = 0; k < case_count; k = k + 1)
            feed_flit(k, 0);
        wait_drain();
        check_spacing = 1'b0;
        if (checked_flits > 1)
            $display("back_to_back: %0d flits out in %0d cycles, one per %0d cycles", checked_flits,
                     previous_first_cycle - first_out_cycle + WORDS, (previous_first_cycle - first_out_cycle) /
                     (checked_flits - 1));

        // bubbles inside flits and gaps between them
        phase = "bubbles";
        clear_scoreboard();
        for (k = 0; k < case_count; k = k + 1) begin
            feed_flit(k, 30);
            repeat (next_random(0) % 4 == 0 ? next_random(0) % 20 : 0) @(posedge clk);
        end
        wait_drain();
        $display("bubbles: %0d flits checked", checked_flits);

        // reset in mid-flit with flits in flight, then traffic from the first cycle after it
        phase = "reset";
        clear_scoreboard();
        feed_flit(0, 0);
        feed_flit(1, 0);
        for (k = 0; k < WORDS / 2; k = k + 1) begin
            in_valid <= 1'b1;
            in_word <= vectors[2][k * WIDTH +: WIDTH];
            in_last <= 1'b0;
            @(posedge clk);
        end
        @(negedge clk);
        rst_n = 1'b0;
        in_reset = 1'b1;
        in_valid <= 1'b0;
        repeat (3) @(posedge clk);
        clear_scoreboard();
        rst_n <= 1'b1;
        in_reset = 1'b0;
        for (k = 0; k < 24 && k < case_count; k = k + 1)
            feed_flit(case_count - 1 - k, k % 2 == 0 ? 0 : 20);
        wait_drain();
        $display("reset: %0d flits checked after the reset", checked_flits);

        // RESULT
        if (latency_max < 0)
            report_error("no latency measured");
        else if (WIDTH == 32 && latency_max > LATENCY_LIMIT)
            report_error($sformatf("latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
        if (WIDTH == 32)
            $display("FIGURE decoder_latency_cycles %0d", latency_max);
        else
            $display("decoder latency at width %0d: %0d cycles", WIDTH, latency_max);
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end
endmodule
