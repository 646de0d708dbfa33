// Clock gate test
`timescale 1ns/1ps
module clock_gate_tb;

  `include "unit_check.svh"

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  real  gated_rise_time = 0.0;
  real  gated_fall_time = 0.0;
  real  clk_rise_time = 0.0;
  real  clk_fall_time = 0.0;

  logic       enable_next = 1'b0;
  logic       enable_q = 1'b0;
  logic [7:0] enable_pattern = 8'b1011_0010;
  logic       flop_gated_clk;
  int         counter_q = 0;
  int         capture_q = -1;
  int         capture_edges = 0;

  always #0.5 clk = ~clk;

  sre_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Enable from a register, as in the design
  sre_clock_gate dut_flop (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (1'b0),
    .gated_clk   (flop_gated_clk)
  );

  // Record edges
  always @(posedge clk) clk_rise_time = $realtime;
  always @(negedge clk) clk_fall_time = $realtime;
  always @(posedge gated_clk) begin
    gated_edges++;
    gated_rise_time = $realtime;
  end
  always @(negedge gated_clk) gated_fall_time = $realtime;

  // Registers on the free and the gated clock
  always @(posedge clk) counter_q <= counter_q + 1;
  always @(posedge clk) enable_q <= enable_next;
  always @(posedge flop_gated_clk) begin
    capture_q <= counter_q;
    capture_edges <= capture_edges + 1;
  end

  // Count gated edges over some cycles
  task automatic count_edges(input int cycles, input int expected, input string what);
    int start;
    start = gated_edges;
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      #0.01;
      check(gated_clk === 1'b0, {what, ": gated_clk high while clk is low"});
    end
    check(gated_edges - start == expected, $sformatf("%s: %0d gated edges, expected %0d", what, gated_edges - start, expected));
  endtask

  initial begin
    @(negedge clk);
    @(negedge clk);

    // Stop the clock while disabled
    $display("unit: clock_gate: enable and test_enable low");
    count_edges(8, 0, "disabled");

    // Pass every edge while enabled
    $display("unit: clock_gate: enable high");
    enable = 1'b1;
    count_edges(8, 8, "enabled");
    check(gated_rise_time == clk_rise_time, "gated rising edge not at the clock edge");

    // Pass every edge in test
    $display("unit: clock_gate: test_enable high, enable low");
    enable = 1'b0;
    test_enable = 1'b1;
    count_edges(8, 8, "test_enable");
    test_enable = 1'b0;
    count_edges(2, 0, "disabled again");

    // Keep a started pulse whole
    $display("unit: clock_gate: enable falls while clk is high");
    enable = 1'b1;
    @(posedge clk);
    #0.2;
    enable = 1'b0;
    #0.1;
    check(gated_clk === 1'b1, "pulse cut short by a falling enable");
    @(negedge clk);
    #0.01;
    check(gated_fall_time == clk_fall_time, "gated falling edge not at the clock edge");
    count_edges(2, 0, "after the falling enable");

    // Start no pulse in the high phase
    $display("unit: clock_gate: enable rises while clk is high");
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    #0.1;
    check(gated_clk === 1'b0, "pulse started in the high phase by a rising enable");
    @(negedge clk);
    count_edges(2, 2, "after the rising enable");
    enable = 1'b0;

    // Gate one register from another
    $display("unit: clock_gate: enable from a register, data across the gate");
    for (int step = 0; step < 8; step++) begin
      int edges_before;
      int captured;
      @(negedge clk);
      edges_before = capture_edges;
      captured = capture_q;
      enable_next = enable_pattern[step];
      @(posedge clk);
      #0.1;
      check(capture_edges == edges_before, $sformatf("step %0d: gated edge in the cycle that set the enable", step));
      check(capture_q == captured, $sformatf("step %0d: gated register changed early", step));
      @(negedge clk);
      enable_next = 1'b0;
      @(posedge clk);
      #0.1;
      check(capture_edges == edges_before + int'(enable_pattern[step]), $sformatf("step %0d: gated edge count", step));
      if (enable_pattern[step]) begin
        check(capture_q == counter_q - 1, $sformatf("step %0d: captured %0d, expected the value before the edge %0d", step, capture_q, counter_q - 1));
      end
    end

    finish_test("clock_gate");
  end

endmodule
