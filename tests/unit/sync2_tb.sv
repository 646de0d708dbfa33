// Two-flop synchronizer test
`timescale 1ns/1ps
module sync2_tb;

  localparam int WIDTH = 5;

  `include "unit_check.svh"

  logic             clk = 1'b0;
  logic [WIDTH-1:0] d = '0;
  logic [WIDTH-1:0] q;
  logic [WIDTH-1:0] history [2];

  always #0.5 clk = ~clk;

  sre_sync2 #(
    .WIDTH (WIDTH)
  ) dut (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  initial begin
    // Flush both stages
    d = '0;
    repeat (3) @(negedge clk);
    check(q === '0, "q not flushed after two edges");

    // Follow d two edges late
    $display("unit: sync2: q follows d after exactly two rising edges");
    history[0] = d;
    history[1] = d;
    for (int step = 0; step < 64; step++) begin
      @(negedge clk);
      d = WIDTH'($urandom);
      @(posedge clk);
      history[1] = history[0];
      history[0] = d;
      #0.1;
      check(q === history[1], $sformatf("step %0d: q %h, expected %h", step, q, history[1]));
      d = ~d;
      #0.1;
      check(q === history[1], $sformatf("step %0d: q moved between edges", step));
      d = history[0];
    end

    finish_test("sync2");
  end

endmodule
