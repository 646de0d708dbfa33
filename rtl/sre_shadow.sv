// Shadow table of one channel
module sre_shadow
  import sre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // clear state
  output logic                 ready,
  output logic                 epoch,

  // bank read, cycle 1 of a return
  input  logic                 sh_lookup_valid,
  input  logic [6:0]           sh_lookup_set,

  // way check, cycle 2 of a return
  input  logic [19:0]          sh_check_addr,
  input  logic [3:0][7:0]      sh_check_syndrome,
  output logic [3:0][3:0]      sh_way_equal,
  output logic [3:0][3:0]      sh_way_column,
  output logic [3:0][3:0]      sh_way_nonzero,
  output logic [3:0]           sh_way_pending,
  output logic [3:0]           sh_hit_way,
  output logic                 sh_hit,
  output logic                 sh_corrupt,
  output logic                 sh_multi_hit,
  output logic                 sh_free,
  output logic [1:0]           sh_way,
  output logic                 sh_parity_error,
  output logic                 sh_queued,
  output logic                 sh_pass,
  output logic [3:0][7:0]      sh_patch,
  output logic [3:0]           sh_failed,
  output logic [3:0][1:0]      sh_level,

  // entry update, cycle 3 of a return
  input  logic                 sh_update_forward,
  input  logic                 sh_update_write,
  input  logic [1:0]           sh_update_way,
  input  logic [19:0]          sh_update_addr,
  input  logic                 sh_update_valid,
  input  logic                 sh_update_queued,
  input  logic                 sh_update_pass,
  input  logic [3:0][7:0]      sh_update_patch,
  input  logic [3:0]           sh_update_failed,
  input  logic [3:0][1:0]      sh_update_level
);

  localparam int WAYS = 4;
  localparam int SETS = 128;

  // Unpacked entry
  typedef struct packed {
    logic            valid;
    logic            queued;
    logic            pass;
    logic [12:0]     tag;
    logic [3:0][7:0] patch;
    logic [3:0]      failed;
    logic [3:0][1:0] level;
  } entry_t;

  // Patched syndrome classes of the four codewords
  typedef struct packed {
    logic [3:0] equal;
    logic [3:0] column;
    logic [3:0] nonzero;
  } patch_class_t;

  function automatic logic [71:0][7:0] column_table();
    logic [71:0][7:0] table_value;
    for (int pos = 0; pos < 72; pos++) begin
      table_value[pos] = h_column(pos);
    end
    return table_value;
  endfunction

  localparam logic [71:0][7:0] COLUMN = column_table();

  // Compare r with p, and test whether r ^ p names a bit
  function automatic patch_class_t classify(input logic [3:0][7:0] syndrome, input logic [3:0][7:0] patch);
    patch_class_t result;
    for (int cw = 0; cw < 4; cw++) begin
      result.equal[cw] = syndrome[cw] == patch[cw];
      result.column[cw] = 1'b0;
      for (int pos = 0; pos < 72; pos++) begin
        result.column[cw] = result.column[cw] | ((syndrome[cw] ^ patch[cw]) == COLUMN[pos]);
      end
      result.nonzero[cw] = |patch[cw];
    end
    return result;
  endfunction

  // Pack an entry into its 64-bit bank word with even parity
  function automatic logic [63:0] pack_entry(input entry_t entry);
    logic [63:0] word;
    word = '0;
    word[0] = entry.valid;
    word[1] = entry.queued;
    word[2] = entry.pass;
    word[15:3] = entry.tag;
    word[47:16] = entry.patch;
    word[51:48] = entry.failed;
    word[59:52] = entry.level;
    word[63] = ^word[62:0];
    return word;
  endfunction

  // Any codeword with a pending patch
  function automatic logic has_pending(input logic [3:0][7:0] patch, input logic [3:0] failed);
    logic pending;
    pending = 1'b0;
    for (int cw = 0; cw < 4; cw++) begin
      pending = pending | (|patch[cw] & ~failed[cw]);
    end
    return pending;
  endfunction

  function automatic entry_t unpack_entry(input logic [59:0] word);
    entry_t entry;
    entry.valid = word[0];
    entry.queued = word[1];
    entry.pass = word[2];
    entry.tag = word[15:3];
    entry.patch = word[47:16];
    entry.failed = word[51:48];
    entry.level = word[59:52];
    return entry;
  endfunction

  // -------------------------------------------------------------------------
  // Clear after reset
  // -------------------------------------------------------------------------

  logic [6:0] clear_set;
  logic       clearing;

  assign clearing = rst_n & ~ready;

  // Step through the sets while not ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      clear_set <= '0;
    end else if (!ready) begin
      clear_set <= clear_set + 7'd1;
      if (clear_set == 7'(SETS - 1)) begin
        ready <= 1'b1;
      end
    end
  end

  // Toggle the epoch in the first clear cycle
  // The epoch has no reset, so it survives the core reset that it marks.
  always_ff @(posedge clk) begin
    if (clearing && clear_set == 7'd0) begin
      epoch <= ~epoch;
    end
  end

  // -------------------------------------------------------------------------
  // Write registers
  // -------------------------------------------------------------------------

  // write of the return in cycle 4 (C3) and of the return in cycle 5
  logic        write_valid;
  logic [1:0]  write_way;
  logic [6:0]  write_set;
  logic [63:0] write_word;
  logic        last_valid;
  logic [1:0]  last_way;
  logic [6:0]  last_set;
  logic [59:0] last_word;
  entry_t      update_entry;
  logic        write_clk;
  logic        last_clk;

  always_comb begin
    update_entry.valid = sh_update_valid;
    update_entry.queued = sh_update_queued;
    update_entry.pass = sh_update_pass;
    update_entry.tag = sh_update_addr[19:7];
    update_entry.patch = sh_update_patch;
    update_entry.failed = sh_update_failed;
    update_entry.level = sh_update_level;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      write_valid <= sh_update_write;
      last_valid <= write_valid;
    end
  end

  // Load the write register on every forwarded entry
  // The gate takes the forward, a superset of the write that does not wait
  // for the compare of the whole entry, because the gate's clock comes from
  // early in the tree. write_valid still marks the entries written, and
  // nothing reads the register without it.
  sre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sh_update_forward),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // An entry left empty is written back as all zeros.
  always_ff @(posedge write_clk) begin
    write_way <= sh_update_way;
    write_set <= sh_update_addr[6:0];
    write_word <= sh_update_valid ? pack_entry(update_entry) : 64'd0;
  end

  sre_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_way <= write_way;
    last_set <= write_set;
    last_word <= write_word[59:0];
  end

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  logic [WAYS-1:0][63:0] bank_data;
  logic [6:0]            bank_wr_addr;
  logic [63:0]           bank_wr_data;

  assign bank_wr_addr = clearing ? clear_set : write_set;
  assign bank_wr_data = clearing ? 64'd0 : write_word;

  for (genvar way = 0; way < WAYS; way++) begin : g_bank
    logic bank_wr_en;

    assign bank_wr_en = clearing | (write_valid & (write_way == 2'(way)));

    sre_sram_1r1w_128x64 u_bank (
      .clk     (clk),
      .rd_en   (sh_lookup_valid),
      .rd_addr (sh_lookup_set),
      .rd_data (bank_data[way]),
      .wr_en   (bank_wr_en),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data)
    );
  end

  // -------------------------------------------------------------------------
  // Way check
  // -------------------------------------------------------------------------

  logic [6:0]      check_set;
  logic [12:0]     check_tag;
  entry_t          write_entry;
  entry_t          last_entry;
  logic            update_set_match;
  logic            write_set_match;
  logic            last_set_match;
  logic            update_tag_match;
  logic            write_tag_match;
  logic            last_tag_match;
  entry_t [WAYS-1:0] view;
  patch_class_t    update_class;
  patch_class_t    write_class;
  patch_class_t    last_class;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] way_parity_error;
  logic [WAYS-1:0] match_error;
  logic [WAYS-1:0] target_ways;
  logic [WAYS-1:0] target_first;
  entry_t          hit_entry;

  assign check_set = sh_check_addr[6:0];
  assign check_tag = sh_check_addr[19:7];
  assign write_entry = unpack_entry(write_word[59:0]);
  assign last_entry = unpack_entry(last_word);

  // Compare the writes in flight from registers, ahead of the bank data
  assign update_set_match = sh_update_forward & (sh_update_addr[6:0] == check_set);
  assign write_set_match = write_valid & (write_set == check_set);
  assign last_set_match = last_valid & (last_set == check_set);
  assign update_tag_match = sh_update_addr[19:7] == check_tag;
  assign write_tag_match = write_entry.tag == check_tag;
  assign last_tag_match = last_entry.tag == check_tag;

  // Classify the patches of the writes in flight
  // The forward select arrives late from the older return's decision, so
  // each source is classified against the return's syndromes first and only
  // the classes pass the forward mux.
  assign update_class = classify(sh_check_syndrome, sh_update_patch);
  assign write_class = classify(sh_check_syndrome, write_entry.patch);
  assign last_class = classify(sh_check_syndrome, last_entry.patch);

  // Build the view of each way
  // The youngest older write to a way replaces the bank word. A forwarded
  // entry was built in this block, so it skips the parity check and its tag
  // compare comes from registers, leaving one mux level on the bank path.
  // The match ignores parity, which only reaches the flags below.
  for (genvar way = 0; way < WAYS; way++) begin : g_view
    entry_t bank_entry;
    entry_t forward_entry;
    logic   forward_1;
    logic   forward_2;
    logic   forward_3;
    logic   forward_any;
    logic   forward_match;
    logic   bank_parity_ok;
    logic   bank_match;
    patch_class_t bank_class;
    patch_class_t view_class;

    assign bank_entry = unpack_entry(bank_data[way][59:0]);
    assign bank_class = classify(sh_check_syndrome, bank_entry.patch);
    assign bank_parity_ok = ~^bank_data[way];
    assign bank_match = bank_entry.valid & (bank_entry.tag == check_tag);

    assign forward_1 = update_set_match & (sh_update_way == 2'(way));
    assign forward_2 = write_set_match & (write_way == 2'(way));
    assign forward_3 = last_set_match & (last_way == 2'(way));
    assign forward_any = forward_1 | forward_2 | forward_3;

    always_comb begin
      if (forward_1) begin
        forward_entry = update_entry;
        forward_match = sh_update_valid & update_tag_match;
      end else if (forward_2) begin
        forward_entry = write_entry;
        forward_match = write_entry.valid & write_tag_match;
      end else begin
        forward_entry = last_entry;
        forward_match = last_entry.valid & last_tag_match;
      end
    end

    always_comb begin
      if (forward_1) begin
        view_class = update_class;
      end else if (forward_2) begin
        view_class = write_class;
      end else if (forward_3) begin
        view_class = last_class;
      end else begin
        view_class = bank_class;
      end
    end

    assign view[way] = forward_any ? forward_entry : bank_entry;
    assign way_match[way] = forward_any ? forward_match : bank_match;
    assign way_free[way] = forward_any ? ~forward_entry.valid : ~(bank_entry.valid & bank_parity_ok);
    assign way_parity_error[way] = ~forward_any & ~bank_parity_ok;
    assign sh_way_pending[way] = view[way].valid & (forward_any | bank_parity_ok) & has_pending(view[way].patch, view[way].failed);
    assign sh_way_equal[way] = view_class.equal;
    assign sh_way_column[way] = view_class.column;
    assign sh_way_nonzero[way] = view_class.nonzero;
  end

  // Take the matching way as the hit way without a priority
  // A word has at most one valid entry in its set, because a return only
  // allocates when no way matches. Two matches come from a corrupted entry
  // and are caught by the multi-hit flag, so the select may OR them.
  assign sh_hit_way = way_match;
  assign match_error = way_match & way_parity_error;
  assign sh_multi_hit = (way_match[0] & (way_match[1] | way_match[2] | way_match[3]))
                      | (way_match[1] & (way_match[2] | way_match[3]))
                      | (way_match[2] & way_match[3]);
  assign sh_corrupt = |match_error | sh_multi_hit;
  assign sh_hit = |way_match & ~sh_corrupt;
  assign sh_free = |way_free;
  assign sh_parity_error = |way_parity_error;

  // Choose the way that the return will write
  // A matching way with a parity error comes first, so that a corrupted
  // entry of this word is the one rewritten, then the matching way, then the
  // lowest free way.
  always_comb begin
    if (|match_error) begin
      target_ways = match_error;
    end else if (|way_match) begin
      target_ways = way_match;
    end else begin
      target_ways = way_free;
    end
    target_first = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (target_ways[way] && target_first == '0) begin
        target_first[way] = 1'b1;
      end
    end
  end

  always_comb begin
    sh_way = 2'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (target_first[way]) begin
        sh_way = 2'(way);
      end
    end
  end

  // Select the matching entry, all zeros without a match
  always_comb begin
    hit_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (way_match[way]) begin
        hit_entry = hit_entry | view[way];
      end
    end
  end

  assign sh_queued = hit_entry.queued;
  assign sh_pass = hit_entry.pass;
  assign sh_patch = hit_entry.patch;
  assign sh_failed = hit_entry.failed;
  assign sh_level = hit_entry.level;

endmodule
