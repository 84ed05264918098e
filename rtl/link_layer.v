// Link layer: transmitter, replay and scrub controller, and the shared BCH decoder.
module link_layer #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             rx_flit_ready,
    input  wire [WIDTH-1:0] rx_word,
    output wire             rx_word_pop,
    input  wire             link_rx_ready,
    input  wire             link_tx_clock,
    input  wire             link_beat_phase,
    output wire [7:0]       link_tx_data,
    output wire             link_tx_frame,
    output wire             replay_enable,
    output wire             replay_write,
    output wire [7:0]       replay_address,
    output wire [255:0]     replay_data_in,
    input  wire [255:0]     replay_data_out,
    output wire             rxbuf_write,
    output wire [7:0]       rxbuf_row,
    output wire [127:0]     rxbuf_data,
    output wire [6:0]       rxbuf_committed,
    input  wire [6:0]       rxbuf_freed,
    input  wire             payload_valid,
    input  wire [383:0]     payload_data,
    output wire             payload_take,
    output wire [2:0]       build_places_free,
    input  wire             scrub_enable,
    input  wire [7:0]       handshake_period,
    input  wire [7:0]       replay_timeout,
    output wire             link_up,
    output wire             nak_pending,
    output wire [11:0]      next_send,
    output wire [11:0]      expected,
    output wire [7:0]       replay_occupancy,
    output wire             event_corrected,
    output wire             event_uncorrectable,
    output wire             event_nak_sent,
    output wire             event_replay,
    output wire             event_scrub_rewrite,
    output wire             event_lost,
    output wire             alarm_uncorrectable,
    output wire             alarm_lost,
    output wire             log_valid,
    output wire [6:0]       log_slot,
    output wire [3:0]       log_count,
    output wire             log_overflow,
    input  wire             log_pop,
    output wire             scrub_pass_done,
    output wire [15:0]      scrub_pass_cycles,
    input  wire             inject_arm,
    input  wire [8:0]       inject_first,
    input  wire [3:0]       inject_count
);

    // TRANSMITTER TO CONTROLLER
    wire [6:0]   slot_cycle;
    wire         build_allowed;
    wire [11:0]  build_sequence;
    wire [11:0]  header_ack;
    wire [11:0]  header_credit;
    wire         restart;
    wire         build_start;
    wire         build_active;
    wire [6:0]   build_slot;
    wire         build_done;
    wire         write_request;
    wire [7:0]   write_address;
    wire [255:0] write_data;
    wire         write_grant;
    wire [1:0]   slot_kind;
    wire [63:0]  control_header;
    wire         control_start;

    // DECODER PORTS
    wire             decoder_in_valid;
    wire [WIDTH-1:0] decoder_in_word;
    wire             decoder_in_last;
    wire [7:0]       decoder_in_tag;
    wire             decoder_out_valid;
    wire [WIDTH-1:0] decoder_out_word;
    wire             decoder_out_first;
    wire             decoder_out_last;
    wire [7:0]       decoder_out_tag;
    wire             decoder_out_good;
    wire             decoder_out_corrected;

    transmitter u_tx (
        .clk             (clk),
        .rst_n           (rst_n),
        .link_tx_clock   (link_tx_clock),
        .link_beat_phase (link_beat_phase),
        .link_tx_data    (link_tx_data),
        .link_tx_frame   (link_tx_frame),
        .slot_cycle      (slot_cycle),
        .payload_valid   (payload_valid),
        .payload_data    (payload_data),
        .payload_take    (payload_take),
        .build_allowed   (build_allowed),
        .build_sequence  (build_sequence),
        .header_ack      (header_ack),
        .header_credit   (header_credit),
        .restart         (restart),
        .build_start     (build_start),
        .build_active    (build_active),
        .build_slot      (build_slot),
        .build_done      (build_done),
        .write_request   (write_request),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_grant     (write_grant),
        .slot_kind       (slot_kind),
        .control_header  (control_header),
        .control_start   (control_start),
        .replay_data_out (replay_data_out),
        .inject_arm      (inject_arm),
        .inject_first    (inject_first),
        .inject_count    (inject_count)
    );

    replay_controller #(
        .WIDTH (WIDTH)
    ) u_control (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .rx_flit_ready         (rx_flit_ready),
        .rx_word               (rx_word),
        .rx_word_pop           (rx_word_pop),
        .link_rx_ready         (link_rx_ready),
        .decoder_in_valid      (decoder_in_valid),
        .decoder_in_word       (decoder_in_word),
        .decoder_in_last       (decoder_in_last),
        .decoder_in_tag        (decoder_in_tag),
        .decoder_out_valid     (decoder_out_valid),
        .decoder_out_word      (decoder_out_word),
        .decoder_out_first     (decoder_out_first),
        .decoder_out_last      (decoder_out_last),
        .decoder_out_tag       (decoder_out_tag),
        .decoder_out_good      (decoder_out_good),
        .decoder_out_corrected (decoder_out_corrected),
        .slot_cycle            (slot_cycle),
        .build_allowed         (build_allowed),
        .build_sequence        (build_sequence),
        .header_ack            (header_ack),
        .header_credit         (header_credit),
        .restart               (restart),
        .build_start           (build_start),
        .build_active          (build_active),
        .build_slot            (build_slot),
        .build_done            (build_done),
        .write_request         (write_request),
        .write_address         (write_address),
        .write_data            (write_data),
        .write_grant           (write_grant),
        .slot_kind             (slot_kind),
        .control_header        (control_header),
        .control_start         (control_start),
        .replay_enable         (replay_enable),
        .replay_write          (replay_write),
        .replay_address        (replay_address),
        .replay_data_in        (replay_data_in),
        .replay_data_out       (replay_data_out),
        .rxbuf_write           (rxbuf_write),
        .rxbuf_row             (rxbuf_row),
        .rxbuf_data            (rxbuf_data),
        .rxbuf_committed       (rxbuf_committed),
        .rxbuf_freed           (rxbuf_freed),
        .build_places_free     (build_places_free),
        .scrub_enable          (scrub_enable),
        .handshake_period      (handshake_period),
        .replay_timeout        (replay_timeout),
        .link_up               (link_up),
        .nak_pending           (nak_pending),
        .next_send             (next_send),
        .expected              (expected),
        .replay_occupancy      (replay_occupancy),
        .event_corrected       (event_corrected),
        .event_uncorrectable   (event_uncorrectable),
        .event_nak_sent        (event_nak_sent),
        .event_replay          (event_replay),
        .event_scrub_rewrite   (event_scrub_rewrite),
        .event_lost            (event_lost),
        .alarm_uncorrectable   (alarm_uncorrectable),
        .alarm_lost            (alarm_lost),
        .log_valid             (log_valid),
        .log_slot              (log_slot),
        .log_count             (log_count),
        .log_overflow          (log_overflow),
        .log_pop               (log_pop),
        .scrub_pass_done       (scrub_pass_done),
        .scrub_pass_cycles     (scrub_pass_cycles)
    );

    bch_decoder #(
        .WIDTH (WIDTH)
    ) u_decoder (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (decoder_in_valid),
        .in_word       (decoder_in_word),
        .in_last       (decoder_in_last),
        .in_tag        (decoder_in_tag),
        .out_valid     (decoder_out_valid),
        .out_word      (decoder_out_word),
        .out_first     (decoder_out_first),
        .out_last      (decoder_out_last),
        .out_tag       (decoder_out_tag),
        .out_good      (decoder_out_good),
        .out_corrected (decoder_out_corrected)
    );

endmodule
