  // SCAN PINS
  always #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;

  // Chains 0 to 7 enter on link_rx_data and chains 8 to 15 on host_rx_data, and leave on the same bit of
  // the transmit data.
  wire [15:0] scan_out = {host_tx_data, link_tx_data};
  reg  [15:0] scan_in;

  always @(*) begin
    link_rx_data = scan_in[7:0];
    host_rx_data = scan_in[15:8];
  end
