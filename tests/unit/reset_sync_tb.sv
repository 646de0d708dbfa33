// Reset synchronizer test
`timescale 1ns/1ps
module reset_sync_tb;

  `include "unit_check.svh"

  logic clk = 1'b0;
  logic clock_running = 1'b1;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  real  clk_rise_time = 0.0;

  always begin
    #0.5;
    if (clock_running) begin
      clk = ~clk;
    end
  end

  sre_reset_sync dut (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  // Move rst_out_n only on rising edges outside test mode
  always @(posedge clk) clk_rise_time = $realtime;
  always @(rst_out_n) begin
    if (!test_mode) begin
      check($realtime == clk_rise_time, $sformatf("rst_out_n changed to %b away from a rising edge", rst_out_n));
    end
  end

  // Check rst_out_n after each of some rising edges
  task automatic expect_after_edges(input logic [7:0] levels, input int edges, input string what);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      @(posedge clk);
      #0.1;
      check(rst_out_n === levels[edge_index - 1], $sformatf("%s: rst_out_n %b after edge %0d, expected %b", what, rst_out_n, edge_index, levels[edge_index - 1]));
    end
  endtask

  initial begin
    // Hold reset from power-up
    $display("unit: reset_sync: reset held from power-up");
    repeat (6) @(negedge clk);
    check(rst_out_n === 1'b0, "rst_out_n not asserted after six cycles of reset");

    // Release on the fourth edge
    $display("unit: reset_sync: release after exactly four rising edges");
    #0.2;
    rst_in_n = 1'b1;
    #0.1;
    check(rst_out_n === 1'b0, "release passed straight through");
    expect_after_edges(8'b0000_1000, 4, "release");
    expect_after_edges(8'b0000_0011, 2, "released");

    // Assert on the second edge
    $display("unit: reset_sync: assertion in mid-cycle reaches rst_out_n on the second edge");
    #0.2;
    rst_in_n = 1'b0;
    #0.1;
    check(rst_out_n === 1'b1, "assertion passed straight through");
    expect_after_edges(8'b0000_0001, 2, "assertion");
    expect_after_edges(8'b0000_0000, 3, "asserted");
    #0.2;
    rst_in_n = 1'b1;
    expect_after_edges(8'b0001_1000, 5, "second release");

    // Catch a pulse while the clock is stopped
    $display("unit: reset_sync: short reset pulse with the clock stopped");
    @(negedge clk);
    clock_running = 1'b0;
    #3;
    rst_in_n = 1'b0;
    #0.2;
    rst_in_n = 1'b1;
    #3;
    check(rst_out_n === 1'b1, "pulse passed straight through");
    clock_running = 1'b1;
    expect_after_edges(8'b0000_1001, 4, "pulse");

    // Bypass the synchronizer in test mode
    $display("unit: reset_sync: test_mode passes rst_in_n straight through");
    test_mode = 1'b1;
    for (int step = 0; step < 6; step++) begin
      clock_running = step[0];
      #0.37;
      rst_in_n = step[1];
      #0.01;
      check(rst_out_n === rst_in_n, $sformatf("test_mode step %0d: rst_out_n %b, rst_in_n %b", step, rst_out_n, rst_in_n));
    end
    clock_running = 1'b1;
    rst_in_n = 1'b1;
    #0.01;
    check(rst_out_n === 1'b1, "test_mode release");

    // Return to the synchronized reset
    $display("unit: reset_sync: leaving test_mode after the bypass");
    repeat (5) @(posedge clk);
    #0.1;
    test_mode = 1'b0;
    #0.01;
    check(rst_out_n === 1'b1, "rst_out_n asserted on leaving test_mode");

    finish_test("reset_sync");
  end

endmodule
