// Configuration, status, alarm and counter registers of the host interface.
module config_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        config_write,
    input  wire        config_read,
    input  wire [7:0]  config_address,
    input  wire [23:0] config_value,
    output reg         read_pending,
    output reg  [7:0]  read_address,
    output reg  [31:0] read_value,
    input  wire        read_sent,
    output wire        scrub_enable,
    output wire [7:0]  handshake_period,
    output wire [7:0]  replay_timeout,
    output reg         soft_reset_link,
    output reg         soft_reset_host,
    input  wire        link_up,
    input  wire        nak_pending,
    input  wire        link_rx_ready,
    input  wire [7:0]  receive_occupancy,
    input  wire [7:0]  replay_occupancy,
    input  wire [11:0] next_send,
    input  wire [11:0] expected,
    input  wire        event_corrected,
    input  wire        event_uncorrectable,
    input  wire        event_nak_sent,
    input  wire        event_replay,
    input  wire        event_scrub_rewrite,
    input  wire        event_lost,
    input  wire        event_host_dropped,
    input  wire        alarm_uncorrectable,
    input  wire        alarm_lost,
    input  wire        log_overflow,
    input  wire        log_valid,
    input  wire [6:0]  log_slot,
    input  wire [3:0]  log_count,
    output reg         log_pop,
    input  wire        scrub_pass_done,
    input  wire [15:0] scrub_pass_cycles,
    output reg         inject_arm,
    output reg  [8:0]  inject_first,
    output reg  [3:0]  inject_count,
    output wire        alarm
);

    localparam [7:0] ADDRESS_ID             = 8'h00;
    localparam [7:0] ADDRESS_CONTROL        = 8'h01;
    localparam [7:0] ADDRESS_SOFT_RESET     = 8'h02;
    localparam [7:0] ADDRESS_STATUS         = 8'h03;
    localparam [7:0] ADDRESS_ALARM          = 8'h04;
    localparam [7:0] ADDRESS_LOG_HEAD       = 8'h05;
    localparam [7:0] ADDRESS_LOG_POP        = 8'h06;
    localparam [7:0] ADDRESS_SEQUENCE       = 8'h07;
    localparam [7:0] ADDRESS_CORRECTED      = 8'h08;
    localparam [7:0] ADDRESS_UNCORRECTABLE  = 8'h09;
    localparam [7:0] ADDRESS_NAK_SENT       = 8'h0A;
    localparam [7:0] ADDRESS_REPLAYS        = 8'h0B;
    localparam [7:0] ADDRESS_SCRUB_REWRITES = 8'h0C;
    localparam [7:0] ADDRESS_LOST           = 8'h0D;
    localparam [7:0] ADDRESS_HOST_DROPPED   = 8'h0E;
    localparam [7:0] ADDRESS_SCRUB_PASS     = 8'h0F;
    localparam [7:0] ADDRESS_INJECT         = 8'h10;

    localparam [31:0] ID_VALUE = 32'h4F5A_0001;

    wire write_control    = config_write & (config_address == ADDRESS_CONTROL);
    wire write_soft_reset = config_write & (config_address == ADDRESS_SOFT_RESET);
    wire write_alarm      = config_write & (config_address == ADDRESS_ALARM);
    wire write_log_pop    = config_write & (config_address == ADDRESS_LOG_POP);
    wire write_inject     = config_write & (config_address == ADDRESS_INJECT);

    // CONTROL
    reg       control_scrub;
    reg [7:0] control_period;
    reg [7:0] control_timeout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_scrub   <= 1'b1;
            control_period  <= 8'd16;
            control_timeout <= 8'd32;
        end else if (write_control) begin
            control_scrub   <= config_value[0];
            control_period  <= config_value[15:8];
            control_timeout <= config_value[23:16];
        end
    end

    assign scrub_enable     = control_scrub;
    assign handshake_period = (control_period == 8'd0) ? 8'd1 : control_period;
    assign replay_timeout   = control_timeout;

    // SOFT RESET AND LOG POP PULSES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset_link <= 1'b0;
            soft_reset_host <= 1'b0;
            log_pop         <= 1'b0;
        end else begin
            soft_reset_link <= write_soft_reset & config_value[0];
            soft_reset_host <= write_soft_reset & config_value[1];
            log_pop         <= write_log_pop;
        end
    end

    // UPSET INJECTION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inject_arm   <= 1'b0;
            inject_first <= 9'd0;
            inject_count <= 4'd0;
        end else begin
            inject_arm <= write_inject;
            if (write_inject) begin
                inject_first <= config_value[8:0];
                inject_count <= config_value[12:9];
            end
        end
    end

    // ALARM
    // A bit set in the cycle of its write-1-to-clear stays set.
    reg  [2:0] alarm_bits;
    wire [2:0] alarm_set   = {log_overflow, alarm_lost, alarm_uncorrectable};
    wire [2:0] alarm_clear = write_alarm ? config_value[2:0] : 3'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alarm_bits <= 3'd0;
        end else begin
            alarm_bits <= (alarm_bits & ~alarm_clear) | alarm_set;
        end
    end

    assign alarm = |alarm_bits;

    // COUNTERS
    wire [15:0] count_corrected;
    wire [15:0] count_uncorrectable;
    wire [15:0] count_nak_sent;
    wire [15:0] count_replays;
    wire [15:0] count_scrub_rewrites;
    wire [15:0] count_lost;
    wire [15:0] count_host_dropped;
    wire [15:0] count_scrub_passes;

    event_counter u_corrected (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (event_corrected),
        .clear       (config_write & (config_address == ADDRESS_CORRECTED)),
        .count       (count_corrected)
    );

    event_counter u_uncorrectable (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (event_uncorrectable),
        .clear       (config_write & (config_address == ADDRESS_UNCORRECTABLE)),
        .count       (count_uncorrectable)
    );

    event_counter u_nak_sent (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (event_nak_sent),
        .clear       (config_write & (config_address == ADDRESS_NAK_SENT)),
        .count       (count_nak_sent)
    );

    event_counter u_replays (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (event_replay),
        .clear       (config_write & (config_address == ADDRESS_REPLAYS)),
        .count       (count_replays)
    );

    event_counter u_scrub_rewrites (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (event_scrub_rewrite),
        .clear       (config_write & (config_address == ADDRESS_SCRUB_REWRITES)),
        .count       (count_scrub_rewrites)
    );

    event_counter u_lost (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (event_lost),
        .clear       (config_write & (config_address == ADDRESS_LOST)),
        .count       (count_lost)
    );

    event_counter u_host_dropped (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (event_host_dropped),
        .clear       (config_write & (config_address == ADDRESS_HOST_DROPPED)),
        .count       (count_host_dropped)
    );

    event_counter u_scrub_passes (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (scrub_pass_done),
        .clear       (1'b0),
        .count       (count_scrub_passes)
    );

    // READ
    reg [31:0] register_value;

    always @(*) begin
        case (config_address)
            ADDRESS_ID:             register_value = ID_VALUE;
            ADDRESS_CONTROL:        register_value = {8'd0, control_timeout, control_period, 7'd0, control_scrub};
            ADDRESS_STATUS:         register_value = {8'd0, replay_occupancy, receive_occupancy,
                                                      4'd0, nak_pending, ~link_rx_ready, alarm, link_up};
            ADDRESS_ALARM:          register_value = {29'd0, alarm_bits};
            ADDRESS_LOG_HEAD:       register_value = {20'd0, log_count, log_valid, log_slot};
            ADDRESS_SEQUENCE:       register_value = {4'd0, expected, 4'd0, next_send};
            ADDRESS_CORRECTED:      register_value = {16'd0, count_corrected};
            ADDRESS_UNCORRECTABLE:  register_value = {16'd0, count_uncorrectable};
            ADDRESS_NAK_SENT:       register_value = {16'd0, count_nak_sent};
            ADDRESS_REPLAYS:        register_value = {16'd0, count_replays};
            ADDRESS_SCRUB_REWRITES: register_value = {16'd0, count_scrub_rewrites};
            ADDRESS_LOST:           register_value = {16'd0, count_lost};
            ADDRESS_HOST_DROPPED:   register_value = {16'd0, count_host_dropped};
            ADDRESS_SCRUB_PASS:     register_value = {count_scrub_passes, scrub_pass_cycles};
            default:                register_value = 32'd0;
        endcase
    end

    // The result waits for the serializer, and a read that arrives in the
    // meantime is dropped by the parser.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_address <= 8'd0;
            read_value   <= 32'd0;
        end else if (config_read) begin
            read_pending <= 1'b1;
            read_address <= config_address;
            read_value   <= register_value;
        end else if (read_sent) begin
            read_pending <= 1'b0;
        end
    end

endmodule
