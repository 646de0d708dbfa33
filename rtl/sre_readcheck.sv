// Return path of one channel
module sre_readcheck
  import sre_pkg::*;
#(
  parameter int HAZARD_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // controller return
  input  logic                         mc_rd_valid,
  input  logic [19:0]                  mc_rd_addr,
  input  logic [13:0]                  mc_rd_tag,
  input  logic [287:0]                 mc_rd_data,

  // lookup response
  output logic                         lk_rsp_valid,
  output logic [11:0]                  lk_rsp_tag,
  output logic [255:0]                 lk_rsp_data,
  output logic                         lk_rsp_corrected,
  output logic                         lk_rsp_poisoned,

  // requests taken by the controller, hazard window
  input  logic                         take_read,
  input  logic                         take_update,
  input  logic [19:0]                  take_addr,
  input  logic [HAZARD_DEPTH-1:0]      hz_read_wait,
  input  logic [HAZARD_DEPTH-1:0]      hz_verify_wait,
  input  logic [HAZARD_DEPTH-1:0][19:0] hz_addr,
  input  logic [HAZARD_DEPTH-1:0]      hz_updated,
  output logic                         hz_fill_valid,
  output logic [3:0]                   hz_fill_index,
  output logic [287:0]                 hz_fill_data,
  output logic                         hz_free_valid,
  output logic [3:0]                   hz_free_index,

  // repair queue, scrub and cycle counter
  input  logic [6:0]                   q_count,
  output logic                         q_push_valid,
  output logic [19:0]                  q_push_addr,
  input  logic                         scrub_pass,
  input  logic [27:0]                  timestamp,

  // shadow
  input  logic                         ready,
  input  logic                         epoch,
  output logic                         sh_lookup_valid,
  output logic [6:0]                   sh_lookup_set,
  output logic [19:0]                  sh_check_addr,
  output logic [3:0][7:0]              sh_check_syndrome,
  input  logic [3:0][3:0]              sh_way_equal,
  input  logic [3:0][3:0]              sh_way_column,
  input  logic [3:0][3:0]              sh_way_nonzero,
  input  logic [3:0]                   sh_way_pending,
  input  logic [3:0]                   sh_hit_way,
  input  logic                         sh_hit,
  input  logic                         sh_corrupt,
  input  logic                         sh_multi_hit,
  input  logic                         sh_free,
  input  logic [1:0]                   sh_way,
  input  logic                         sh_parity_error,
  input  logic                         sh_queued,
  input  logic                         sh_pass,
  input  logic [3:0][7:0]              sh_patch,
  input  logic [3:0]                   sh_failed,
  input  logic [3:0][1:0]              sh_level,
  output logic                         sh_update_forward,
  output logic                         sh_update_write,
  output logic [1:0]                   sh_update_way,
  output logic [19:0]                  sh_update_addr,
  output logic                         sh_update_valid,
  output logic                         sh_update_queued,
  output logic                         sh_update_pass,
  output logic [3:0][7:0]              sh_update_patch,
  output logic [3:0]                   sh_update_failed,
  output logic [3:0][1:0]              sh_update_level,

  // error log
  output logic                         log_valid,
  output logic [63:0]                  log_entry,

  // events
  output logic                         ev_corrected,
  output logic                         ev_uncorrectable,
  output logic                         ev_repeat,
  output logic                         ev_repaired,
  output logic                         ev_failed,
  output logic                         ev_queue_drop,
  output logic                         ev_set_drop,
  output logic                         ev_return_drop,
  output logic                         ev_parity
);

  localparam int CODEWORDS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 128;
  localparam int BUCKETS = 32;
  localparam int RECORDS = 8;
  localparam logic [4:0] COUNT_FULL = 5'd31;

  // log kinds
  localparam logic [2:0] KIND_CORRECTED = 3'd0;
  localparam logic [2:0] KIND_SECOND    = 3'd1;
  localparam logic [2:0] KIND_UNCORRECT = 3'd2;
  localparam logic [2:0] KIND_VERIFY    = 3'd3;
  localparam logic [2:0] KIND_QUEUE     = 3'd4;
  localparam logic [2:0] KIND_SET_FULL  = 3'd5;

  // H-matrix columns and rows as constants
  // The tables are built once from the package functions, so the simulator
  // does not evaluate the column list inside every decoder.
  function automatic logic [71:0][7:0] column_table();
    logic [71:0][7:0] table_value;
    for (int pos = 0; pos < 72; pos++) begin
      table_value[pos] = h_column(pos);
    end
    return table_value;
  endfunction

  function automatic logic [7:0][63:0] row_table();
    logic [7:0][63:0] table_value;
    for (int row = 0; row < 8; row++) begin
      table_value[row] = h_row(row);
    end
    return table_value;
  endfunction

  localparam logic [71:0][7:0] COLUMN = column_table();
  localparam logic [7:0][63:0] ROW = row_table();

  function automatic logic [7:0] syndrome_of(input logic [71:0] codeword);
    logic [7:0] syndrome;
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = ^(codeword[63:0] & ROW[row]) ^ codeword[64 + row];
    end
    return syndrome;
  endfunction

  // one-hot bit that a syndrome names, zero when it names none
  function automatic logic [71:0] position_of(input logic [7:0] syndrome);
    logic [71:0] hit;
    for (int pos = 0; pos < 72; pos++) begin
      hit[pos] = syndrome == COLUMN[pos];
    end
    return hit;
  endfunction

  // Every column has odd weight, so naming a bit also covers the odd test.
  function automatic logic names_bit(input logic [7:0] syndrome);
    return |position_of(syndrome);
  endfunction

  // -------------------------------------------------------------------------
  // Cycle 0: return register C0
  // -------------------------------------------------------------------------

  logic         c0_valid;
  logic         c0_arrived;
  logic         c0_clear_drop;
  logic         c0_settle;
  logic [19:0]  c0_addr;
  logic [13:0]  c0_tag;
  logic [287:0] c0_data;
  logic         c0_clk;
  logic         c0_addr_clk;
  logic         settle_go;
  logic [19:0]  settle_addr;

  // Drop returns while the shadow is not ready
  // A cycle without a return carries a settle of a closed record instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c0_arrived <= 1'b0;
      c0_clear_drop <= 1'b0;
      c0_settle <= 1'b0;
    end else begin
      c0_valid <= (mc_rd_valid & ready) | settle_go;
      c0_arrived <= mc_rd_valid;
      c0_clear_drop <= mc_rd_valid & ~ready & mc_rd_tag[13] & (mc_rd_tag[12] | ~mc_rd_tag[11]);
      c0_settle <= settle_go;
    end
  end

  sre_clock_gate u_c0_gate (
    .clk         (clk),
    .enable      (mc_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (c0_clk)
  );

  always_ff @(posedge c0_clk) begin
    c0_tag <= mc_rd_tag;
    c0_data <= mc_rd_data;
  end

  sre_clock_gate u_c0_addr_gate (
    .clk         (clk),
    .enable      (mc_rd_valid | settle_go),
    .test_enable (scan_en),
    .gated_clk   (c0_addr_clk)
  );

  always_ff @(posedge c0_addr_clk) begin
    c0_addr <= mc_rd_valid ? mc_rd_addr : settle_addr;
  end

  // -------------------------------------------------------------------------
  // Cycle 1: raw syndromes, hazard match, bank read
  // -------------------------------------------------------------------------

  logic [CODEWORDS-1:0][7:0] raw_syndrome;
  logic [CODEWORDS-1:0]      raw_zero;
  logic [CODEWORDS-1:0]      raw_column;
  logic [HAZARD_DEPTH-1:0]   hazard_waiting;
  logic                      hazard_match;
  logic                      hazard_fresh;
  logic                      c0_hazard;
  logic                      c0_current;
  logic                      c0_taken;

  always_comb begin
    for (int cw = 0; cw < CODEWORDS; cw++) begin
      raw_syndrome[cw] = syndrome_of(c0_data[72*cw +: 72]);
      raw_zero[cw] = raw_syndrome[cw] == 8'd0;
      raw_column[cw] = names_bit(raw_syndrome[cw]);
    end
  end

  // Match a repair or verify return with the entry that waits for it
  // A read with no live update of its word picked after it holds the word's
  // current data.
  assign c0_hazard = c0_tag[13] & (c0_tag[12] | ~c0_tag[11]);
  assign hazard_waiting = c0_tag[12] ? hz_verify_wait : hz_read_wait;

  always_comb begin
    hazard_match = 1'b0;
    hazard_fresh = 1'b0;
    for (int index = 0; index < HAZARD_DEPTH; index++) begin
      if (c0_tag[3:0] == 4'(index) && hazard_waiting[index] && hz_addr[index] == c0_addr) begin
        hazard_match = 1'b1;
        hazard_fresh = ~hz_updated[index];
      end
    end
  end

  assign c0_taken = c0_settle | ~c0_hazard | (hazard_match & (c0_tag[4] == epoch));
  assign c0_current = ~c0_settle & c0_hazard & hazard_fresh;

  // -------------------------------------------------------------------------
  // Reads outstanding at the controller
  // -------------------------------------------------------------------------

  logic [BUCKETS-1:0][4:0] outstanding;
  logic [BUCKETS-1:0][4:0] outstanding_next;
  logic [BUCKETS-1:0]      take_bucket_select;
  logic [BUCKETS-1:0]      c0_bucket_select;
  logic [4:0]              c0_count;
  logic [6:0]              c0_set;
  logic [6:0]              take_set;
  logic                    c0_early;
  logic                    return_counted;
  logic                    drain;

  // Count the reads of each bucket of four sets (addr[4:0]) from the cycle
  // after their take to their return
  // A return whose tag holds the other reset epoch was taken before the core
  // reset and is not counted. A count that reaches 31 stays there until the
  // reset, so that it never undercounts, and the bucket's records then stay
  // open.
  assign c0_set = c0_addr[6:0];
  assign take_set = take_addr[6:0];
  assign take_bucket_select = BUCKETS'(1) << take_addr[4:0];
  assign c0_bucket_select = BUCKETS'(1) << c0_addr[4:0];
  assign c0_count = outstanding[c0_addr[4:0]];
  assign c0_early = c0_arrived & (tag_epoch(c0_tag) != epoch);
  assign return_counted = c0_arrived & ~c0_early & (c0_count != 5'd0) & (c0_count != COUNT_FULL);

  always_comb begin
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      outstanding_next[bucket] = outstanding[bucket];
      if (outstanding[bucket] != COUNT_FULL) begin
        outstanding_next[bucket] = outstanding[bucket]
                                 + 5'(take_read & take_bucket_select[bucket])
                                 - 5'(return_counted & c0_bucket_select[bucket]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // The last outstanding read of its bucket has returned
  assign drain = return_counted & (c0_count == 5'd1) & ~(take_read & (take_addr[4:0] == c0_addr[4:0]));

  // -------------------------------------------------------------------------
  // Updated words
  // -------------------------------------------------------------------------

  logic [RECORDS-1:0]       record_valid;
  logic [RECORDS-1:0]       record_open;
  logic [RECORDS-1:0][19:0] record_addr;
  logic [SETS-1:0]          set_marked;
  logic [SETS-1:0]          set_marked_next;
  logic [BUCKETS-1:0]       bucket_mark_open;
  logic [SETS-1:0]          set_pending;
  logic [SETS-1:0]          set_pending_next;

  logic [SETS-1:0]          take_set_select;
  logic [SETS-1:0]          c2_set_select;
  logic [SETS-1:0]          c3_set_select;
  logic [RECORDS-1:0]       take_match;
  logic                     take_known;
  logic                     take_open;
  logic                     take_busy;
  logic                     take_need;
  logic                     take_fresh;
  logic [RECORDS-1:0]       take_place;
  logic                     take_mark;
  logic [RECORDS-1:0]       record_end;
  logic                     new_end;
  logic [2:0]               new_end_index;
  logic                     pending_end;
  logic                     mark_clear;
  logic [RECORDS-1:0]       settle_ready;
  logic [RECORDS-1:0]       settle_pick;
  logic                     settle_busy;
  logic                     c1_valid;
  logic [19:0]              c1_addr;
  logic                     c2_valid;
  logic [19:0]              c2_addr;
  logic                     c3_pending_valid;
  logic [6:0]               c3_pending_set;
  logic                     c3_pending;

  // Record the word of each live update that the controller takes
  // A record is open while a read of the word taken before the update may
  // still return, and closes when its bucket has no read outstanding. An
  // update of a recorded word renews its record. A record is needed only while
  // a read of the bucket is outstanding, a return of the set is in the
  // read-check, or a word of the set holds a pending patch. With no record
  // free, the update marks its whole set instead.
  always_comb begin
    take_match = '0;
    for (int index = 0; index < RECORDS; index++) begin
      take_match[index] = record_valid[index] & (record_addr[index] == take_addr);
    end
  end

  assign take_known = |take_match;
  assign take_open = (outstanding[take_addr[4:0]] != 5'd0) & ~(drain & (take_addr[4:0] == c0_addr[4:0]));
  assign take_busy = (c0_arrived & (c0_set == take_set))
                   | (c1_valid & (c1_addr[6:0] == take_set))
                   | (c2_valid & (c2_addr[6:0] == take_set))
                   | (c3_pending_valid & (c3_pending_set == take_set));
  assign take_need = take_known | take_open | take_busy | set_pending[take_set];
  assign take_fresh = ~take_known & ~set_marked[take_set];

  // Load the first free record whether or not the update needs it, so that
  // the need, which waits for the set's flags, sets only the valid bits
  always_comb begin
    take_place = '0;
    for (int index = RECORDS - 1; index >= 0; index--) begin
      if (!record_valid[index]) begin
        take_place = RECORDS'(1) << index;
      end
    end
    take_place = take_place & {RECORDS{take_update & ~take_known}};
  end

  assign take_mark = take_update & take_need & ~take_known & (&record_valid);

  // End records
  // A return that settles its word ends the word's record. A set whose
  // pending patches are all gone ends its closed records, once no return of
  // the set is left in the read-check to store a patch. A take of the same
  // word in that cycle renews the record instead.
  assign pending_end = c3_pending_valid & ~c3_pending
                     & ~(c0_arrived & (c0_set == c3_pending_set))
                     & ~(c1_valid & (c1_addr[6:0] == c3_pending_set))
                     & ~(c2_valid & (c2_addr[6:0] == c3_pending_set));

  always_comb begin
    for (int index = 0; index < RECORDS; index++) begin
      record_end[index] = ~(take_update & take_match[index])
                        & ((new_end & (new_end_index == 3'(index)))
                           | (pending_end & ~record_open[index] & (record_addr[index][6:0] == c3_pending_set)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_open <= '0;
    end else begin
      for (int index = 0; index < RECORDS; index++) begin
        if (take_update & take_match[index]) begin
          record_valid[index] <= 1'b1;
          record_open[index] <= take_open;
        end else if (take_place[index]) begin
          record_valid[index] <= take_need;
          record_open[index] <= take_open;
        end else if (record_end[index]) begin
          record_valid[index] <= 1'b0;
          record_open[index] <= 1'b0;
        end else if (drain && record_addr[index][4:0] == c0_addr[4:0]) begin
          record_open[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < RECORDS; index++) begin
      if (take_place[index]) begin
        record_addr[index] <= take_addr;
      end
    end
  end

  // Settle closed records
  // A closed record waits only for its word's stale patches to be cleared. In
  // a cycle without a return, the word is passed down the pipeline as a clean
  // read that answers nothing and keeps the logged conditions, which clears
  // the patches and ends the record. One settle is in the pipeline at a time.
  assign settle_ready = record_valid & ~record_open;

  always_comb begin
    settle_pick = '0;
    for (int index = RECORDS - 1; index >= 0; index--) begin
      if (settle_ready[index]) begin
        settle_pick = RECORDS'(1) << index;
      end
    end
  end

  always_comb begin
    settle_addr = '0;
    for (int index = 0; index < RECORDS; index++) begin
      settle_addr = settle_addr | ({20{settle_pick[index]}} & record_addr[index]);
    end
  end

  assign settle_go = ~mc_rd_valid & ready & |settle_ready & ~settle_busy;

  // Mark sets
  // A mark is open while its bucket has a read outstanding from before the
  // mark.
  assign take_set_select = SETS'(1) << take_set;
  assign c2_set_select = SETS'(1) << c2_addr[6:0];
  assign c3_set_select = SETS'(1) << c3_pending_set;

  assign set_marked_next = (set_marked & ~({SETS{mark_clear}} & c2_set_select))
                         | ({SETS{take_mark}} & take_set_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_marked <= '0;
    end else begin
      set_marked <= set_marked_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_mark_open <= '0;
    end else begin
      bucket_mark_open <= (bucket_mark_open & ~({BUCKETS{drain}} & c0_bucket_select))
                        | ({BUCKETS{take_mark & take_open}} & take_bucket_select);
    end
  end

  // Note which sets hold a pending patch, after each return's decision
  assign set_pending_next = (set_pending & ~({SETS{c3_pending_valid}} & c3_set_select))
                          | ({SETS{c3_pending_valid & c3_pending}} & c3_set_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_pending <= '0;
    end else begin
      set_pending <= set_pending_next;
    end
  end

  // Look up the return's word
  logic [RECORDS-1:0] c0_match;
  logic               c0_record_hit;
  logic               c0_record_open;
  logic [2:0]         c0_record_index;
  logic               c0_older;
  logic               c0_older_known;
  logic               c0_renewed;

  always_comb begin
    c0_record_index = 3'd0;
    for (int index = 0; index < RECORDS; index++) begin
      c0_match[index] = record_valid[index] & (record_addr[index] == c0_addr);
      if (c0_match[index]) begin
        c0_record_index = 3'(index);
      end
    end
  end

  assign c0_record_hit = |c0_match;
  assign c0_record_open = |(c0_match & record_open);

  // An update taken in the return's cycle or the next is younger than its read
  assign c0_older = take_update & (take_addr == c0_addr);
  assign c0_older_known = c0_older & ~take_fresh;
  assign c0_renewed = take_mark & (take_set == c0_set);

  // Read the set in every bank
  assign sh_lookup_valid = c0_valid;
  assign sh_lookup_set = c0_addr[6:0];

  logic [13:0]               c1_tag;
  logic [287:0]              c1_data;
  logic [CODEWORDS-1:0][7:0] c1_raw_syndrome;
  logic [CODEWORDS-1:0]      c1_raw_zero;
  logic [CODEWORDS-1:0]      c1_raw_column;
  logic                      c1_record_hit;
  logic                      c1_record_open;
  logic [2:0]                c1_record_index;
  logic                      c1_marked;
  logic                      c1_mark_open;
  logic                      c1_early;
  logic                      c1_settle;
  logic                      c1_current;
  logic                      c1_older;
  logic                      c1_older_known;
  logic                      c1_renewed;
  logic                      c1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_settle <= 1'b0;
      ev_return_drop <= 1'b0;
    end else begin
      c1_valid <= c0_valid & c0_taken;
      c1_settle <= c0_settle;
      ev_return_drop <= (c0_valid & ~c0_taken) | c0_clear_drop;
    end
  end

  sre_clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (c0_valid),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_addr <= c0_addr;
    c1_tag <= c0_tag;
    c1_data <= c0_data;
    c1_raw_syndrome <= raw_syndrome & ~{(8 * CODEWORDS){c0_settle}};
    c1_raw_zero <= raw_zero | {CODEWORDS{c0_settle}};
    c1_raw_column <= raw_column & ~{CODEWORDS{c0_settle}};
    c1_record_hit <= c0_record_hit & ~record_end[c0_record_index];
    c1_record_open <= c0_record_open;
    c1_record_index <= c0_record_index;
    c1_marked <= set_marked[c0_set] & ~(mark_clear & (c2_addr[6:0] == c0_set));
    c1_mark_open <= bucket_mark_open[c0_addr[4:0]];
    c1_early <= c0_early;
    c1_current <= c0_current;
    c1_older <= c0_older;
    c1_older_known <= c0_older_known;
    c1_renewed <= c0_renewed;
  end

  // -------------------------------------------------------------------------
  // Cycle 2: patch choice
  // -------------------------------------------------------------------------

  logic [CODEWORDS-1:0]           select_equal;
  logic [CODEWORDS-1:0]           select_column;
  logic [CODEWORDS-1:0]           select_nonzero;
  logic [CODEWORDS-1:0]           choice_clean;
  logic [CODEWORDS-1:0]           choice_patch;
  logic [CODEWORDS-1:0]           choice_raw;
  logic [CODEWORDS-1:0]           choice_second;
  logic [CODEWORDS-1:0]           choice_uncorrectable;
  logic [CODEWORDS-1:0]           raw_only_at_raw;
  logic [CODEWORDS-1:0]           raw_only_uncorrectable;

  assign sh_check_addr = c1_addr;
  assign sh_check_syndrome = c1_raw_syndrome;

  // Select the classes of r ^ p by the hit way
  // The bank data arrives late in this cycle, so the shadow classifies the
  // patched syndrome in every way in parallel with the tag compare.
  always_comb begin
    select_equal = '0;
    select_column = '0;
    select_nonzero = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (sh_hit_way[way]) begin
        select_equal = select_equal | sh_way_equal[way];
        select_column = select_column | sh_way_column[way];
        select_nonzero = select_nonzero | sh_way_nonzero[way];
      end
    end
  end

  // Choose the zero syndrome first, then the odd one
  assign choice_clean = c1_raw_zero;
  assign choice_patch = ~c1_raw_zero & select_equal;
  assign choice_raw = ~c1_raw_zero & ~select_equal & c1_raw_column;
  assign choice_second = ~c1_raw_zero & ~select_equal & ~c1_raw_column & select_column;
  assign choice_uncorrectable = ~c1_raw_zero & ~select_equal & ~c1_raw_column & ~select_column;

  // Decode without a patch as well, for a corrupt entry
  assign raw_only_at_raw = ~c1_raw_zero & c1_raw_column;
  assign raw_only_uncorrectable = ~c1_raw_zero & ~c1_raw_column;

  logic [13:0]               c2_tag;
  logic [287:0]              c2_data;
  logic [CODEWORDS-1:0][7:0] c2_raw_syndrome;
  logic [CODEWORDS-1:0]      c2_clean;
  logic [CODEWORDS-1:0]      c2_by_patch;
  logic [CODEWORDS-1:0]      c2_at_raw;
  logic [CODEWORDS-1:0]      c2_second;
  logic [CODEWORDS-1:0]      c2_uncorrectable;
  logic [CODEWORDS-1:0]      c2_raw_at_raw;
  logic [CODEWORDS-1:0]      c2_raw_uncorrectable;
  logic                      c2_hit;
  logic                      c2_corrupt;
  logic                      c2_multi_hit;
  logic                      c2_free;
  logic                      c2_full;
  logic [1:0]                c2_way;
  logic                      c2_parity_error;
  logic                      c2_queued;
  logic                      c2_pass;
  logic [CODEWORDS-1:0][7:0] c2_patch;
  logic [CODEWORDS-1:0]      c2_patch_nonzero;
  logic [CODEWORDS-1:0]      c2_failed;
  logic [CODEWORDS-1:0][1:0] c2_level;
  logic                      c2_record_hit;
  logic [2:0]                c2_record_index;
  logic                      c2_marked;
  logic                      c2_settle;
  logic                      c2_maybe_older;
  logic                      c2_newer;
  logic                      c2_ends;
  logic                      c2_store;
  logic                      c2_renewed;
  logic [WAYS-1:0]           c2_way_pending;
  logic                      c2_clk;
  logic                      c1_take_older;
  logic                      c1_older_next;
  logic                      c1_older_known_next;
  logic                      c1_record_hit_next;
  logic                      c1_marked_next;
  logic                      c1_older_fresh;
  logic                      c1_maybe_older;
  logic                      c1_newer;
  logic                      c1_current_next;
  logic                      c1_open_kept;

  // Place the return against the updates of its word
  // A read older than an update of a word that had no record holds the data
  // that the word's patches were taken from. A read that may be older, or is
  // older than a second update, is decided without its pending patches and
  // settles nothing. A read newer than every update finds the patches stale
  // and settles the word. A repair or verify read with no update picked after
  // it is newer as well, but leaves an open record or mark open. The class is
  // registered, so that the decision of cycle 3 starts from it.
  assign c1_take_older = take_update & (take_addr == c1_addr);
  assign c1_older_next = c1_older | c1_take_older;
  assign c1_older_known_next = c1_older_known | (c1_take_older & ~take_fresh);
  assign c1_record_hit_next = c1_record_hit & ~record_end[c1_record_index];
  assign c1_marked_next = c1_marked & ~(mark_clear & (c2_addr[6:0] == c1_addr[6:0]));
  assign c1_current_next = c1_current & ~c1_older_next;
  assign c1_older_fresh = c1_older_next & ~c1_older_known_next & ~c1_record_hit_next & ~c1_marked_next
                        & ~c1_early;
  assign c1_maybe_older = ~c1_older_fresh & ~c1_current_next
                        & (c1_older_next | c1_early | (c1_record_hit_next & c1_record_open)
                           | (c1_marked_next & c1_mark_open));
  assign c1_newer = ~c1_older_fresh & ~c1_maybe_older & (c1_record_hit_next | c1_marked_next);
  assign c1_open_kept = c1_current_next
                      & ((c1_record_hit_next & c1_record_open) | (c1_marked_next & c1_mark_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_settle <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_settle <= c1_settle;
    end
  end

  sre_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_addr <= c1_addr;
    c2_tag <= c1_tag;
    c2_data <= c1_data;
    c2_raw_syndrome <= c1_raw_syndrome;
    c2_clean <= choice_clean;
    c2_by_patch <= choice_patch;
    c2_at_raw <= choice_raw;
    c2_second <= choice_second;
    c2_uncorrectable <= choice_uncorrectable;
    c2_raw_at_raw <= raw_only_at_raw;
    c2_raw_uncorrectable <= raw_only_uncorrectable;
    c2_hit <= sh_hit;
    c2_corrupt <= sh_corrupt;
    c2_multi_hit <= sh_multi_hit;
    c2_free <= sh_free & ~sh_multi_hit;
    c2_full <= ~sh_free & ~sh_multi_hit;
    c2_way <= sh_way;
    c2_parity_error <= sh_parity_error | sh_multi_hit;
    c2_queued <= sh_queued;
    c2_pass <= sh_pass;
    c2_patch <= sh_patch;
    c2_patch_nonzero <= select_nonzero;
    c2_failed <= sh_failed;
    c2_level <= sh_level;
    c2_record_hit <= c1_record_hit_next;
    c2_record_index <= c1_record_index;
    c2_marked <= c1_marked_next;
    c2_maybe_older <= c1_maybe_older;
    c2_newer <= c1_newer;
    c2_ends <= c1_newer & ~c1_open_kept;
    c2_store <= ~c1_early & ~(c1_settle & ~(c1_newer & ~c1_open_kept & c1_record_hit_next));
    c2_renewed <= c1_renewed | (take_mark & (take_set == c1_addr[6:0]));
    c2_way_pending <= sh_way_pending;
  end

  // Keep one settle in the pipeline
  assign settle_busy = c0_settle | c1_settle | c2_settle;

  // -------------------------------------------------------------------------
  // Cycle 3: corrupt entry and stale patches
  // -------------------------------------------------------------------------

  logic [CODEWORDS-1:0]      stale;
  logic [CODEWORDS-1:0]      stale_old;
  logic [CODEWORDS-1:0]      stale_drop;
  logic [CODEWORDS-1:0]      severity_one;
  logic [CODEWORDS-1:0]      severity_two;
  logic [CODEWORDS-1:0]      choice_at_raw;
  logic [CODEWORDS-1:0]      by_patch;
  logic [CODEWORDS-1:0]      at_raw;
  logic [CODEWORDS-1:0]      second;
  logic [CODEWORDS-1:0]      uncorrectable;
  logic                      old_queued;
  logic                      old_pass;
  logic [CODEWORDS-1:0][7:0] old_patch;
  logic [CODEWORDS-1:0]      old_patch_nonzero;
  logic [CODEWORDS-1:0]      old_failed;
  logic [CODEWORDS-1:0][1:0] old_level;

  // Decode without the patch for a corrupt entry or a stale patch
  // The parity check ends in the C2 flags rather than in the choice, which
  // keeps it off the bank read path. The entry then reads as a free way. Where
  // a stale patch equals the raw syndrome it names the decoder's own bit and
  // is kept, except on a read that may be older than the update, so a stuck
  // bit still fails its verify. Without a stale patch the second-upset row
  // becomes uncorrectable and a read that may be older decodes the patched
  // bit at its raw syndrome. The other rows keep their result, so only these
  // two terms change.
  assign stale = {CODEWORDS{c2_newer | c2_maybe_older}} & c2_patch_nonzero & ~c2_failed;
  assign stale_old = stale & {CODEWORDS{c2_maybe_older}};
  assign stale_drop = stale & ~(c2_by_patch & ~{CODEWORDS{c2_maybe_older}});
  assign by_patch = c2_by_patch & ~{CODEWORDS{c2_corrupt}} & ~stale_old;
  assign second = c2_second & ~{CODEWORDS{c2_corrupt}} & ~stale;
  assign at_raw = c2_corrupt ? c2_raw_at_raw : (c2_at_raw | (c2_by_patch & stale_old));
  assign uncorrectable = c2_corrupt ? c2_raw_uncorrectable : (c2_uncorrectable | (c2_second & stale));

  // Take the severities and the need for an entry from the choices as
  // registered, which a stale patch does not change. A by-patch codeword has
  // a hit entry, so it never allocates. This keeps the stale terms off the
  // path that forwards the entry to a younger return.
  assign severity_one = c2_corrupt ? c2_raw_at_raw : (c2_by_patch | c2_at_raw);
  assign severity_two = c2_corrupt ? c2_raw_uncorrectable : (c2_second | c2_uncorrectable);
  assign choice_at_raw = c2_corrupt ? c2_raw_at_raw : c2_at_raw;
  assign old_queued = c2_queued & ~c2_corrupt;
  assign old_pass = c2_pass & ~c2_corrupt;
  assign old_patch = c2_patch & ~{(8 * CODEWORDS){c2_corrupt}};
  assign old_patch_nonzero = c2_patch_nonzero & ~{CODEWORDS{c2_corrupt}};
  assign old_failed = c2_failed & ~{CODEWORDS{c2_corrupt}};
  assign old_level = c2_level & ~{(2 * CODEWORDS){c2_corrupt}};

  // -------------------------------------------------------------------------
  // Cycle 3: correction
  // -------------------------------------------------------------------------

  logic [CODEWORDS-1:0][7:0] chosen_syndrome;
  logic [CODEWORDS-1:0]      use_patch;
  logic [287:0]              corrected_data;

  // Flip the bit that the chosen syndrome names and, through a patch, the
  // patched bit. The check bits stay as read, so a repair writes back the
  // codeword as stored plus the corrections.
  always_comb begin
    for (int cw = 0; cw < CODEWORDS; cw++) begin
      use_patch[cw] = by_patch[cw] | second[cw];
      if (use_patch[cw]) begin
        chosen_syndrome[cw] = c2_raw_syndrome[cw] ^ c2_patch[cw];
        corrected_data[72*cw +: 72] = c2_data[72*cw +: 72] ^ position_of(chosen_syndrome[cw]) ^ position_of(c2_patch[cw]);
      end else begin
        chosen_syndrome[cw] = c2_raw_syndrome[cw];
        corrected_data[72*cw +: 72] = c2_data[72*cw +: 72] ^ position_of(chosen_syndrome[cw]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Cycle 3: decisions
  // -------------------------------------------------------------------------

  logic                      source_live;
  logic                      source_scrub;
  logic                      source_repair;
  logic                      source_verify;
  logic                      store;
  logic                      queued_now;
  logic [CODEWORDS-1:0]      verify_fail;
  logic [CODEWORDS-1:0]      keep_patch;
  logic [CODEWORDS-1:0]      new_condition;
  logic [CODEWORDS-1:0]      want_push;
  logic [CODEWORDS-1:0][7:0] new_patch;
  logic [CODEWORDS-1:0]      new_patch_nonzero;
  logic [CODEWORDS-1:0]      new_failed;
  logic [CODEWORDS-1:0][1:0] new_level;
  logic                      any_error;
  logic                      any_corrected;
  logic                      need_entry;
  logic                      allocate;
  logic                      set_full;
  logic                      entry_kept;
  logic                      repush;
  logic                      push;
  logic                      queue_room;
  logic                      push_accept;
  logic                      push_refuse;
  logic                      new_queued;
  logic                      new_pass;
  logic                      new_valid;
  logic                      entry_changed;

  // Decide a settle as a clean read of no source
  assign source_live = ~c2_settle & (tag_source(c2_tag) == SRC_LIVE);
  assign source_scrub = ~c2_settle & (tag_source(c2_tag) == SRC_SCRUB);
  assign source_repair = ~c2_settle & (tag_source(c2_tag) == SRC_REPAIR);
  assign source_verify = ~c2_settle & (tag_source(c2_tag) == SRC_VERIFY);

  // Store only what a counted return or an effective settle decides
  // A read taken before the core reset may hold data older than any update
  // since, and a settle whose record has ended or been renewed on its way
  // must not clear patches that are no longer stale. The term is registered,
  // since it gates the forward to a younger return.
  assign store = c2_store;

  // Take the queued bit as 0 on a verify return
  assign queued_now = old_queued & ~source_verify;

  // Decide each codeword
  // A verify read that still needs a pending patch, alone or with a second
  // bit, marks it failed. A verify read pushes nothing for a codeword that it
  // decodes with a patch, so a stuck bit ends its repair there.
  always_comb begin
    for (int cw = 0; cw < CODEWORDS; cw++) begin
      verify_fail[cw] = source_verify & (by_patch[cw] | second[cw]) & ~old_failed[cw];
      new_failed[cw] = ~at_raw[cw] & (old_failed[cw] | verify_fail[cw]);
      keep_patch[cw] = ~(c2_clean[cw] & ~old_failed[cw]) & ~stale_drop[cw];
      new_patch_nonzero[cw] = at_raw[cw] | (keep_patch[cw] & old_patch_nonzero[cw]);
      if (at_raw[cw]) begin
        new_patch[cw] = c2_raw_syndrome[cw];
      end else if (keep_patch[cw]) begin
        new_patch[cw] = old_patch[cw];
      end else begin
        new_patch[cw] = 8'd0;
      end
      new_condition[cw] = (severity_two[cw] & ~old_level[cw][1]) | (severity_one[cw] & (old_level[cw] == 2'd0));
      if (c2_settle) begin
        new_level[cw] = old_level[cw];
      end else if (c2_clean[cw]) begin
        new_level[cw] = 2'd0;
      end else if (severity_two[cw]) begin
        new_level[cw] = 2'd2;
      end else if (old_level[cw] == 2'd0) begin
        new_level[cw] = 2'd1;
      end else begin
        new_level[cw] = old_level[cw];
      end
      want_push[cw] = at_raw[cw] | (~source_verify & (second[cw] | (by_patch[cw] & ~old_failed[cw])));
    end
  end

  assign any_error = ~&c2_clean;
  assign any_corrected = |(by_patch | at_raw | second);

  // Allocate the way chosen by the shadow for a patch or a new condition
  assign need_entry = store & (|choice_at_raw | |new_condition);
  assign allocate = ~c2_hit & need_entry & c2_free;
  assign set_full = ~c2_hit & need_entry & c2_full;
  assign entry_kept = c2_hit | allocate;

  // Push unless queued, or again if a scrub finds it queued in another pass
  assign repush = source_scrub & old_queued & (old_pass != c2_tag[0]);
  assign push = store & entry_kept & ((|want_push & ~queued_now) | repush);
  assign queue_room = q_push_valid ? (q_count < 7'd63) : (q_count < 7'd64);
  assign push_accept = push & queue_room;
  assign push_refuse = push & ~queue_room;

  // Build the new entry
  // A refused push keeps the queued bit, so a refused scrub re-push stays
  // queued in its old pass and the next pass tries again.
  assign new_queued = push_accept | queued_now;
  assign new_pass = push_accept ? scrub_pass : old_pass;
  assign new_valid = any_error | |new_patch_nonzero | new_queued | (c2_settle & |old_level);
  assign entry_changed = ~new_valid
                       | (new_queued != old_queued)
                       | (new_pass != old_pass)
                       | (new_patch != old_patch)
                       | (new_failed != old_failed)
                       | (new_level != old_level);

  // Forward every kept entry, write only a changed one
  // An unchanged entry forwarded to a younger return equals what the banks
  // and the older writes give it, so the compare stays off the forward path.
  // A word found in two ways keeps no entry and clears one of them, the
  // matching way with a parity error if there is one.
  assign sh_update_forward = c2_valid & store & (entry_kept | c2_multi_hit);
  assign sh_update_write = c2_valid & store & (allocate | (c2_hit & entry_changed) | c2_multi_hit);
  assign sh_update_way = c2_way;
  assign sh_update_addr = c2_addr;
  assign sh_update_valid = new_valid & ~c2_multi_hit;
  assign sh_update_queued = new_queued;
  assign sh_update_pass = new_pass;
  assign sh_update_patch = new_patch;
  assign sh_update_failed = new_failed;
  assign sh_update_level = new_level;

  // -------------------------------------------------------------------------
  // Cycle 3: settled words and pending sets
  // -------------------------------------------------------------------------

  logic [WAYS-1:0] own_way;
  logic            others_pending;
  logic            own_pending;

  // End the record or the set mark of a settled word
  // The set mark ends once no other way of the set holds a pending patch,
  // unless an update has marked the set again since the return looked it up.
  // The younger returns of the set in C0 and C1 take the end as well, since
  // they see this return's entry.
  assign own_way = {WAYS{c2_hit}} & (WAYS'(1) << c2_way);
  assign others_pending = |(c2_way_pending & ~own_way);
  assign new_end = c2_valid & c2_ends & c2_record_hit;
  assign new_end_index = c2_record_index;
  assign mark_clear = c2_valid & c2_ends & c2_marked & ~c2_renewed & ~others_pending;

  // Pass on whether the set holds a pending patch after this return
  assign own_pending = entry_kept & ~c2_multi_hit & |(new_patch_nonzero & ~new_failed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_pending_valid <= 1'b0;
    end else begin
      c3_pending_valid <= c2_valid & store;
    end
  end

  always_ff @(posedge clk) begin
    c3_pending_set <= c2_addr[6:0];
    c3_pending <= own_pending | others_pending;
  end

  // -------------------------------------------------------------------------
  // Cycle 3: log event
  // -------------------------------------------------------------------------

  logic                 last_full_valid;
  logic [19:0]          last_full_addr;
  logic                 full_repeat;
  logic [CODEWORDS-1:0] condition_mask;
  logic [CODEWORDS-1:0] event_mask;
  logic [2:0]           event_kind;
  logic [7:0]           event_syndrome;

  // Log a full set once for each address in a row
  assign full_repeat = set_full & last_full_valid & (last_full_addr == c2_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_full_valid <= 1'b0;
    end else if (c2_valid && set_full) begin
      last_full_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid && set_full && !full_repeat) begin
      last_full_addr <= c2_addr;
    end
  end

  // Drop the whole entry of a full-set repeat, whatever its kind
  assign condition_mask = new_condition & ~{CODEWORDS{full_repeat}};
  assign event_mask = condition_mask | verify_fail;

  // Rank the kinds
  always_comb begin
    if (|(condition_mask & uncorrectable)) begin
      event_kind = KIND_UNCORRECT;
    end else if (|verify_fail) begin
      event_kind = KIND_VERIFY;
    end else if (set_full && !full_repeat) begin
      event_kind = KIND_SET_FULL;
    end else if (push_refuse && |condition_mask) begin
      event_kind = KIND_QUEUE;
    end else if (|(condition_mask & second)) begin
      event_kind = KIND_SECOND;
    end else begin
      event_kind = KIND_CORRECTED;
    end
  end

  // Report the raw syndrome of the lowest codeword in the mask
  always_comb begin
    event_syndrome = 8'd0;
    for (int cw = CODEWORDS - 1; cw >= 0; cw--) begin
      if (event_mask[cw]) begin
        event_syndrome = c2_raw_syndrome[cw];
      end
    end
  end

  // -------------------------------------------------------------------------
  // C3 register
  // -------------------------------------------------------------------------

  logic                 c3_live;
  logic [11:0]          c3_tag;
  logic [19:0]          c3_addr;
  logic [287:0]         c3_data;
  logic                 c3_corrected;
  logic                 c3_poisoned;
  logic [CODEWORDS-1:0] c3_log_mask;
  logic [2:0]           c3_log_kind;
  logic [7:0]           c3_log_syndrome;
  logic [27:0]          c3_log_time;
  logic                 c3_clk;
  logic                 c3_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_live <= 1'b0;
      hz_fill_valid <= 1'b0;
      hz_free_valid <= 1'b0;
      q_push_valid <= 1'b0;
      log_valid <= 1'b0;
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_repeat <= 1'b0;
      ev_repaired <= 1'b0;
      ev_failed <= 1'b0;
      ev_queue_drop <= 1'b0;
      ev_set_drop <= 1'b0;
      ev_parity <= 1'b0;
    end else begin
      c3_live <= c2_valid & source_live;
      hz_fill_valid <= c2_valid & source_repair;
      hz_free_valid <= c2_valid & source_verify;
      q_push_valid <= c2_valid & push_accept;
      log_valid <= c2_valid & |event_mask;
      ev_corrected <= c2_valid & any_corrected;
      ev_uncorrectable <= c2_valid & |uncorrectable;
      ev_repeat <= c2_valid & any_error & ~|new_condition;
      ev_repaired <= c2_valid & source_verify & ~|verify_fail;
      ev_failed <= c2_valid & source_verify & |verify_fail;
      ev_queue_drop <= c2_valid & push_refuse;
      ev_set_drop <= c2_valid & set_full;
      ev_parity <= c2_valid & ~c2_settle & c2_parity_error;
    end
  end

  sre_clock_gate u_c3_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3_tag <= c2_tag[11:0];
    c3_addr <= c2_addr;
    c3_corrected <= any_corrected;
    c3_poisoned <= |uncorrectable;
    c3_log_mask <= event_mask;
    c3_log_kind <= event_kind;
    c3_log_syndrome <= event_syndrome;
    c3_log_time <= timestamp;
  end

  // Load the corrected data only for a response or a hazard fill
  sre_clock_gate u_c3_data_gate (
    .clk         (clk),
    .enable      (c2_valid & (source_live | source_repair)),
    .test_enable (scan_en),
    .gated_clk   (c3_data_clk)
  );

  always_ff @(posedge c3_data_clk) begin
    c3_data <= corrected_data;
  end

  // -------------------------------------------------------------------------
  // Cycle 4: hazard, queue and log outputs, response register
  // -------------------------------------------------------------------------

  assign hz_fill_index = c3_tag[3:0];
  assign hz_fill_data = c3_data;
  assign hz_free_index = c3_tag[3:0];
  assign q_push_addr = c3_addr;
  assign log_entry = {c3_log_time, 1'b0, c3_log_kind, c3_log_syndrome, c3_log_mask, c3_addr};

  logic rsp_clk;

  // Reset the response flags as well, so that no control output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_rsp_valid <= 1'b0;
      lk_rsp_corrected <= 1'b0;
      lk_rsp_poisoned <= 1'b0;
    end else begin
      lk_rsp_valid <= c3_live;
      if (c3_live) begin
        lk_rsp_corrected <= c3_corrected;
        lk_rsp_poisoned <= c3_poisoned;
      end
    end
  end

  // Load the response only when a lookup leaves, so it holds in between
  sre_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (c3_live),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    lk_rsp_tag <= c3_tag;
    for (int cw = 0; cw < CODEWORDS; cw++) begin
      lk_rsp_data[64*cw +: 64] <= c3_data[72*cw +: 64];
    end
  end

endmodule
