// Core registers and log window
module sre_regs (
  input  logic             clk,
  input  logic             rst_n,

  // request from the APB slave
  input  logic             req,
  input  logic             req_write,
  input  logic [11:0]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic             ack_error,
  output logic             irq_core,

  // core reset state to the APB side, and its view of it
  output logic             core_in_reset,
  input  logic             core_reset_sync,

  // channel control
  output logic [1:0]       repair_en,
  output logic [1:0]       scrub_en,
  output logic [1:0][15:0] scrub_interval,
  output logic [1:0]       scrub_addr_wr,
  output logic [19:0]      scrub_addr_wdata,
  output logic [27:0]      timestamp,
  output logic [1:0]       log_rd_req,
  output logic [1:0]       log_rd_ptr_wr,
  output logic [7:0]       log_rd_ptr_wdata,
  output logic [1:0]       log_rd_advance,

  // channel status
  input  logic [1:0]       ready,
  input  logic [1:0][19:0] scrub_addr,
  input  logic [1:0]       scrub_pass,
  input  logic [1:0][6:0]  queue_level,
  input  logic [1:0][4:0]  hazard_busy,
  input  logic [1:0]       log_rd_ack,
  input  logic [1:0][63:0] log_rd_data,
  input  logic [1:0][7:0]  log_rd_ptr,
  input  logic [1:0][7:0]  log_wr_ptr,
  input  logic [1:0][8:0]  log_unread,

  // channel events
  input  logic [1:0]       ev_corrected,
  input  logic [1:0]       ev_uncorrectable,
  input  logic [1:0]       ev_repeat,
  input  logic [1:0]       ev_repaired,
  input  logic [1:0]       ev_failed,
  input  logic [1:0]       ev_cancelled,
  input  logic [1:0]       ev_queue_drop,
  input  logic [1:0]       ev_set_drop,
  input  logic [1:0]       ev_queue_check,
  input  logic [1:0]       ev_return_drop,
  input  logic [1:0]       ev_log_lost,
  input  logic [1:0]       ev_log_overflow,
  input  logic [1:0]       ev_parity
);

  localparam logic [31:0] BLOCK_ID = 32'h5352_4501;
  localparam int          COUNTERS = 13;

  // counter index, offset 0x20 + 4 * index
  localparam int CNT_UNCORRECTABLE = 1;
  localparam int CNT_FAILED        = 4;
  localparam int CNT_LOG_LOST      = 10;

  // register index within a page
  localparam logic [5:0] REG_ID             = 6'd0;
  localparam logic [5:0] REG_STATUS         = 6'd1;
  localparam logic [5:0] REG_IRQ_STATUS     = 6'd2;
  localparam logic [5:0] REG_IRQ_ENABLE     = 6'd3;
  localparam logic [5:0] REG_TIMESTAMP      = 6'd4;
  localparam logic [5:0] REG_CTRL           = 6'd0;
  localparam logic [5:0] REG_SCRUB_INTERVAL = 6'd1;
  localparam logic [5:0] REG_SCRUB_ADDR     = 6'd2;
  localparam logic [5:0] REG_LEVELS         = 6'd3;
  localparam logic [5:0] REG_LOG_WR_PTR     = 6'd4;
  localparam logic [5:0] REG_LOG_RD_PTR     = 6'd5;
  localparam logic [5:0] REG_LOG_DATA_LO    = 6'd6;
  localparam logic [5:0] REG_LOG_DATA_HI    = 6'd7;
  localparam logic [5:0] REG_COUNTER_BASE   = 6'd8;

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    LOG_WAIT,
    ANSWER
  } state_t;

  state_t                       state;
  logic                         req_sync;
  logic                         core_reset_seen;
  logic                         request_hold;
  logic                         req_last;
  logic                         req_stale;
  logic                         req_rise;
  logic                         cmd_write;
  logic [11:2]                  cmd_addr;
  logic [19:0]                  cmd_wdata;
  logic [3:0]                   page;
  logic [5:0]                   index;
  logic                         global_hit;
  logic [1:0]                   channel_hit;
  logic                         exec_write;
  logic                         exec_read;
  logic                         log_channel;
  logic [31:0]                  read_value;
  logic [5:0]                   irq_status;
  logic [5:0]                   irq_enable;
  logic [5:0]                   irq_set;
  logic [31:0]                  time_count;
  logic [1:0][31:0]             log_high;
  logic [1:0][COUNTERS-1:0]     event_in;
  logic [1:0][COUNTERS-1:0]     event_q;
  logic [1:0][COUNTERS-1:0][15:0] counter;
  logic                         request_unused;

  // Synchronize the request level
  sre_sync2 #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Hand the core reset state to the APB side
  // core_in_reset stays set after the core reset until the APB side's view
  // of it is set, so that even a one-cycle reset reaches the APB side.
  sre_sync2 #(.WIDTH(1)) u_core_reset_seen_sync (
    .clk (clk),
    .d   (core_reset_sync),
    .q   (core_reset_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else if (core_reset_seen) begin
      core_in_reset <= 1'b0;
    end
  end

  // Hold requests until the APB side's view has cleared
  // The APB side abandons a request while its view is set, so a request
  // taken before then could be made and still end with pslverr.
  assign request_hold = !rst_n || core_in_reset || core_reset_seen;

  // Detect a new request
  // req_last is 1 in the hold, so a request held high across it is not
  // taken as new. req_stale marks such a request until it falls, and it is
  // answered with an error and no effect.
  assign req_rise = req_sync && !req_last;

  always_ff @(posedge clk) begin
    if (request_hold) begin
      req_last  <= 1'b1;
      req_stale <= 1'b1;
    end else begin
      req_last <= req_sync;
      if (!req_sync) begin
        req_stale <= 1'b0;
      end
    end
  end

  // Capture the held request fields
  // The fields are stable while req is high, and are sampled only on its
  // synchronized rising edge.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_rise) begin
      cmd_write <= req_write;
      cmd_addr  <= req_addr[11:2];
      cmd_wdata <= req_wdata[19:0];
    end
  end

  // Ignore the byte address and the unused data bits
  assign request_unused = ^{req_addr[1:0], req_wdata[31:20]};

  // Decode the address
  assign page        = cmd_addr[11:8];
  assign index       = cmd_addr[7:2];
  assign global_hit  = (page == 4'd0);
  assign channel_hit = {page == 4'd2, page == 4'd1};
  assign log_channel = channel_hit[1];
  assign exec_write  = (state == EXEC) && cmd_write;
  assign exec_read   = (state == EXEC) && !cmd_write;

  // Run the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_rise) begin
            state <= EXEC;
          end else if (req_sync && req_stale) begin
            ack   <= 1'b1;
            state <= ANSWER;
          end
        end

        EXEC: begin
          if (!cmd_write && index == REG_LOG_DATA_LO && channel_hit != 2'b00) begin
            state <= LOG_WAIT;
          end else begin
            ack   <= 1'b1;
            state <= ANSWER;
          end
        end

        LOG_WAIT: begin
          if (log_rd_ack[log_channel]) begin
            ack   <= 1'b1;
            state <= ANSWER;
          end
        end

        default: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Load the answer
  // No reset, so the data stays stable under an acknowledge that the APB
  // side may still be synchronizing when a core reset clears ack.
  always_ff @(posedge clk) begin
    if (state == IDLE && !req_rise && req_sync && req_stale) begin
      ack_rdata <= 32'h0;
      ack_error <= 1'b1;
    end else if (state == EXEC) begin
      ack_rdata <= cmd_write ? 32'h0 : read_value;
      ack_error <= 1'b0;
    end else if (state == LOG_WAIT) begin
      ack_rdata <= log_rd_data[log_channel][31:0];
      ack_error <= 1'b0;
    end
  end

  // Hold the high half of the log entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_high <= '0;
    end else if (state == LOG_WAIT && log_rd_ack[log_channel]) begin
      log_high[log_channel] <= log_rd_data[log_channel][63:32];
    end
  end

  // Count core cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_count <= 32'h0;
    end else begin
      time_count <= time_count + 32'd1;
    end
  end

  assign timestamp = time_count[27:0];

  // Write the global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 6'h3F;
    end else if (exec_write && global_hit && index == REG_IRQ_ENABLE) begin
      irq_enable <= cmd_wdata[5:0];
    end
  end

  // Set and clear the interrupt status
  // A status bit set in the cycle of a write 1 to clear stays set, so that no
  // event is lost.
  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      irq_set[ch]     = event_q[ch][CNT_LOG_LOST];
      irq_set[2 + ch] = event_q[ch][CNT_UNCORRECTABLE];
      irq_set[4 + ch] = event_q[ch][CNT_FAILED];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 6'h0;
      irq_core   <= 1'b0;
    end else begin
      if (exec_write && global_hit && index == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~cmd_wdata[5:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // Write the channel registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_en      <= 2'b11;
      scrub_en       <= 2'b00;
      scrub_interval <= {2{16'h0100}};
      scrub_addr_wr  <= 2'b00;
      log_rd_ptr_wr  <= 2'b00;
      log_rd_req     <= 2'b00;
      log_rd_advance <= 2'b00;
    end else begin
      for (int ch = 0; ch < 2; ch++) begin
        if (exec_write && channel_hit[ch] && index == REG_CTRL) begin
          repair_en[ch] <= cmd_wdata[0];
          scrub_en[ch]  <= cmd_wdata[1];
        end
        if (exec_write && channel_hit[ch] && index == REG_SCRUB_INTERVAL) begin
          scrub_interval[ch] <= cmd_wdata[15:0];
        end
        scrub_addr_wr[ch]  <= exec_write && channel_hit[ch] && index == REG_SCRUB_ADDR;
        log_rd_ptr_wr[ch]  <= exec_write && channel_hit[ch] && index == REG_LOG_RD_PTR;
        log_rd_req[ch]     <= exec_read && channel_hit[ch] && index == REG_LOG_DATA_LO;
        log_rd_advance[ch] <= exec_read && channel_hit[ch] && index == REG_LOG_DATA_HI;
      end
    end
  end

  // Written data stays in cmd_wdata until the next request, past the pulses
  assign scrub_addr_wdata = cmd_wdata[19:0];
  assign log_rd_ptr_wdata = cmd_wdata[7:0];

  // Register the events
  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      event_in[ch] = {
        ev_parity[ch],
        ev_log_overflow[ch],
        ev_log_lost[ch],
        ev_return_drop[ch],
        ev_queue_check[ch],
        ev_set_drop[ch],
        ev_queue_drop[ch],
        ev_cancelled[ch],
        ev_failed[ch],
        ev_repaired[ch],
        ev_repeat[ch],
        ev_uncorrectable[ch],
        ev_corrected[ch]
      };
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= event_in;
    end
  end

  // Count the events
  // A write loads the event of its own cycle, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int ch = 0; ch < 2; ch++) begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (exec_write && channel_hit[ch] && index == REG_COUNTER_BASE + 6'(k)) begin
            counter[ch][k] <= {15'h0, event_q[ch][k]};
          end else if (event_q[ch][k] && counter[ch][k] != 16'hFFFF) begin
            counter[ch][k] <= counter[ch][k] + 16'd1;
          end
        end
      end
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'h0;

    if (global_hit) begin
      case (index)
        REG_ID:         read_value = BLOCK_ID;
        REG_STATUS:     read_value = {30'h0, ready};
        REG_IRQ_STATUS: read_value = {26'h0, irq_status};
        REG_IRQ_ENABLE: read_value = {26'h0, irq_enable};
        REG_TIMESTAMP:  read_value = time_count;
        default:        read_value = 32'h0;
      endcase
    end

    for (int ch = 0; ch < 2; ch++) begin
      if (channel_hit[ch]) begin
        case (index)
          REG_CTRL:           read_value = {30'h0, scrub_en[ch], repair_en[ch]};
          REG_SCRUB_INTERVAL: read_value = {16'h0, scrub_interval[ch]};
          REG_SCRUB_ADDR:     read_value = {scrub_pass[ch], 11'h0, scrub_addr[ch]};
          REG_LEVELS:         read_value = {19'h0, hazard_busy[ch], 1'b0, queue_level[ch]};
          REG_LOG_WR_PTR:     read_value = {15'h0, log_unread[ch], log_wr_ptr[ch]};
          REG_LOG_RD_PTR:     read_value = {24'h0, log_rd_ptr[ch]};
          REG_LOG_DATA_HI:    read_value = log_high[ch];
          default:            read_value = 32'h0;
        endcase
        for (int k = 0; k < COUNTERS; k++) begin
          if (index == REG_COUNTER_BASE + 6'(k)) begin
            read_value = {16'h0, counter[ch][k]};
          end
        end
      end
    end
  end

endmodule
