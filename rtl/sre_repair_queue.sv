// Repair queue
module sre_repair_queue (
  input  logic        clk,
  input  logic        rst_n,

  // push from the read-check
  input  logic        q_push_valid,
  input  logic [19:0] q_push_addr,
  output logic [6:0]  q_count,

  // head toward the pick
  output logic        q_head_valid,
  output logic [19:0] q_head_addr,
  input  logic        q_pop,

  // check-bit errors and level
  output logic        q_check_error,
  output logic [19:0] q_check_addr,
  output logic        ev_queue_check,
  output logic [6:0]  queue_level
);

  import sre_pkg::*;

  // Macro pointers and words not yet fetched
  logic [5:0]  write_ptr;
  logic [5:0]  read_ptr;
  logic [6:0]  stored;
  logic        fetch;
  logic        fetch_pending;

  // Head and the word behind it
  logic        head_valid;
  logic [19:0] head_addr;
  logic        spare_valid;
  logic [19:0] spare_addr;
  logic [1:0]  prefetched;

  // Words in and out of the macro
  logic [63:0] push_word;
  logic [63:0] read_word;
  logic [63:0] read_data;
  logic [7:0]  push_check;
  logic [7:0]  read_check;
  logic        read_good;
  logic        arrive;

  // Build the check bits at elaboration
  // The package functions loop over the whole H-matrix on every call.
  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [63:0] ROW_MASK = h_row(row);
    assign push_check[row] = ^({44'd0, q_push_addr} & ROW_MASK);
    assign read_check[row] = ^(read_data & ROW_MASK);
  end

  // Push
  assign push_word = {36'd0, push_check, q_push_addr};

  // Check a fetched word
  // Bits 63:28 are taken as data, so a flip there fails the check as well.
  assign read_data = {read_word[63:28], 8'd0, read_word[19:0]};
  assign read_good = read_check == read_word[27:20];
  assign arrive = fetch_pending & read_good;

  // Fetch ahead while the head and spare have room
  // Only words pushed in earlier cycles are counted in stored, so a fetch
  // never reads the word that is being written.
  assign prefetched = 2'(head_valid) + 2'(spare_valid) + 2'(fetch_pending);
  assign fetch = (stored != 7'd0) & (prefetched < 2'd2);

  sre_sram_1r1w_64x64 u_store (
    .clk     (clk),
    .rd_en   (fetch),
    .rd_addr (read_ptr),
    .rd_data (read_word),
    .wr_en   (q_push_valid),
    .wr_addr (write_ptr),
    .wr_data (push_word)
  );

  // Step pointers and counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      stored <= 7'd0;
      fetch_pending <= 1'b0;
      q_count <= 7'd0;
      q_check_error <= 1'b0;
    end else begin
      write_ptr <= write_ptr + 6'(q_push_valid);
      read_ptr <= read_ptr + 6'(fetch);
      stored <= stored + 7'(q_push_valid) - 7'(fetch);
      fetch_pending <= fetch;
      q_count <= q_count + 7'(q_push_valid) - 7'(q_pop) - 7'(q_check_error);
      q_check_error <= fetch_pending & !read_good;
    end
  end

  // Record the dropped address
  always_ff @(posedge clk) begin
    if (fetch_pending & !read_good) begin
      q_check_addr <= read_word[19:0];
    end
  end

  // Move words into the head and spare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (q_pop | !head_valid) begin
      head_valid <= spare_valid | arrive;
      spare_valid <= spare_valid & arrive;
    end else if (arrive) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (q_pop | !head_valid) begin
      head_addr <= spare_valid ? spare_addr : read_word[19:0];
    end
    if (arrive & (spare_valid | (head_valid & !q_pop))) begin
      spare_addr <= read_word[19:0];
    end
  end

  assign q_head_valid = head_valid;
  assign q_head_addr = head_addr;
  assign ev_queue_check = q_check_error;
  assign queue_level = q_count;

endmodule
