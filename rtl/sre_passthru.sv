// Pass-through bus registers
module sre_passthru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         stage1_valid_q;
  logic         stage2_valid_q;
  logic [511:0] stage1_data_q;
  logic [511:0] stage2_data_q;

  // Register valid, cleared in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= in_valid;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  // Register data every cycle
  always_ff @(posedge clk) begin
    stage1_data_q <= in_data;
    stage2_data_q <= stage1_data_q;
  end

  assign out_valid = stage2_valid_q;
  assign out_data  = stage2_data_q;

endmodule
