`timescale 1ns/1ps

module capture_tb;

  localparam real SHIFT_PERIOD = 50.0;
  localparam integer CHAINS = 16;
  localparam integer PATTERNS = 8;

`include "chip_instance.svh"

`include "scan_pins.svh"

  integer length [0:CHAINS-1];

  // Flop list in chain order: the longest chain, the array of sampled data inputs, and the tasks that
  // give the lengths and sample every flop's data input
`include "capture_flops.svh"

  reg wrong [0:CHAINS-1][0:LONGEST-1];

  integer chain;
  integer position;
  integer shift;
  integer pattern;
  integer compared;
  integer unknown;
  integer mismatched;
  integer total_compared;
  integer total_unknown;
  integer errors;
  reg [31:0] lfsr;

  task automatic next_random;
    begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end
  endtask

  // One shift cycle: the outputs are read and the next inputs set on the falling edge, and the rising edge
  // shifts. With unload set, the bit leaving each chain is compared with the data that its flop captured.
  task automatic shift_cycle(input integer cycle, input reg unload);
    begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (unload && cycle < length[chain]) begin
          position = length[chain] - 1 - cycle;
          if (data[chain][position] !== 1'b0 && data[chain][position] !== 1'b1) begin
            unknown = unknown + 1;
          end else begin
            compared = compared + 1;
            if (scan_out[chain] !== data[chain][position]) begin
              mismatched = mismatched + 1;
              if (!wrong[chain][position]) begin
                $display("ERROR chain %0d position %0d captured %b, its data input was %b (pattern %0d)",
                         chain, position, scan_out[chain], data[chain][position], pattern);
                wrong[chain][position] = 1'b1;
                errors = errors + 1;
              end
            end
          end
        end
        next_random();
        scan_in[chain] = lfsr[0];
      end
    end
  endtask

  initial begin
    errors = 0;
    total_compared = 0;
    total_unknown = 0;
    lfsr = 32'h2468_ace1;
    core_clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    bist_mode = 1'b0;
    link_rx_clk = 1'b0;
    link_rx_frame = 1'b0;
    host_rx_clk = 1'b0;
    host_rx_frame = 1'b0;
    scan_in = 16'h0000;
    load_lengths();
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (position = 0; position < LONGEST; position = position + 1)
        wrong[chain][position] = 1'b0;

    // First load
    compared = 0;
    unknown = 0;
    mismatched = 0;
    for (shift = 0; shift < LONGEST; shift = shift + 1)
      shift_cycle(shift, 1'b0);

    // Capture, then unload while the next pattern loads
    // The receive data and frame pins take random values during capture, as functional inputs.
    for (pattern = 0; pattern < PATTERNS; pattern = pattern + 1) begin
      @(negedge core_clk);
      scan_en = 1'b0;
      next_random();
      scan_in = lfsr[15:0];
      link_rx_frame = lfsr[16];
      host_rx_frame = lfsr[17];
      #(SHIFT_PERIOD / 2.0 - 1.0);
      sample_data();
      @(posedge core_clk);
      #(SHIFT_PERIOD / 10.0);
      scan_en = 1'b1;
      compared = 0;
      unknown = 0;
      mismatched = 0;
      for (shift = 0; shift < LONGEST; shift = shift + 1)
        shift_cycle(shift, 1'b1);
      $display("CAPTURE pattern %0d: %0d bits compared, %0d unknown data inputs, %0d mismatched",
               pattern, compared, unknown, mismatched);
      total_compared = total_compared + compared;
      total_unknown = total_unknown + unknown;
    end

    // Most data inputs must be known, or the comparison shows little.
    if (total_compared < total_unknown) begin
      $display("ERROR only %0d of %0d captured bits were known", total_compared, total_compared + total_unknown);
      errors = errors + 1;
    end
    $display("CAPTURE %0d patterns, %0d bits compared, %0d unknown", PATTERNS, total_compared, total_unknown);
    if (errors == 0)
      $display("CAPTURE PASS");
    else
      $display("CAPTURE FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
