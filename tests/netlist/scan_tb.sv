`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_PERIOD = 50.0;
  localparam integer CHAINS = 16;
  localparam integer CYCLES = 1000;
  localparam integer MIN_COMPARED = 256;

`include "chip_instance.svh"

`include "scan_pins.svh"

  reg [1:0] sent [0:CHAINS-1][0:CYCLES-1];
  reg [1:0] seen [0:CHAINS-1][0:CYCLES-1];
  integer expected [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];

  integer given;
  integer chain;
  integer cycle;
  integer latency;
  integer measured;
  integer first_known;
  integer errors;
  integer agrees;
  reg [1:0] bit_in;

  initial begin
    errors = 0;
    core_clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    bist_mode = 1'b0;
    link_rx_clk = 1'b0;
    link_rx_frame = 1'b0;
    host_rx_clk = 1'b0;
    host_rx_frame = 1'b0;
    scan_in = 16'hxxxx;

    // Lengths from the chain report
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ($value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        expected[chain] = given;
        if (given > CYCLES - MIN_COMPARED) begin
          $display("ERROR chain %0d of %0d flops is too long for %0d shift cycles", chain, given, CYCLES);
          errors = errors + 1;
        end
      end else begin
        $display("ERROR no length given for chain %0d", chain);
        expected[chain] = -1;
        errors = errors + 1;
      end
      lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
    end

    // Shift
    // A pseudo-random stream per chain, so that a chain delivers it at one latency only.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = {1'b0, scan_out[chain]};
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
          seen[chain][cycle] = 2'b10;
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        bit_in = {1'b0, lfsr[chain][0]};
        sent[chain][cycle] = bit_in;
        scan_in[chain] = bit_in[0];
      end
    end

    // Length of each chain
    // The flops and the scan inputs start unknown, so the output of a chain of L flops turns known L cycles
    // after the first bit goes in, and from then on repeats the stream L cycles late.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      first_known = -1;
      for (cycle = CYCLES - 1; cycle >= 0; cycle = cycle - 1)
        if (seen[chain][cycle][1] == 1'b0)
          first_known = cycle;
      measured = -1;
      for (latency = 1; latency <= CYCLES - MIN_COMPARED && measured < 0; latency = latency + 1) begin
        agrees = 1;
        for (cycle = latency; cycle < CYCLES && agrees; cycle = cycle + 1)
          if (seen[chain][cycle] !== sent[chain][cycle - latency])
            agrees = 0;
        if (agrees)
          measured = latency;
      end
      $display("CHAIN %0d report %0d measured %0d first known bit after %0d cycles, %0d bits compared",
               chain, expected[chain], measured, first_known, measured > 0 ? CYCLES - measured : 0);
      if (measured < 0) begin
        $display("ERROR chain %0d never delivers the stream", chain);
        errors = errors + 1;
      end else if (measured != expected[chain] || first_known != expected[chain]) begin
        $display("ERROR chain %0d delivers the stream after %0d cycles, the report gives %0d flops",
                 chain, measured, expected[chain]);
        errors = errors + 1;
      end
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
