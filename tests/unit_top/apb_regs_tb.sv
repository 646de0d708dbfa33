// APB slave and core registers testbench
`timescale 1ps / 1ps

module apb_regs_tb;

  // 1,066 MHz core clock, 100 MHz APB clock with an unrelated phase
  localparam int CORE_HALF_PS = 469;
  localparam int APB_HALF_PS  = 5000;
  localparam int APB_PHASE_PS = 3217;

  localparam logic [31:0] BLOCK_ID = 32'h5352_4501;

  // global register addresses
  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] TIMESTAMP  = 12'h010;

  // channel register offsets
  localparam logic [11:0] CTRL           = 12'h000;
  localparam logic [11:0] SCRUB_INTERVAL = 12'h004;
  localparam logic [11:0] SCRUB_ADDR     = 12'h008;
  localparam logic [11:0] LEVELS         = 12'h00C;
  localparam logic [11:0] LOG_WR_PTR     = 12'h010;
  localparam logic [11:0] LOG_RD_PTR     = 12'h014;
  localparam logic [11:0] LOG_DATA_LO    = 12'h018;
  localparam logic [11:0] LOG_DATA_HI    = 12'h01C;
  localparam logic [11:0] COUNTER_BASE   = 12'h020;
  localparam int          COUNTERS       = 13;

  // event order of the counters
  localparam int EV_UNCORRECTABLE = 1;
  localparam int EV_FAILED        = 4;
  localparam int EV_LOG_LOST      = 10;
  localparam int EV_PARITY        = 12;

  `include "unit_top_check.svh"

  // Clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;
  logic core_clock_run = 1'b1;
  logic core_rst_n = 1'b0;
  logic apb_rst_n  = 1'b0;
  logic test_mode  = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF_PS);
      if (core_clock_run) begin
        core_clk = !core_clk;
      end
    end
  end

  initial begin
    #(APB_PHASE_PS);
    forever begin
      #(APB_HALF_PS);
      apb_clk = !apb_clk;
    end
  end

  // APB bus
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = 12'h0;
  logic [31:0] pwdata  = 32'h0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  // Handshake and resets between the two halves
  logic        core_sync_n;
  logic        apb_sync_n;
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        irq_core;
  logic        core_in_reset;
  logic        core_reset_sync;

  // Channel side
  logic [1:0]       repair_en;
  logic [1:0]       scrub_en;
  logic [1:0][15:0] scrub_interval;
  logic [1:0]       scrub_addr_wr;
  logic [19:0]      scrub_addr_wdata;
  logic [27:0]      timestamp;
  logic [1:0]       log_rd_req;
  logic [1:0]       log_rd_ptr_wr;
  logic [7:0]       log_rd_ptr_wdata;
  logic [1:0]       log_rd_advance;
  logic [1:0]       ready = 2'b00;
  logic [1:0][19:0] scrub_addr = '0;
  logic [1:0]       scrub_pass = 2'b00;
  logic [1:0][6:0]  queue_level = '0;
  logic [1:0][4:0]  hazard_busy = '0;
  logic [1:0]       log_rd_ack = 2'b00;
  logic [1:0][63:0] log_rd_data = '0;
  logic [1:0][7:0]  log_rd_ptr = '0;
  logic [1:0][7:0]  log_wr_ptr = '0;
  logic [1:0][8:0]  log_unread = '0;
  logic [1:0][COUNTERS-1:0] events = '0;

  // Units under test, wired as in the top level
  sre_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_n)
  );

  sre_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_sync_n)
  );

  sre_apb u_apb (
    .apb_clk         (apb_clk),
    .rst_n           (apb_sync_n),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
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

  sre_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_sync_n),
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
    .ev_corrected     ({events[1][0], events[0][0]}),
    .ev_uncorrectable ({events[1][1], events[0][1]}),
    .ev_repeat        ({events[1][2], events[0][2]}),
    .ev_repaired      ({events[1][3], events[0][3]}),
    .ev_failed        ({events[1][4], events[0][4]}),
    .ev_cancelled     ({events[1][5], events[0][5]}),
    .ev_queue_drop    ({events[1][6], events[0][6]}),
    .ev_set_drop      ({events[1][7], events[0][7]}),
    .ev_queue_check   ({events[1][8], events[0][8]}),
    .ev_return_drop   ({events[1][9], events[0][9]}),
    .ev_log_lost      ({events[1][10], events[0][10]}),
    .ev_log_overflow  ({events[1][11], events[0][11]}),
    .ev_parity        ({events[1][12], events[0][12]})
  );

  // Channel model: log memory, read pointer and write pulses
  logic [63:0] log_memory [2][256];
  int          log_latency = 2;
  int          log_wait [2] = '{0, 0};
  int          log_req_count [2] = '{0, 0};
  int          log_advance_count [2] = '{0, 0};
  int          scrub_write_count [2] = '{0, 0};
  int          pointer_write_count [2] = '{0, 0};
  logic [19:0] scrub_written [2];
  logic [7:0]  pointer_written [2];

  always @(posedge core_clk) begin
    for (int ch = 0; ch < 2; ch++) begin
      log_rd_ack[ch] <= 1'b0;
      if (log_rd_req[ch]) begin
        log_req_count[ch]++;
        log_wait[ch] = log_latency;
      end else if (log_wait[ch] > 0) begin
        log_wait[ch]--;
        if (log_wait[ch] == 0) begin
          log_rd_ack[ch]  <= 1'b1;
          log_rd_data[ch] <= log_memory[ch][log_rd_ptr[ch]];
        end
      end
      if (log_rd_advance[ch]) begin
        log_advance_count[ch]++;
        log_rd_ptr[ch] <= log_rd_ptr[ch] + 8'd1;
        if (log_unread[ch] != 9'd0) begin
          log_unread[ch] <= log_unread[ch] - 9'd1;
        end
      end
      if (log_rd_ptr_wr[ch]) begin
        pointer_write_count[ch]++;
        pointer_written[ch] = log_rd_ptr_wdata;
        log_rd_ptr[ch] <= log_rd_ptr_wdata;
      end
      if (scrub_addr_wr[ch]) begin
        scrub_write_count[ch]++;
        scrub_written[ch] = scrub_addr_wdata;
        scrub_addr[ch] <= scrub_addr_wdata;
      end
    end
  end

  // Watch the core take requests
  // A request raised more than 3 core cycles before a core reset ends is
  // still high at its end and must never be taken after it.
  int  core_take_count = 0;
  time last_req_rise = 0;
  time last_core_release = 0;

  always @(posedge req) begin
    last_req_rise = $time;
  end

  always @(posedge core_sync_n) begin
    last_core_release = $time;
  end

  // Count APB edges since the internal core reset began and since it ended
  int apb_edges_in_reset = 0;
  int apb_edges_after_reset = 0;

  always @(posedge apb_clk) begin
    apb_edges_in_reset++;
    apb_edges_after_reset++;
  end

  always @(negedge core_sync_n) begin
    apb_edges_in_reset = 0;
  end

  always @(posedge core_sync_n) begin
    apb_edges_after_reset = 0;
  end

  always @(posedge core_clk) begin
    if (core_sync_n && u_regs.state == 2'd0 && u_regs.req_rise) begin
      core_take_count++;
      if (last_req_rise + 6 * CORE_HALF_PS < last_core_release) begin
        check(1'b0, "request raised before a core reset taken after it");
      end
    end
  end

  // Check the bus rules in every APB cycle
  int apb_reset_edges = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
  end

  always @(negedge apb_clk) begin
    if (prdata != 32'h0 && !(psel && penable && pready && !pwrite)) begin
      check(1'b0, $sformatf("prdata 0x%08h outside the last cycle of a read", prdata));
    end
    if (pslverr && !pready) begin
      check(1'b0, "pslverr without pready");
    end
    if (apb_rst_n && pready && !(psel && penable)) begin
      check(1'b0, "pready outside an access phase");
    end
    if (apb_reset_edges >= 3 && (irq || pready)) begin
      check(1'b0, "irq or pready high during the APB reset");
    end
  end

  // APB master
  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          hung;
    bit          aborted;
    int          cycles;
  } result_t;

  // Run one access from the next APB edge; cycles counts setup and access
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output result_t result);
    @(posedge apb_clk);
    #1;
    apb_access_now(write, addr, wdata, result);
  endtask

  // Run one access whose setup phase the next APB edge samples
  task automatic apb_access_now(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                output result_t result);
    result = '{rdata: 32'h0, error: 1'b0, hung: 1'b0, aborted: 1'b0, cycles: 1};
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = write ? wdata : 32'h0;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    forever begin
      @(negedge apb_clk);
      result.cycles++;
      if (!apb_rst_n) begin
        result.aborted = 1'b1;
        break;
      end
      if (pready) begin
        result.rdata = prdata;
        result.error = pslverr;
        break;
      end
      if (result.cycles > 200) begin
        result.hung = 1'b1;
        break;
      end
    end
    @(posedge apb_clk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = 32'h0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    result_t result;
    apb_access(1'b1, addr, wdata, result);
    check(!result.hung && !result.error,
          $sformatf("write 0x%03h: hung %0d error %0d", addr, result.hung, result.error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    result_t result;
    apb_access(1'b0, addr, 32'h0, result);
    check(!result.hung && !result.error,
          $sformatf("read 0x%03h: hung %0d error %0d", addr, result.hung, result.error));
    rdata = result.rdata;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    check(rdata == expected, $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", addr, rdata, expected));
  endtask

  function automatic logic [11:0] channel_addr(input int ch, input logic [11:0] offset);
    return 12'h100 + 12'(ch) * 12'h100 + offset;
  endfunction

  // Reset both domains and wait until the slave takes accesses
  task automatic reset_all();
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    repeat (4) @(posedge apb_clk);
    #1234;
    core_rst_n = 1'b1;
    #2345;
    apb_rst_n = 1'b1;
    repeat (10) @(posedge apb_clk);
  endtask

  // Pulse one event for a number of core cycles in a row
  task automatic pulse_event(input int ch, input int kind, input int cycles);
    @(posedge core_clk);
    #1;
    events[ch][kind] = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #1;
    events[ch][kind] = 1'b0;
  endtask

  // Test: register map, reset values, access rules and counters
  task automatic test_registers();
    logic [31:0] rdata;
    logic [31:0] first_time;
    logic [31:0] second_time;
    result_t     result;

    reset_all();
    ready          = 2'b10;
    scrub_addr[0]  = 20'hABCDE;
    scrub_pass[1]  = 1'b1;
    scrub_addr[1]  = 20'h00042;
    queue_level[0] = 7'd64;
    hazard_busy[0] = 5'd16;
    queue_level[1] = 7'd5;
    hazard_busy[1] = 5'd3;
    log_wr_ptr[0]  = 8'hC3;
    log_unread[0]  = 9'h100;
    log_wr_ptr[1]  = 8'h11;
    log_unread[1]  = 9'h07;
    log_rd_ptr[1]  = 8'h99;

    $display("  reset values");
    expect_read(ID, BLOCK_ID);
    expect_read(STATUS, 32'h2);
    expect_read(IRQ_STATUS, 32'h0);
    expect_read(IRQ_ENABLE, 32'h3F);
    for (int ch = 0; ch < 2; ch++) begin
      expect_read(channel_addr(ch, CTRL), 32'h1);
      expect_read(channel_addr(ch, SCRUB_INTERVAL), 32'h100);
      for (int k = 0; k < COUNTERS; k++) begin
        expect_read(channel_addr(ch, COUNTER_BASE + 12'(4 * k)), 32'h0);
      end
    end
    check(repair_en == 2'b11 && scrub_en == 2'b00, "channel enables after reset");
    check(scrub_interval[0] == 16'h100 && scrub_interval[1] == 16'h100, "scrub interval outputs after reset");

    $display("  status from the channels");
    expect_read(channel_addr(0, SCRUB_ADDR), 32'h000ABCDE);
    expect_read(channel_addr(1, SCRUB_ADDR), 32'h80000042);
    expect_read(channel_addr(0, LEVELS), 32'h00001040);
    expect_read(channel_addr(1, LEVELS), 32'h00000305);
    expect_read(channel_addr(0, LOG_WR_PTR), 32'h000100C3);
    expect_read(channel_addr(1, LOG_WR_PTR), 32'h00000711);
    expect_read(channel_addr(1, LOG_RD_PTR), 32'h00000099);
    expect_read(channel_addr(1, LOG_DATA_HI), 32'h0);
    expect_read(channel_addr(1, LOG_RD_PTR), 32'h0000009A);

    $display("  timestamp");
    apb_read(TIMESTAMP, first_time);
    apb_read(TIMESTAMP, second_time);
    check(second_time - first_time >= 32'd40 && second_time - first_time <= 32'd100,
          $sformatf("timestamp step %0d between two reads", second_time - first_time));
    check(timestamp == u_regs.time_count[27:0], "timestamp output");

    $display("  read-write registers");
    apb_write(channel_addr(0, CTRL), 32'hFFFF_FFFE);
    expect_read(channel_addr(0, CTRL), 32'h2);
    check(repair_en == 2'b10 && scrub_en == 2'b01, "CTRL drives the channel enables");
    apb_write(channel_addr(1, SCRUB_INTERVAL), 32'hABCD_1234);
    expect_read(channel_addr(1, SCRUB_INTERVAL), 32'h1234);
    expect_read(channel_addr(0, SCRUB_INTERVAL), 32'h100);
    check(scrub_interval[1] == 16'h1234, "SCRUB_INTERVAL drives the channel");
    apb_write(IRQ_ENABLE, 32'hFFFF_FFC5);
    expect_read(IRQ_ENABLE, 32'h05);
    apb_write(IRQ_ENABLE, 32'h3F);

    $display("  write pulses");
    apb_write(channel_addr(1, SCRUB_ADDR), 32'hFFF5_4321);
    check(scrub_write_count[1] == 1 && scrub_write_count[0] == 0, "one SCRUB_ADDR pulse on channel 1");
    check(scrub_written[1] == 20'h54321, $sformatf("SCRUB_ADDR data 0x%05h", scrub_written[1]));
    expect_read(channel_addr(1, SCRUB_ADDR), 32'h80054321);
    apb_write(channel_addr(0, LOG_RD_PTR), 32'h0000_015A);
    check(pointer_write_count[0] == 1 && pointer_write_count[1] == 0, "one LOG_RD_PTR pulse on channel 0");
    check(pointer_written[0] == 8'h5A, $sformatf("LOG_RD_PTR data 0x%02h", pointer_written[0]));
    expect_read(channel_addr(0, LOG_RD_PTR), 32'h5A);

    $display("  read-only and unmapped addresses");
    apb_write(ID, 32'h0);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(channel_addr(0, LEVELS), 32'hFFFF_FFFF);
    apb_write(12'h014, 32'hFFFF_FFFF);
    apb_write(12'h0FC, 32'hFFFF_FFFF);
    apb_write(channel_addr(0, 12'h054), 32'hFFFF_FFFF);
    apb_write(channel_addr(1, 12'h0FC), 32'hFFFF_FFFF);
    apb_write(12'h300, 32'hFFFF_FFFF);
    apb_write(12'hFFC, 32'hFFFF_FFFF);
    expect_read(ID, BLOCK_ID);
    expect_read(12'h003, BLOCK_ID);
    expect_read(STATUS, 32'h2);
    expect_read(12'h014, 32'h0);
    expect_read(12'h0FC, 32'h0);
    expect_read(channel_addr(0, 12'h054), 32'h0);
    expect_read(channel_addr(1, 12'h0FC), 32'h0);
    expect_read(12'h300, 32'h0);
    expect_read(12'h800, 32'h0);
    expect_read(12'hFFC, 32'h0);
    expect_read(channel_addr(0, CTRL), 32'h2);
    expect_read(channel_addr(1, CTRL), 32'h1);
    check(scrub_write_count[0] == 0 && scrub_write_count[1] == 1 && pointer_write_count[1] == 0,
          "no pulse from an unmapped write");
    check(log_req_count[0] == 0 && log_req_count[1] == 0, "no log read from other registers");

    $display("  counters");
    for (int ch = 0; ch < 2; ch++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        pulse_event(ch, k, 1 + k + 13 * ch);
      end
    end
    for (int ch = 0; ch < 2; ch++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        expect_read(channel_addr(ch, COUNTER_BASE + 12'(4 * k)), 32'(1 + k + 13 * ch));
      end
    end
    apb_write(channel_addr(1, COUNTER_BASE + 12'h10), 32'h0);
    expect_read(channel_addr(1, COUNTER_BASE + 12'h10), 32'h0);
    expect_read(channel_addr(1, COUNTER_BASE + 12'h0C), 32'd17);
    expect_read(channel_addr(1, COUNTER_BASE + 12'h14), 32'd19);
    expect_read(channel_addr(0, COUNTER_BASE + 12'h10), 32'd5);
    pulse_event(0, EV_PARITY, 70000);
    expect_read(channel_addr(0, COUNTER_BASE + 12'h30), 32'hFFFF);
    pulse_event(0, EV_PARITY, 3);
    expect_read(channel_addr(0, COUNTER_BASE + 12'h30), 32'hFFFF);
    apb_write(channel_addr(0, COUNTER_BASE + 12'h30), 32'h1234);
    expect_read(channel_addr(0, COUNTER_BASE + 12'h30), 32'h0);

    $display("  interrupt status and enable");
    apb_write(IRQ_STATUS, 32'h3F);
    expect_read(IRQ_STATUS, 32'h0);
    check(!irq, "irq low with a clear status");
    pulse_event(0, EV_LOG_LOST, 1);
    pulse_event(1, EV_UNCORRECTABLE, 2);
    pulse_event(0, EV_FAILED, 1);
    expect_read(IRQ_STATUS, 32'h19);
    check(irq, "irq high with an enabled status bit");
    apb_write(IRQ_STATUS, 32'h08);
    expect_read(IRQ_STATUS, 32'h11);
    apb_write(IRQ_ENABLE, 32'h22);
    repeat (4) @(posedge apb_clk);
    check(!irq, "irq low with the set bits masked");
    apb_write(IRQ_ENABLE, 32'h10);
    repeat (4) @(posedge apb_clk);
    check(irq, "irq high again with bit 4 enabled");
    apb_write(IRQ_STATUS, 32'h10);
    repeat (4) @(posedge apb_clk);
    check(!irq, "irq low after the clear");
    expect_read(IRQ_STATUS, 32'h01);

    $display("  access length");
    apb_access(1'b0, ID, 32'h0, result);
    check(result.cycles >= 4 && result.cycles <= 8, $sformatf("read took %0d APB cycles", result.cycles));
    apb_access(1'b1, channel_addr(0, SCRUB_INTERVAL), 32'h55, result);
    check(result.cycles >= 4 && result.cycles <= 8, $sformatf("write took %0d APB cycles", result.cycles));
  endtask

  // Test: log window, both halves of one entry
  task automatic test_log();
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] entry;

    reset_all();
    for (int ch = 0; ch < 2; ch++) begin
      for (int index = 0; index < 256; index++) begin
        log_memory[ch][index] = {8'(ch), 8'(index), 16'hA5C3, 8'(ch), 8'(index), 16'h3C5A};
      end
    end
    log_unread[0] = 9'd10;
    log_unread[1] = 9'd0;

    for (int latency = 1; latency <= 4; latency++) begin
      log_latency = latency;
      for (int ch = 0; ch < 2; ch++) begin
        $display("  channel %0d, log answer after %0d cycles", ch, latency);
        apb_write(channel_addr(ch, LOG_RD_PTR), 32'(8'(17 * latency + ch)));
        entry = log_memory[ch][8'(17 * latency + ch)];
        apb_read(channel_addr(ch, LOG_DATA_LO), low);
        check(low == entry[31:0], $sformatf("LOG_DATA_LO 0x%08h, expected 0x%08h", low, entry[31:0]));

        // Overwrite the entry and its neighbour before the high half is read
        log_memory[ch][8'(17 * latency + ch)] = ~entry;
        log_memory[ch][8'(17 * latency + ch + 1)] = 64'h0;
        apb_read(channel_addr(ch, LOG_DATA_HI), high);
        check(high == entry[63:32], $sformatf("LOG_DATA_HI 0x%08h, expected 0x%08h", high, entry[63:32]));
        check(log_rd_ptr[ch] == 8'(17 * latency + ch + 1), "LOG_DATA_HI advances the read pointer once");
      end
    end
    check(log_req_count[0] == 4 && log_req_count[1] == 4, "one log read per LOG_DATA_LO read");
    check(log_advance_count[0] == 4 && log_advance_count[1] == 4, "one advance per LOG_DATA_HI read");
    check(log_unread[0] == 9'd6 && log_unread[1] == 9'd0, "unread count in the channel model");

    $display("  high half kept per channel");
    expect_read(channel_addr(0, LOG_DATA_HI), log_memory[0][8'(17 * 4)][63:32] ^ 32'hFFFF_FFFF);
    expect_read(channel_addr(1, LOG_DATA_HI), log_memory[1][8'(17 * 4 + 1)][63:32] ^ 32'hFFFF_FFFF);
    check(log_advance_count[0] == 5 && log_req_count[0] == 4, "LOG_DATA_HI alone reads no entry");
  endtask

  // Test: core reset alone, with APB traffic
  task automatic test_core_reset();
    result_t     result;
    logic [31:0] rdata;
    int          errors_seen;
    int          scrub_writes;
    logic        reset_seen;
    int          last_refused;
    int          first_served;

    reset_all();

    $display("  accesses during a long core reset end at once");
    #3001;
    core_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    apb_access(1'b1, channel_addr(0, CTRL), 32'h2, result);
    check(result.error && result.cycles == 2, $sformatf("write: error %0d in %0d cycles", result.error, result.cycles));
    apb_access(1'b0, ID, 32'h0, result);
    check(result.error && result.cycles == 2 && result.rdata == 32'h0,
          $sformatf("read: error %0d in %0d cycles, data 0x%08h", result.error, result.cycles, result.rdata));
    apb_access(1'b1, channel_addr(1, SCRUB_ADDR), 32'h777, result);
    check(result.error && result.cycles == 2, "SCRUB_ADDR write during the reset ends with an error");
    check(!req, "no request raised during the core reset");
    #777;
    core_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    check(scrub_write_count[1] == 0, "no SCRUB_ADDR pulse from a write made during the core reset");
    expect_read(channel_addr(0, CTRL), 32'h1);

    $display("  core reset across accesses in flight, swept over the access");
    errors_seen = 0;
    for (int step = 0; step < 48; step++) begin
      int start_delay;
      int width;
      start_delay = 1000 + step * 1117;
      width = (step % 3 == 0) ? 300 : (step % 3 == 1) ? 2500 : 30000;
      scrub_writes = scrub_write_count[0];
      fork
        begin
          apb_access(1'b1, channel_addr(0, SCRUB_ADDR), 32'(20'h10000 + step), result);
        end
        begin
          @(posedge apb_clk);
          #(start_delay);
          core_rst_n = 1'b0;
          #(width);
          core_rst_n = 1'b1;
        end
      join
      check(!result.hung, $sformatf("step %0d: access with a core reset of %0d ps hung", step, width));
      if (result.error) begin
        errors_seen++;
      end

      // A write is made at most once, and never after the core reset ends
      repeat (3) @(posedge apb_clk);
      check(scrub_write_count[0] - scrub_writes <= 1, $sformatf("step %0d: repeated SCRUB_ADDR pulse", step));
      scrub_writes = scrub_write_count[0];
      apb_write(channel_addr(0, CTRL), 32'h3);
      expect_read(channel_addr(0, CTRL), 32'h3);
      apb_read(ID, rdata);
      check(rdata == BLOCK_ID, $sformatf("step %0d: next read after the core reset", step));
      check(scrub_write_count[0] == scrub_writes, $sformatf("step %0d: late SCRUB_ADDR pulse", step));
    end
    check(errors_seen > 0, "some accesses ended with an error");
    $display("  %0d of 48 accesses ended with pslverr", errors_seen);

    $display("  request held across a short core reset is answered with an error, not taken");
    repeat (4) @(posedge apb_clk);
    reset_seen = 1'b0;
    fork
      begin
        apb_access(1'b1, channel_addr(1, CTRL), 32'h0, result);
      end
      begin
        // Reset the core just after req rises, for less than one APB cycle
        wait (req);
        #1;
        core_rst_n = 1'b0;
        #1000;
        core_rst_n = 1'b1;
      end
      begin
        while (!pready) begin
          @(posedge apb_clk);
          reset_seen |= u_apb.core_reset_sync;
        end
      end
    join
    check(reset_seen, "slave saw the short core reset");
    check(!result.hung && result.error, $sformatf("short reset: hung %0d error %0d", result.hung, result.error));
    expect_read(channel_addr(1, CTRL), 32'h1);

    $display("  short core resets, then one access swept over the APB edges after the internal reset");
    last_refused = 0;
    first_served = 100;
    for (int step = 0; step < 120; step++) begin
      int          width;
      int          setup_edge;
      int          takes_before;
      int          advances_before;
      bit          read_log;
      bit          took;
      bit          effect;
      logic [15:0] written;
      string       access;

      width = (step % 6 == 0) ? 300 : 1250 * (step % 6) + 311 * (step % 5);
      read_log = step % 2;
      if (read_log) access = "LOG_DATA_HI read";
      else access = "SCRUB_INTERVAL write";
      written = 16'(16'h0200 + step);
      takes_before = core_take_count;
      advances_before = log_advance_count[0];
      @(posedge apb_clk);
      #(step * 733 % 10000);
      core_rst_n = 1'b0;
      #(width);
      core_rst_n = 1'b1;
      #(step * 1931 % 30000);
      fork
        begin
          apb_access(!read_log, channel_addr(0, read_log ? LOG_DATA_HI : SCRUB_INTERVAL), 32'(written), result);
        end
        begin
          repeat (2) @(posedge apb_clk);
          #1;
          setup_edge = apb_edges_after_reset;
        end
      join
      repeat (4) @(posedge apb_clk);
      took = core_take_count != takes_before;
      effect = read_log ? (log_advance_count[0] != advances_before) : (scrub_interval[0] == written);
      check(!result.hung, $sformatf("step %0d: %s after a core reset of %0d ps hung", step, access, width));
      if (result.error) begin
        check(!took && !effect, $sformatf("step %0d: %s set up on edge %0d after the internal reset ended with pslverr, yet the core took it (effect %0d)",
                                          step, access, setup_edge, effect));
        last_refused = (setup_edge > last_refused) ? setup_edge : last_refused;
      end else begin
        check(took && effect, $sformatf("step %0d: %s served without effect", step, access));
        first_served = (setup_edge < first_served) ? setup_edge : first_served;
      end
      check(setup_edge < 5 || !result.error,
            $sformatf("step %0d: %s set up on edge %0d after the internal reset ended with pslverr", step, access,
                      setup_edge));
    end
    $display("  refused up to edge %0d, served from edge %0d after the internal reset", last_refused, first_served);

    $display("  two core resets in a row, then one access swept over the APB edges after the second");
    last_refused = 0;
    for (int step = 0; step < 120; step++) begin
      int          setup_edge;
      int          takes_before;
      bit          took;
      logic [15:0] written;

      written = 16'(16'h0400 + step);
      takes_before = core_take_count;
      @(posedge apb_clk);
      #(step * 541 % 10000);
      core_rst_n = 1'b0;
      #(300 + step * 797 % 20000);
      core_rst_n = 1'b1;
      #(5000 + step * 1543 % 40000);
      core_rst_n = 1'b0;
      #(300 + step * 379 % 3000);
      core_rst_n = 1'b1;
      #(step * 1931 % 30000);
      fork
        begin
          apb_access(1'b1, channel_addr(0, SCRUB_INTERVAL), 32'(written), result);
        end
        begin
          repeat (2) @(posedge apb_clk);
          #1;
          setup_edge = apb_edges_after_reset;
        end
      join
      repeat (4) @(posedge apb_clk);
      took = core_take_count != takes_before;
      check(!result.hung, $sformatf("step %0d: write after two core resets hung", step));
      if (result.error) begin
        check(!took && scrub_interval[0] == 16'h0100,
              $sformatf("step %0d: write set up on edge %0d after two core resets ended with pslverr, yet the core took it",
                        step, setup_edge));
        last_refused = (setup_edge > last_refused) ? setup_edge : last_refused;
      end else begin
        check(took && scrub_interval[0] == written, $sformatf("step %0d: write served without effect", step));
      end
      check(setup_edge < 5 || !result.error,
            $sformatf("step %0d: write set up on edge %0d after two core resets ended with pslverr", step, setup_edge));
    end
    $display("  refused up to edge %0d after the second internal reset", last_refused);

    $display("  long core resets, one access swept over the APB edges after the internal reset begins");
    for (int step = 0; step < 24; step++) begin
      int setup_edge;
      int takes_before;

      takes_before = core_take_count;
      setup_edge = 1 + step % 6;
      @(posedge apb_clk);
      #(step * 1913 % 10000);
      core_rst_n = 1'b0;
      @(negedge core_sync_n);
      if (setup_edge > 1) begin
        repeat (setup_edge - 1) @(posedge apb_clk);
        #1;
      end
      apb_access_now(1'b1, channel_addr(0, SCRUB_INTERVAL), 32'h0333, result);
      check(result.error && core_take_count == takes_before,
            $sformatf("step %0d: write set up on edge %0d of the core reset: error %0d, taken %0d", step, setup_edge,
                      result.error, core_take_count != takes_before));
      check(setup_edge < 4 || result.cycles == 2,
            $sformatf("step %0d: write set up on edge %0d of the core reset took %0d cycles", step, setup_edge,
                      result.cycles));
      #(40000);
      core_rst_n = 1'b1;
      repeat (8) @(posedge apb_clk);
      check(scrub_interval[0] == 16'h0100, $sformatf("step %0d: SCRUB_INTERVAL 0x%04h after the core reset", step,
                                                     scrub_interval[0]));
    end
  endtask

  // Test: APB reset alone, with core traffic
  task automatic test_apb_reset();
    result_t     result;
    logic [31:0] rdata;
    logic [31:0] time_before;
    logic [15:0] expected_count;
    logic [15:0] written;
    logic        took;
    int          takes_before;
    int          edges;

    reset_all();
    pulse_event(1, EV_LOG_LOST, 1);
    repeat (6) @(posedge apb_clk);
    check(irq, "irq high before the APB reset");
    apb_read(TIMESTAMP, time_before);
    expected_count = 16'd0;

    $display("  APB reset swept over writes in flight");
    for (int step = 0; step < 40; step++) begin
      written = 16'(16'h4000 + step);
      takes_before = core_take_count;
      fork
        begin
          apb_access(1'b1, channel_addr(0, SCRUB_INTERVAL), 32'(written), result);
        end
        begin
          @(posedge apb_clk);
          #(step * 1231 % 60000);
          apb_rst_n = 1'b0;
        end
        begin
          // Count core events while the APB side is reset
          repeat (20) begin
            pulse_event(0, 2, 1);
          end
        end
      join
      expected_count += 16'd20;

      // A write that reached the core completes there, any other is never made
      took = core_take_count != takes_before;
      repeat (3) @(posedge apb_clk);
      check(!irq && !pready, "irq and pready low during the APB reset");
      check(!ack, $sformatf("step %0d: core dropped its acknowledge", step));
      check(u_regs.state == 2'd0, $sformatf("step %0d: core handshake back to idle", step));
      check(scrub_interval[0] == (took ? written : 16'h0100),
            $sformatf("step %0d: SCRUB_INTERVAL 0x%04h after a write taken %0d", step, scrub_interval[0], took));
      if (!result.aborted) begin
        check(!result.error && took, $sformatf("step %0d: write finished before the reset", step));
      end

      // Release and take the next access at once
      #(step * 353 % 10000);
      apb_rst_n = 1'b1;
      edges = 0;
      fork
        begin
          apb_access(1'b0, channel_addr(0, COUNTER_BASE + 12'h08), 32'h0, result);
        end
        begin
          wait (apb_sync_n);
          while (!req) begin
            @(posedge apb_clk);
            edges++;
          end
        end
      join
      check(edges >= 5, $sformatf("step %0d: request raised %0d edges after the APB reset", step, edges));
      check(!result.hung && !result.error && result.rdata == 32'(expected_count),
            $sformatf("step %0d: first access after the APB reset read %0d, expected %0d (hung %0d)",
                      step, result.rdata, expected_count, result.hung));
      repeat (3) @(posedge apb_clk);
      check(irq, $sformatf("step %0d: irq back after the APB reset", step));
      apb_write(channel_addr(0, SCRUB_INTERVAL), 32'h0100);
    end
    apb_read(TIMESTAMP, rdata);
    check(rdata - time_before > 32'd10000, "core kept counting through the APB resets");

    $display("  slave waits for the acknowledge of an abandoned access");
    fork
      begin
        apb_access(1'b0, ID, 32'h0, result);
      end
      begin
        // Stop the core clock with ack high, then reset the APB side
        wait (ack);
        core_clock_run = 1'b0;
        #100;
        apb_rst_n = 1'b0;
        repeat (4) @(posedge apb_clk);
        #1;
        apb_rst_n = 1'b1;
      end
    join
    check(result.aborted, "first access abandoned by the APB reset");
    fork
      begin
        apb_access(1'b0, ID, 32'h0, result);
      end
      begin
        repeat (20) @(posedge apb_clk);
        check(!req, "no request while the old acknowledge is still high");
        core_clock_run = 1'b1;
      end
    join
    check(!result.hung && !result.error && result.rdata == BLOCK_ID, "access after the acknowledge fell");
  endtask

  // Test: back-to-back accesses across drifting clock phases
  task automatic test_clocks();
    logic [31:0] rdata;

    reset_all();
    $display("  back-to-back accesses, with the core clock held on odd rounds");
    for (int round = 0; round < 30; round++) begin
      @(posedge apb_clk);
      #(round * 331);

      // Hold the core clock on odd rounds from the write's acknowledge, so that ack stays high into the read
      if (round % 2 == 1) begin
        fork
          begin
            wait (ack);
            core_clock_run = 1'b0;
            #(60000 + round * 1700 % 30000);
            core_clock_run = 1'b1;
          end
        join_none
      end
      @(posedge apb_clk);
      #1;
      psel = 1'b1;
      pwrite = 1'b1;
      paddr = channel_addr(1, SCRUB_INTERVAL);
      pwdata = 32'(round);
      @(posedge apb_clk);
      #1;
      penable = 1'b1;
      do @(negedge apb_clk); while (!pready);
      check(!pslverr, $sformatf("round %0d: write error", round));
      @(posedge apb_clk);
      #1;
      penable = 1'b0;
      pwrite = 1'b0;
      paddr = channel_addr(1, SCRUB_INTERVAL);
      @(posedge apb_clk);
      #1;
      penable = 1'b1;
      do @(negedge apb_clk); while (!pready);
      rdata = prdata;
      check(!pslverr && rdata == 32'(round), $sformatf("round %0d: read back 0x%08h", round, rdata));
      @(posedge apb_clk);
      #1;
      psel = 1'b0;
      penable = 1'b0;
      wait (core_clock_run);
    end
  endtask

  // Run the test named by +test=
  string name;

  initial begin
    if (!$value$plusargs("test=%s", name)) begin
      name = "registers";
    end
    $display("test %s", name);
    case (name)
      "registers":  test_registers();
      "log":        test_log();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "clocks":     test_clocks();
      default:      check(1'b0, $sformatf("unknown test %s", name));
    endcase
    finish_test(name);
  end

endmodule
