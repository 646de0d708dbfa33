// Error log of one channel
module sre_errlog (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [27:0] timestamp,

  // events from the read-check and the repair queue
  input  logic        log_valid,
  input  logic [63:0] log_entry,
  input  logic        q_check_error,
  input  logic [19:0] q_check_addr,

  // log window of the registers
  input  logic        log_rd_req,
  output logic        log_rd_ack,
  output logic [63:0] log_rd_data,
  input  logic        log_rd_ptr_wr,
  input  logic [7:0]  log_rd_ptr_wdata,
  input  logic        log_rd_advance,
  output logic [7:0]  log_rd_ptr,
  output logic [7:0]  log_wr_ptr,
  output logic [8:0]  log_unread,

  // events
  output logic        ev_log_lost,
  output logic        ev_log_overflow
);

  localparam int FIFO_DEPTH = 8;
  localparam logic [2:0] KIND_QUEUE_CHECK = 3'd6;

  // -------------------------------------------------------------------------
  // Memory port
  // -------------------------------------------------------------------------

  logic       read_pending;
  logic       ack_pending;
  logic [3:0] fifo_count;
  logic       fifo_pop;

  // Give the port to a register read in the cycle after its request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      read_pending <= log_rd_req;
      ack_pending <= read_pending;
    end
  end

  // Write the FIFO head in all other cycles
  assign fifo_pop = ~read_pending & (fifo_count != 4'd0);

  // -------------------------------------------------------------------------
  // Queue check holding register
  // -------------------------------------------------------------------------

  logic        hold_valid;
  logic [19:0] hold_addr;
  logic [27:0] hold_time;
  logic        hold_load;
  logic        hold_drain;
  logic        hold_lost;
  logic        fifo_accept;
  logic        hold_clk;

  // The read-check event goes first, the held event takes a free cycle.
  assign fifo_accept = (fifo_count != 4'(FIFO_DEPTH)) | fifo_pop;
  assign hold_drain = hold_valid & ~log_valid & fifo_accept;
  assign hold_load = q_check_error & (~hold_valid | hold_drain);
  assign hold_lost = q_check_error & hold_valid & ~hold_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (hold_drain) begin
      hold_valid <= 1'b0;
    end
  end

  sre_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= q_check_addr;
    hold_time <= timestamp;
  end

  // -------------------------------------------------------------------------
  // Write FIFO
  // -------------------------------------------------------------------------

  logic [FIFO_DEPTH-1:0][63:0] fifo_entry;
  logic [2:0]                  fifo_head;
  logic [2:0]                  fifo_tail;
  logic                        fifo_push;
  logic [63:0]                 push_entry;
  logic                        event_lost;

  assign fifo_push = (log_valid | hold_valid) & fifo_accept;
  assign push_entry = log_valid ? log_entry : {hold_time, 1'b0, KIND_QUEUE_CHECK, 8'd0, 4'd0, hold_addr};
  assign event_lost = log_valid & ~fifo_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 3'd1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  // Load each FIFO entry through its own clock gate
  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot_entry;

    sre_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (fifo_push & (fifo_tail == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= push_entry;
    end

    assign fifo_entry[slot] = slot_entry;
  end

  // -------------------------------------------------------------------------
  // Log memory and pointers
  // -------------------------------------------------------------------------

  logic [7:0] memory_addr;
  logic [7:0] rd_ptr_next;
  logic [7:0] wr_ptr_next;
  logic [8:0] unread_next;
  logic       overflow;

  assign memory_addr = read_pending ? log_rd_ptr : log_wr_ptr;

  sre_sram_sp_256x64 u_log (
    .clk   (clk),
    .en    (read_pending | fifo_pop),
    .write (fifo_pop),
    .addr  (memory_addr),
    .wdata (fifo_entry[fifo_head]),
    .rdata (log_rd_data)
  );

  assign log_rd_ack = ack_pending;

  // Advance the pointers
  // A read of the high half goes first. A write over a full log then
  // overwrites the oldest entry and moves the read pointer past it. A write
  // of the read pointer moves only the pointer, so the unread count keeps
  // counting entries written and not yet read.
  always_comb begin
    rd_ptr_next = log_rd_ptr;
    wr_ptr_next = log_wr_ptr;
    unread_next = log_unread;
    overflow = 1'b0;
    if (log_rd_advance) begin
      rd_ptr_next = log_rd_ptr + 8'd1;
      if (log_unread != 9'd0) begin
        unread_next = log_unread - 9'd1;
      end
    end
    if (fifo_pop) begin
      wr_ptr_next = log_wr_ptr + 8'd1;
      if (unread_next == 9'd256) begin
        overflow = 1'b1;
        rd_ptr_next = rd_ptr_next + 8'd1;
      end else begin
        unread_next = unread_next + 9'd1;
      end
    end
    if (log_rd_ptr_wr) begin
      rd_ptr_next = log_rd_ptr_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_rd_ptr <= '0;
      log_wr_ptr <= '0;
      log_unread <= '0;
      ev_log_lost <= 1'b0;
      ev_log_overflow <= 1'b0;
    end else begin
      log_rd_ptr <= rd_ptr_next;
      log_wr_ptr <= wr_ptr_next;
      log_unread <= unread_next;
      ev_log_lost <= event_lost | hold_lost;
      ev_log_overflow <= overflow;
    end
  end

endmodule
