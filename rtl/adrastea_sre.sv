// Adrastea-SRE top
module adrastea_sre #(
  parameter int HAZARD_DEPTH = 8
) (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // lookup pipeline, channel 0
  input  logic         lk0_req_valid,
  output logic         lk0_req_ready,
  input  logic         lk0_req_write,
  input  logic [19:0]  lk0_req_addr,
  input  logic [11:0]  lk0_req_tag,
  input  logic [255:0] lk0_req_wdata,
  output logic         lk0_rsp_valid,
  output logic [11:0]  lk0_rsp_tag,
  output logic [255:0] lk0_rsp_data,
  output logic         lk0_rsp_corrected,
  output logic         lk0_rsp_poisoned,

  // lookup pipeline, channel 1
  input  logic         lk1_req_valid,
  output logic         lk1_req_ready,
  input  logic         lk1_req_write,
  input  logic [19:0]  lk1_req_addr,
  input  logic [11:0]  lk1_req_tag,
  input  logic [255:0] lk1_req_wdata,
  output logic         lk1_rsp_valid,
  output logic [11:0]  lk1_rsp_tag,
  output logic [255:0] lk1_rsp_data,
  output logic         lk1_rsp_corrected,
  output logic         lk1_rsp_poisoned,

  // memory controller, channel 0
  output logic         mc0_req_valid,
  input  logic         mc0_req_ready,
  output logic         mc0_req_write,
  output logic [19:0]  mc0_req_addr,
  output logic [13:0]  mc0_req_tag,
  output logic [287:0] mc0_req_wdata,
  input  logic         mc0_rd_valid,
  input  logic [19:0]  mc0_rd_addr,
  input  logic [13:0]  mc0_rd_tag,
  input  logic [287:0] mc0_rd_data,

  // memory controller, channel 1
  output logic         mc1_req_valid,
  input  logic         mc1_req_ready,
  output logic         mc1_req_write,
  output logic [19:0]  mc1_req_addr,
  output logic [13:0]  mc1_req_tag,
  output logic [287:0] mc1_req_wdata,
  input  logic         mc1_rd_valid,
  input  logic [19:0]  mc1_rd_addr,
  input  logic [13:0]  mc1_rd_tag,
  input  logic [287:0] mc1_rd_data,

  // pass-through bus
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,

  // APB and interrupt
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

endmodule
