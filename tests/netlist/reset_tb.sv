`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real RECEIVE_PERIOD = 15.0;
  localparam integer OUTPUTS = 22;
  localparam integer RESET_CYCLES = 16;
  localparam integer RUN_CYCLES = 2000;

  // Control outputs are alarm, bist_done, both forwarded clocks and both frames. The data pins are
  // reported but not judged, because data registers have no reset and the gate-level models stay
  // unknown where a select in the XOR trees masks an unknown register.
  localparam [OUTPUTS-1:0] CONTROL = 22'b11_1_1_00000000_1_1_00000000;

  // Outputs may settle this long after rst_n falls, through the reset synchronizers' asynchronous clear.
  localparam real SETTLE = 2.0;

`include "chip_instance.svh"

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // The receive clocks run from the start, out of phase with the core clock and with each other.
  initial begin
    link_rx_clk = 1'b0;
    #(3.1);
    forever #(RECEIVE_PERIOD / 2.0) link_rx_clk = ~link_rx_clk;
  end

  initial begin
    host_rx_clk = 1'b0;
    #(9.4);
    forever #(RECEIVE_PERIOD / 2.0) host_rx_clk = ~host_rx_clk;
  end

  // OUTPUTS
  wire [OUTPUTS-1:0] outputs = {alarm, bist_done, link_tx_clk, link_tx_frame, link_tx_data,
                                host_tx_clk, host_tx_frame, host_tx_data};

  function automatic string output_name(input integer index);
    case (index)
      21: output_name = "alarm";
      20: output_name = "bist_done";
      19: output_name = "link_tx_clk";
      18: output_name = "link_tx_frame";
      9:  output_name = "host_tx_clk";
      8:  output_name = "host_tx_frame";
      default:
        if (index >= 10)
          output_name = $sformatf("link_tx_data[%0d]", index - 10);
        else
          output_name = $sformatf("host_tx_data[%0d]", index);
    endcase
  endfunction

  // Unknown values while checked
  reg checking;
  integer unknown [0:OUTPUTS-1];
  real first_unknown [0:OUTPUTS-1];
  real known_after [0:OUTPUTS-1];
  integer changes [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] previous;
  real asserted;
  integer index;

  always @(outputs or checking) begin : watch
    integer pin;
    for (pin = 0; pin < OUTPUTS; pin = pin + 1) begin
      if (outputs[pin] !== 1'b0 && outputs[pin] !== 1'b1) begin
        if (checking) begin
          if (unknown[pin] == 0)
            first_unknown[pin] = $realtime;
          unknown[pin] = unknown[pin] + 1;
        end
        known_after[pin] = -1.0;
      end else if (known_after[pin] < 0.0 && asserted >= 0.0) begin
        known_after[pin] = $realtime - asserted;
      end
      if (checking && previous[pin] !== outputs[pin])
        changes[pin] = changes[pin] + 1;
    end
    previous = outputs;
  end

  // Outputs are also sampled at every core edge, so an output that stays unknown is counted.
  always @(posedge core_clk) begin : sample
    integer pin;
    for (pin = 0; pin < OUTPUTS; pin = pin + 1)
      if (checking && outputs[pin] !== 1'b0 && outputs[pin] !== 1'b1) begin
        if (unknown[pin] == 0)
          first_unknown[pin] = $realtime;
        unknown[pin] = unknown[pin] + 1;
      end
  end

  // No frame while rst_n is low
  integer frames_in_reset;

  always @(posedge core_clk)
    if (checking && !rst_n && (link_tx_frame === 1'b1 || host_tx_frame === 1'b1))
      frames_in_reset = frames_in_reset + 1;

  integer errors;

  initial begin
    errors = 0;
    frames_in_reset = 0;
    checking = 1'b0;
    asserted = -1.0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown[index] = 0;
      changes[index] = 0;
      known_after[index] = -1.0;
    end
    core_clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_mode = 1'b0;
    link_rx_frame = 1'b0;
    link_rx_data = 8'h00;
    host_rx_frame = 1'b0;
    host_rx_data = 8'h00;

    // Power-up with every register unknown
    repeat (4) @(posedge core_clk);
    #(2.3);

    // Reset
    rst_n = 1'b0;
    asserted = $realtime;
    #(SETTLE);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(1.3);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    // Results
    for (index = OUTPUTS - 1; index >= 0; index = index - 1) begin
      if (unknown[index] == 0)
        $display("%s %-16s known %0.2f ns after rst_n fell, %0d changes while checked",
                 CONTROL[index] ? "CONTROL" : "DATA   ", output_name(index), known_after[index], changes[index]);
      else
        $display("%s %-16s UNKNOWN in %0d samples, first %0.2f ns after rst_n fell",
                 CONTROL[index] ? "CONTROL" : "DATA   ", output_name(index), unknown[index],
                 first_unknown[index] - asserted);
      if (CONTROL[index] && unknown[index] != 0)
        errors = errors + 1;
    end
    if (frames_in_reset != 0) begin
      $display("ERROR a transmit frame was high in %0d core cycles of reset", frames_in_reset);
      errors = errors + 1;
    end
    $display("NOTE checked from %0.1f ns after rst_n fell, through %0d core cycles of reset and %0d after",
             SETTLE, RESET_CYCLES, RUN_CYCLES);

    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
