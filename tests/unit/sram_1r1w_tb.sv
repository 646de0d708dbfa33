// Register file wrapper test
`timescale 1ns/1ps
module sram_1r1w_tb #(
  parameter int ADDR_W = 7
);

  localparam int DEPTH = 1 << ADDR_W;

  import sre_macro_hooks_pkg::queue_flip_pending;
  import sre_macro_hooks_pkg::queue_flip_bit;

  `include "unit_check.svh"

  logic              clk = 1'b0;
  logic              rd_en = 1'b0;
  logic [ADDR_W-1:0] rd_addr = '0;
  logic [63:0]       rd_data;
  logic              wr_en = 1'b0;
  logic [ADDR_W-1:0] wr_addr = '0;
  logic [63:0]       wr_data = '0;
  logic [63:0]       wr_mask = '1;
  logic [63:0]       bare_data;
  logic [63:0]       expected [DEPTH];
  logic [63:0]       held;
  logic              probe = 1'bx;

  always #0.5 clk = ~clk;

  // Select the wrapper of this depth
  if (ADDR_W == 7) begin : g_wrapper
    sre_sram_1r1w_128x64 dut (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data)
    );
    fakeregfile_128x64 bare (
      .rclk      (clk),
      .ren_in    (rd_en),
      .raddr_in  (rd_addr),
      .rdata_out (bare_data),
      .wclk      (clk),
      .wen_in    (wr_en),
      .waddr_in  (wr_addr),
      .wdata_in  (wr_data),
      .wmask_in  (wr_mask)
    );
  end else begin : g_wrapper
    sre_sram_1r1w_64x64 dut (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data)
    );
    fakeregfile_64x64 bare (
      .rclk      (clk),
      .ren_in    (rd_en),
      .raddr_in  (rd_addr),
      .rdata_out (bare_data),
      .wclk      (clk),
      .wen_in    (wr_en),
      .waddr_in  (wr_addr),
      .wdata_in  (wr_data),
      .wmask_in  (wr_mask)
    );
  end

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // Drive one cycle from the falling edge, return after the next one
  task automatic cycle(input logic read, input int read_address,
                       input logic write, input int write_address, input logic [63:0] data);
    rd_en = read;
    rd_addr = read_address[ADDR_W-1:0];
    wr_en = write;
    wr_addr = write_address[ADDR_W-1:0];
    wr_data = data;
    @(negedge clk);
  endtask

  task automatic idle();
    cycle(1'b0, 0, 1'b0, 0, '0);
  endtask

  initial begin
    string name;
    name = $sformatf("sram_1r1w_%0dx64", DEPTH);
    @(negedge clk);

    // Fill every word
    $display("unit: %s: fill %0d words", name, DEPTH);
    for (int address = 0; address < DEPTH; address++) begin
      expected[address] = random_word();
      cycle(1'b0, 0, 1'b1, address, expected[address]);
    end
    idle();

    // Read back with one cycle of latency
    $display("unit: %s: read back, data after the sampling edge", name);
    for (int address = 0; address < DEPTH; address++) begin
      held = rd_data;
      rd_en = 1'b1;
      rd_addr = address[ADDR_W-1:0];
      #0.45;
      check(rd_data === held, $sformatf("rd_data changed before the edge, address %0d", address));
      @(negedge clk);
      check(rd_data === expected[address], $sformatf("read of address %0d: %h, expected %h", address, rd_data, expected[address]));
      check(bare_data === expected[address], $sformatf("bare model read of address %0d", address));
    end
    idle();

    // Read the word written in the cycle before
    $display("unit: %s: read after write", name);
    for (int step = 0; step < 16; step++) begin
      int address;
      address = $urandom % DEPTH;
      expected[address] = random_word();
      cycle(1'b0, 0, 1'b1, address, expected[address]);
      cycle(1'b1, address, 1'b0, 0, '0);
      check(rd_data === expected[address], $sformatf("read after write, address %0d", address));
    end

    // Read and write one word at the same edge
    $display("unit: %s: read and write of one word at one edge return the old word", name);
    for (int step = 0; step < 16; step++) begin
      int address;
      logic [63:0] previous;
      address = $urandom % DEPTH;
      previous = expected[address];
      expected[address] = random_word();
      cycle(1'b1, address, 1'b1, address, expected[address]);
      check(rd_data === previous, $sformatf("collision read of address %0d did not return the old word", address));
      cycle(1'b1, address, 1'b0, 0, '0);
      check(rd_data === expected[address], $sformatf("collision write of address %0d lost", address));
    end

    // Hold the output while not reading
    $display("unit: %s: output holds while rd_en is low", name);
    cycle(1'b1, 3, 1'b0, 0, '0);
    held = rd_data;
    for (int step = 0; step < 8; step++) begin
      expected[3] = random_word();
      cycle(1'b0, $urandom % DEPTH, 1'b1, 3, expected[3]);
      check(rd_data === held, "rd_data moved while rd_en was low");
    end

    // Write under a bit mask on the bare model
    $display("unit: %s: bit mask on the bare model", name);
    wr_mask = 64'h00ff_00ff_f0f0_0001;
    held = random_word();
    cycle(1'b0, 0, 1'b1, 5, held);
    wr_mask = '1;
    cycle(1'b1, 5, 1'b0, 0, '0);
    check(bare_data === ((expected[5] & ~64'h00ff_00ff_f0f0_0001) | (held & 64'h00ff_00ff_f0f0_0001)), "masked write");
    check(rd_data === held, "wrapper did not write the full word");
    expected[5] = held;

    // Corrupt one written bit through the hook
    if (ADDR_W == 6) begin
      $display("unit: %s: fault hook flips bit 37 of the next write only", name);
      queue_flip_bit = 37;
      queue_flip_pending = 1'b1;
      idle();
      check(queue_flip_pending == 1'b1, "hook consumed without a write");
      held = random_word();
      expected[9] = random_word();
      cycle(1'b0, 0, 1'b1, 9, held);
      check(queue_flip_pending == 1'b0, "hook not consumed by the write");
      cycle(1'b0, 0, 1'b1, 10, expected[9]);
      cycle(1'b1, 9, 1'b0, 0, '0);
      check((rd_data ^ bare_data) === 64'h0000_0020_0000_0000, "exactly bit 37 differs between the two instances");
      cycle(1'b1, 10, 1'b0, 0, '0);
      check(rd_data === expected[9] && bare_data === expected[9], "write after the hook was corrupted");
    end

    // Spoil the bare model with unknown controls
    // Only a four-state simulator keeps the X, so the probe skips this step elsewhere.
    if (probe === 1'bx) begin
      $display("unit: %s: unknown controls give unknown data", name);
      rd_en = 1'bx;
      @(negedge clk);
      check($isunknown(bare_data), "unknown ren_in left rdata_out known");
      rd_en = 1'b0;
      wr_en = 1'bx;
      @(negedge clk);
      wr_en = 1'b0;
      cycle(1'b1, 0, 1'b0, 0, '0);
      check($isunknown(bare_data), "unknown wen_in left the array known");
    end

    finish_test(name);
  end

endmodule
