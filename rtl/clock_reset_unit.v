// Clock selection, transmit clock dividers and the resets of every domain.
module clock_reset_unit (
    input  wire core_clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire bist_mode,
    input  wire link_rx_clk,
    input  wire host_rx_clk,
    input  wire soft_reset_link,
    input  wire soft_reset_host,
    output wire core_rst_n,
    output wire function_rst_n,
    output wire link_rx_clock,
    output wire link_rx_rst_n,
    output wire link_rx_core_rst_n,
    output wire link_rx_ready,
    output wire host_rx_clock,
    output wire host_rx_rst_n,
    output wire host_rx_core_rst_n,
    output wire host_rx_ready,
    output wire link_tx_clock,
    output wire link_beat_phase,
    output wire link_tx_clk_out,
    output wire host_tx_clock,
    output wire host_beat_phase,
    output wire host_tx_clk_out
);

    localparam [3:0] HOLD_START = 4'd15;  // 16 cycles in reset

    wire function_reset_source_n;
    wire link_divided_clock;
    wire host_divided_clock;
    wire link_capture_released;
    wire host_capture_released;

    reg  [3:0] link_hold_count;
    reg  [3:0] host_hold_count;
    reg        link_core_release;
    reg        host_core_release;
    reg        link_capture_running;
    reg        host_capture_running;

    // CORE RESETS
    reset_synchronizer u_core_reset (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // The functional units stay in reset for the whole memory test.
    assign function_reset_source_n = test_mode ? rst_n : (rst_n & ~bist_mode);

    reset_synchronizer u_function_reset (
        .clk       (core_clk),
        .rst_n     (function_reset_source_n),
        .test_mode (test_mode),
        .rst_out_n (function_rst_n)
    );

    // RECEIVE CLOCKS
    clock_mux u_link_rx_clock_mux (
        .clk0    (link_rx_clk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (link_rx_clock)
    );

    clock_mux u_host_rx_clock_mux (
        .clk0    (host_rx_clk),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (host_rx_clock)
    );

    // TRANSMIT CLOCKS
    clock_divider u_link_divider (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .clk_out (link_divided_clock),
        .phase   (link_beat_phase)
    );

    clock_mux u_link_tx_clock_mux (
        .clk0    (link_divided_clock),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (link_tx_clock)
    );

    clock_mux u_link_tx_clk_out_mux (
        .clk0    (link_divided_clock),
        .clk1    (1'b0),
        .select  (test_mode),
        .clk_out (link_tx_clk_out)
    );

    clock_divider u_host_divider (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .clk_out (host_divided_clock),
        .phase   (host_beat_phase)
    );

    clock_mux u_host_tx_clock_mux (
        .clk0    (host_divided_clock),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (host_tx_clock)
    );

    clock_mux u_host_tx_clk_out_mux (
        .clk0    (host_divided_clock),
        .clk1    (1'b0),
        .select  (test_mode),
        .clk_out (host_tx_clk_out)
    );

    // LINK RECEIVE SOFT RESET
    always @(posedge core_clk or negedge function_rst_n) begin
        if (!function_rst_n) begin
            link_hold_count   <= 4'd0;
            link_core_release <= 1'b0;
        end else begin
            if (soft_reset_link) begin
                link_hold_count <= HOLD_START;
            end else if (link_hold_count != 4'd0) begin
                link_hold_count <= link_hold_count - 1'b1;
            end
            link_core_release <= ~soft_reset_link & (link_hold_count == 4'd0);
        end
    end

    assign link_rx_core_rst_n = test_mode ? rst_n : link_core_release;

    reset_synchronizer u_link_capture_reset (
        .clk       (link_rx_clock),
        .rst_n     (link_rx_core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (link_rx_rst_n)
    );

    // The capture side's release goes back to the core from a flop of its own
    // rather than from the reset net.
    always @(posedge link_rx_clock or negedge link_rx_rst_n) begin
        if (!link_rx_rst_n) begin
            link_capture_running <= 1'b0;
        end else begin
            link_capture_running <= 1'b1;
        end
    end

    synchronizer u_link_ready_sync (
        .clk   (core_clk),
        .rst_n (link_rx_core_rst_n),
        .d     (link_capture_running),
        .q     (link_capture_released)
    );

    assign link_rx_ready = link_capture_released & ~soft_reset_link;

    // HOST RECEIVE SOFT RESET
    always @(posedge core_clk or negedge function_rst_n) begin
        if (!function_rst_n) begin
            host_hold_count   <= 4'd0;
            host_core_release <= 1'b0;
        end else begin
            if (soft_reset_host) begin
                host_hold_count <= HOLD_START;
            end else if (host_hold_count != 4'd0) begin
                host_hold_count <= host_hold_count - 1'b1;
            end
            host_core_release <= ~soft_reset_host & (host_hold_count == 4'd0);
        end
    end

    assign host_rx_core_rst_n = test_mode ? rst_n : host_core_release;

    reset_synchronizer u_host_capture_reset (
        .clk       (host_rx_clock),
        .rst_n     (host_rx_core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (host_rx_rst_n)
    );

    // The capture side's release goes back to the core from a flop of its own
    // rather than from the reset net.
    always @(posedge host_rx_clock or negedge host_rx_rst_n) begin
        if (!host_rx_rst_n) begin
            host_capture_running <= 1'b0;
        end else begin
            host_capture_running <= 1'b1;
        end
    end

    synchronizer u_host_ready_sync (
        .clk   (core_clk),
        .rst_n (host_rx_core_rst_n),
        .d     (host_capture_running),
        .q     (host_capture_released)
    );

    assign host_rx_ready = host_capture_released & ~soft_reset_host;

endmodule
