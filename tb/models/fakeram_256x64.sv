// Single-port RAM model, 256 x 64
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Not initialized, so the simulator sets the power-up contents
  logic [63:0] mem [256];

  // Read or write, one per edge
  // A write leaves rd_out as it was. An unknown control spoils every word.
  always @(posedge clk) begin
    if ((^ce_in === 1'bx) || (ce_in && (^{we_in, addr_in} === 1'bx))) begin
      for (int index = 0; index < 256; index++) begin
        mem[index] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
