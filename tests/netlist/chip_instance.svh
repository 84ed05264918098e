  // PINS
  reg        core_clk;
  reg        rst_n;
  reg        test_mode;
  reg        scan_en;
  reg        bist_mode;
  reg        link_rx_clk;
  reg        link_rx_frame;
  reg  [7:0] link_rx_data;
  reg        host_rx_clk;
  reg        host_rx_frame;
  reg  [7:0] host_rx_data;
  wire       alarm;
  wire       bist_done;
  wire       link_tx_clk;
  wire       link_tx_frame;
  wire [7:0] link_tx_data;
  wire       host_tx_clk;
  wire       host_tx_frame;
  wire [7:0] host_tx_data;

  // CHIP
// OpenROAD writes bus ports one bit at a time, as escaped names, while yosys keeps the buses.
`ifdef SCALAR_PORTS
  orizaba_chip dut (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .bist_mode           (bist_mode),
    .alarm               (alarm),
    .bist_done           (bist_done),
    .link_rx_clk         (link_rx_clk),
    .link_rx_frame       (link_rx_frame),
    .\link_rx_data[0]    (link_rx_data[0]),
    .\link_rx_data[1]    (link_rx_data[1]),
    .\link_rx_data[2]    (link_rx_data[2]),
    .\link_rx_data[3]    (link_rx_data[3]),
    .\link_rx_data[4]    (link_rx_data[4]),
    .\link_rx_data[5]    (link_rx_data[5]),
    .\link_rx_data[6]    (link_rx_data[6]),
    .\link_rx_data[7]    (link_rx_data[7]),
    .link_tx_clk         (link_tx_clk),
    .link_tx_frame       (link_tx_frame),
    .\link_tx_data[0]    (link_tx_data[0]),
    .\link_tx_data[1]    (link_tx_data[1]),
    .\link_tx_data[2]    (link_tx_data[2]),
    .\link_tx_data[3]    (link_tx_data[3]),
    .\link_tx_data[4]    (link_tx_data[4]),
    .\link_tx_data[5]    (link_tx_data[5]),
    .\link_tx_data[6]    (link_tx_data[6]),
    .\link_tx_data[7]    (link_tx_data[7]),
    .host_rx_clk         (host_rx_clk),
    .host_rx_frame       (host_rx_frame),
    .\host_rx_data[0]    (host_rx_data[0]),
    .\host_rx_data[1]    (host_rx_data[1]),
    .\host_rx_data[2]    (host_rx_data[2]),
    .\host_rx_data[3]    (host_rx_data[3]),
    .\host_rx_data[4]    (host_rx_data[4]),
    .\host_rx_data[5]    (host_rx_data[5]),
    .\host_rx_data[6]    (host_rx_data[6]),
    .\host_rx_data[7]    (host_rx_data[7]),
    .host_tx_clk         (host_tx_clk),
    .host_tx_frame       (host_tx_frame),
    .\host_tx_data[0]    (host_tx_data[0]),
    .\host_tx_data[1]    (host_tx_data[1]),
    .\host_tx_data[2]    (host_tx_data[2]),
    .\host_tx_data[3]    (host_tx_data[3]),
    .\host_tx_data[4]    (host_tx_data[4]),
    .\host_tx_data[5]    (host_tx_data[5]),
    .\host_tx_data[6]    (host_tx_data[6]),
    .\host_tx_data[7]    (host_tx_data[7])
  );
`else
  orizaba_chip dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist_mode     (bist_mode),
    .alarm         (alarm),
    .bist_done     (bist_done),
    .link_rx_clk   (link_rx_clk),
    .link_rx_frame (link_rx_frame),
    .link_rx_data  (link_rx_data),
    .link_tx_clk   (link_tx_clk),
    .link_tx_frame (link_tx_frame),
    .link_tx_data  (link_tx_data),
    .host_rx_clk   (host_rx_clk),
    .host_rx_frame (host_rx_frame),
    .host_rx_data  (host_rx_data),
    .host_tx_clk   (host_tx_clk),
    .host_tx_frame (host_tx_frame),
    .host_tx_data  (host_tx_data)
  );
`endif
