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

  // live update picked, hazard window
  input  logic                         pick_live_write,
  input  logic [6:0]                   pick_live_set,
  input  logic [HAZARD_DEPTH-1:0]      hz_read_wait,
  input  logic [HAZARD_DEPTH-1:0]      hz_verify_wait,
  input  logic [HAZARD_DEPTH-1:0]      hz_cancel,
  input  logic [HAZARD_DEPTH-1:0][19:0] hz_addr,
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
  logic         c0_clear_drop;
  logic [19:0]  c0_addr;
  logic [13:0]  c0_tag;
  logic [287:0] c0_data;
  logic         c0_clk;

  // Drop returns while the shadow is not ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c0_clear_drop <= 1'b0;
    end else begin
      c0_valid <= mc_rd_valid & ready;
      c0_clear_drop <= mc_rd_valid & ~ready & mc_rd_tag[13];
    end
  end

  sre_clock_gate u_c0_gate (
    .clk         (clk),
    .enable      (mc_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (c0_clk)
  );

  always_ff @(posedge c0_clk) begin
    c0_addr <= mc_rd_addr;
    c0_tag <= mc_rd_tag;
    c0_data <= mc_rd_data;
  end

  // -------------------------------------------------------------------------
  // Cycle 1: raw syndromes, hazard match, bank read
  // -------------------------------------------------------------------------

  logic [CODEWORDS-1:0][7:0] raw_syndrome;
  logic [CODEWORDS-1:0]      raw_zero;
  logic [CODEWORDS-1:0]      raw_column;
  logic [HAZARD_DEPTH-1:0]   hazard_waiting;
  logic                      hazard_match;
  logic                      hazard_cancelled;
  logic                      c0_taken;
  logic [127:0]              set_updated;
  logic                      last_update_valid;
  logic [6:0]                last_update_set;
  logic                      c0_before_update;
  logic                      updated_clear;
  logic [6:0]                updated_clear_set;

  always_comb begin
    for (int cw = 0; cw < CODEWORDS; cw++) begin
      raw_syndrome[cw] = syndrome_of(c0_data[72*cw +: 72]);
      raw_zero[cw] = raw_syndrome[cw] == 8'd0;
      raw_column[cw] = names_bit(raw_syndrome[cw]);
    end
  end

  // Match a repair or verify return with the entry that waits for it
  assign hazard_waiting = c0_tag[12] ? hz_verify_wait : hz_read_wait;

  always_comb begin
    hazard_match = 1'b0;
    hazard_cancelled = 1'b0;
    for (int index = 0; index < HAZARD_DEPTH; index++) begin
      if (c0_tag[3:0] == 4'(index) && hazard_waiting[index] && hz_addr[index] == c0_addr) begin
        hazard_match = 1'b1;
        hazard_cancelled = hz_cancel[index];
      end
    end
  end

  assign c0_taken = ~c0_tag[13] | (hazard_match & (c0_tag[4] == epoch));

  // Keep the live update picked in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_update_valid <= 1'b0;
    end else begin
      last_update_valid <= pick_live_write;
    end
  end

  always_ff @(posedge clk) begin
    last_update_set <= pick_live_set;
  end

  // Mark a return that was read before an update of its set
  // An update picked since the return reached the port, or one that cancelled
  // a repair read, was issued after the read. The cancel bit stays set through
  // the verify read, which follows the update, so only a repair read uses it.
  assign c0_before_update = (last_update_valid & (last_update_set == c0_addr[6:0]))
                          | (pick_live_write & (pick_live_set == c0_addr[6:0]))
                          | ((c0_tag[13:12] == SRC_REPAIR) & hazard_cancelled);

  // Read the set in every bank
  assign sh_lookup_valid = c0_valid;
  assign sh_lookup_set = c0_addr[6:0];

  logic                      c1_valid;
  logic [19:0]               c1_addr;
  logic [13:0]               c1_tag;
  logic [287:0]              c1_data;
  logic [CODEWORDS-1:0][7:0] c1_raw_syndrome;
  logic [CODEWORDS-1:0]      c1_raw_zero;
  logic [CODEWORDS-1:0]      c1_raw_column;
  logic                      c1_updated;
  logic                      c1_before_update;
  logic                      c1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      ev_return_drop <= 1'b0;
    end else begin
      c1_valid <= c0_valid & c0_taken;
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
    c1_raw_syndrome <= raw_syndrome;
    c1_raw_zero <= raw_zero;
    c1_raw_column <= raw_column;
    c1_updated <= set_updated[c0_addr[6:0]] & ~(updated_clear & (updated_clear_set == c0_addr[6:0]));
    c1_before_update <= c0_before_update;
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

  logic                      c2_valid;
  logic [19:0]               c2_addr;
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
  logic                      c2_updated;
  logic                      c2_before_update;
  logic [WAYS-1:0]           c2_way_pending;
  logic                      c2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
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
    c2_updated <= c1_updated & ~(updated_clear & (updated_clear_set == c1_addr[6:0]));
    c2_before_update <= c1_before_update | (pick_live_write & (pick_live_set == c1_addr[6:0]));
    c2_way_pending <= sh_way_pending;
  end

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
  // keeps it off the bank read path. The entry then reads as a free way. A
  // pending patch is stale once an update of its set has been picked. Where it
  // equals the raw syndrome it names the decoder's own bit and is kept, except
  // on a read older than the update, so a stuck bit still fails its verify.
  // Without a stale patch the second-upset row becomes uncorrectable and a
  // read older than the update decodes the patched bit at its raw syndrome.
  // The other rows keep their result, so only these two terms change.
  assign stale = {CODEWORDS{c2_updated | c2_before_update}} & c2_patch_nonzero & ~c2_failed;
  assign stale_old = stale & {CODEWORDS{c2_before_update}};
  assign stale_drop = stale & ~(c2_by_patch & ~{CODEWORDS{c2_before_update}});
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

  assign source_live = c2_tag[13:12] == SRC_LIVE;
  assign source_scrub = c2_tag[13:12] == SRC_SCRUB;
  assign source_repair = c2_tag[13:12] == SRC_REPAIR;
  assign source_verify = c2_tag[13:12] == SRC_VERIFY;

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
      if (c2_clean[cw]) begin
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
  assign need_entry = |choice_at_raw | |new_condition;
  assign allocate = ~c2_hit & need_entry & c2_free;
  assign set_full = ~c2_hit & need_entry & c2_full;
  assign entry_kept = c2_hit | allocate;

  // Push unless queued, or again if a scrub finds it queued in another pass
  assign repush = source_scrub & old_queued & (old_pass != c2_tag[0]);
  assign push = entry_kept & ((|want_push & ~queued_now) | repush);
  assign queue_room = q_push_valid ? (q_count < 7'd63) : (q_count < 7'd64);
  assign push_accept = push & queue_room;
  assign push_refuse = push & ~queue_room;

  // Build the new entry
  // A refused push keeps the queued bit, so a refused scrub re-push stays
  // queued in its old pass and the next pass tries again.
  assign new_queued = push_accept | queued_now;
  assign new_pass = push_accept ? scrub_pass : old_pass;
  assign new_valid = any_error | |new_patch_nonzero | new_queued;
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
  assign sh_update_forward = c2_valid & (entry_kept | c2_multi_hit);
  assign sh_update_write = c2_valid & (allocate | (c2_hit & entry_changed) | c2_multi_hit);
  assign sh_update_way = c2_way;
  assign sh_update_addr = c2_addr;
  assign sh_update_valid = new_valid & ~c2_multi_hit;
  assign sh_update_queued = new_queued;
  assign sh_update_pass = new_pass;
  assign sh_update_patch = new_patch;
  assign sh_update_failed = new_failed;
  assign sh_update_level = new_level;

  // -------------------------------------------------------------------------
  // Cycle 3: updated sets
  // -------------------------------------------------------------------------

  logic [WAYS-1:0] own_way;
  logic            others_pending;

  // Clear the flag once no other way of the set holds a pending patch
  // The return has dropped or confirmed the stale patches of its own word. A
  // return older than an update leaves the flag set, and an update picked in
  // the same cycle wins over the clear. The younger returns of the set in C0
  // and C1 take the clear as well, since they see this return's entry.
  assign own_way = {WAYS{c2_hit}} & (WAYS'(1) << c2_way);
  assign others_pending = |(c2_way_pending & ~own_way);
  assign updated_clear = c2_valid & ~c2_before_update & ~others_pending;
  assign updated_clear_set = c2_addr[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_updated <= '0;
    end else begin
      for (int set = 0; set < 128; set++) begin
        if (pick_live_write && pick_live_set == 7'(set)) begin
          set_updated[set] <= 1'b1;
        end else if (updated_clear && updated_clear_set == 7'(set)) begin
          set_updated[set] <= 1'b0;
        end
      end
    end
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
      ev_parity <= c2_valid & c2_parity_error;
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
