// Register file model, 64 x 64
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import sre_macro_hooks_pkg::queue_flip_pending;
  import sre_macro_hooks_pkg::queue_flip_bit;

  // Not initialized, so the simulator sets the power-up contents
  logic [63:0] mem [64];

  // Read port
  // A read of the word written at the same edge returns the old contents.
  always @(posedge rclk) begin
    if (^ren_in === 1'bx) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Bit inverted by the fault hook
  function automatic logic [63:0] hook_mask();
    return queue_flip_pending ? (64'd1 << queue_flip_bit) : 64'd0;
  endfunction

  // Write port with bit mask and fault hook
  // An unknown enable or address spoils every word, since the macro could
  // write anywhere.
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (int index = 0; index < 64; index++) begin
        mem[index] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | ((wdata_in ^ hook_mask()) & wmask_in);
      /* verilator lint_off BLKSEQ */
      queue_flip_pending = 1'b0;
      /* verilator lint_on BLKSEQ */
    end
  end

endmodule
