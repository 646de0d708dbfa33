// Register file model, 128 x 64
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Not initialized, so the simulator sets the power-up contents
  logic [63:0] mem [128];

  // Read port
  // A read of the word written at the same edge returns the old contents.
  always @(posedge rclk) begin
    if (^ren_in === 1'bx) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Write port with bit mask
  // An unknown enable or address spoils every word, since the macro could
  // write anywhere.
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (int index = 0; index < 128; index++) begin
        mem[index] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
