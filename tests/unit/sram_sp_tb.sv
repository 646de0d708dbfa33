// Single-port RAM wrapper test
`timescale 1ns/1ps
module sram_sp_tb;

  localparam int DEPTH = 256;

  `include "unit_check.svh"

  logic        clk = 1'b0;
  logic        en = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic [63:0] expected [DEPTH];
  logic [63:0] held;
  logic        probe = 1'bx;

  always #0.5 clk = ~clk;

  sre_sram_sp_256x64 dut (
    .clk   (clk),
    .en    (en),
    .write (write),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Drive one cycle from the falling edge, return after the next one
  task automatic cycle(input logic enable, input logic write_enable, input int address, input logic [63:0] data);
    en = enable;
    write = write_enable;
    addr = address[7:0];
    wdata = data;
    @(negedge clk);
  endtask

  initial begin
    @(negedge clk);

    // Fill every word
    $display("unit: sram_sp_256x64: fill %0d words", DEPTH);
    for (int address = 0; address < DEPTH; address++) begin
      expected[address] = random_word();
      cycle(1'b1, 1'b1, address, expected[address]);
    end

    // Read back with one cycle of latency
    $display("unit: sram_sp_256x64: read back, data after the sampling edge");
    for (int address = DEPTH - 1; address >= 0; address--) begin
      held = rdata;
      en = 1'b1;
      write = 1'b0;
      addr = address[7:0];
      #0.45;
      check(rdata === held, $sformatf("rdata changed before the edge, address %0d", address));
      @(negedge clk);
      check(rdata === expected[address], $sformatf("read of address %0d: %h, expected %h", address, rdata, expected[address]));
    end

    // Keep rdata through writes
    $display("unit: sram_sp_256x64: a write leaves rdata unchanged");
    cycle(1'b1, 1'b0, 17, '0);
    held = rdata;
    for (int step = 0; step < 8; step++) begin
      int address;
      address = (step == 0) ? 17 : $urandom % DEPTH;
      expected[address] = random_word();
      cycle(1'b1, 1'b1, address, expected[address]);
      check(rdata === held, $sformatf("write of address %0d changed rdata", address));
    end

    // Read the word written in the cycle before
    $display("unit: sram_sp_256x64: read after write");
    for (int step = 0; step < 16; step++) begin
      int address;
      address = $urandom % DEPTH;
      expected[address] = random_word();
      cycle(1'b1, 1'b1, address, expected[address]);
      cycle(1'b1, 1'b0, address, '0);
      check(rdata === expected[address], $sformatf("read after write, address %0d", address));
    end

    // Ignore everything while disabled
    $display("unit: sram_sp_256x64: output and array hold while en is low");
    held = rdata;
    for (int step = 0; step < 8; step++) begin
      cycle(1'b0, step[0], step, random_word());
      check(rdata === held, "rdata moved while en was low");
    end
    for (int step = 0; step < 8; step++) begin
      cycle(1'b1, 1'b0, step, '0);
      check(rdata === expected[step], $sformatf("disabled write reached address %0d", step));
    end

    // Spoil the array with an unknown enable
    // Only a four-state simulator keeps the X, so the probe skips this step elsewhere.
    if (probe === 1'bx) begin
      $display("unit: sram_sp_256x64: unknown controls give unknown data");
      cycle(1'bx, 1'b0, 0, '0);
      check($isunknown(rdata), "unknown ce_in left rd_out known");
      cycle(1'b1, 1'b0, 1, '0);
      check($isunknown(rdata), "unknown ce_in left the array known");
    end

    finish_test("sram_sp_256x64");
  end

endmodule
