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

  // Count edges and falls of rst_out_n for the assertion sweep
  int  edges_seen = 0;
  int  fall_count = 0;
  real fall_time = 0.0;
  always @(posedge clk) edges_seen++;
  always @(negedge rst_out_n) begin
    fall_count++;
    fall_time = $realtime;
  end

  // Assert rst_in_n at a given time after a rising edge and follow rst_out_n
  // until it falls, which must happen at the second or third edge and never
  // in between, so that no flop sees it change inside its setup window
  task automatic assert_between_edges(input int phase_ps);
    int  first_edge;
    int  falls_before;
    int  waited;
    real phase;
    real asserted_at;
    phase = phase_ps / 1000.0;
    rst_in_n = 1'b1;
    repeat (6) @(posedge clk);
    #0.1;
    check(rst_out_n === 1'b1, $sformatf("phase %0.3f ns: rst_out_n %b before the assertion", phase, rst_out_n));
    @(posedge clk);
    repeat (phase_ps) #0.001;
    falls_before = fall_count;
    first_edge = edges_seen;
    rst_in_n = 1'b0;
    asserted_at = $realtime;
    #0.001;
    check(rst_out_n === 1'b1, $sformatf("phase %0.3f ns: assertion reached rst_out_n at once", phase));
    waited = 0;
    while ((fall_count == falls_before) && (waited < 5)) begin
      @(posedge clk);
      waited++;
      #0.001;
    end
    check(fall_count == falls_before + 1, $sformatf("phase %0.3f ns: rst_out_n fell %0d times within five edges",
                                                    phase, fall_count - falls_before));
    check(fall_time == clk_rise_time, $sformatf("phase %0.3f ns: rst_out_n fell at %0.3f ns, the last rising edge was at %0.3f ns",
                                                phase, fall_time, clk_rise_time));
    check((edges_seen - first_edge >= 2) && (edges_seen - first_edge <= 3),
          $sformatf("phase %0.3f ns: rst_out_n fell on edge %0d after the assertion at %0.3f ns, expected edge 2 or 3",
                    phase, edges_seen - first_edge, asserted_at));
    repeat (2) @(posedge clk);
    #0.1;
    check(rst_out_n === 1'b0, $sformatf("phase %0.3f ns: rst_out_n %b while rst_in_n is held low", phase, rst_out_n));
    rst_in_n = 1'b1;
  endtask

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

    // Sweep the assertion across the cycle
    $display("unit: reset_sync: assertion swept between two rising edges");
    begin
      int errors_before;
      errors_before = error_count;
      assert_between_edges(3);
      assert_between_edges(100);
      assert_between_edges(250);
      assert_between_edges(500);
      assert_between_edges(750);
      assert_between_edges(900);
      assert_between_edges(997);
      repeat (6) @(posedge clk);
      if (error_count == errors_before) begin
        $display("unit: reset_sync: case reset assertion: pass, rst_out_n fell only at a rising edge for 7 phases");
      end else begin
        $display("unit: reset_sync: case reset assertion: FAIL, %0d checks missed", error_count - errors_before);
      end
    end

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
