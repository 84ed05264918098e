// Orizaba-D2D core: link and host paths, replay and receive banks, and test logic.
module orizaba_core #(
    parameter DECODER_WIDTH = 16
) (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       bist_mode,
    output wire       alarm,
    output wire       bist_done,
    input  wire       link_rx_clk,
    input  wire       link_rx_frame,
    input  wire [7:0] link_rx_data,
    output wire       link_tx_clk,
    output wire       link_tx_frame,
    output wire [7:0] link_tx_data,
    input  wire       host_rx_clk,
    input  wire       host_rx_frame,
    input  wire [7:0] host_rx_data,
    output wire       host_tx_clk,
    output wire       host_tx_frame,
    output wire [7:0] host_tx_data
);

    // CLOCKS AND RESETS
    wire core_rst_n;
    wire function_rst_n;
    wire link_rx_clock;
    wire link_rx_rst_n;
    wire link_rx_core_rst_n;
    wire link_rx_ready;
    wire host_rx_clock;
    wire host_rx_rst_n;
    wire host_rx_core_rst_n;
    wire host_rx_ready;
    wire link_tx_clock;
    wire link_beat_phase;
    wire host_tx_clock;
    wire host_beat_phase;
    wire soft_reset_link;
    wire soft_reset_host;

    clock_reset_unit u_clocks (
        .core_clk           (core_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .bist_mode          (bist_mode),
        .link_rx_clk        (link_rx_clk),
        .host_rx_clk        (host_rx_clk),
        .soft_reset_link    (soft_reset_link),
        .soft_reset_host    (soft_reset_host),
        .core_rst_n         (core_rst_n),
        .function_rst_n     (function_rst_n),
        .link_rx_clock      (link_rx_clock),
        .link_rx_rst_n      (link_rx_rst_n),
        .link_rx_core_rst_n (link_rx_core_rst_n),
        .link_rx_ready      (link_rx_ready),
        .host_rx_clock      (host_rx_clock),
        .host_rx_rst_n      (host_rx_rst_n),
        .host_rx_core_rst_n (host_rx_core_rst_n),
        .host_rx_ready      (host_rx_ready),
        .link_tx_clock      (link_tx_clock),
        .link_beat_phase    (link_beat_phase),
        .link_tx_clk_out    (link_tx_clk),
        .host_tx_clock      (host_tx_clock),
        .host_beat_phase    (host_beat_phase),
        .host_tx_clk_out    (host_tx_clk)
    );

    // LINK RECEIVER
    wire                     rx_flit_ready;
    wire [DECODER_WIDTH-1:0] rx_word;
    wire                     rx_word_pop;

    link_receiver #(
        .WIDTH (DECODER_WIDTH)
    ) u_link_rx (
        .link_rx_clock (link_rx_clock),
        .link_rx_rst_n (link_rx_rst_n),
        .link_rx_frame (link_rx_frame),
        .link_rx_data  (link_rx_data),
        .clk           (core_clk),
        .rst_n         (link_rx_core_rst_n),
        .rx_flit_ready (rx_flit_ready),
        .rx_word       (rx_word),
        .rx_word_pop   (rx_word_pop)
    );

    // LINK LAYER
    wire [7:0]   link_tx_data_functional;
    wire         replay_enable;
    wire         replay_write;
    wire [7:0]   replay_address;
    wire [255:0] replay_data_in;
    wire [255:0] replay_data_out;
    wire         rxbuf_write;
    wire [7:0]   rxbuf_row;
    wire [127:0] rxbuf_data;
    wire [6:0]   rxbuf_committed;
    wire [6:0]   rxbuf_freed;
    wire         payload_valid;
    wire [383:0] payload_data;
    wire         payload_take;
    wire [2:0]   build_places_free;
    wire         scrub_enable;
    wire [7:0]   handshake_period;
    wire [7:0]   replay_timeout;
    wire         link_up;
    wire         nak_pending;
    wire [11:0]  next_send;
    wire [11:0]  expected;
    wire [7:0]   replay_occupancy;
    wire         event_corrected;
    wire         event_uncorrectable;
    wire         event_nak_sent;
    wire         event_replay;
    wire         event_scrub_rewrite;
    wire         event_lost;
    wire         alarm_uncorrectable;
    wire         alarm_lost;
    wire         log_valid;
    wire [6:0]   log_slot;
    wire [3:0]   log_count;
    wire         log_overflow;
    wire         log_pop;
    wire         scrub_pass_done;
    wire [15:0]  scrub_pass_cycles;
    wire         inject_arm;
    wire [8:0]   inject_first;
    wire [3:0]   inject_count;

    link_layer #(
        .WIDTH (DECODER_WIDTH)
    ) u_link (
        .clk                 (core_clk),
        .rst_n               (function_rst_n),
        .rx_flit_ready       (rx_flit_ready),
        .rx_word             (rx_word),
        .rx_word_pop         (rx_word_pop),
        .link_rx_ready       (link_rx_ready),
        .link_tx_clock       (link_tx_clock),
        .link_beat_phase     (link_beat_phase),
        .link_tx_data        (link_tx_data_functional),
        .link_tx_frame       (link_tx_frame),
        .replay_enable       (replay_enable),
        .replay_write        (replay_write),
        .replay_address      (replay_address),
        .replay_data_in      (replay_data_in),
        .replay_data_out     (replay_data_out),
        .rxbuf_write         (rxbuf_write),
        .rxbuf_row           (rxbuf_row),
        .rxbuf_data          (rxbuf_data),
        .rxbuf_committed     (rxbuf_committed),
        .rxbuf_freed         (rxbuf_freed),
        .payload_valid       (payload_valid),
        .payload_data        (payload_data),
        .payload_take        (payload_take),
        .build_places_free   (build_places_free),
        .scrub_enable        (scrub_enable),
        .handshake_period    (handshake_period),
        .replay_timeout      (replay_timeout),
        .link_up             (link_up),
        .nak_pending         (nak_pending),
        .next_send           (next_send),
        .expected            (expected),
        .replay_occupancy    (replay_occupancy),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable),
        .event_nak_sent      (event_nak_sent),
        .event_replay        (event_replay),
        .event_scrub_rewrite (event_scrub_rewrite),
        .event_lost          (event_lost),
        .alarm_uncorrectable (alarm_uncorrectable),
        .alarm_lost          (alarm_lost),
        .log_valid           (log_valid),
        .log_slot            (log_slot),
        .log_count           (log_count),
        .log_overflow        (log_overflow),
        .log_pop             (log_pop),
        .scrub_pass_done     (scrub_pass_done),
        .scrub_pass_cycles   (scrub_pass_cycles),
        .inject_arm          (inject_arm),
        .inject_first        (inject_first),
        .inject_count        (inject_count)
    );

    // HOST PORT
    wire [7:0]   host_tx_data_functional;
    wire [1:0]   receive_enable;
    wire [1:0]   receive_write;
    wire [15:0]  receive_address;
    wire [127:0] receive_data_in;
    wire [127:0] receive_data_out;
    wire         alarm_summary;

    host_port u_host (
        .clk                 (core_clk),
        .rst_n               (function_rst_n),
        .host_rx_clock       (host_rx_clock),
        .host_rx_rst_n       (host_rx_rst_n),
        .host_rx_core_rst_n  (host_rx_core_rst_n),
        .host_rx_ready       (host_rx_ready),
        .host_rx_frame       (host_rx_frame),
        .host_rx_data        (host_rx_data),
        .host_tx_clock       (host_tx_clock),
        .host_beat_phase     (host_beat_phase),
        .host_tx_frame       (host_tx_frame),
        .host_tx_data        (host_tx_data_functional),
        .payload_valid       (payload_valid),
        .payload_data        (payload_data),
        .payload_take        (payload_take),
        .build_places_free   (build_places_free),
        .rxbuf_write         (rxbuf_write),
        .rxbuf_row           (rxbuf_row),
        .rxbuf_data          (rxbuf_data),
        .rxbuf_committed     (rxbuf_committed),
        .rxbuf_freed         (rxbuf_freed),
        .receive_enable      (receive_enable),
        .receive_write       (receive_write),
        .receive_address     (receive_address),
        .receive_data_in     (receive_data_in),
        .receive_data_out    (receive_data_out),
        .scrub_enable        (scrub_enable),
        .handshake_period    (handshake_period),
        .replay_timeout      (replay_timeout),
        .soft_reset_link     (soft_reset_link),
        .soft_reset_host     (soft_reset_host),
        .link_rx_ready       (link_rx_ready),
        .link_up             (link_up),
        .nak_pending         (nak_pending),
        .next_send           (next_send),
        .expected            (expected),
        .replay_occupancy    (replay_occupancy),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable),
        .event_nak_sent      (event_nak_sent),
        .event_replay        (event_replay),
        .event_scrub_rewrite (event_scrub_rewrite),
        .event_lost          (event_lost),
        .alarm_uncorrectable (alarm_uncorrectable),
        .alarm_lost          (alarm_lost),
        .log_valid           (log_valid),
        .log_slot            (log_slot),
        .log_count           (log_count),
        .log_overflow        (log_overflow),
        .log_pop             (log_pop),
        .scrub_pass_done     (scrub_pass_done),
        .scrub_pass_cycles   (scrub_pass_cycles),
        .inject_arm          (inject_arm),
        .inject_first        (inject_first),
        .inject_count        (inject_count),
        .alarm               (alarm_summary)
    );

    // MEMORY BIST
    wire         bist_enable;
    wire         bist_access;
    wire         bist_write;
    wire [7:0]   bist_address;
    wire [63:0]  bist_data;
    wire         bist_fail;

    memory_bist u_bist (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .bist_mode     (bist_mode),
        .bist_enable   (bist_enable),
        .bist_access   (bist_access),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bist_data_out ({receive_data_out, replay_data_out}),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // The alarm pin reports the memory test in bist mode.
    assign alarm = bist_mode ? bist_fail : alarm_summary;

    // REPLAY BANKS
    sram_256x64 u_replay_bank0 (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .func_enable  (replay_enable),
        .func_write   (replay_write),
        .func_address (replay_address),
        .func_data    (replay_data_in[63:0]),
        .bist_enable  (bist_enable),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .data_out     (replay_data_out[63:0])
    );

    sram_256x64 u_replay_bank1 (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .func_enable  (replay_enable),
        .func_write   (replay_write),
        .func_address (replay_address),
        .func_data    (replay_data_in[127:64]),
        .bist_enable  (bist_enable),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .data_out     (replay_data_out[127:64])
    );

    sram_256x64 u_replay_bank2 (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .func_enable  (replay_enable),
        .func_write   (replay_write),
        .func_address (replay_address),
        .func_data    (replay_data_in[191:128]),
        .bist_enable  (bist_enable),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .data_out     (replay_data_out[191:128])
    );

    sram_256x64 u_replay_bank3 (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .func_enable  (replay_enable),
        .func_write   (replay_write),
        .func_address (replay_address),
        .func_data    (replay_data_in[255:192]),
        .bist_enable  (bist_enable),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .data_out     (replay_data_out[255:192])
    );

    // RECEIVE BANKS
    sram_256x64 u_receive_bank0 (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .func_enable  (receive_enable[0]),
        .func_write   (receive_write[0]),
        .func_address (receive_address[7:0]),
        .func_data    (receive_data_in[63:0]),
        .bist_enable  (bist_enable),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .data_out     (receive_data_out[63:0])
    );

    sram_256x64 u_receive_bank1 (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .func_enable  (receive_enable[1]),
        .func_write   (receive_write[1]),
        .func_address (receive_address[15:8]),
        .func_data    (receive_data_in[127:64]),
        .bist_enable  (bist_enable),
        .bist_access  (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .data_out     (receive_data_out[127:64])
    );

    // SCAN OUTPUTS
    // Before scan insertion each chain is empty, so the mux takes the
    // chain's input pin directly.
    scan_out_mux u_scan_out0 (
        .functional (link_tx_data_functional[0]),
        .scan       (link_rx_data[0]),
        .test_mode  (test_mode),
        .out        (link_tx_data[0])
    );

    scan_out_mux u_scan_out1 (
        .functional (link_tx_data_functional[1]),
        .scan       (link_rx_data[1]),
        .test_mode  (test_mode),
        .out        (link_tx_data[1])
    );

    scan_out_mux u_scan_out2 (
        .functional (link_tx_data_functional[2]),
        .scan       (link_rx_data[2]),
        .test_mode  (test_mode),
        .out        (link_tx_data[2])
    );

    scan_out_mux u_scan_out3 (
        .functional (link_tx_data_functional[3]),
        .scan       (link_rx_data[3]),
        .test_mode  (test_mode),
        .out        (link_tx_data[3])
    );

    scan_out_mux u_scan_out4 (
        .functional (link_tx_data_functional[4]),
        .scan       (link_rx_data[4]),
        .test_mode  (test_mode),
        .out        (link_tx_data[4])
    );

    scan_out_mux u_scan_out5 (
        .functional (link_tx_data_functional[5]),
        .scan       (link_rx_data[5]),
        .test_mode  (test_mode),
        .out        (link_tx_data[5])
    );

    scan_out_mux u_scan_out6 (
        .functional (link_tx_data_functional[6]),
        .scan       (link_rx_data[6]),
        .test_mode  (test_mode),
        .out        (link_tx_data[6])
    );

    scan_out_mux u_scan_out7 (
        .functional (link_tx_data_functional[7]),
        .scan       (link_rx_data[7]),
        .test_mode  (test_mode),
        .out        (link_tx_data[7])
    );

    scan_out_mux u_scan_out8 (
        .functional (host_tx_data_functional[0]),
        .scan       (host_rx_data[0]),
        .test_mode  (test_mode),
        .out        (host_tx_data[0])
    );

    scan_out_mux u_scan_out9 (
        .functional (host_tx_data_functional[1]),
        .scan       (host_rx_data[1]),
        .test_mode  (test_mode),
        .out        (host_tx_data[1])
    );

    scan_out_mux u_scan_out10 (
        .functional (host_tx_data_functional[2]),
        .scan       (host_rx_data[2]),
        .test_mode  (test_mode),
        .out        (host_tx_data[2])
    );

    scan_out_mux u_scan_out11 (
        .functional (host_tx_data_functional[3]),
        .scan       (host_rx_data[3]),
        .test_mode  (test_mode),
        .out        (host_tx_data[3])
    );

    scan_out_mux u_scan_out12 (
        .functional (host_tx_data_functional[4]),
        .scan       (host_rx_data[4]),
        .test_mode  (test_mode),
        .out        (host_tx_data[4])
    );

    scan_out_mux u_scan_out13 (
        .functional (host_tx_data_functional[5]),
        .scan       (host_rx_data[5]),
        .test_mode  (test_mode),
        .out        (host_tx_data[5])
    );

    scan_out_mux u_scan_out14 (
        .functional (host_tx_data_functional[6]),
        .scan       (host_rx_data[6]),
        .test_mode  (test_mode),
        .out        (host_tx_data[6])
    );

    scan_out_mux u_scan_out15 (
        .functional (host_tx_data_functional[7]),
        .scan       (host_rx_data[7]),
        .test_mode  (test_mode),
        .out        (host_tx_data[7])
    );

endmodule
