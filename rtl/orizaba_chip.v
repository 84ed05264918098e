// Orizaba-D2D chip: the pad ring around the core.
module orizaba_chip (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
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

    // CORE NETS
    wire       core_clk_core;
    wire       rst_n_core;
    wire       test_mode_core;
    wire       bist_mode_core;
    wire       alarm_core;
    wire       bist_done_core;
    wire       link_rx_clk_core;
    wire       link_rx_frame_core;
    wire [7:0] link_rx_data_core;
    wire       link_tx_clk_core;
    wire       link_tx_frame_core;
    wire [7:0] link_tx_data_core;
    wire       host_rx_clk_core;
    wire       host_rx_frame_core;
    wire [7:0] host_rx_data_core;
    wire       host_tx_clk_core;
    wire       host_tx_frame_core;
    wire [7:0] host_tx_data_core;

    // Only scan insertion loads this net, which the kept pad holds in place.
    (* keep *)
    wire       scan_en_core;

    // CORE
    orizaba_core #(
        .DECODER_WIDTH (16)
    ) u_core (
        .core_clk      (core_clk_core),
        .rst_n         (rst_n_core),
        .test_mode     (test_mode_core),
        .bist_mode     (bist_mode_core),
        .alarm         (alarm_core),
        .bist_done     (bist_done_core),
        .link_rx_clk   (link_rx_clk_core),
        .link_rx_frame (link_rx_frame_core),
        .link_rx_data  (link_rx_data_core),
        .link_tx_clk   (link_tx_clk_core),
        .link_tx_frame (link_tx_frame_core),
        .link_tx_data  (link_tx_data_core),
        .host_rx_clk   (host_rx_clk_core),
        .host_rx_frame (host_rx_frame_core),
        .host_rx_data  (host_rx_data_core),
        .host_tx_clk   (host_tx_clk_core),
        .host_tx_frame (host_tx_frame_core),
        .host_tx_data  (host_tx_data_core)
    );

    // SOUTH PADS
    (* keep *)
    sg13g2_IOPadOut16mA u_pad_link_tx_clk (
        .pad (link_tx_clk),
        .c2p (link_tx_clk_core)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_link_tx_frame (
        .pad (link_tx_frame),
        .c2p (link_tx_frame_core)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_link_tx_data_0 (
        .pad (link_tx_data[0]),
        .c2p (link_tx_data_core[0])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_link_tx_data_1 (
        .pad (link_tx_data[1]),
        .c2p (link_tx_data_core[1])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_link_tx_data_2 (
        .pad (link_tx_data[2]),
        .c2p (link_tx_data_core[2])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_link_tx_data_3 (
        .pad (link_tx_data[3]),
        .c2p (link_tx_data_core[3])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_link_tx_data_4 (
        .pad (link_tx_data[4]),
        .c2p (link_tx_data_core[4])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_link_tx_data_5 (
        .pad (link_tx_data[5]),
        .c2p (link_tx_data_core[5])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_link_tx_data_6 (
        .pad (link_tx_data[6]),
        .c2p (link_tx_data_core[6])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_link_tx_data_7 (
        .pad (link_tx_data[7]),
        .c2p (link_tx_data_core[7])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_core)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_bist_mode (
        .pad (bist_mode),
        .p2c (bist_mode_core)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_alarm (
        .pad (alarm),
        .c2p (alarm_core)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_bist_done (
        .pad (bist_done),
        .c2p (bist_done_core)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south_0 ();

    // EAST PADS
    (* keep *)
    sg13g2_IOPadIn u_pad_link_rx_clk (
        .pad (link_rx_clk),
        .p2c (link_rx_clk_core)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_link_rx_frame (
        .pad (link_rx_frame),
        .p2c (link_rx_frame_core)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_link_rx_data_0 (
        .pad (link_rx_data[0]),
        .p2c (link_rx_data_core[0])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_link_rx_data_1 (
        .pad (link_rx_data[1]),
        .p2c (link_rx_data_core[1])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_link_rx_data_2 (
        .pad (link_rx_data[2]),
        .p2c (link_rx_data_core[2])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_link_rx_data_3 (
        .pad (link_rx_data[3]),
        .p2c (link_rx_data_core[3])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_link_rx_data_4 (
        .pad (link_rx_data[4]),
        .p2c (link_rx_data_core[4])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_link_rx_data_5 (
        .pad (link_rx_data[5]),
        .p2c (link_rx_data_core[5])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_link_rx_data_6 (
        .pad (link_rx_data[6]),
        .p2c (link_rx_data_core[6])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_link_rx_data_7 (
        .pad (link_rx_data[7]),
        .p2c (link_rx_data_core[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

    // WEST PADS
    (* keep *)
    sg13g2_IOPadIn u_pad_host_rx_clk (
        .pad (host_rx_clk),
        .p2c (host_rx_clk_core)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_host_rx_frame (
        .pad (host_rx_frame),
        .p2c (host_rx_frame_core)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_host_rx_data_0 (
        .pad (host_rx_data[0]),
        .p2c (host_rx_data_core[0])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_host_rx_data_1 (
        .pad (host_rx_data[1]),
        .p2c (host_rx_data_core[1])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_host_rx_data_2 (
        .pad (host_rx_data[2]),
        .p2c (host_rx_data_core[2])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_host_rx_data_3 (
        .pad (host_rx_data[3]),
        .p2c (host_rx_data_core[3])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_host_rx_data_4 (
        .pad (host_rx_data[4]),
        .p2c (host_rx_data_core[4])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_host_rx_data_5 (
        .pad (host_rx_data[5]),
        .p2c (host_rx_data_core[5])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_host_rx_data_6 (
        .pad (host_rx_data[6]),
        .p2c (host_rx_data_core[6])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_host_rx_data_7 (
        .pad (host_rx_data[7]),
        .p2c (host_rx_data_core[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

    // NORTH PADS
    (* keep *)
    sg13g2_IOPadOut16mA u_pad_host_tx_clk (
        .pad (host_tx_clk),
        .c2p (host_tx_clk_core)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_host_tx_frame (
        .pad (host_tx_frame),
        .c2p (host_tx_frame_core)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_host_tx_data_0 (
        .pad (host_tx_data[0]),
        .c2p (host_tx_data_core[0])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_host_tx_data_1 (
        .pad (host_tx_data[1]),
        .c2p (host_tx_data_core[1])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_host_tx_data_2 (
        .pad (host_tx_data[2]),
        .c2p (host_tx_data_core[2])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_host_tx_data_3 (
        .pad (host_tx_data[3]),
        .c2p (host_tx_data_core[3])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_host_tx_data_4 (
        .pad (host_tx_data[4]),
        .c2p (host_tx_data_core[4])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_host_tx_data_5 (
        .pad (host_tx_data[5]),
        .c2p (host_tx_data_core[5])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_host_tx_data_6 (
        .pad (host_tx_data[6]),
        .c2p (host_tx_data_core[6])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_host_tx_data_7 (
        .pad (host_tx_data[7]),
        .c2p (host_tx_data_core[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

endmodule
