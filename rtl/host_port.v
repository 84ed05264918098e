// Host port: capture, packet parser, registers, credits and the host serializer.
module host_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         host_rx_clock,
    input  wire         host_rx_rst_n,
    input  wire         host_rx_core_rst_n,
    input  wire         host_rx_ready,
    input  wire         host_rx_frame,
    input  wire [7:0]   host_rx_data,
    input  wire         host_tx_clock,
    input  wire         host_beat_phase,
    output wire         host_tx_frame,
    output wire [7:0]   host_tx_data,
    output wire         payload_valid,
    output wire [383:0] payload_data,
    input  wire         payload_take,
    input  wire [2:0]   build_places_free,
    input  wire         rxbuf_write,
    input  wire [7:0]   rxbuf_row,
    input  wire [127:0] rxbuf_data,
    input  wire [6:0]   rxbuf_committed,
    output wire [6:0]   rxbuf_freed,
    output wire [1:0]   receive_enable,
    output wire [1:0]   receive_write,
    output wire [15:0]  receive_address,
    output wire [127:0] receive_data_in,
    input  wire [127:0] receive_data_out,
    output wire         scrub_enable,
    output wire [7:0]   handshake_period,
    output wire [7:0]   replay_timeout,
    output wire         soft_reset_link,
    output wire         soft_reset_host,
    input  wire         link_rx_ready,
    input  wire         link_up,
    input  wire         nak_pending,
    input  wire [11:0]  next_send,
    input  wire [11:0]  expected,
    input  wire [7:0]   replay_occupancy,
    input  wire         event_corrected,
    input  wire         event_uncorrectable,
    input  wire         event_nak_sent,
    input  wire         event_replay,
    input  wire         event_scrub_rewrite,
    input  wire         event_lost,
    input  wire         alarm_uncorrectable,
    input  wire         alarm_lost,
    input  wire         log_valid,
    input  wire [6:0]   log_slot,
    input  wire [3:0]   log_count,
    input  wire         log_overflow,
    output wire         log_pop,
    input  wire         scrub_pass_done,
    input  wire [15:0]  scrub_pass_cycles,
    output wire         inject_arm,
    output wire [8:0]   inject_first,
    output wire [3:0]   inject_count,
    output wire         alarm
);

    wire        entry_valid;
    wire        entry_frame;
    wire [7:0]  entry_byte;
    wire        entry_pop;
    wire        assembly_full;
    wire        credit_available;
    wire        credit_use;
    wire        payload_active;
    wire        payload_byte_write;
    wire [5:0]  payload_byte_index;
    wire [7:0]  payload_byte;
    wire        payload_complete;
    wire        read_pending;
    wire        config_write;
    wire        config_read;
    wire [7:0]  config_address;
    wire [23:0] config_value;
    wire        packet_dropped;
    wire [7:0]  granted;
    wire [7:0]  read_address;
    wire [31:0] read_value;
    wire        read_sent;
    wire [1:0]  read_request;
    wire [7:0]  read_row0;
    wire [7:0]  read_row1;
    wire        read_grant;

    wire [1:0] staged            = {1'b0, assembly_full} + {1'b0, payload_valid};
    wire [6:0] receive_occupancy = rxbuf_committed - rxbuf_freed;

    // HOST RECEIVE
    host_capture u_capture (
        .host_rx_clock (host_rx_clock),
        .host_rx_rst_n (host_rx_rst_n),
        .host_rx_frame (host_rx_frame),
        .host_rx_data  (host_rx_data),
        .clk           (clk),
        .rst_n         (host_rx_core_rst_n),
        .entry_valid   (entry_valid),
        .entry_frame   (entry_frame),
        .entry_byte    (entry_byte),
        .entry_pop     (entry_pop)
    );

    host_packet_parser u_parser (
        .clk                (clk),
        .rst_n              (host_rx_core_rst_n),
        .entry_valid        (entry_valid),
        .entry_frame        (entry_frame),
        .entry_byte         (entry_byte),
        .entry_pop          (entry_pop),
        .payload_hold       (assembly_full),
        .credit_available   (credit_available),
        .credit_use         (credit_use),
        .payload_active     (payload_active),
        .payload_byte_write (payload_byte_write),
        .payload_byte_index (payload_byte_index),
        .payload_byte       (payload_byte),
        .payload_complete   (payload_complete),
        .read_pending       (read_pending),
        .config_write       (config_write),
        .config_read        (config_read),
        .config_address     (config_address),
        .config_value       (config_value),
        .packet_dropped     (packet_dropped)
    );

    host_payload_buffer u_payload (
        .clk              (clk),
        .rst_n            (rst_n),
        .byte_write       (payload_byte_write),
        .byte_index       (payload_byte_index),
        .byte_value       (payload_byte),
        .payload_complete (payload_complete),
        .assembly_full    (assembly_full),
        .payload_valid    (payload_valid),
        .payload_data     (payload_data),
        .payload_take     (payload_take)
    );

    host_credit u_credit (
        .clk               (clk),
        .rst_n             (host_rx_core_rst_n),
        .host_rx_ready     (host_rx_ready),
        .build_places_free (build_places_free),
        .staged            (staged),
        .payload_active    (payload_active),
        .credit_use        (credit_use),
        .payload_take      (payload_take),
        .credit_available  (credit_available),
        .granted           (granted)
    );

    // REGISTERS
    config_registers u_registers (
        .clk                 (clk),
        .rst_n               (rst_n),
        .config_write        (config_write),
        .config_read         (config_read),
        .config_address      (config_address),
        .config_value        (config_value),
        .read_pending        (read_pending),
        .read_address        (read_address),
        .read_value          (read_value),
        .read_sent           (read_sent),
        .scrub_enable        (scrub_enable),
        .handshake_period    (handshake_period),
        .replay_timeout      (replay_timeout),
        .soft_reset_link     (soft_reset_link),
        .soft_reset_host     (soft_reset_host),
        .link_up             (link_up),
        .nak_pending         (nak_pending),
        .link_rx_ready       (link_rx_ready),
        .receive_occupancy   ({1'b0, receive_occupancy}),
        .replay_occupancy    (replay_occupancy),
        .next_send           (next_send),
        .expected            (expected),
        .event_corrected     (event_corrected),
        .event_uncorrectable (event_uncorrectable),
        .event_nak_sent      (event_nak_sent),
        .event_replay        (event_replay),
        .event_scrub_rewrite (event_scrub_rewrite),
        .event_lost          (event_lost),
        .event_host_dropped  (packet_dropped),
        .alarm_uncorrectable (alarm_uncorrectable),
        .alarm_lost          (alarm_lost),
        .log_overflow        (log_overflow),
        .log_valid           (log_valid),
        .log_slot            (log_slot),
        .log_count           (log_count),
        .log_pop             (log_pop),
        .scrub_pass_done     (scrub_pass_done),
        .scrub_pass_cycles   (scrub_pass_cycles),
        .inject_arm          (inject_arm),
        .inject_first        (inject_first),
        .inject_count        (inject_count),
        .alarm               (alarm)
    );

    // RECEIVE BANKS
    receive_arbiter u_arbiter (
        .clk             (clk),
        .rst_n           (rst_n),
        .rxbuf_write     (rxbuf_write),
        .rxbuf_row       (rxbuf_row),
        .rxbuf_data      (rxbuf_data),
        .read_request    (read_request),
        .read_row0       (read_row0),
        .read_row1       (read_row1),
        .read_grant      (read_grant),
        .receive_enable  (receive_enable),
        .receive_write   (receive_write),
        .receive_address (receive_address),
        .receive_data_in (receive_data_in)
    );

    // HOST TRANSMIT
    host_serializer u_serializer (
        .clk              (clk),
        .rst_n            (rst_n),
        .host_tx_clock    (host_tx_clock),
        .host_beat_phase  (host_beat_phase),
        .host_tx_frame    (host_tx_frame),
        .host_tx_data     (host_tx_data),
        .host_rx_ready    (host_rx_ready),
        .restart_request  (soft_reset_host),
        .granted          (granted),
        .read_pending     (read_pending),
        .read_address     (read_address),
        .read_value       (read_value),
        .read_sent        (read_sent),
        .rxbuf_committed  (rxbuf_committed),
        .rxbuf_freed      (rxbuf_freed),
        .read_request     (read_request),
        .read_row0        (read_row0),
        .read_row1        (read_row1),
        .read_grant       (read_grant),
        .receive_data_out (receive_data_out)
    );

endmodule
