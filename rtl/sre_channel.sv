// One memory channel
module sre_channel #(
  parameter int HAZARD_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lookup pipeline
  input  logic         lk_req_valid,
  output logic         lk_req_ready,
  input  logic         lk_req_write,
  input  logic [19:0]  lk_req_addr,
  input  logic [11:0]  lk_req_tag,
  input  logic [255:0] lk_req_wdata,
  output logic         lk_rsp_valid,
  output logic [11:0]  lk_rsp_tag,
  output logic [255:0] lk_rsp_data,
  output logic         lk_rsp_corrected,
  output logic         lk_rsp_poisoned,

  // memory controller
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic         mc_req_write,
  output logic [19:0]  mc_req_addr,
  output logic [13:0]  mc_req_tag,
  output logic [287:0] mc_req_wdata,
  input  logic         mc_rd_valid,
  input  logic [19:0]  mc_rd_addr,
  input  logic [13:0]  mc_rd_tag,
  input  logic [287:0] mc_rd_data,

  // control from the registers
  input  logic         repair_en,
  input  logic         scrub_en,
  input  logic [15:0]  scrub_interval,
  input  logic         scrub_addr_wr,
  input  logic [19:0]  scrub_addr_wdata,
  input  logic [27:0]  timestamp,
  input  logic         log_rd_req,
  input  logic         log_rd_ptr_wr,
  input  logic [7:0]   log_rd_ptr_wdata,
  input  logic         log_rd_advance,

  // status to the registers
  output logic         ready,
  output logic [19:0]  scrub_addr,
  output logic         scrub_pass,
  output logic [6:0]   queue_level,
  output logic [4:0]   hazard_busy,
  output logic         log_rd_ack,
  output logic [63:0]  log_rd_data,
  output logic [7:0]   log_rd_ptr,
  output logic [7:0]   log_wr_ptr,
  output logic [8:0]   log_unread,

  // event pulses
  output logic         ev_corrected,
  output logic         ev_uncorrectable,
  output logic         ev_repeat,
  output logic         ev_repaired,
  output logic         ev_failed,
  output logic         ev_cancelled,
  output logic         ev_queue_drop,
  output logic         ev_set_drop,
  output logic         ev_queue_check,
  output logic         ev_return_drop,
  output logic         ev_log_lost,
  output logic         ev_log_overflow,
  output logic         ev_parity
);

  // shadow state
  logic                          epoch;

  // pick results
  logic                          pick_live_write;
  logic [19:0]                   pick_live_addr;
  logic                          pick_repair_read;
  logic                          pick_repair_write;
  logic                          pick_verify;
  logic                          pick_scrub;

  // requests taken by the controller
  logic                          take_read;
  logic                          take_update;
  logic [19:0]                   take_addr;

  // hazard window
  logic                          hz_write_valid;
  logic [3:0]                    hz_write_index;
  logic [19:0]                   hz_write_addr;
  logic [287:0]                  hz_write_data;
  logic                          hz_alloc_valid;
  logic [3:0]                    hz_alloc_index;
  logic                          hz_verify_valid;
  logic [3:0]                    hz_verify_index;
  logic [19:0]                   hz_verify_addr;
  logic [HAZARD_DEPTH-1:0]       hz_read_wait;
  logic [HAZARD_DEPTH-1:0]       hz_verify_wait;
  logic [HAZARD_DEPTH-1:0][19:0] hz_addr;
  logic [HAZARD_DEPTH-1:0]       hz_updated;
  logic                          hz_fill_valid;
  logic [3:0]                    hz_fill_index;
  logic [287:0]                  hz_fill_data;
  logic                          hz_free_valid;
  logic [3:0]                    hz_free_index;

  // repair queue
  logic [6:0]                    q_count;
  logic                          q_head_valid;
  logic [19:0]                   q_head_addr;
  logic                          q_push_valid;
  logic [19:0]                   q_push_addr;
  logic                          q_check_error;
  logic [19:0]                   q_check_addr;

  // scrub
  logic                          scrub_due;
  logic [19:0]                   scrub_read_addr;

  // shadow lookup and update
  logic                          sh_lookup_valid;
  logic [6:0]                    sh_lookup_set;
  logic [19:0]                   sh_check_addr;
  logic [3:0][7:0]               sh_check_syndrome;
  logic [3:0][3:0]               sh_way_equal;
  logic [3:0][3:0]               sh_way_column;
  logic [3:0][3:0]               sh_way_nonzero;
  logic [3:0]                    sh_way_pending;
  logic [3:0]                    sh_hit_way;
  logic                          sh_hit;
  logic                          sh_corrupt;
  logic                          sh_multi_hit;
  logic                          sh_free;
  logic [1:0]                    sh_way;
  logic                          sh_parity_error;
  logic                          sh_queued;
  logic                          sh_pass;
  logic [3:0][7:0]               sh_patch;
  logic [3:0]                    sh_failed;
  logic [3:0][1:0]               sh_level;
  logic                          sh_update_forward;
  logic                          sh_update_write;
  logic [1:0]                    sh_update_way;
  logic [19:0]                   sh_update_addr;
  logic                          sh_update_valid;
  logic                          sh_update_queued;
  logic                          sh_update_pass;
  logic [3:0][7:0]               sh_update_patch;
  logic [3:0]                    sh_update_failed;
  logic [3:0][1:0]               sh_update_level;

  // error log events
  logic                          log_valid;
  logic [63:0]                   log_entry;

  // Request stage and pick
  sre_request u_request (
    .clk               (clk),
    .rst_n             (rst_n),
    .ready             (ready),
    .epoch             (epoch),
    .repair_en         (repair_en),
    .lk_req_valid      (lk_req_valid),
    .lk_req_ready      (lk_req_ready),
    .lk_req_write      (lk_req_write),
    .lk_req_addr       (lk_req_addr),
    .lk_req_tag        (lk_req_tag),
    .lk_req_wdata      (lk_req_wdata),
    .mc_req_valid      (mc_req_valid),
    .mc_req_ready      (mc_req_ready),
    .mc_req_write      (mc_req_write),
    .mc_req_addr       (mc_req_addr),
    .mc_req_tag        (mc_req_tag),
    .mc_req_wdata      (mc_req_wdata),
    .hz_write_valid    (hz_write_valid),
    .hz_write_index    (hz_write_index),
    .hz_write_addr     (hz_write_addr),
    .hz_write_data     (hz_write_data),
    .hz_alloc_valid    (hz_alloc_valid),
    .hz_alloc_index    (hz_alloc_index),
    .hz_verify_valid   (hz_verify_valid),
    .hz_verify_index   (hz_verify_index),
    .hz_verify_addr    (hz_verify_addr),
    .q_head_valid      (q_head_valid),
    .q_head_addr       (q_head_addr),
    .scrub_due         (scrub_due),
    .scrub_read_addr   (scrub_read_addr),
    .scrub_pass        (scrub_pass),
    .pick_live_write   (pick_live_write),
    .pick_live_addr    (pick_live_addr),
    .pick_repair_read  (pick_repair_read),
    .pick_repair_write (pick_repair_write),
    .pick_verify       (pick_verify),
    .pick_scrub        (pick_scrub),
    .take_read         (take_read),
    .take_update       (take_update),
    .take_addr         (take_addr)
  );

  // Hazard window
  sre_hazard #(
    .HAZARD_DEPTH (HAZARD_DEPTH)
  ) u_hazard (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pick_live_write   (pick_live_write),
    .pick_live_addr    (pick_live_addr),
    .pick_repair_read  (pick_repair_read),
    .q_head_addr       (q_head_addr),
    .pick_repair_write (pick_repair_write),
    .pick_verify       (pick_verify),
    .hz_write_valid    (hz_write_valid),
    .hz_write_index    (hz_write_index),
    .hz_write_addr     (hz_write_addr),
    .hz_write_data     (hz_write_data),
    .hz_alloc_valid    (hz_alloc_valid),
    .hz_alloc_index    (hz_alloc_index),
    .hz_verify_valid   (hz_verify_valid),
    .hz_verify_index   (hz_verify_index),
    .hz_verify_addr    (hz_verify_addr),
    .hz_read_wait      (hz_read_wait),
    .hz_verify_wait    (hz_verify_wait),
    .hz_addr           (hz_addr),
    .hz_updated        (hz_updated),
    .hz_fill_valid     (hz_fill_valid),
    .hz_fill_index     (hz_fill_index),
    .hz_fill_data      (hz_fill_data),
    .hz_free_valid     (hz_free_valid),
    .hz_free_index     (hz_free_index),
    .hazard_busy       (hazard_busy),
    .ev_cancelled      (ev_cancelled)
  );

  // Repair queue
  sre_repair_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .q_push_valid      (q_push_valid),
    .q_push_addr       (q_push_addr),
    .q_count           (q_count),
    .q_head_valid      (q_head_valid),
    .q_head_addr       (q_head_addr),
    .q_pop             (pick_repair_read),
    .q_check_error     (q_check_error),
    .q_check_addr      (q_check_addr),
    .ev_queue_check    (ev_queue_check),
    .queue_level       (queue_level)
  );

  // Scrub address and interval
  sre_scrub u_scrub (
    .clk               (clk),
    .rst_n             (rst_n),
    .scrub_en          (scrub_en),
    .scrub_interval    (scrub_interval),
    .scrub_addr_wr     (scrub_addr_wr),
    .scrub_addr_wdata  (scrub_addr_wdata),
    .scrub_due         (scrub_due),
    .scrub_read_addr   (scrub_read_addr),
    .pick_scrub        (pick_scrub),
    .scrub_addr        (scrub_addr),
    .scrub_pass        (scrub_pass)
  );

  // Return path
  sre_readcheck #(
    .HAZARD_DEPTH (HAZARD_DEPTH)
  ) u_readcheck (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mc_rd_valid       (mc_rd_valid),
    .mc_rd_addr        (mc_rd_addr),
    .mc_rd_tag         (mc_rd_tag),
    .mc_rd_data        (mc_rd_data),
    .lk_rsp_valid      (lk_rsp_valid),
    .lk_rsp_tag        (lk_rsp_tag),
    .lk_rsp_data       (lk_rsp_data),
    .lk_rsp_corrected  (lk_rsp_corrected),
    .lk_rsp_poisoned   (lk_rsp_poisoned),
    .take_read         (take_read),
    .take_update       (take_update),
    .take_addr         (take_addr),
    .hz_read_wait      (hz_read_wait),
    .hz_verify_wait    (hz_verify_wait),
    .hz_addr           (hz_addr),
    .hz_updated        (hz_updated),
    .hz_fill_valid     (hz_fill_valid),
    .hz_fill_index     (hz_fill_index),
    .hz_fill_data      (hz_fill_data),
    .hz_free_valid     (hz_free_valid),
    .hz_free_index     (hz_free_index),
    .q_count           (q_count),
    .q_push_valid      (q_push_valid),
    .q_push_addr       (q_push_addr),
    .scrub_pass        (scrub_pass),
    .timestamp         (timestamp),
    .ready             (ready),
    .epoch             (epoch),
    .sh_lookup_valid   (sh_lookup_valid),
    .sh_lookup_set     (sh_lookup_set),
    .sh_check_addr     (sh_check_addr),
    .sh_check_syndrome (sh_check_syndrome),
    .sh_way_equal      (sh_way_equal),
    .sh_way_column     (sh_way_column),
    .sh_way_nonzero    (sh_way_nonzero),
    .sh_way_pending    (sh_way_pending),
    .sh_hit_way        (sh_hit_way),
    .sh_hit            (sh_hit),
    .sh_corrupt        (sh_corrupt),
    .sh_multi_hit      (sh_multi_hit),
    .sh_free           (sh_free),
    .sh_way            (sh_way),
    .sh_parity_error   (sh_parity_error),
    .sh_queued         (sh_queued),
    .sh_pass           (sh_pass),
    .sh_patch          (sh_patch),
    .sh_failed         (sh_failed),
    .sh_level          (sh_level),
    .sh_update_forward (sh_update_forward),
    .sh_update_write   (sh_update_write),
    .sh_update_way     (sh_update_way),
    .sh_update_addr    (sh_update_addr),
    .sh_update_valid   (sh_update_valid),
    .sh_update_queued  (sh_update_queued),
    .sh_update_pass    (sh_update_pass),
    .sh_update_patch   (sh_update_patch),
    .sh_update_failed  (sh_update_failed),
    .sh_update_level   (sh_update_level),
    .log_valid         (log_valid),
    .log_entry         (log_entry),
    .ev_corrected      (ev_corrected),
    .ev_uncorrectable  (ev_uncorrectable),
    .ev_repeat         (ev_repeat),
    .ev_repaired       (ev_repaired),
    .ev_failed         (ev_failed),
    .ev_queue_drop     (ev_queue_drop),
    .ev_set_drop       (ev_set_drop),
    .ev_return_drop    (ev_return_drop),
    .ev_parity         (ev_parity)
  );

  // Shadow banks
  sre_shadow u_shadow (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ready             (ready),
    .epoch             (epoch),
    .sh_lookup_valid   (sh_lookup_valid),
    .sh_lookup_set     (sh_lookup_set),
    .sh_check_addr     (sh_check_addr),
    .sh_check_syndrome (sh_check_syndrome),
    .sh_way_equal      (sh_way_equal),
    .sh_way_column     (sh_way_column),
    .sh_way_nonzero    (sh_way_nonzero),
    .sh_way_pending    (sh_way_pending),
    .sh_hit_way        (sh_hit_way),
    .sh_hit            (sh_hit),
    .sh_corrupt        (sh_corrupt),
    .sh_multi_hit      (sh_multi_hit),
    .sh_free           (sh_free),
    .sh_way            (sh_way),
    .sh_parity_error   (sh_parity_error),
    .sh_queued         (sh_queued),
    .sh_pass           (sh_pass),
    .sh_patch          (sh_patch),
    .sh_failed         (sh_failed),
    .sh_level          (sh_level),
    .sh_update_forward (sh_update_forward),
    .sh_update_write   (sh_update_write),
    .sh_update_way     (sh_update_way),
    .sh_update_addr    (sh_update_addr),
    .sh_update_valid   (sh_update_valid),
    .sh_update_queued  (sh_update_queued),
    .sh_update_pass    (sh_update_pass),
    .sh_update_patch   (sh_update_patch),
    .sh_update_failed  (sh_update_failed),
    .sh_update_level   (sh_update_level)
  );

  // Error log
  sre_errlog u_errlog (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .timestamp         (timestamp),
    .log_valid         (log_valid),
    .log_entry         (log_entry),
    .q_check_error     (q_check_error),
    .q_check_addr      (q_check_addr),
    .log_rd_req        (log_rd_req),
    .log_rd_ack        (log_rd_ack),
    .log_rd_data       (log_rd_data),
    .log_rd_ptr_wr     (log_rd_ptr_wr),
    .log_rd_ptr_wdata  (log_rd_ptr_wdata),
    .log_rd_advance    (log_rd_advance),
    .log_rd_ptr        (log_rd_ptr),
    .log_wr_ptr        (log_wr_ptr),
    .log_unread        (log_unread),
    .ev_log_lost       (ev_log_lost),
    .ev_log_overflow   (ev_log_overflow)
  );

endmodule
