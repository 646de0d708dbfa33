// Reset X check testbench
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_HALF_NS = 0.469;
  localparam real APB_HALF_NS = 5.0;
  localparam int RESET_APB_CYCLES = 16;
  localparam int CHECK_APB_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;

  logic         lk0_req_ready, lk0_rsp_valid, lk0_rsp_corrected, lk0_rsp_poisoned;
  logic         lk1_req_ready, lk1_rsp_valid, lk1_rsp_corrected, lk1_rsp_poisoned;
  logic [11:0]  lk0_rsp_tag, lk1_rsp_tag;
  logic [255:0] lk0_rsp_data, lk1_rsp_data;
  logic         mc0_req_valid, mc0_req_write, mc1_req_valid, mc1_req_write;
  logic [19:0]  mc0_req_addr, mc1_req_addr;
  logic [13:0]  mc0_req_tag, mc1_req_tag;
  logic [287:0] mc0_req_wdata, mc1_req_wdata;
  logic         pt_out_valid;
  logic [511:0] pt_out_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr, irq;
  logic [16:0]  scan_out;

  // Idle inputs
  adrastea_sre dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lk0_req_valid     (1'b0),
    .lk0_req_ready     (lk0_req_ready),
    .lk0_req_write     (1'b0),
    .lk0_req_addr      (20'h0),
    .lk0_req_tag       (12'h0),
    .lk0_req_wdata     (256'h0),
    .lk0_rsp_valid     (lk0_rsp_valid),
    .lk0_rsp_tag       (lk0_rsp_tag),
    .lk0_rsp_data      (lk0_rsp_data),
    .lk0_rsp_corrected (lk0_rsp_corrected),
    .lk0_rsp_poisoned  (lk0_rsp_poisoned),
    .lk1_req_valid     (1'b0),
    .lk1_req_ready     (lk1_req_ready),
    .lk1_req_write     (1'b0),
    .lk1_req_addr      (20'h0),
    .lk1_req_tag       (12'h0),
    .lk1_req_wdata     (256'h0),
    .lk1_rsp_valid     (lk1_rsp_valid),
    .lk1_rsp_tag       (lk1_rsp_tag),
    .lk1_rsp_data      (lk1_rsp_data),
    .lk1_rsp_corrected (lk1_rsp_corrected),
    .lk1_rsp_poisoned  (lk1_rsp_poisoned),
    .mc0_req_valid     (mc0_req_valid),
    .mc0_req_ready     (1'b1),
    .mc0_req_write     (mc0_req_write),
    .mc0_req_addr      (mc0_req_addr),
    .mc0_req_tag       (mc0_req_tag),
    .mc0_req_wdata     (mc0_req_wdata),
    .mc0_rd_valid      (1'b0),
    .mc0_rd_addr       (20'h0),
    .mc0_rd_tag        (14'h0),
    .mc0_rd_data       (288'h0),
    .mc1_req_valid     (mc1_req_valid),
    .mc1_req_ready     (1'b1),
    .mc1_req_write     (mc1_req_write),
    .mc1_req_addr      (mc1_req_addr),
    .mc1_req_tag       (mc1_req_tag),
    .mc1_req_wdata     (mc1_req_wdata),
    .mc1_rd_valid      (1'b0),
    .mc1_rd_addr       (20'h0),
    .mc1_rd_tag        (14'h0),
    .mc1_rd_data       (288'h0),
    .pt_in_valid       (1'b0),
    .pt_in_data        (512'h0),
    .pt_out_valid      (pt_out_valid),
    .pt_out_data       (pt_out_data),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'h0),
    .apb_pwdata        (32'h0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (17'h0),
    .scan_out          (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(APB_HALF_NS) apb_clk = !apb_clk;

  // Control outputs, wide data buses left out
  localparam int CONTROLS = 33;
  wire [CONTROLS-1:0] control = {
    lk0_req_ready, lk0_rsp_valid, lk0_rsp_corrected, lk0_rsp_poisoned,
    lk1_req_ready, lk1_rsp_valid, lk1_rsp_corrected, lk1_rsp_poisoned,
    mc0_req_valid, mc0_req_write, mc1_req_valid, mc1_req_write,
    apb_pready, apb_pslverr, irq, pt_out_valid, scan_out
  };
  function automatic string control_name(input int bit_index);
    string names [16] = '{
      "lk0_req_ready", "lk0_rsp_valid", "lk0_rsp_corrected", "lk0_rsp_poisoned",
      "lk1_req_ready", "lk1_rsp_valid", "lk1_rsp_corrected", "lk1_rsp_poisoned",
      "mc0_req_valid", "mc0_req_write", "mc1_req_valid", "mc1_req_write",
      "apb_pready", "apb_pslverr", "irq", "pt_out_valid"};
    if (bit_index < 17) return $sformatf("scan_out[%0d]", bit_index);
    return names[CONTROLS - 1 - bit_index];
  endfunction

  // Sample on the falling edge of either clock
  bit checking = 1'b0;
  int samples = 0;
  bit [CONTROLS-1:0] unknown_seen = '0;
  bit [CONTROLS-1:0] unknown_now = '0;
  realtime first_unknown [CONTROLS];
  realtime last_unknown [CONTROLS];
  task automatic sample(input string clock_name);
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_now[index] = $isunknown(control[index]);
      if (unknown_now[index]) begin
        if (!unknown_seen[index]) begin
          $display("  %s is %b at %0.3f ns (%s falling edge)", control_name(index), control[index], $realtime,
            clock_name);
          first_unknown[index] = $realtime;
        end
        unknown_seen[index] = 1'b1;
        last_unknown[index] = $realtime;
      end
    end
  endtask
  always @(negedge core_clk) if (checking) sample("core_clk");
  always @(negedge apb_clk) if (checking) sample("apb_clk");

  initial begin
    // Assert both resets away from either clock edge
    #0.3;
    apb_rst_n = 1'b0;
    // The bad input in tests/cases leaves the core reset out
`ifdef XCHECK_SKIP_CORE_RESET
    $display("apb_rst_n asserted at %0.3f ns, core_rst_n left high", $realtime);
`else
    core_rst_n = 1'b0;
    $display("both resets asserted at %0.3f ns", $realtime);
`endif

    // Let the synchronizers pass the assertion to both domains
    repeat (6) @(posedge apb_clk);
    #1.1;
    checking = 1'b1;
    $display("checking from %0.3f ns, in reset", $realtime);

    repeat (RESET_APB_CYCLES - 6) @(posedge apb_clk);
    #2.7;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    repeat (CHECK_APB_CYCLES) @(posedge apb_clk);
    #1;
    checking = 1'b0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_now[index]) begin
        $display("XCHECK MISS %s unknown from %0.3f ns to the end", control_name(index), first_unknown[index]);
      end else if (unknown_seen[index]) begin
        $display("XCHECK MISS %s unknown from %0.3f to %0.3f ns", control_name(index), first_unknown[index],
          last_unknown[index]);
      end
    end
    $display("FIGURE xcheck_samples %0d", samples);
    $display("FIGURE xcheck_unknown_outputs %0d", $countones(unknown_seen));
    if (unknown_seen == '0) begin
      $display("XCHECK PASS %0d control bits known over %0d core and %0d APB cycles after reset", CONTROLS,
        int'(CHECK_APB_CYCLES * APB_HALF_NS / CORE_HALF_NS), CHECK_APB_CYCLES);
    end else begin
      $display("XCHECK FAIL %0d of %0d control bits unknown after reset", $countones(unknown_seen), CONTROLS);
    end
    $finish;
  end

endmodule
