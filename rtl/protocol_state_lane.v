// One of three copies of the link protocol state, with its own voter and next-state logic.
(* keep_hierarchy *)
module protocol_state_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [73:0] copy_a,
    input  wire [73:0] copy_b,
    input  wire [73:0] copy_c,
    input  wire        restart,
    input  wire        build_load,
    input  wire [11:0] build_value,
    input  wire        receive_send_load,
    input  wire [11:0] receive_send_value,
    input  wire        decision_send_load,
    input  wire [11:0] decision_send_value,
    input  wire        new_load,
    input  wire [11:0] new_value,
    input  wire        acked_load,
    input  wire [11:0] acked_value,
    input  wire        credit_load,
    input  wire [11:0] credit_value,
    input  wire        expected_load,
    input  wire [11:0] expected_value,
    input  wire        seen_clear,
    input  wire        up_set,
    output reg  [73:0] copy,
    output wire [11:0] next_build,
    output wire [11:0] next_send,
    output wire [11:0] next_new,
    output wire [11:0] acked,
    output wire [11:0] credit_limit,
    output wire [11:0] expected,
    output wire        peer_restart_seen,
    output wire        up
);

    // VOTER
    wire [73:0] voted = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);

    assign next_build        = voted[11:0];
    assign next_send         = voted[23:12];
    assign next_new          = voted[35:24];
    assign acked             = voted[47:36];
    assign credit_limit      = voted[59:48];
    assign expected          = voted[71:60];
    assign peer_restart_seen = voted[72];
    assign up                = voted[73];

    // NEXT STATE
    // The receive side holds its verdicts in the cycle in which a slot
    // decision is applied, so its load of next_send and the decision's never
    // come in the same cycle; the receive load is put first all the same.
    reg [11:0] build_next;
    reg [11:0] send_next;
    reg [11:0] new_next;
    reg [11:0] acked_next;
    reg [11:0] credit_next;
    reg [11:0] expected_next;
    reg        seen_next;
    reg        up_next;

    always @(*) begin
        build_next    = build_load ? build_value : next_build;
        send_next     = receive_send_load ? receive_send_value : (decision_send_load ? decision_send_value : next_send);
        new_next      = new_load ? new_value : next_new;
        acked_next    = acked_load ? acked_value : acked;
        credit_next   = credit_load ? credit_value : credit_limit;
        expected_next = expected_load ? expected_value : expected;
        seen_next     = seen_clear ? 1'b0 : peer_restart_seen;
        up_next       = up | up_set;

        if (restart) begin
            build_next    = 12'd0;
            send_next     = 12'd0;
            new_next      = 12'd0;
            acked_next    = 12'd0;
            credit_next   = 12'd0;
            expected_next = 12'd0;
            seen_next     = 1'b1;
        end
    end

    // OWN COPY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy <= 74'd0;
        end else begin
            copy <= {up_next, seen_next, expected_next, credit_next, acked_next, new_next, send_next, build_next};
        end
    end

endmodule
