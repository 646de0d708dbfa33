// Clock gate cell model
// The latch is open while CLK is low, as in ICGx1_ASAP7_75t_R. Plain Verilog, so that both the four-state
// Icarus runs and the Verilator shift run can read it.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_q;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_q = ENA | SE;
  end

  assign GCLK = CLK & enable_q;

endmodule
