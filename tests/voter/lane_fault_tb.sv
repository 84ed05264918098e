// Transient at one lane's voter output, and at all three as a shared voter would see it.
`timescale 1ns/1ps
module lane_fault_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #3.75 clk = ~clk;

    // STIMULUS
    reg        build_load = 1'b0;
    reg [11:0] build_value = 12'd0;
    reg        acked_load = 1'b0;
    reg [11:0] acked_value = 12'd0;

    wire [73:0] copy0;
    wire [73:0] copy1;
    wire [73:0] copy2;
    wire [11:0] next_build0;
    wire [11:0] next_build1;
    wire [11:0] next_build2;
    wire [11:0] acked0;

    `define LANE(name, own, build_out, acked_out) \
    protocol_state_lane name ( \
        .clk(clk), .rst_n(rst_n), .copy_a(copy0), .copy_b(copy1), .copy_c(copy2), \
        .restart(1'b0), .build_load(build_load), .build_value(build_value), \
        .receive_send_load(1'b0), .receive_send_value(12'd0), \
        .decision_send_load(1'b0), .decision_send_value(12'd0), \
        .new_load(1'b0), .new_value(12'd0), .acked_load(acked_load), .acked_value(acked_value), \
        .credit_load(1'b0), .credit_value(12'd0), .expected_load(1'b0), .expected_value(12'd0), \
        .seen_clear(1'b0), .up_set(1'b0), .copy(own), .next_build(build_out), .next_send(), \
        .next_new(), .acked(acked_out), .credit_limit(), .expected(), .peer_restart_seen(), .up());

    `LANE(u_lane0, copy0, next_build0, acked0)
    `LANE(u_lane1, copy1, next_build1, )
    `LANE(u_lane2, copy2, next_build2, )

    // REFERENCE
    reg [11:0] build_reference = 12'd0;
    integer    errors = 0;
    integer    cycle;
    reg        shared;
    reg [73:0] upset;

    task check_agree(input [8*24-1:0] when);
        begin
            if (next_build0 !== build_reference || copy0 !== copy1 || copy1 !== copy2) begin
                $display("mismatch %0s: reference %0d, copies %0d %0d %0d", when, build_reference,
                         copy0[11:0], copy1[11:0], copy2[11:0]);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        shared = $test$plusargs("shared");
        repeat (3) @(posedge clk);
        rst_n = 1'b1;

        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            // Loads on odd cycles, holds on even ones, so the voted value is registered
            @(negedge clk);
            build_load = cycle[0];
            build_value = next_build0 + 12'd1;
            if (cycle[0]) begin
                build_reference = build_reference + 12'd1;
            end

            // Bit 4 of next_build inverted at the voter output across one edge.
            if (cycle == 100) begin
                upset = u_lane0.voted ^ 74'h10;
                force u_lane0.voted = upset;
                if (shared) begin
                    force u_lane1.voted = upset;
                    force u_lane2.voted = upset;
                end
            end
            @(posedge clk);
            #1;
            if (cycle == 100) begin
                if (copy0 === copy1) begin
                    $display("the upset did not reach lane 0's copy");
                    errors = errors + 1;
                end
                release u_lane0.voted;
                release u_lane1.voted;
                release u_lane2.voted;
            end else begin
                check_agree("after an edge");
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
