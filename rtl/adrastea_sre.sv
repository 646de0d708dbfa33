// Adrastea-SRE top
module adrastea_sre #(
  parameter int HAZARD_DEPTH = 4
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

  localparam int CHANNELS = 2;

  logic                      core_rst_sync_n;
  logic                      apb_rst_sync_n;
  logic                      core_in_reset;
  logic                      core_reset_sync;

  logic                      req;
  logic                      req_write;
  logic [11:0]               req_addr;
  logic [31:0]               req_wdata;
  logic                      ack;
  logic [31:0]               ack_rdata;
  logic                      ack_error;
  logic                      irq_core;

  logic [CHANNELS-1:0]       repair_en;
  logic [CHANNELS-1:0]       scrub_en;
  logic [CHANNELS-1:0][15:0] scrub_interval;
  logic [CHANNELS-1:0]       scrub_addr_wr;
  logic [19:0]               scrub_addr_wdata;
  logic [27:0]               timestamp;
  logic [CHANNELS-1:0]       log_rd_req;
  logic [CHANNELS-1:0]       log_rd_ptr_wr;
  logic [7:0]                log_rd_ptr_wdata;
  logic [CHANNELS-1:0]       log_rd_advance;

  logic [CHANNELS-1:0]       ready;
  logic [CHANNELS-1:0][19:0] scrub_addr;
  logic [CHANNELS-1:0]       scrub_pass;
  logic [CHANNELS-1:0][6:0]  queue_level;
  logic [CHANNELS-1:0][4:0]  hazard_busy;
  logic [CHANNELS-1:0]       log_rd_ack;
  logic [CHANNELS-1:0][63:0] log_rd_data;
  logic [CHANNELS-1:0][7:0]  log_rd_ptr;
  logic [CHANNELS-1:0][7:0]  log_wr_ptr;
  logic [CHANNELS-1:0][8:0]  log_unread;

  logic [CHANNELS-1:0]       ev_corrected;
  logic [CHANNELS-1:0]       ev_uncorrectable;
  logic [CHANNELS-1:0]       ev_repeat;
  logic [CHANNELS-1:0]       ev_repaired;
  logic [CHANNELS-1:0]       ev_failed;
  logic [CHANNELS-1:0]       ev_cancelled;
  logic [CHANNELS-1:0]       ev_queue_drop;
  logic [CHANNELS-1:0]       ev_set_drop;
  logic [CHANNELS-1:0]       ev_queue_check;
  logic [CHANNELS-1:0]       ev_return_drop;
  logic [CHANNELS-1:0]       ev_log_lost;
  logic [CHANNELS-1:0]       ev_log_overflow;
  logic [CHANNELS-1:0]       ev_parity;

  logic                      scan_unused;

  // Synchronize the resets
  sre_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  sre_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // Channel 0
  sre_channel #(
    .HAZARD_DEPTH (HAZARD_DEPTH)
  ) u_channel0 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .lk_req_valid      (lk0_req_valid),
    .lk_req_ready      (lk0_req_ready),
    .lk_req_write      (lk0_req_write),
    .lk_req_addr       (lk0_req_addr),
    .lk_req_tag        (lk0_req_tag),
    .lk_req_wdata      (lk0_req_wdata),
    .lk_rsp_valid      (lk0_rsp_valid),
    .lk_rsp_tag        (lk0_rsp_tag),
    .lk_rsp_data       (lk0_rsp_data),
    .lk_rsp_corrected  (lk0_rsp_corrected),
    .lk_rsp_poisoned   (lk0_rsp_poisoned),
    .mc_req_valid      (mc0_req_valid),
    .mc_req_ready      (mc0_req_ready),
    .mc_req_write      (mc0_req_write),
    .mc_req_addr       (mc0_req_addr),
    .mc_req_tag        (mc0_req_tag),
    .mc_req_wdata      (mc0_req_wdata),
    .mc_rd_valid       (mc0_rd_valid),
    .mc_rd_addr        (mc0_rd_addr),
    .mc_rd_tag         (mc0_rd_tag),
    .mc_rd_data        (mc0_rd_data),
    .repair_en         (repair_en[0]),
    .scrub_en          (scrub_en[0]),
    .scrub_interval    (scrub_interval[0]),
    .scrub_addr_wr     (scrub_addr_wr[0]),
    .scrub_addr_wdata  (scrub_addr_wdata),
    .timestamp         (timestamp),
    .log_rd_req        (log_rd_req[0]),
    .log_rd_ptr_wr     (log_rd_ptr_wr[0]),
    .log_rd_ptr_wdata  (log_rd_ptr_wdata),
    .log_rd_advance    (log_rd_advance[0]),
    .ready             (ready[0]),
    .scrub_addr        (scrub_addr[0]),
    .scrub_pass        (scrub_pass[0]),
    .queue_level       (queue_level[0]),
    .hazard_busy       (hazard_busy[0]),
    .log_rd_ack        (log_rd_ack[0]),
    .log_rd_data       (log_rd_data[0]),
    .log_rd_ptr        (log_rd_ptr[0]),
    .log_wr_ptr        (log_wr_ptr[0]),
    .log_unread        (log_unread[0]),
    .ev_corrected      (ev_corrected[0]),
    .ev_uncorrectable  (ev_uncorrectable[0]),
    .ev_repeat         (ev_repeat[0]),
    .ev_repaired       (ev_repaired[0]),
    .ev_failed         (ev_failed[0]),
    .ev_cancelled      (ev_cancelled[0]),
    .ev_queue_drop     (ev_queue_drop[0]),
    .ev_set_drop       (ev_set_drop[0]),
    .ev_queue_check    (ev_queue_check[0]),
    .ev_return_drop    (ev_return_drop[0]),
    .ev_log_lost       (ev_log_lost[0]),
    .ev_log_overflow   (ev_log_overflow[0]),
    .ev_parity         (ev_parity[0])
  );

  // Channel 1
  sre_channel #(
    .HAZARD_DEPTH (HAZARD_DEPTH)
  ) u_channel1 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .lk_req_valid      (lk1_req_valid),
    .lk_req_ready      (lk1_req_ready),
    .lk_req_write      (lk1_req_write),
    .lk_req_addr       (lk1_req_addr),
    .lk_req_tag        (lk1_req_tag),
    .lk_req_wdata      (lk1_req_wdata),
    .lk_rsp_valid      (lk1_rsp_valid),
    .lk_rsp_tag        (lk1_rsp_tag),
    .lk_rsp_data       (lk1_rsp_data),
    .lk_rsp_corrected  (lk1_rsp_corrected),
    .lk_rsp_poisoned   (lk1_rsp_poisoned),
    .mc_req_valid      (mc1_req_valid),
    .mc_req_ready      (mc1_req_ready),
    .mc_req_write      (mc1_req_write),
    .mc_req_addr       (mc1_req_addr),
    .mc_req_tag        (mc1_req_tag),
    .mc_req_wdata      (mc1_req_wdata),
    .mc_rd_valid       (mc1_rd_valid),
    .mc_rd_addr        (mc1_rd_addr),
    .mc_rd_tag         (mc1_rd_tag),
    .mc_rd_data        (mc1_rd_data),
    .repair_en         (repair_en[1]),
    .scrub_en          (scrub_en[1]),
    .scrub_interval    (scrub_interval[1]),
    .scrub_addr_wr     (scrub_addr_wr[1]),
    .scrub_addr_wdata  (scrub_addr_wdata),
    .timestamp         (timestamp),
    .log_rd_req        (log_rd_req[1]),
    .log_rd_ptr_wr     (log_rd_ptr_wr[1]),
    .log_rd_ptr_wdata  (log_rd_ptr_wdata),
    .log_rd_advance    (log_rd_advance[1]),
    .ready             (ready[1]),
    .scrub_addr        (scrub_addr[1]),
    .scrub_pass        (scrub_pass[1]),
    .queue_level       (queue_level[1]),
    .hazard_busy       (hazard_busy[1]),
    .log_rd_ack        (log_rd_ack[1]),
    .log_rd_data       (log_rd_data[1]),
    .log_rd_ptr        (log_rd_ptr[1]),
    .log_wr_ptr        (log_wr_ptr[1]),
    .log_unread        (log_unread[1]),
    .ev_corrected      (ev_corrected[1]),
    .ev_uncorrectable  (ev_uncorrectable[1]),
    .ev_repeat         (ev_repeat[1]),
    .ev_repaired       (ev_repaired[1]),
    .ev_failed         (ev_failed[1]),
    .ev_cancelled      (ev_cancelled[1]),
    .ev_queue_drop     (ev_queue_drop[1]),
    .ev_set_drop       (ev_set_drop[1]),
    .ev_queue_check    (ev_queue_check[1]),
    .ev_return_drop    (ev_return_drop[1]),
    .ev_log_lost       (ev_log_lost[1]),
    .ev_log_overflow   (ev_log_overflow[1]),
    .ev_parity         (ev_parity[1])
  );

  // Pass-through bus
  sre_passthru u_passthru (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // Core registers
  sre_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .irq_core         (irq_core),
    .core_in_reset    (core_in_reset),
    .core_reset_sync  (core_reset_sync),
    .repair_en        (repair_en),
    .scrub_en         (scrub_en),
    .scrub_interval   (scrub_interval),
    .scrub_addr_wr    (scrub_addr_wr),
    .scrub_addr_wdata (scrub_addr_wdata),
    .timestamp        (timestamp),
    .log_rd_req       (log_rd_req),
    .log_rd_ptr_wr    (log_rd_ptr_wr),
    .log_rd_ptr_wdata (log_rd_ptr_wdata),
    .log_rd_advance   (log_rd_advance),
    .ready            (ready),
    .scrub_addr       (scrub_addr),
    .scrub_pass       (scrub_pass),
    .queue_level      (queue_level),
    .hazard_busy      (hazard_busy),
    .log_rd_ack       (log_rd_ack),
    .log_rd_data      (log_rd_data),
    .log_rd_ptr       (log_rd_ptr),
    .log_wr_ptr       (log_wr_ptr),
    .log_unread       (log_unread),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_repeat        (ev_repeat),
    .ev_repaired      (ev_repaired),
    .ev_failed        (ev_failed),
    .ev_cancelled     (ev_cancelled),
    .ev_queue_drop    (ev_queue_drop),
    .ev_set_drop      (ev_set_drop),
    .ev_queue_check   (ev_queue_check),
    .ev_return_drop   (ev_return_drop),
    .ev_log_lost      (ev_log_lost),
    .ev_log_overflow  (ev_log_overflow),
    .ev_parity        (ev_parity)
  );

  // APB slave
  sre_apb u_apb (
    .apb_clk         (apb_clk),
    .rst_n           (apb_rst_sync_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .core_in_reset   (core_in_reset),
    .irq_core        (irq_core),
    .core_reset_sync (core_reset_sync)
  );

  // Tie off scan until the chains are stitched
  assign scan_out    = 17'h0;
  assign scan_unused = ^scan_in;

endmodule
