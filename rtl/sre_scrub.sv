// Scrub address and interval
module sre_scrub (
  input  logic        clk,
  input  logic        rst_n,

  // control from the registers
  input  logic        scrub_en,
  input  logic [15:0] scrub_interval,
  input  logic        scrub_addr_wr,
  input  logic [19:0] scrub_addr_wdata,

  // offer and pick
  output logic        scrub_due,
  output logic [19:0] scrub_read_addr,
  input  logic        pick_scrub,

  // register view
  output logic [19:0] scrub_addr,
  output logic        scrub_pass
);

  logic [19:0] read_addr;
  logic [19:0] written_addr;
  logic        written_valid;
  logic        pass;
  logic [15:0] elapsed;
  logic [15:0] elapsed_step;
  logic        interval_done;
  logic        due_after_step;
  logic        due_after_pick;
  logic        waiting;

  // Count cycles since the last scrub pick, saturating
  // The compare is made on both candidate counts so that the pick only
  // selects between two finished results.
  assign elapsed_step = (elapsed == 16'hFFFF) ? elapsed : elapsed + 16'd1;
  assign due_after_step = elapsed_step >= scrub_interval;
  assign due_after_pick = scrub_interval <= 16'd1;

  // Start as if the last scrub read were long past
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= 16'hFFFF;
      interval_done <= 1'b1;
    end else if (pick_scrub) begin
      elapsed <= 16'd1;
      interval_done <= due_after_pick;
    end else begin
      elapsed <= elapsed_step;
      interval_done <= due_after_step;
    end
  end

  assign scrub_due = scrub_en & interval_done;
  assign waiting = scrub_due & !pick_scrub;

  // Advance the read address, toggle the pass at the wrap
  // A register write that arrives while a read waits for a slot is held, so
  // the waiting read keeps its address and the write takes over after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_addr <= 20'd0;
      written_valid <= 1'b0;
      pass <= 1'b0;
    end else begin
      if (scrub_addr_wr & !waiting) begin
        read_addr <= scrub_addr_wdata;
        written_valid <= 1'b0;
      end else if (scrub_addr_wr) begin
        written_valid <= 1'b1;
      end else if (pick_scrub | (written_valid & !scrub_due)) begin
        read_addr <= written_valid ? written_addr : read_addr + 20'd1;
        written_valid <= 1'b0;
      end
      if (pick_scrub & (read_addr == 20'hFFFFF)) begin
        pass <= !pass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_addr_wr) begin
      written_addr <= scrub_addr_wdata;
    end
  end

  assign scrub_read_addr = read_addr;
  assign scrub_addr = written_valid ? written_addr : read_addr;
  assign scrub_pass = pass;

endmodule
