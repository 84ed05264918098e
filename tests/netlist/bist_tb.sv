`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam integer TIMEOUT_CYCLES = 20000;

`include "chip_instance.svh"

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // BIST PORTS OF THE SIX MACROS
  // Replay banks 0 to 3, then receive banks 0 and 1, as sampled by the macros at each edge.
  localparam integer MACROS = 6;
  localparam integer READS_PER_ROW = 5;
  localparam integer WRITES_PER_ROW = 5;

  wire [MACROS-1:0] port_enable = {
    dut.\u_core.u_receive_bank1.u_sram .A_BIST_EN, dut.\u_core.u_receive_bank0.u_sram .A_BIST_EN,
    dut.\u_core.u_replay_bank3.u_sram .A_BIST_EN, dut.\u_core.u_replay_bank2.u_sram .A_BIST_EN,
    dut.\u_core.u_replay_bank1.u_sram .A_BIST_EN, dut.\u_core.u_replay_bank0.u_sram .A_BIST_EN};
  wire [MACROS-1:0] port_access = {
    dut.\u_core.u_receive_bank1.u_sram .A_BIST_MEN, dut.\u_core.u_receive_bank0.u_sram .A_BIST_MEN,
    dut.\u_core.u_replay_bank3.u_sram .A_BIST_MEN, dut.\u_core.u_replay_bank2.u_sram .A_BIST_MEN,
    dut.\u_core.u_replay_bank1.u_sram .A_BIST_MEN, dut.\u_core.u_replay_bank0.u_sram .A_BIST_MEN};
  wire [MACROS-1:0] port_write = {
    dut.\u_core.u_receive_bank1.u_sram .A_BIST_WEN, dut.\u_core.u_receive_bank0.u_sram .A_BIST_WEN,
    dut.\u_core.u_replay_bank3.u_sram .A_BIST_WEN, dut.\u_core.u_replay_bank2.u_sram .A_BIST_WEN,
    dut.\u_core.u_replay_bank1.u_sram .A_BIST_WEN, dut.\u_core.u_replay_bank0.u_sram .A_BIST_WEN};
  wire [MACROS-1:0] port_read = {
    dut.\u_core.u_receive_bank1.u_sram .A_BIST_REN, dut.\u_core.u_receive_bank0.u_sram .A_BIST_REN,
    dut.\u_core.u_replay_bank3.u_sram .A_BIST_REN, dut.\u_core.u_replay_bank2.u_sram .A_BIST_REN,
    dut.\u_core.u_replay_bank1.u_sram .A_BIST_REN, dut.\u_core.u_replay_bank0.u_sram .A_BIST_REN};
  wire [8*MACROS-1:0] port_address = {
    dut.\u_core.u_receive_bank1.u_sram .A_BIST_ADDR, dut.\u_core.u_receive_bank0.u_sram .A_BIST_ADDR,
    dut.\u_core.u_replay_bank3.u_sram .A_BIST_ADDR, dut.\u_core.u_replay_bank2.u_sram .A_BIST_ADDR,
    dut.\u_core.u_replay_bank1.u_sram .A_BIST_ADDR, dut.\u_core.u_replay_bank0.u_sram .A_BIST_ADDR};

  integer reads [0:MACROS*256-1];
  integer writes [0:MACROS*256-1];
  integer macro;
  integer row;

  always @(posedge core_clk)
    for (macro = 0; macro < MACROS; macro = macro + 1)
      if (port_enable[macro] === 1'b1 && port_access[macro] === 1'b1) begin
        row = port_address[8*macro +: 8];
        if (port_write[macro] === 1'b1)
          writes[256*macro + row] = writes[256*macro + row] + 1;
        else if (port_read[macro] === 1'b1)
          reads[256*macro + row] = reads[256*macro + row] + 1;
      end

`ifdef STUCK_BIT
  // One cell of replay bank 2 (row 37, bit 17) reads 1 whatever is written to it.
  reg [63:0] stuck_row;

  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4.0);
    stuck_row = dut.\u_core.u_replay_bank2.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[37];
    stuck_row[17] = 1'b1;
    dut.\u_core.u_replay_bank2.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[37] = stuck_row;
  end
`endif

  integer cycles;
  integer errors;
  integer bad_rows;
  integer bank;
  integer read_total;
  reg done_at_end;
  reg alarm_at_end;
  reg held;
  integer write_total;
  integer entry;

  // First cycle of alarm
  integer alarm_cycle;

  always @(posedge core_clk)
    if (rst_n && alarm === 1'b1 && alarm_cycle < 0)
      alarm_cycle = cycles;

  initial begin
    errors = 0;
    held = 1'b1;
    cycles = 0;
    alarm_cycle = -1;
    for (entry = 0; entry < MACROS * 256; entry = entry + 1) begin
      reads[entry] = 0;
      writes[entry] = 0;
    end
    core_clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_mode = 1'b1;
    link_rx_clk = 1'b0;
    link_rx_frame = 1'b0;
    link_rx_data = 8'h00;
    host_rx_clk = 1'b0;
    host_rx_frame = 1'b0;
    host_rx_data = 8'h00;

    // Reset
    repeat (12) @(posedge core_clk);
    #(1.7);
    rst_n = 1'b1;

    // Run to the end
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      cycles = cycles + 1;
      if (link_tx_frame !== 1'b0 || host_tx_frame !== 1'b0) begin
        if (errors < 5)
          $display("ERROR cycle %0d: a transmit frame pin is %b/%b during BIST", cycles, link_tx_frame, host_tx_frame);
        errors = errors + 1;
      end
    end
    if (bist_done !== 1'b1) begin
      $display("ERROR bist_done did not rise within %0d core cycles", TIMEOUT_CYCLES);
      errors = errors + 1;
    end else begin
      $display("RESULT bist_done after %0d core cycles, alarm %b", cycles, alarm);
    end
    if (alarm !== 1'b0) begin
      $display("ERROR alarm is %b at the end of BIST, first high in cycle %0d: March C- found a mismatch",
               alarm, alarm_cycle);
      errors = errors + 1;
    end

    // Every row of every macro read and written
    // March C- writes each row five times and reads it five times.
    read_total = 0;
    write_total = 0;
    for (bank = 0; bank < MACROS; bank = bank + 1) begin
      bad_rows = 0;
      for (entry = 256 * bank; entry < 256 * (bank + 1); entry = entry + 1) begin
        if (reads[entry] != READS_PER_ROW || writes[entry] != WRITES_PER_ROW)
          bad_rows = bad_rows + 1;
        read_total = read_total + reads[entry];
        write_total = write_total + writes[entry];
      end
      if (bad_rows != 0) begin
        $display("ERROR macro %0d of 6: %0d rows not read %0d and written %0d times through the BIST port",
                 bank, bad_rows, READS_PER_ROW, WRITES_PER_ROW);
        errors = errors + 1;
      end
    end
    $display("RESULT %0d reads and %0d writes through the BIST ports of the six macros", read_total, write_total);

    // Results hold until rst_n
    done_at_end = bist_done;
    alarm_at_end = alarm;
    repeat (200) begin
      @(posedge core_clk);
      if (bist_done !== done_at_end || alarm !== alarm_at_end) begin
        if (held)
          $display("ERROR bist_done %b and alarm %b changed after the end of BIST", bist_done, alarm);
        held = 1'b0;
      end
    end
    if (!held)
      errors = errors + 1;

    // Cleared by rst_n
    rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    if (bist_done !== 1'b0) begin
      $display("ERROR bist_done is %b with rst_n low", bist_done);
      errors = errors + 1;
    end

    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
