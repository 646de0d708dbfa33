// APB slave
module sre_apb (
  input  logic        apb_clk,
  input  logic        rst_n,

  // APB3 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // request to the core registers
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,

  // answer and status from the core domain
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_in_reset,
  input  logic        irq_core,

  // view of the core reset state, back to the core domain
  output logic        core_reset_sync
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    LAST
  } state_t;

  state_t      state;
  logic [2:0]  settle_count;
  logic        settled;
  logic        ack_sync;
  logic        core_reset_last;
  logic        irq_sync;
  logic        start;
  logic        enable_unused;

  // Synchronize the core levels
  sre_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  sre_sync2 #(.WIDTH(1)) u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_in_reset),
    .q   (core_reset_sync)
  );

  sre_sync2 #(.WIDTH(1)) u_irq_sync (
    .clk (apb_clk),
    .d   (irq_core),
    .q   (irq_sync)
  );

  // Keep the last view of the core reset state
  // A request starts only when two views in a row are clear. A core reset
  // that closely follows another can clear the view for one cycle before
  // the new reset shows, and the core side could take a request started then.
  always_ff @(posedge apb_clk) begin
    core_reset_last <= core_reset_sync;
  end

  // Count the settle time
  // The count restarts after reset and after an abandoned handshake, so that
  // a late acknowledge of the old request has been seen and gone before the
  // next request is raised.
  assign settled = settle_count[2];

  // Start a request in IDLE once the last acknowledge has gone
  // An access is taken from its setup phase, so penable is not needed.
  assign start = (state == IDLE) && apb_psel && !core_reset_sync && !core_reset_last && settled && !ack_sync;
  assign enable_unused = apb_penable;

  // Run the access state machine
  // The enable phase is not checked: a select held high ends one access
  // with pready, and the next cycle in IDLE is the setup phase of the next.
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      settle_count <= 3'd0;
      req          <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= 32'h0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'h0;

      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end

      case (state)
        IDLE: begin
          if (apb_psel && core_reset_sync) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= LAST;
          end else if (start) begin
            req   <= 1'b1;
            state <= BUSY;
          end
        end

        BUSY: begin
          if (ack_sync) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= ack_error;
            apb_prdata  <= (req_write || ack_error) ? 32'h0 : ack_rdata;
            state       <= LAST;
          end else if (core_reset_sync) begin
            req          <= 1'b0;
            apb_pready   <= 1'b1;
            apb_pslverr  <= 1'b1;
            settle_count <= 3'd0;
            state        <= LAST;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the request fields while req is high
  always_ff @(posedge apb_clk) begin
    if (start) begin
      req_write <= apb_pwrite;
      req_addr  <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  // Register the interrupt
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
