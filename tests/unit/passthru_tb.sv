// Pass-through register test
`timescale 1ns/1ps
module passthru_tb;

  `include "unit_check.svh"

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic         out_valid;
  logic [511:0] out_data;

  // Inputs sampled at the last two rising edges
  logic         sampled_valid [2];
  logic         sampled_rst_n [2];
  logic [511:0] sampled_data [2];

  always #0.5 clk = ~clk;

  sre_passthru dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  function automatic logic [511:0] random_bus();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[word * 32 +: 32] = $urandom;
    end
    return value;
  endfunction

  // Run cycles with random traffic and check the outputs
  // The bus is valid in the cycles before and after a one-cycle reset.
  task automatic traffic(input int cycles, input int reset_cycle, input string what);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      in_valid = (step == reset_cycle - 1 || step == reset_cycle + 1) ? 1'b1 : 1'($urandom);
      in_data = random_bus();
      rst_n = (step != reset_cycle);
      @(posedge clk);
      sampled_valid[1] = sampled_valid[0];
      sampled_rst_n[1] = sampled_rst_n[0];
      sampled_data[1] = sampled_data[0];
      sampled_valid[0] = in_valid;
      sampled_rst_n[0] = rst_n;
      sampled_data[0] = in_data;
      #0.1;
      if (step >= 2) begin
        check(out_data === sampled_data[1], $sformatf("%s, cycle %0d: out_data is not the bus of two cycles before", what, step));
        check(out_valid === (sampled_valid[1] && sampled_rst_n[1] && sampled_rst_n[0]), $sformatf("%s, cycle %0d: out_valid %b", what, step, out_valid));
      end
    end
  endtask

  initial begin
    // Hold reset with valid traffic
    $display("unit: passthru: reset with in_valid high");
    in_valid = 1'b1;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    for (int step = 0; step < 4; step++) begin
      in_data = random_bus();
      @(negedge clk);
      check(out_valid === 1'b0, "out_valid high in reset");
    end

    // Pass the bus through two stages
    $display("unit: passthru: random traffic, exactly two cycles of latency");
    traffic(200, -10, "traffic");

    // Reset in mid-traffic, then send in the first cycle after it
    $display("unit: passthru: one-cycle reset in mid-traffic, valid in the first cycle after it");
    traffic(20, 8, "reset in traffic");
    traffic(20, 3, "second reset in traffic");

    finish_test("passthru");
  end

endmodule
