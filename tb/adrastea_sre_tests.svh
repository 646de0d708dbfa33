// Adrastea-SRE testbench runs

  // ---------------------------------------------------------------------------
  // Shared steps
  // ---------------------------------------------------------------------------

  function automatic int find_pending(int c, logic [1:0] source, logic [19:0] addr, bit held_only);
    foreach (pending[c][index]) begin
      if ((source_of(pending[c][index].tag) == source) && (pending[c][index].addr == addr) &&
          (!held_only || pending[c][index].held)) return index;
    end
    return -1;
  endfunction

  task automatic wait_pending(int c, logic [1:0] source, logic [19:0] addr, string what);
    int waited = 0;
    while (find_pending(c, source, addr, 1'b1) < 0) begin
      @(negedge core_clk);
      if (++waited > 2000) begin
        fail($sformatf("%s: no %s read of %05h reached the device", what, source_name(source), addr));
        return;
      end
    end
  endtask

  // held repair read of one word in one reset epoch
  function automatic int find_epoch_read(int c, logic [19:0] addr, bit epoch);
    foreach (pending[c][index]) begin
      if ((source_of(pending[c][index].tag) == SRC_REPAIR) && (pending[c][index].addr == addr) &&
          pending[c][index].held && (pending[c][index].tag[4] == epoch)) return index;
    end
    return -1;
  endfunction

  // up to three bit positions whose columns give a syndrome: the bit itself
  // for a column, a pair for an even value, a check bit and a pair otherwise
  function automatic int split_columns(logic [7:0] value, output int bits [3]);
    logic [7:0] rest;
    int low;
    bits = '{-1, -1, -1};
    if (column_position(value) >= 0) begin
      bits[0] = column_position(value);
      return 1;
    end
    rest = value;
    low = -1;
    if ($countones(value) % 2 != 0) begin
      for (int k = 7; k >= 0; k--) if (value[k]) low = k;
      rest = value ^ (8'h01 << low);
    end
    for (int a = 0; a < 72; a++) begin
      for (int b = a + 1; b < 72; b++) begin
        if ((column_table[a] ^ column_table[b]) == rest) begin
          bits[0] = a;
          bits[1] = b;
          if (low < 0) return 2;
          bits[2] = 64 + low;
          return 3;
        end
      end
    end
    return 0;
  endfunction

  // held reads of one source and word in the device
  function automatic int pending_count(int c, logic [1:0] source, logic [19:0] addr);
    int count = 0;
    foreach (pending[c][index]) begin
      if ((source_of(pending[c][index].tag) == source) && (pending[c][index].addr == addr) && pending[c][index].held) count++;
    end
    return count;
  endfunction

  // return a held read in exactly the given cycle
  function automatic void release_at(int c, int index, longint cycle);
    pending[c][index].held = 1'b0;
    pending[c][index].release_at = cycle;
  endfunction

  function automatic void release_held(int c, logic [1:0] source);
    foreach (pending[c][index]) begin
      if (pending[c][index].held && (source_of(pending[c][index].tag) == source)) begin
        pending[c][index].held = 1'b0;
        pending[c][index].due = cyc + 1;
      end
    end
  endfunction

  task automatic wait_until_cycle(longint cycle);
    while (cyc < cycle) @(negedge core_clk);
  endtask

  task automatic set_repair(int c, bit enabled);
    reg_write(c, CH_CTRL, {31'h0, enabled});
  endtask

  // stored word back to its truth, or a failure
  function automatic void expect_clean(int c, logic [19:0] addr, string what);
    if (!word_clean(c, addr)) begin
      fail($sformatf("%s: ch%0d word %05h not repaired: stored %072h, truth %072h", what, c, addr,
                     memory[c][addr], truth[c][addr]));
    end
  endfunction

  function automatic void expect_dirty(int c, logic [19:0] addr, string what);
    if (word_clean(c, addr)) fail($sformatf("%s: ch%0d word %05h was written back, but must not be", what, c, addr));
  endfunction

  task automatic expect_register(int c, logic [11:0] offset, logic [31:0] want, logic [31:0] mask, string what);
    apb_expect(channel_reg(c, offset), want, mask, what);
  endtask

  task automatic clear_register(int c, logic [11:0] offset);
    reg_write(c, offset, 32'h0);
  endtask

  // random lookups on the other channel, so that every directed run is
  // also a run in mid-traffic
  task automatic background(int c);
    traffic_stop[c] = 1'b0;
    fork
      begin
        while (!traffic_stop[c]) traffic(c, 200, 60, 30, 20'hA0000 + 20'(c * 4096), 96);
      end
    join_none
  endtask

  task automatic stop_background(int c);
    traffic_stop[c] = 1'b1;
    wait_cycles(2);
    drain(c);
  endtask

  // timestamp against the bench's cycle count
  task automatic check_timestamp(string what);
    logic [31:0] first;
    logic [31:0] second;
    longint first_cycle;
    longint second_cycle;
    longint expected;
    first_cycle = cyc;
    apb_read(REG_TIMESTAMP, first);
    second_cycle = cyc;
    expected = first_cycle - reset_release_cycle;
    if ((longint'(first) < expected - 8) || (longint'(first) > second_cycle - reset_release_cycle)) begin
      fail($sformatf("%s: TIMESTAMP %0d, expected between %0d and %0d", what, first, expected - 8,
                     second_cycle - reset_release_cycle));
    end
    wait_cycles(50);
    apb_read(REG_TIMESTAMP, second);
    if (second <= first) fail($sformatf("%s: TIMESTAMP did not advance (%0d, then %0d)", what, first, second));
  endtask

  // verdict line of a directed case
  function automatic void case_verdict(string name, int errors_before, string detail);
    if (error_count == errors_before) $display("case %s: pass, %s", name, detail);
    else $display("case %s: FAIL, %0d checks missed, %s", name, error_count - errors_before, detail);
  endfunction

  // log entry fields against an expectation; time within a few cycles of
  // the decision, which is 3 cycles after the return
  function automatic void expect_entry(logic [63:0] entry, logic [19:0] addr, logic [3:0] mask, logic [7:0] syndrome_value,
                                       int kind, longint return_cycle, string what);
    longint stamp;
    if ((entry[19:0] != addr) || (entry[23:20] != mask) || (entry[31:24] != syndrome_value) || (entry[34:32] != kind) ||
        entry[35]) begin
      fail($sformatf("%s: log entry %s, expected addr %05h mask %04b syndrome %02h kind %0d", what, entry_text(entry),
                     addr, mask, syndrome_value, kind));
    end
    if (return_cycle >= 0) begin
      stamp = (return_cycle + 3) - reset_release_cycle;
      if ((longint'(entry[63:36]) < stamp - 8) || (longint'(entry[63:36]) > stamp + 2)) begin
        fail($sformatf("%s: log entry time %0d, the return was decided in cycle %0d (about %0d)", what,
                       entry[63:36], return_cycle + 3, stamp - 4));
      end
    end
  endfunction

  // Read a word whose pending patch of codeword 0 a live update has made
  // stale, after two new upsets there that the patch would turn into a third
  // wrong bit: poisoned, with the codeword's data as read
  task automatic expect_stale_read(int c, logic [19:0] addr, string what);
    response_t response;
    logic [287:0] as_read;
    as_read = device_read(c, addr);
    read_word(c, addr, response);
    if (response.corrected || !response.poisoned || (response.data[63:0] != as_read[63:0])) begin
      fail($sformatf("%s: ch%0d read of %05h gave codeword 0 data %016h corrected %0d poisoned %0d, read as %016h, truth %016h",
                     what, c, addr, response.data[63:0], response.corrected, response.poisoned, as_read[63:0],
                     truth[c][addr][63:0]));
    end
  endtask

  // Store patch 07 of a single upset at bit 0, then update the word and
  // flip bits 1 and 2 (columns 0B and 0D) of the new data
  task automatic patch_then_update(int c, logic [19:0] addr, string what);
    write_word(c, addr, random_data());
    flip_bit(c, addr, 0);
    expect_read(c, addr, 1, 0, $sformatf("%s, upset at bit 0", what));
    write_word(c, addr, random_data());
    flip_bit(c, addr, 1);
    flip_bit(c, addr, 2);
  endtask

  // ---------------------------------------------------------------------------
  // workload: both channels full rate, measured window
  // ---------------------------------------------------------------------------

  task automatic stream(int c, int read_percent);
    logic [19:0] addr;
    while (!traffic_stop[c]) begin
      @(negedge core_clk);
      while (lk_pending[c].size() < 3) begin
        addr = 20'h40000 + 20'($urandom_range(1023)) * 20'd5;
        if ($urandom_range(99) < read_percent) void'(enqueue_read(c, addr));
        else enqueue_write(c, addr, random_data());
      end
    end
  endtask

  task automatic test_workload();
    localparam int WINDOW = 1000;
    real requests;
    real returns;
    cycle_limit = 6000;

    // Build a backlog of reads in the controller, so that it can return
    // one every cycle while the mix of reads and writes goes on
    for (int c = 0; c < 2; c++) begin
      return_pause[c] = 1'b1;
      upset_rate[c] = 40;
      double_rate[c] = 4;
      latency_min[c] = 2;
      latency_max[c] = 2;
    end
    traffic_stop = 2'b00;
    fork
      stream(0, 75);
      stream(1, 75);
    join_none
    fork
      check_timestamp("workload");
    join_none
    wait_cycles(420);
    note($sformatf("backlog of %0d and %0d reads in the controller", pending[0].size(), pending[1].size()));
    return_pause = '{default: 1'b0};
    wait_cycles(20);

    // Measure
    for (int c = 0; c < 2; c++) begin
      window_taken[c] = 0;
      window_responses[c] = 0;
      window_returns[c] = 0;
    end
    measuring = 1'b1;
    wait_cycles(WINDOW);
    measuring = 1'b0;
    requests = real'((window_taken[0] < window_taken[1]) ? window_taken[0] : window_taken[1]) / WINDOW;
    returns = real'((window_responses[0] < window_responses[1]) ? window_responses[0] : window_responses[1]) / WINDOW;
    note($sformatf("window of %0d cycles: taken %0d and %0d, returns %0d and %0d, responses %0d and %0d", WINDOW,
                   window_taken[0], window_taken[1], window_returns[0], window_returns[1],
                   window_responses[0], window_responses[1]));
    $display("FIGURE requests_per_cycle %0.3f", requests);
    $display("FIGURE returns_per_cycle %0.3f", returns);
    if (requests < 1.0) fail($sformatf("lookup requests taken at %0.3f per cycle with the controller always ready", requests));
    if (returns < 1.0) fail($sformatf("returns answered at %0.3f per cycle with a return offered every cycle", returns));

    // Wind down and check the counters
    traffic_stop = 2'b11;
    upset_rate = '{default: 0};
    double_rate = '{default: 0};
    drain_both();
    for (int c = 0; c < 2; c++) check_counters(c, "workload");
  endtask

  // ---------------------------------------------------------------------------
  // errors: injected upsets, doubles, stuck bits, stale patch
  // ---------------------------------------------------------------------------

  // A pending patch made stale by a live update, with repair off and with
  // repair enabled after the new upsets
  task automatic stale_after_update(int c);
    logic [19:0] addr;
    logic [287:0] as_read;
    int errors_before;

    note("errors: pending patch of a queued word, update, upsets at bits 1 and 2");
    errors_before = error_count;
    set_repair(c, 1'b0);
    addr = fresh_address(c, 10);
    patch_then_update(c, addr, "queued word");
    expect_stale_read(c, addr, "queued word after its update");
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, "queued word rewritten");
    case_verdict("stale patch of a queued word", errors_before, "double upset after the update poisoned, data as read");

    note("errors: pending patch, update, upsets at bits 1 and 2, then repair");
    errors_before = error_count;
    addr = fresh_address(c, 11);
    patch_then_update(c, addr, "word repaired after its update");
    as_read = device_read(c, addr);
    set_repair(c, 1'b1);
    drain(c);
    if (memory[c][addr][0 +: 72] != as_read[0 +: 72]) begin
      fail($sformatf("stale patch and repair: codeword 0 written back as %018h (syndrome %02h), read as %018h, truth %018h",
                     memory[c][addr][0 +: 72], syndrome(memory[c][addr][0 +: 72]), as_read[0 +: 72],
                     truth[c][addr][0 +: 72]));
    end
    expect_stale_read(c, addr, "word repaired after its update");
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, "repaired word rewritten");
    drain(c);
    case_verdict("stale patch and repair", errors_before, "codeword with two upsets written back as read, still poisoned");
  endtask

  // A pending patch at bit x of a codeword, then an update of another word
  // of the same shadow set with no read outstanding, then a second upset at
  // bit y of that codeword. The update changes nothing for the patched word:
  // its next read, or the repair read of its queued word, is corrected at x
  // and y through the patch. Each codeword in turn, each pair in a set of
  // its own.
  task automatic update_in_set(int c);
    logic [19:0] addr;
    logic [19:0] other;
    logic [19:0] patched [$];
    response_t response;
    int errors_before;
    int x;
    int y;
    string what;
    string step;
    cycle_limit += 12000;
    errors_before = error_count;
    set_repair(c, 1'b0);
    for (int repair = 0; repair < 2; repair++) begin
      step = "a lookup";
      if (repair) step = "repair";
      note($sformatf("errors: pending patch, update of another word of the set, second upset, then %s", step));
      for (int cw = 0; cw < 4; cw++) begin
        what = $sformatf("codeword %0d, update of another word of the set, then %s", cw, step);
        x = 72 * cw + 5 + 9 * cw;
        y = 72 * cw + 40 + 3 * cw;
        addr = fresh_address(c, 12 + 4 * repair + cw);
        other = fresh_address(c, 12 + 4 * repair + cw);
        patched.push_back(addr);

        // pending patch at x
        write_word(c, addr, random_data());
        flip_bit(c, addr, x);
        expect_read(c, addr, 1, 0, $sformatf("%s, first upset", what));

        // the update of the other word, taken with no read of the set outstanding
        write_word(c, other, random_data());
        flip_bit(c, addr, y);
        if (repair == 0) begin
          read_word(c, addr, response);
          if (!response.corrected || response.poisoned || (response.data != word_data(truth[c][addr]))) begin
            fail($sformatf("%s: read with upsets at bits %0d and %0d gave corrected %0d poisoned %0d data %064h, truth %064h",
                           what, x, y, response.corrected, response.poisoned, response.data,
                           word_data(truth[c][addr])));
          end
        end else begin
          set_repair(c, 1'b1);
          drain(c);
          if (!repair_data[c].exists(addr)) fail($sformatf("%s: no repair write of %05h", what, addr));
          expect_clean(c, addr, what);
          set_repair(c, 1'b0);
          expect_read(c, addr, 0, 0, $sformatf("%s, read after the repair", what));
        end
        expect_read(c, other, 0, 0, $sformatf("%s, the updated word", what));
      end
    end
    set_repair(c, 1'b1);
    drain(c);
    foreach (patched[index]) expect_clean(c, patched[index], "word with a patch beside an update of its set");
    case_verdict("update of another word of the set", errors_before,
                 "patch applied after the update of another word: second upset corrected, repair writes the word clean");
  endtask

  task automatic test_errors();
    int c = 0;
    logic [19:0] addr;
    logic [19:0] singles [4];
    logic [31:0] value;
    logic [287:0] as_read;
    response_t response;
    int errors_before;
    int stuck_position;
    int x;
    int y;
    int z;
    cycle_limit = 90000;
    background(1);

    // Single upsets in each codeword, the last in a check bit
    note("errors: single upsets in each codeword");
    for (int index = 0; index < 4; index++) begin
      singles[index] = fresh_address(c, index);
      write_word(c, singles[index], random_data());
      flip_bit(c, singles[index], 72 * index + ((index == 3) ? 69 : 7 + 17 * index));
      expect_read(c, singles[index], 1, 0, "single upset");
    end
    drain(c);
    for (int index = 0; index < 4; index++) expect_clean(c, singles[index], "single upset repaired");
    for (int index = 0; index < 4; index++) expect_read(c, singles[index], 0, 0, "read after repair");

    // Double upset: poisoned, never written back
    note("errors: double upset");
    addr = fresh_address(c, 4);
    write_word(c, addr, random_data());
    flip_bit(c, addr, 72 + 3);
    flip_bit(c, addr, 72 + 40);
    expect_read(c, addr, 0, 1, "double upset");
    expect_read(c, addr, 0, 1, "double upset read again");
    drain(c);
    expect_dirty(c, addr, "double upset");
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, "double upset rewritten");

    // One correctable and one uncorrectable codeword: the repair keeps it poisoned
    // Codeword 1 must go back bit for bit as read. Through the encoder its
    // wrong data would get valid check bits and later read clean.
    note("errors: partly uncorrectable word");
    errors_before = error_count;
    addr = fresh_address(c, 5);
    write_word(c, addr, random_data());
    flip_bit(c, addr, 9);
    flip_bit(c, addr, 72 + 2);
    flip_bit(c, addr, 72 + 60);
    as_read = device_read(c, addr);
    expect_read(c, addr, 1, 1, "partly uncorrectable word");
    drain(c);
    if (!repair_data[c].exists(addr)) begin
      fail("partly uncorrectable word: no repair write for its corrected codeword 0");
    end else begin
      if (repair_data[c][addr][0 +: 72] != truth[c][addr][0 +: 72]) begin
        fail($sformatf("partly uncorrectable word: codeword 0 written back as %018h, truth %018h",
                       repair_data[c][addr][0 +: 72], truth[c][addr][0 +: 72]));
      end
      if (repair_data[c][addr][72 +: 72] != as_read[72 +: 72]) begin
        fail($sformatf("partly uncorrectable word: uncorrectable codeword 1 written back as %018h, read as %018h",
                       repair_data[c][addr][72 +: 72], as_read[72 +: 72]));
      end
    end
    if (!codeword_clean(c, addr, 0)) fail("partly uncorrectable word: codeword 0 not repaired");
    if (syndrome(memory[c][addr][72 +: 72]) == 8'h00) fail("partly uncorrectable word: codeword 1 stored with valid check bits");
    expect_read(c, addr, 0, 1, "partly uncorrectable word after repair");
    wait_cycles(300);
    expect_read(c, addr, 0, 1, "partly uncorrectable word after repair, again");
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, "partly uncorrectable word rewritten");
    case_verdict("uncorrectable write-back", errors_before,
                 "codeword 1 with two upsets written back as read and still poisoned until rewritten");

    // Stuck bit: the repair cannot fix it, so the patch stays as failed
    note("errors: stuck bit and later upsets");
    addr = fresh_address(c, 6);
    write_word(c, addr, random_data());
    stuck_position = 17;
    stick_bit(c, addr, stuck_position, ~truth[c][addr][stuck_position]);
    expect_read(c, addr, 1, 0, "stuck bit");
    drain(c);
    reg_read(c, CH_CNT_FAILED, value);
    if (value == 0) fail("stuck bit: CNT_FAILED is 0 after the verify read");
    apb_read(REG_IRQ_STATUS, value);
    if (!value[4]) fail($sformatf("stuck bit: IRQ_STATUS %02h without verify failed on channel 0", value));
    expect_read(c, addr, 1, 0, "stuck bit after the failed repair");

    // new upset in another codeword of the failed word: patched and repaired
    flip_bit(c, addr, 72 * 2 + 30);
    expect_read(c, addr, 1, 0, "upset in another codeword of a failed word");
    drain(c);
    if (!codeword_clean(c, addr, 2)) fail("upset in another codeword of a failed word was not repaired");

    // new upset in the codeword of the stuck bit: corrected through the failed patch
    flip_bit(c, addr, 40);
    expect_read(c, addr, 1, 0, "upset beside the stuck bit");
    drain(c);
    if (!codeword_clean(c, addr, 0)) fail("upset beside the stuck bit was not repaired");

    // two upsets, one read apart, in another codeword of the failed word
    set_repair(c, 1'b0);
    flip_bit(c, addr, 72 * 2 + 5);
    expect_read(c, addr, 1, 0, "first upset in codeword 2 of a failed word");
    flip_bit(c, addr, 72 * 2 + 50);
    expect_read(c, addr, 1, 0, "second upset in codeword 2 of a failed word");
    set_repair(c, 1'b1);
    drain(c);
    if (!codeword_clean(c, addr, 2)) fail("two upsets in codeword 2 of a failed word were not repaired");
    release_bit(c, addr, stuck_position);
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, "stuck bit released and rewritten");

    // Stale patch: patched, rewritten, then new upsets in the same codeword
    note("errors: stale patch");
    set_repair(c, 1'b0);
    addr = fresh_address(c, 7);
    write_word(c, addr, random_data());
    x = 72 + 10;
    y = 72 + 20;
    flip_bit(c, addr, x);
    expect_read(c, addr, 1, 0, "upset before the rewrite");
    write_word(c, addr, random_data());
    flip_bit(c, addr, y);
    expect_read(c, addr, 1, 0, "upset after the rewrite, stale patch");

    // pick a third bit that the stale patch would not turn into a column,
    // so that a patch left at x makes the word poisoned
    z = -1;
    for (int position = 0; position < 72; position++) begin
      if ((position == 10) || (position == 20)) continue;
      if (column_position(column_table[10] ^ column_table[20] ^ column_table[position]) < 0) begin
        z = 72 + position;
        break;
      end
    end
    flip_bit(c, addr, z);
    expect_read(c, addr, 1, 0, "second upset on the replaced patch");
    set_repair(c, 1'b1);
    drain(c);
    expect_clean(c, addr, "stale patch word");

    // Stale patch at bit 0 (column 07), then upsets at bits 1 and 2 (0B, 0D)
    // A patch left at 07 turns the raw 06 into 01, a check-bit error, and
    // the word would leave with three wrong bits marked corrected.
    note("errors: stale patch at column 07, upsets at 0B and 0D");
    errors_before = error_count;
    set_repair(c, 1'b0);
    addr = fresh_address(c, 8);
    write_word(c, addr, random_data());
    flip_bit(c, addr, 0);
    expect_read(c, addr, 1, 0, "upset at bit 0 before the rewrite");
    write_word(c, addr, random_data());
    flip_bit(c, addr, 1);
    expect_read(c, addr, 1, 0, "upset at bit 1 over the stale patch");
    flip_bit(c, addr, 2);
    read_word(c, addr, response);
    if (!response.corrected || response.poisoned || (response.data[63:0] != truth[c][addr][63:0])) begin
      fail($sformatf("stale patch: upsets at bits 1 and 2 gave codeword 0 data %016h corrected %0d poisoned %0d, truth %016h",
                     response.data[63:0], response.corrected, response.poisoned, truth[c][addr][63:0]));
    end
    set_repair(c, 1'b1);
    drain(c);
    expect_clean(c, addr, "stale patch word at bits 0, 1 and 2");
    expect_read(c, addr, 0, 0, "stale patch word after its repair");
    case_verdict("stale patch", errors_before, "patch 07 replaced by 0B, the third upset corrected through it");
    stale_after_update(c);
    update_in_set(c);

    // Two stuck bits in one codeword, the first patch failed or still pending
    stuck_pair(c, 1'b0);
    stuck_pair(c, 1'b1);
    updates_beside_patches(c);

    // Counters and interrupt
    check_counters(c, "errors");
    apb_read(REG_IRQ_STATUS, value);
    if (value[5:0] != 6'b010100) fail($sformatf("errors: IRQ_STATUS %02h, expected uncorrectable and verify failed on channel 0",
                                                value));
    wait_cycles(40);
    if (!irq) fail("errors: irq low with IRQ_STATUS set");
    apb_write(REG_IRQ_STATUS, 32'h3F);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h3F, "IRQ_STATUS after write-one-to-clear");
    wait_cycles(40);
    if (irq) fail("errors: irq still high after IRQ_STATUS was cleared");
    stop_background(1);
    check_counters(1, "errors, background channel");

    // Codeword checks on both channels at once
    fork
      codeword_checks(0);
      codeword_checks(1);
    join
    for (int channel = 0; channel < 2; channel++) check_counters(channel, "errors, codeword checks");
    queue_check_in_burst(1);
    damaged_shadow_entry(1);
  endtask

  // A second bit sticks in the codeword of a stuck bit, after its patch has
  // failed or while it is still pending. The verify read that still needs
  // the patch ends the repair round, and the channel then stays idle.
  task automatic stuck_pair(int c, bit pending_first);
    logic [19:0] addr;
    logic [31:0] repaired [2];
    logic [31:0] failed [2];
    logic [31:0] pointer [2];
    logic [31:0] value;
    logic [63:0] entry;
    longint      reads [2];
    longint      writes [2];
    longint      verifies [2];
    int          errors_before;
    int          x = 72 + 12;
    int          y = 72 + 47;
    string       name;
    name = pending_first ? "second stuck bit beside a pending patch" : "second stuck bit beside a failed patch";
    note($sformatf("errors: %s", name));
    cycle_limit += 30000;
    errors_before = error_count;
    addr = fresh_address(c, 10 + pending_first);
    write_word(c, addr, random_data());

    // Patch the first stuck bit, and let its repair fail unless it stays pending
    if (pending_first) set_repair(c, 1'b0);
    stick_bit(c, addr, x, ~truth[c][addr][x]);
    reg_read(c, CH_CNT_FAILED, failed[0]);
    expect_read(c, addr, 1, 0, "first stuck bit");
    if (!pending_first) begin
      drain(c);
      reg_read(c, CH_CNT_FAILED, failed[1]);
      if (failed[1] != failed[0] + 1) fail($sformatf("%s: CNT_FAILED %0d after the first verify read, expected %0d",
                                                     name, failed[1], failed[0] + 1));
      reg_read(c, CH_LOG_WR_PTR, value);
      reg_write(c, CH_LOG_RD_PTR, {24'h0, value[7:0] - 8'd1});
      read_log_entry(c, entry);
      expect_entry(entry, addr, 4'b0010, column_table[x - 72], KIND_VERIFY_FAILED, -1, {name, ", first verify read"});
    end

    // Stick the second bit, then start the round and leave the channel quiet
    stick_bit(c, addr, y, ~truth[c][addr][y]);
    reg_read(c, CH_CNT_REPAIRED, repaired[0]);
    reg_read(c, CH_CNT_FAILED, failed[0]);
    reg_read(c, CH_LOG_WR_PTR, pointer[0]);
    reads[0] = internal_count[c][2];
    writes[0] = internal_count[c][0];
    verifies[0] = internal_count[c][3];
    if (pending_first) set_repair(c, 1'b1);
    else expect_read(c, addr, 1, 0, "second upset beyond the failed patch");
    wait_cycles(20000);

    // Expect one repair round, ended by its verify read
    reads[1] = internal_count[c][2];
    writes[1] = internal_count[c][0];
    verifies[1] = internal_count[c][3];
    if ((reads[1] - reads[0] != 1) || (writes[1] - writes[0] != 1) || (verifies[1] - verifies[0] != 1)) begin
      fail($sformatf("%s: %0d repair reads, %0d repair writes and %0d verify reads in 20000 cycles, expected one round",
                     name, reads[1] - reads[0], writes[1] - writes[0], verifies[1] - verifies[0]));
    end
    reg_read(c, CH_CNT_REPAIRED, repaired[1]);
    reg_read(c, CH_CNT_FAILED, failed[1]);
    if ((repaired[1] - repaired[0] != (pending_first ? 0 : 1)) || (failed[1] - failed[0] != (pending_first ? 1 : 0))) begin
      fail($sformatf("%s: CNT_REPAIRED went up by %0d and CNT_FAILED by %0d, expected %0d and %0d", name,
                     repaired[1] - repaired[0], failed[1] - failed[0], pending_first ? 0 : 1, pending_first ? 1 : 0));
    end
    expect_register(c, CH_LEVELS, 32'h0, 32'h1F7F, {name, ": LEVELS after 20000 quiet cycles"});

    // Check that the last entry logs the second upset, or the pending patch as failed
    reg_read(c, CH_LOG_WR_PTR, pointer[1]);
    if (pointer[1][7:0] != pointer[0][7:0] + 8'(pending_first ? 2 : 1)) begin
      fail($sformatf("%s: %0d log entries, expected %0d", name, 8'(pointer[1][7:0] - pointer[0][7:0]),
                     pending_first ? 2 : 1));
    end
    reg_write(c, CH_LOG_RD_PTR, {24'h0, pointer[1][7:0] - 8'd1});
    read_log_entry(c, entry);
    expect_entry(entry, addr, 4'b0010, column_table[x - 72] ^ column_table[y - 72],
                 pending_first ? KIND_VERIFY_FAILED : KIND_SECOND_UPSET, -1, {name, ", last log entry"});

    // Read through the failed patch again, then release the bits
    expect_read(c, addr, 1, 0, {name, ", read again"});
    drain(c);
    release_bit(c, addr, x);
    release_bit(c, addr, y);
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, {name, ", bits released and rewritten"});
    case_verdict(pending_first ? "stuck pair, pending patch" : "stuck pair, failed patch", errors_before,
                 "the verify read that still needs a patch ends the repair round");
  endtask

  // Words P1 to P10, each in a shadow set of its own, hold a pending patch.
  // Ten other words O1 to O10, one in each of these sets, are updated one
  // every 18 cycles with no read between the updates. No update rewrites a
  // patched word, so a second upset in P9 is corrected through its patch,
  // and the repair of P10 after a second upset writes it back clean. Every
  // read returns 2 cycles after its take.
  task automatic updates_beside_patches(int c);
    localparam int WORDS = 10;
    localparam int SPACING = 18;
    logic [19:0] patched [WORDS];
    logic [19:0] updated [WORDS];
    int first_bit [WORDS];
    int second_bit [2];
    longint gap_min;
    longint gap_max;
    response_t response;
    int errors_before;
    note($sformatf("errors: %0d updates beside pending patches, one every %0d cycles, then second upsets in P9 and P10",
                   WORDS, SPACING));
    cycle_limit += 8000;
    errors_before = error_count;
    set_repair(c, 1'b0);
    latency_min[c] = 1;
    latency_max[c] = 1;

    // Patch one data bit of codeword i mod 4 in each word
    for (int index = 0; index < WORDS; index++) begin
      patched[index] = fresh_address(c, 100 + index);
      updated[index] = fresh_address(c, 100 + index);
      first_bit[index] = 72 * (index % 4) + 3 + 5 * index;
      write_word(c, patched[index], random_data());
      flip_bit(c, patched[index], first_bit[index]);
      expect_read(c, patched[index], 1, 0, $sformatf("P%0d, first upset at bit %0d", index + 1, first_bit[index]));
    end

    // Update the other word of each set
    for (int index = 0; index < WORDS; index++) begin
      enqueue_write(c, updated[index], random_data());
      wait_cycles(SPACING);
    end
    wait_issued(c);
    gap_min = -1;
    gap_max = -1;
    for (int index = 1; index < WORDS; index++) begin
      longint gap = live_write_cycle[c][updated[index]] - live_write_cycle[c][updated[index - 1]];
      if ((gap_min < 0) || (gap < gap_min)) gap_min = gap;
      if (gap > gap_max) gap_max = gap;
    end
    note($sformatf("errors: updates of O1 to O%0d taken from cycle %0d to %0d, %0d to %0d cycles apart", WORDS,
                   live_write_cycle[c][updated[0]], live_write_cycle[c][updated[WORDS - 1]], gap_min, gap_max));
    if ((gap_min != SPACING) || (gap_max != SPACING)) begin
      fail($sformatf("updates beside patches: set-up missed, updates %0d to %0d cycles apart, expected %0d", gap_min,
                     gap_max, SPACING));
    end

    // Read a second upset in P9
    second_bit[0] = 72 * (8 % 4) + 50;
    flip_bit(c, patched[8], second_bit[0]);
    read_word(c, patched[8], response);
    if (!response.corrected || response.poisoned || (response.data != word_data(truth[c][patched[8]]))) begin
      fail($sformatf("P9 with upsets at bits %0d and %0d after the updates: corrected %0d poisoned %0d data %064h, truth %064h",
                     first_bit[8], second_bit[0], response.corrected, response.poisoned, response.data,
                     word_data(truth[c][patched[8]])));
    end

    // Repair P10 after a second upset
    second_bit[1] = 72 * (9 % 4) + 55;
    flip_bit(c, patched[9], second_bit[1]);
    set_repair(c, 1'b1);
    drain(c);
    if (!repair_data[c].exists(patched[9])) begin
      fail($sformatf("P10 with upsets at bits %0d and %0d: no repair write", first_bit[9], second_bit[1]));
    end else if (repair_data[c][patched[9]] != truth[c][patched[9]]) begin
      fail($sformatf("P10 with upsets at bits %0d and %0d: codeword %0d written back as %018h (syndrome %02h), truth %018h",
                     first_bit[9], second_bit[1], 9 % 4, repair_data[c][patched[9]][72 * (9 % 4) +: 72],
                     syndrome(repair_data[c][patched[9]][72 * (9 % 4) +: 72]), truth[c][patched[9]][72 * (9 % 4) +: 72]));
    end
    for (int index = 0; index < WORDS; index++) expect_clean(c, patched[index], $sformatf("P%0d after the repairs", index + 1));
    expect_read(c, patched[9], 0, 0, "P10 after its repair");
    latency_min[c] = 4;
    latency_max[c] = 4;
    case_verdict("updates beside pending patches", errors_before,
                 $sformatf("%0d updates %0d cycles apart, P9 corrected at word bits %0d and %0d, P10 written back clean",
                           WORDS, SPACING, first_bit[8], second_bit[0]));
  endtask

  // A queue word check error while every cycle brings a log event: the
  // kind 6 entry waits for a free cycle and is never lost
  task automatic queue_check_in_burst(int c);
    logic [19:0] corrupted;
    logic [19:0] stream [12];
    logic [11:0] tags [13];
    logic [31:0] pointers;
    logic [31:0] checks;
    logic [63:0] entry;
    response_t response;
    int found;
    note($sformatf("errors: ch%0d queue word check error among log events", c));
    reg_read(c, CH_CNT_QUEUE_CHECK, checks);
    corrupted = fresh_address(c, 50);
    enqueue_write(c, corrupted, random_data());
    for (int index = 0; index < 12; index++) begin
      stream[index] = fresh_address(c, 51 + index);
      enqueue_write(c, stream[index], random_data());
    end
    wait_issued(c);
    flip_bit(c, corrupted, 72 + 6);
    for (int index = 0; index < 12; index++) flip_bit(c, stream[index], 72 * (index % 4) + 30 + index);
    reg_read(c, CH_LOG_WR_PTR, pointers);
    wait_cycles(2);
    sre_macro_hooks_pkg::queue_flip_bit = 3;
    sre_macro_hooks_pkg::queue_flip_pending = 1'b1;
    tags[0] = enqueue_read(c, corrupted);
    for (int index = 0; index < 12; index++) tags[1 + index] = enqueue_read(c, stream[index]);
    for (int index = 0; index < 13; index++) wait_response(c, tags[index], response);
    drain(c);
    if (sre_macro_hooks_pkg::queue_flip_pending) fail("queue check in a burst: no repair queue write consumed the fault");
    sre_macro_hooks_pkg::queue_flip_pending = 1'b0;
    expect_register(c, CH_CNT_QUEUE_CHECK, checks + 32'd1, 32'hFFFF, "CNT_QUEUE_CHECK after the corrupted word");

    // read the new entries, 13 corrections and one queue word check error
    reg_write(c, CH_LOG_RD_PTR, {24'h0, pointers[7:0]});
    found = 0;
    for (int index = 0; index < 14; index++) begin
      read_log_entry(c, entry);
      if (entry[34:32] == KIND_QUEUE_CHECK) begin
        found++;
        if (entry[19:0] != (corrupted ^ 20'h00008)) fail($sformatf("queue check in a burst: entry %s", entry_text(entry)));
      end
    end
    if (found != 1) fail($sformatf("queue check in a burst: %0d queue word check entries among 14, expected 1", found));
  endtask

  // invert bits of the next write to one shadow bank
  function automatic void arm_shadow_flip(int c, int way, logic [63:0] mask);
    sre_macro_hooks_pkg::shadow_flip_bank = $sformatf("u_channel%0d.u_shadow.g_bank[%0d].", c, way);
    sre_macro_hooks_pkg::shadow_flip_mask = mask;
    sre_macro_hooks_pkg::shadow_flip_pending = 1'b1;
  endfunction

  // A shadow entry with a parity error is not used: its word is decided as
  // if it had no entry, and a return that needs one rebuilds it in the same
  // way. The entry takes way 0 of a set that no other word uses.
  task automatic damaged_shadow_entry(int c);
    logic [19:0] addr;
    logic [287:0] as_read;
    logic [31:0] pointers;
    logic [31:0] levels;
    logic [31:0] value;
    logic [63:0] entry;
    response_t response;
    longint second_return;
    int errors_before;
    errors_before = error_count;
    note($sformatf("errors: ch%0d shadow entry damaged in its bank, then a second upset", c));
    set_repair(c, 1'b0);
    clear_register(c, CH_CNT_PARITY);
    clear_register(c, CH_CNT_REPEAT);
    apb_write(REG_IRQ_STATUS, 32'h3F);
    addr = fresh_address(c, 70);
    write_word(c, addr, random_data());

    // Store the entry of a first correction with its pass bit inverted
    flip_bit(c, addr, 72 + 10);
    arm_shadow_flip(c, 0, 64'h4);
    expect_read(c, addr, 1, 0, "first upset, its entry damaged in the bank");
    wait_cycles(4);
    if (sre_macro_hooks_pkg::shadow_flip_pending) fail("damaged entry: no write of way 0 consumed the first fault");
    expect_register(c, CH_CNT_PARITY, 32'd0, 32'hFFFF, "CNT_PARITY after the read that stored the damaged entry");

    // Second upset in the patched codeword: uncorrectable without the patch
    // The rebuilt entry takes a second fault of two bits, its queued bit and
    // its parity bit, which parity cannot see. The scrub below then shows
    // the pass bit of the rebuilt entry.
    flip_bit(c, addr, 72 + 33);
    as_read = device_read(c, addr);
    reg_read(c, CH_LOG_WR_PTR, pointers);
    arm_shadow_flip(c, 0, 64'h8000_0000_0000_0002);
    read_word(c, addr, response);
    second_return = response.cycle - 5;
    if (response.corrected || !response.poisoned || (response.data[127:64] != as_read[72 +: 64])) begin
      fail($sformatf("damaged entry: second upset gave codeword 1 data %016h corrected %0d poisoned %0d, read as %016h",
                     response.data[127:64], response.corrected, response.poisoned, as_read[72 +: 64]));
    end
    wait_cycles(20);
    if (sre_macro_hooks_pkg::shadow_flip_pending) fail("damaged entry: the entry was not rebuilt in way 0");
    sre_macro_hooks_pkg::shadow_flip_pending = 1'b0;
    expect_register(c, CH_CNT_PARITY, 32'd1, 32'hFFFF, "CNT_PARITY after the read of the damaged entry");
    expect_register(c, CH_LOG_WR_PTR, {24'h0, pointers[7:0] + 8'd1}, 32'hFF, "LOG_WR_PTR after the second upset");
    reg_write(c, CH_LOG_RD_PTR, {24'h0, pointers[7:0]});
    read_log_entry(c, entry);
    expect_entry(entry, addr, 4'b0010, column_table[10] ^ column_table[33], KIND_UNCORRECTABLE, second_return,
                 "second upset beside a damaged entry");
    apb_read(REG_IRQ_STATUS, value);
    if (!value[2 + c]) fail($sformatf("damaged entry: IRQ_STATUS %02h without uncorrectable on channel %0d", value, c));

    // The rebuilt entry holds the condition and has good parity
    expect_read(c, addr, 0, 1, "read after the entry was rebuilt");
    wait_cycles(20);
    expect_register(c, CH_CNT_PARITY, 32'd1, 32'hFFFF, "CNT_PARITY after a read of the rebuilt entry");
    expect_register(c, CH_CNT_REPEAT, 32'd1, 32'hFFFF, "CNT_REPEAT after a read of the rebuilt entry");
    expect_register(c, CH_LOG_WR_PTR, {24'h0, pointers[7:0] + 8'd1}, 32'hFF, "LOG_WR_PTR after a read of the rebuilt entry");

    // Scrub the word in the current pass
    // An entry rebuilt as if there were none carries pass bit 0, so the
    // scrub in pass 0 finds the word queued in its own pass and must not
    // push it again. A pass bit kept from the damaged entry would.
    reg_read(c, CH_LEVELS, levels);
    reg_write(c, CH_SCRUB_INTERVAL, 4);
    reg_write(c, CH_SCRUB_ADDR, {12'h0, addr});
    reg_write(c, CH_CTRL, 32'h2);
    wait_scrub_past(c, addr, scrub_wraps[c], "damaged entry");
    reg_write(c, CH_CTRL, 32'h0);
    wait_cycles(20);
    expect_register(c, CH_LEVELS, levels + 32'(scrub_pass[c]), 32'h7F, "LEVELS after the scrub of the rebuilt entry");

    // Repair, rewrite and read clean, which clears the entry
    set_repair(c, 1'b1);
    drain(c);
    expect_dirty(c, addr, "word with two upsets in codeword 1");
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, "word rewritten after the damaged entry");
    drain(c);
    expect_register(c, CH_CNT_PARITY, 32'd1, 32'hFFFF, "CNT_PARITY at the end");
    clear_register(c, CH_CNT_PARITY);
    apb_write(REG_IRQ_STATUS, 32'h3F);
    check_counters(c, "damaged shadow entry");
    case_verdict("damaged shadow entry", errors_before,
                 "entry with a parity error not used, second upset uncorrectable, entry rebuilt without its pass bit");
  endtask

  // Every bit position of every codeword, a pending patch cleared by a clean
  // read, pushes in consecutive cycles and stuck bits in every codeword
  task automatic codeword_checks(int c);
    logic [19:0] addr;
    logic [19:0] words [8];
    logic [11:0] tags [8];
    logic [31:0] levels_before;
    logic [31:0] value;
    response_t response;
    longint repair_reads;
    int position;
    int first;
    int second;
    string what;

    // Single upset at each bit position of all four codewords, stored as a
    // patch (shown by a second upset that only the patch can correct) and
    // cleared by a clean read
    note($sformatf("errors: ch%0d single upsets at all 72 bit positions", c));
    set_repair(c, 1'b0);
    addr = fresh_address(c, 20);
    write_word(c, addr, random_data());
    for (int bit_index = 0; bit_index < 72; bit_index++) begin
      second = (bit_index + 37) % 72;
      for (int index = 0; index < 4; index++) flip_bit(c, addr, 72 * index + bit_index);
      expect_read(c, addr, 1, 0, $sformatf("single upset at bit %0d of every codeword", bit_index));
      for (int index = 0; index < 4; index++) flip_bit(c, addr, 72 * index + second);
      expect_read(c, addr, 1, 0, $sformatf("second upset at bit %0d beside the patch at bit %0d", second, bit_index));
      for (int index = 0; index < 4; index++) begin
        flip_bit(c, addr, 72 * index + bit_index);
        flip_bit(c, addr, 72 * index + second);
      end
      expect_read(c, addr, 0, 0, $sformatf("clean read after the upsets at bits %0d and %0d", bit_index, second));
    end

    // A patch left behind by a clean read would turn a double upset into a
    // second upset and return wrong data marked corrected
    note($sformatf("errors: ch%0d pending patches cleared by a clean read", c));
    addr = fresh_address(c, 21);
    write_word(c, addr, random_data());
    for (int index = 0; index < 4; index++) flip_bit(c, addr, 72 * index + 5 + index);
    expect_read(c, addr, 1, 0, "upset in every codeword");
    for (int index = 0; index < 4; index++) flip_bit(c, addr, 72 * index + 5 + index);
    expect_read(c, addr, 0, 0, "upsets gone");
    for (int index = 0; index < 4; index++) begin
      first = -1;
      second = -1;
      for (int a = 0; (a < 72) && (second < 0); a++) begin
        for (int b = a + 1; b < 72; b++) begin
          position = column_position(column_table[a] ^ column_table[b] ^ column_table[5 + index]);
          if ((a != 5 + index) && (b != 5 + index) && (position >= 0) && (position != a) && (position != b)) begin
            first = a;
            second = b;
            break;
          end
        end
      end
      flip_bit(c, addr, 72 * index + first);
      flip_bit(c, addr, 72 * index + second);
    end
    expect_read(c, addr, 0, 1, "double upsets where a left patch would name a third bit");
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, "rewritten after the double upsets");

    // Eight pushes in consecutive cycles, none refused
    note($sformatf("errors: ch%0d pushes in consecutive cycles", c));
    clear_register(c, CH_CNT_QUEUE_DROP);
    reg_read(c, CH_LEVELS, levels_before);
    for (int index = 0; index < 8; index++) begin
      words[index] = fresh_address(c, 22 + index);
      enqueue_write(c, words[index], random_data());
    end
    wait_issued(c);
    for (int index = 0; index < 8; index++) flip_bit(c, words[index], 72 * (index % 4) + 3 * index);
    for (int index = 0; index < 8; index++) tags[index] = enqueue_read(c, words[index]);
    for (int index = 0; index < 8; index++) wait_response(c, tags[index], response);
    wait_cycles(10);
    expect_register(c, CH_LEVELS, levels_before + 32'd8, 32'h7F, "LEVELS after eight pushes in consecutive cycles");
    expect_register(c, CH_CNT_QUEUE_DROP, 32'd0, 32'hFFFF, "CNT_QUEUE_DROP after eight pushes in consecutive cycles");
    set_repair(c, 1'b1);
    drain(c);
    for (int index = 0; index < 8; index++) expect_clean(c, words[index], "word pushed in consecutive cycles");

    // Double upset for every even syndrome that two columns give: never
    // taken for a single upset
    note($sformatf("errors: ch%0d double upsets of every even syndrome", c));
    set_repair(c, 1'b0);
    addr = fresh_address(c, 32);
    write_word(c, addr, random_data());
    for (int value = 3; value < 256; value++) begin
      if ($countones(value[7:0]) % 2 != 0) continue;
      first = -1;
      second = -1;
      for (int a = 0; (a < 72) && (second < 0); a++) begin
        for (int b = a + 1; b < 72; b++) begin
          if ((column_table[a] ^ column_table[b]) == value[7:0]) begin
            first = a;
            second = b;
            break;
          end
        end
      end
      if (second < 0) continue;
      for (int index = 0; index < 4; index++) begin
        flip_bit(c, addr, 72 * index + first);
        flip_bit(c, addr, 72 * index + second);
      end
      expect_read(c, addr, 0, 1, $sformatf("double upset with syndrome %02h in every codeword", value[7:0]));
      for (int index = 0; index < 4; index++) begin
        flip_bit(c, addr, 72 * index + first);
        flip_bit(c, addr, 72 * index + second);
      end
      expect_read(c, addr, 0, 0, $sformatf("clean read after the syndrome %02h", value[7:0]));
    end

    // Four patched words fill one set, with a patch in every codeword. For
    // every bit position each word takes a second upset and is read in the
    // cycle before a clean word of another set, so that a way read from the
    // banks at the wrong time, or a wrong class of r ^ p, shows as poisoned.
    note($sformatf("errors: ch%0d second upsets at every bit position in every way", c));
    for (int index = 0; index < 4; index++) begin
      words[index] = fresh_address(c, 40);
      words[4 + index] = fresh_address(c, 41 + index);
    end
    for (int index = 0; index < 8; index++) enqueue_write(c, words[index], random_data());
    wait_issued(c);
    for (int index = 0; index < 4; index++) begin
      for (int codeword = 0; codeword < 4; codeword++) flip_bit(c, words[index], 72 * codeword + 20 + index);
      expect_read(c, words[index], 1, 0, $sformatf("patches in way %0d", index));
    end
    for (int bit_index = 0; bit_index < 72; bit_index++) begin
      for (int index = 0; index < 4; index++) begin
        if (bit_index == 20 + index) continue;
        for (int codeword = 0; codeword < 4; codeword++) flip_bit(c, words[index], 72 * codeword + bit_index);
      end
      for (int index = 0; index < 4; index++) begin
        tags[2 * index] = enqueue_read(c, words[index]);
        tags[2 * index + 1] = enqueue_read(c, words[4 + index]);
      end
      for (int index = 0; index < 4; index++) begin
        wait_response(c, tags[2 * index], response);
        if (!response.corrected || response.poisoned) begin
          fail($sformatf("ch%0d: second upset at bit %0d of the word in way %0d gave corrected %0d poisoned %0d", c,
                         bit_index, index, response.corrected, response.poisoned));
        end
        wait_response(c, tags[2 * index + 1], response);
      end
      for (int index = 0; index < 4; index++) begin
        if (bit_index == 20 + index) continue;
        for (int codeword = 0; codeword < 4; codeword++) flip_bit(c, words[index], 72 * codeword + bit_index);
      end
    end
    set_repair(c, 1'b1);
    drain(c);
    for (int index = 0; index < 4; index++) expect_clean(c, words[index], "patched word of a full set");

    // A return one, two or three cycles behind an older return of the same
    // word needs the patch that the older one has just decided, and one six
    // cycles behind reads it from the banks. Both reads are held in the
    // device and returned that many cycles apart, for every value of r ^ p.
    note($sformatf("errors: ch%0d patch forwarded to returns 1, 2, 3 and 6 cycles younger", c));
    set_repair(c, 1'b0);
    addr = fresh_address(c, 45);
    write_word(c, addr, random_data());
    for (int step = 0; step < 4; step++) begin
      int distance;
      distance = (step < 3) ? step + 1 : 6;
      for (int value = 1; value < 256; value++) begin
        int extra [3];
        int count;
        int patch_bit;
        bit want_corrected;
        count = split_columns(value[7:0], extra);
        patch_bit = -1;
        for (int candidate = 0; (candidate < 64) && (patch_bit < 0); candidate++) begin
          if ((candidate == extra[0]) || (candidate == extra[1]) || (candidate == extra[2])) continue;
          if ((column_table[candidate] == value[7:0]) || (column_position(column_table[candidate] ^ value[7:0]) >= 0)) continue;
          patch_bit = candidate;
        end
        if ((count == 0) || (patch_bit < 0)) begin
          fail($sformatf("bench: no upsets found for r ^ p = %02h", value[7:0]));
          continue;
        end
        want_corrected = column_position(value[7:0]) >= 0;
        what = $sformatf("distance %0d, r ^ p = %02h", distance, value[7:0]);

        // older read with the patch bit alone, younger with the extra bits
        hold_sources[c] = 4'b0001;
        for (int codeword = 0; codeword < 4; codeword++) flip_bit(c, addr, 72 * codeword + patch_bit);
        tags[0] = enqueue_read(c, addr);
        wait_pending(c, SRC_LIVE, addr, what);
        for (int codeword = 0; codeword < 4; codeword++) begin
          for (int index = 0; index < count; index++) flip_bit(c, addr, 72 * codeword + extra[index]);
        end
        tags[1] = enqueue_read(c, addr);
        while (pending_count(c, SRC_LIVE, addr) < 2) @(negedge core_clk);
        hold_sources[c] = 4'b0000;
        release_at(c, find_pending(c, SRC_LIVE, addr, 1'b1), cyc + 3);
        release_at(c, find_pending(c, SRC_LIVE, addr, 1'b1), cyc + 3 + distance);
        wait_response(c, tags[0], response);
        wait_response(c, tags[1], response);
        if ((response.corrected != want_corrected) || (response.poisoned == want_corrected)) begin
          fail($sformatf("ch%0d: %s gave corrected %0d poisoned %0d, expected %0d %0d", c, what, response.corrected,
                         response.poisoned, want_corrected, !want_corrected));
        end

        // restore the word and read it clean, which clears the patches
        for (int codeword = 0; codeword < 4; codeword++) begin
          flip_bit(c, addr, 72 * codeword + patch_bit);
          for (int index = 0; index < count; index++) flip_bit(c, addr, 72 * codeword + extra[index]);
        end
        expect_read(c, addr, 0, 0, $sformatf("%s, restored", what));
      end
    end
    set_repair(c, 1'b1);
    drain(c);

    // Stuck bit in every codeword: one failed verify, then no more repairs
    note($sformatf("errors: ch%0d stuck bits in every codeword", c));
    addr = fresh_address(c, 31);
    write_word(c, addr, random_data());
    for (int index = 0; index < 4; index++) begin
      position = 72 * index + 11 + 13 * index;
      stick_bit(c, addr, position, ~truth[c][addr][position]);
    end
    reg_read(c, CH_CNT_FAILED, value);
    expect_read(c, addr, 1, 0, "stuck bit in every codeword");
    drain(c);
    expect_register(c, CH_CNT_FAILED, value + 32'd1, 32'hFFFF, "CNT_FAILED after the verify of the stuck word");
    repair_reads = internal_count[c][2];
    expect_read(c, addr, 1, 0, "stuck word after its failed repair");
    expect_read(c, addr, 1, 0, "stuck word after its failed repair, again");
    drain(c);
    if (internal_count[c][2] != repair_reads) begin
      fail($sformatf("ch%0d: stuck word repaired again after its failed verify (%0d more repair reads)", c,
                     internal_count[c][2] - repair_reads));
    end
    for (int index = 0; index < 4; index++) release_bit(c, addr, 72 * index + 11 + 13 * index);
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, "stuck bits released and rewritten");
    drain(c);
  endtask

  // ---------------------------------------------------------------------------
  // cancel: live update against a repair in every hazard state
  // ---------------------------------------------------------------------------

  // cycles from a lookup taken to its controller request on an idle channel
  task automatic calibrate_issue(int c, output int latency);
    logic [19:0] addr;
    addr = fresh_address(c, 120);
    write_word(c, addr, random_data());
    latency = int'(live_write_cycle[c][addr] - last_taken_cycle[c]);
    note($sformatf("ch%0d: a lookup taken in cycle k leaves in cycle k+%0d", c, latency));
    wait_cycles(10);
  endtask

  task automatic offer_burst(int c, int count);
    for (int index = 0; index < count; index++) void'(enqueue_read(c, fresh_address(c, 121)));
  endtask

  // variant 0: update swept against the repair read return by offset
  // variant 1: update behind a burst of reads that keeps the entry in data ready
  // variant 2: update behind a burst that starts after the repair write
  // variant 3: update while the verify read is held in the device
  task automatic cancel_point(int c, int issue_latency, int offset, int variant, bit check_again);
    logic [19:0] addr;
    logic [255:0] update;
    int index;
    longint taken_at;
    longint return_at;
    bit wrote_back;
    string what;

    what = (variant == 0) ? $sformatf("cancel offset %0d", offset) : $sformatf("cancel variant %0d", variant);
    addr = fresh_address(c, 30 + offset + 8 * variant);
    write_word(c, addr, random_data());
    flip_bit(c, addr, 72 + 33);
    hold_sources[c] = (variant == 3) ? 4'b1100 : 4'b0100;
    expect_read(c, addr, 1, 0, $sformatf("%s, set-up read", what));
    wait_pending(c, SRC_REPAIR, addr, what);
    index = find_pending(c, SRC_REPAIR, addr, 1'b1);
    update = random_data();

    case (variant)
      0: begin
        hold_sources[c] = 4'b0000;
        taken_at = cyc + 14;
        return_at = taken_at + issue_latency - offset;
        release_at(c, index, return_at);
        wait_until_cycle(taken_at - 1);
        enqueue_write(c, addr, update);
      end
      1: begin
        hold_sources[c] = 4'b0000;
        taken_at = cyc + 4;
        return_at = taken_at + issue_latency - 1 - 5 + 6;
        release_at(c, index, return_at);
        wait_until_cycle(taken_at - 1);
        offer_burst(c, 12);
        enqueue_write(c, addr, update);
      end
      2: begin
        hold_sources[c] = 4'b0000;
        return_at = cyc + 6;
        release_at(c, index, return_at);
        taken_at = return_at + 7 - issue_latency;
        wait_until_cycle(taken_at - 1);
        offer_burst(c, 12);
        enqueue_write(c, addr, update);
      end
      default: begin
        hold_sources[c] = 4'b1000;
        return_at = cyc + 4;
        release_at(c, index, return_at);
        wait_pending(c, SRC_VERIFY, addr, what);
        write_word(c, addr, update);
        wait_cycles(3);
        hold_sources[c] = 4'b0000;
        release_held(c, SRC_VERIFY);
      end
    endcase
    wait_issued(c);
    wrote_back = 1'b0;
    for (int epoch = 0; epoch < 2; epoch++) begin
      for (int entry = 0; entry < 16; entry++) begin
        if ((entries[c][epoch][entry].addr == addr) && entries[c][epoch][entry].written) wrote_back = 1'b1;
      end
    end
    note($sformatf("%s: update issued in cycle %0d, repair read returned in cycle %0d (%0d), repair write %s",
                   what, live_write_cycle[c][addr], return_at, live_write_cycle[c][addr] - return_at,
                   wrote_back ? "issued before the update" : "cancelled"));
    drain(c);

    // the update survives and the word reads clean
    expect_clean(c, addr, $sformatf("%s, update overwritten", what));
    if (truth[c][addr] != encode_word(update)) fail($sformatf("%s: the update never reached the device", what));
    expect_read(c, addr, 0, 0, $sformatf("%s, read after the update", what));

    // the word is repaired again after a new upset, so no patch or entry was left behind
    if (check_again) begin
      flip_bit(c, addr, 72 * 2 + 7);
      expect_read(c, addr, 1, 0, $sformatf("%s, new upset", what));
      drain(c);
      expect_clean(c, addr, $sformatf("%s, new upset", what));
    end
  endtask

  // Pending patch, repair cancelled by an update, upsets read before the
  // verify read: the repair read returns the data from before the update
  task automatic stale_before_verify(int c);
    logic [19:0] addr;
    int errors_before;
    note("cancel: pending patch, repair cancelled by an update, upsets read before the verify read");
    errors_before = error_count;
    addr = fresh_address(c, 60);
    write_word(c, addr, random_data());
    flip_bit(c, addr, 0);
    hold_sources[c] = 4'b1100;
    expect_read(c, addr, 1, 0, "cancelled repair, upset at bit 0");
    wait_pending(c, SRC_REPAIR, addr, "cancelled repair");
    write_word(c, addr, random_data());
    flip_bit(c, addr, 1);
    flip_bit(c, addr, 2);
    release_at(c, find_pending(c, SRC_REPAIR, addr, 1'b1), cyc + 2);
    wait_pending(c, SRC_VERIFY, addr, "cancelled repair");
    expect_stale_read(c, addr, "between the cancelled repair and its verify read");
    hold_sources[c] = 4'b0000;
    release_held(c, SRC_VERIFY);
    drain(c);
    expect_dirty(c, addr, "word with two upsets after the cancelled repair");
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, "rewritten after the cancelled repair");
    drain(c);
    case_verdict("stale patch before the verify read", errors_before,
                 "repair read older than the update kept its patch stale, double upset poisoned");
  endtask

  // Update picked while the read that stores the patch is in the read-check:
  // the read returns 0 to 5 cycles before the cycle in which the update is
  // picked, one word each
  task automatic stale_in_readcheck(int c, int issue_latency);
    logic [19:0] addr;
    logic [11:0] tag;
    response_t response;
    longint taken_at;
    longint return_at;
    int errors_before;
    string what;
    errors_before = error_count;
    set_repair(c, 1'b0);
    for (int ahead = 0; ahead <= 5; ahead++) begin
      what = $sformatf("update picked %0d cycles after the patch-storing return", ahead);
      addr = fresh_address(c, 70 + ahead);
      write_word(c, addr, random_data());
      flip_bit(c, addr, 0);
      hold_sources[c] = 4'b0001;
      tag = enqueue_read(c, addr);
      wait_pending(c, SRC_LIVE, addr, what);
      hold_sources[c] = 4'b0000;
      taken_at = cyc + 14;
      return_at = taken_at + issue_latency - 1 - ahead;
      release_at(c, find_pending(c, SRC_LIVE, addr, 1'b1), return_at);
      wait_until_cycle(taken_at - 1);
      enqueue_write(c, addr, random_data());
      wait_response(c, tag, response);
      if (!response.corrected || response.poisoned) begin
        fail($sformatf("%s: the patch-storing read gave corrected %0d poisoned %0d", what, response.corrected,
                       response.poisoned));
      end
      wait_issued(c);
      note($sformatf("cancel: %s, update presented in cycle %0d, read returned in cycle %0d", what,
                     live_write_cycle[c][addr], return_at));
      flip_bit(c, addr, 1);
      flip_bit(c, addr, 2);
      expect_stale_read(c, addr, what);
      write_word(c, addr, random_data());
      expect_read(c, addr, 0, 0, $sformatf("%s, rewritten", what));
    end
    set_repair(c, 1'b1);
    drain(c);
    case_verdict("stale patch stored in the read-check", errors_before,
                 "patch stored by a read older than the update not applied after it");
  endtask

  // Read a word through the pending patch of one codeword while an update
  // of the word is picked 0 to 5 cycles after the read returns: the codeword
  // corrected, whether the read counts as older than the update or not. One
  // codeword at a time, so that the response flag rests on it alone.
  task automatic stale_confirmed_in_readcheck(int c, int issue_latency);
    logic [19:0] addr;
    logic [11:0] tag;
    response_t response;
    longint taken_at;
    longint return_at;
    int errors_before;
    string what;
    errors_before = error_count;
    set_repair(c, 1'b0);
    for (int cw = 0; cw < 4; cw++) begin
      for (int ahead = 0; ahead <= 5; ahead++) begin
        what = $sformatf("codeword %0d, update picked %0d cycles after a read through its patch", cw, ahead);
        addr = fresh_address(c, 80 + ahead);

        // store a pending patch at data bit 0 of the codeword
        write_word(c, addr, random_data());
        flip_bit(c, addr, 72 * cw);
        expect_read(c, addr, 1, 0, $sformatf("%s, upset patched", what));

        // read the word again and pick its update as the read leaves the read-check
        hold_sources[c] = 4'b0001;
        tag = enqueue_read(c, addr);
        wait_pending(c, SRC_LIVE, addr, what);
        hold_sources[c] = 4'b0000;
        taken_at = cyc + 14;
        return_at = taken_at + issue_latency - 1 - ahead;
        release_at(c, find_pending(c, SRC_LIVE, addr, 1'b1), return_at);
        wait_until_cycle(taken_at - 1);
        enqueue_write(c, addr, random_data());
        wait_response(c, tag, response);
        if (!response.corrected || response.poisoned) begin
          fail($sformatf("%s: the read through the patch gave corrected %0d poisoned %0d", what, response.corrected,
                         response.poisoned));
        end
        wait_issued(c);

        // check that no patch outlives the update
        flip_bit(c, addr, 1);
        flip_bit(c, addr, 2);
        expect_stale_read(c, addr, what);
        write_word(c, addr, random_data());
        expect_read(c, addr, 0, 0, $sformatf("%s, rewritten", what));
      end
    end
    set_repair(c, 1'b1);
    drain(c);
    case_verdict("pending patch met in the read-check", errors_before,
                 "each codeword corrected and flagged, no patch applied after the update");
  endtask

  // Write a word, read it clean, so that the word holds neither a patch nor
  // an update that a read has not yet met, then flip data bit 0 of codeword 0
  // (column 07)
  task automatic upset_after_clean_read(int c, logic [19:0] addr, string what);
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, $sformatf("%s, clean read after the write", what));
    flip_bit(c, addr, 0);
  endtask

  // After a read older than an update, upsets at bits 1 and 2 of the new
  // data (columns 0B and 0D): the patch 07 that the older read stored must
  // not be applied, so the next read is poisoned with the data as read
  task automatic double_after_older_read(int c, logic [19:0] addr, string what);
    flip_bit(c, addr, 1);
    flip_bit(c, addr, 2);
    expect_stale_read(c, addr, $sformatf("%s, upsets at bits 1 and 2 of the new data", what));
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, $sformatf("%s, rewritten", what));
  endtask

  // A lookup taken at the controller in the cycle before an update of its
  // word, returned 1, 2, 12 or 31 cycles after its take, so in the cycle of
  // the update's take or later. It is decided with the data from before the
  // update: corrected at bit 0, right, and the word queued. Then upsets at
  // bits 1 and 2 of the new data, read by a lookup, or by the repair of the
  // queued word, which writes codeword 0 back as read.
  task automatic read_before_update(int c);
    int delays [4] = '{1, 2, 12, 31};
    logic [19:0] addr;
    logic [11:0] tag;
    logic [287:0] old_word;
    logic [287:0] as_read;
    logic [31:0] levels;
    response_t response;
    longint return_cycle;
    int errors_before;
    string what;
    string step;
    cycle_limit += 14000;
    errors_before = error_count;
    set_repair(c, 1'b0);
    for (int repair = 0; repair < 2; repair++) begin
      step = "a lookup";
      if (repair) step = "repair";
      note($sformatf("cancel: lookup taken in the cycle before an update of its word, returned after the update's take, then %s",
                     step));
      foreach (delays[index]) begin
        what = $sformatf("lookup returned %0d cycles after its take, then %s", delays[index], step);
        addr = fresh_address(c, 90 + 4 * repair + index);
        upset_after_clean_read(c, addr, what);
        old_word = truth[c][addr];
        reg_read(c, CH_LEVELS, levels);

        // the read and the update leave in consecutive cycles, the read returns after a fixed latency
        latency_min[c] = delays[index] - 1;
        latency_max[c] = delays[index] - 1;
        tag = enqueue_read(c, addr);
        enqueue_write(c, addr, random_data());
        wait_response(c, tag, response);
        wait_issued(c);
        latency_min[c] = 4;
        latency_max[c] = 4;
        return_cycle = response.cycle - 5;
        note($sformatf("cancel: %s, update taken in cycle %0d, read taken in cycle %0d and returned in cycle %0d", what,
                       live_write_cycle[c][addr], return_cycle - delays[index], return_cycle));
        if (return_cycle - live_write_cycle[c][addr] != delays[index] - 1) begin
          fail($sformatf("%s: set-up missed, update taken in cycle %0d, read returned in cycle %0d", what,
                         live_write_cycle[c][addr], return_cycle));
        end
        if (!response.corrected || response.poisoned || (response.data != word_data(old_word))) begin
          fail($sformatf("%s: read older than the update gave corrected %0d poisoned %0d data %064h, expected the data before the update %064h",
                         what, response.corrected, response.poisoned, response.data, word_data(old_word)));
        end
        expect_register(c, CH_LEVELS, levels + 32'd1, 32'h7F, {what, ": LEVELS after the read older than the update"});

        if (repair) begin
          flip_bit(c, addr, 1);
          flip_bit(c, addr, 2);
          as_read = device_read(c, addr);
          set_repair(c, 1'b1);
          drain(c);
          if (!repair_data[c].exists(addr)) begin
            fail($sformatf("%s: no repair write of the queued word %05h", what, addr));
          end else if (repair_data[c][addr][0 +: 72] != as_read[0 +: 72]) begin
            fail($sformatf("%s: codeword 0 with upsets at bits 1 and 2 written back as %018h (syndrome %02h), read as %018h, truth %018h",
                           what, repair_data[c][addr][0 +: 72], syndrome(repair_data[c][addr][0 +: 72]), as_read[0 +: 72],
                           truth[c][addr][0 +: 72]));
          end
          set_repair(c, 1'b0);
          expect_stale_read(c, addr, $sformatf("%s, read after the repair", what));
          write_word(c, addr, random_data());
          expect_read(c, addr, 0, 0, $sformatf("%s, rewritten", what));
        end else begin
          double_after_older_read(c, addr, what);
        end
      end
    end
    set_repair(c, 1'b1);
    drain(c);
    case_verdict("lookup older than the update", errors_before,
                 "read decided with the data before the update, no patch from that data applied after it");
  endtask

  // A scrub read of a word, taken before an update of the word and returned
  // 0, 1, 2, 11 or 30 cycles after the update's take: it queues the word, and
  // no patch from the data before the update is applied after it
  task automatic scrub_before_update(int c, int issue_latency);
    int after [5] = '{0, 1, 2, 11, 30};
    logic [19:0] addr;
    logic [31:0] levels;
    longint taken_at;
    longint update_at;
    int errors_before;
    string what;
    note("cancel: scrub read taken before an update of its word, returned after the update's take");
    cycle_limit += 10000;
    errors_before = error_count;
    set_repair(c, 1'b0);
    foreach (after[index]) begin
      what = $sformatf("scrub read returned %0d cycles after the update's take", after[index]);
      addr = fresh_address(c, 100 + index);
      upset_after_clean_read(c, addr, what);
      reg_read(c, CH_LEVELS, levels);

      // one scrub read of the word, held in the device, then scrub off
      hold_sources[c] = 4'b0010;
      reg_write(c, CH_SCRUB_ADDR, {12'h0, addr});
      reg_write(c, CH_CTRL, 32'h2);
      wait_pending(c, SRC_SCRUB, addr, what);
      reg_write(c, CH_CTRL, 32'h0);
      hold_sources[c] = 4'b0000;

      // the update of the word, and the scrub read returned after its take
      taken_at = cyc + 14;
      update_at = taken_at + issue_latency;
      release_at(c, find_pending(c, SRC_SCRUB, addr, 1'b1), update_at + after[index]);
      wait_until_cycle(taken_at - 1);
      enqueue_write(c, addr, random_data());
      wait_issued(c);
      wait_until_cycle(update_at + after[index] + 8);
      release_held(c, SRC_SCRUB);
      note($sformatf("cancel: %s, update taken in cycle %0d, scrub read returned in cycle %0d", what,
                     live_write_cycle[c][addr], update_at + after[index]));
      if (live_write_cycle[c][addr] != update_at) begin
        fail($sformatf("%s: set-up missed, update taken in cycle %0d, expected %0d", what, live_write_cycle[c][addr],
                       update_at));
      end
      expect_register(c, CH_LEVELS, levels + 32'd1, 32'h7F, {what, ": LEVELS after the scrub read"});
      double_after_older_read(c, addr, what);
    end
    set_repair(c, 1'b1);
    drain(c);
    case_verdict("scrub read older than the update", errors_before,
                 "word queued by the older scrub read, no patch from the data before the update applied after it");
  endtask

  // A verify read of a word, taken before an update of the word and returned
  // 1, 2, 11 or 30 cycles after the update's take. A stuck bit 0 survives the
  // repair write, so the verify read finds the upset through the pending
  // patch 07, and the bit is released before the update. The verify read
  // marks no patch failed, and no patch from the data before the update is
  // applied after it.
  task automatic verify_before_update(int c, int issue_latency);
    int after [4] = '{1, 2, 11, 30};
    logic [19:0] addr;
    logic [31:0] repaired [2];
    logic [31:0] failed [2];
    longint taken_at;
    longint update_at;
    int errors_before;
    string what;
    note("cancel: verify read taken before an update of its word, returned after the update's take");
    cycle_limit += 12000;
    errors_before = error_count;
    foreach (after[index]) begin
      what = $sformatf("verify read returned %0d cycles after the update's take", after[index]);
      addr = fresh_address(c, 105 + index);
      write_word(c, addr, random_data());
      expect_read(c, addr, 0, 0, $sformatf("%s, clean read after the write", what));

      // the repair writes the word back, the stuck bit stays wrong for the verify read
      stick_bit(c, addr, 0, ~truth[c][addr][0]);
      set_repair(c, 1'b1);
      hold_sources[c] = 4'b1000;
      expect_read(c, addr, 1, 0, $sformatf("%s, stuck bit 0", what));
      wait_pending(c, SRC_VERIFY, addr, what);
      hold_sources[c] = 4'b0000;
      release_bit(c, addr, 0);
      set_repair(c, 1'b0);
      reg_read(c, CH_CNT_REPAIRED, repaired[0]);
      reg_read(c, CH_CNT_FAILED, failed[0]);

      // the update of the word, and the verify read returned after its take
      taken_at = cyc + 14;
      update_at = taken_at + issue_latency;
      release_at(c, find_pending(c, SRC_VERIFY, addr, 1'b1), update_at + after[index]);
      wait_until_cycle(taken_at - 1);
      enqueue_write(c, addr, random_data());
      wait_issued(c);
      wait_until_cycle(update_at + after[index] + 8);
      note($sformatf("cancel: %s, update taken in cycle %0d, verify read returned in cycle %0d", what,
                     live_write_cycle[c][addr], update_at + after[index]));
      if (live_write_cycle[c][addr] != update_at) begin
        fail($sformatf("%s: set-up missed, update taken in cycle %0d, expected %0d", what, live_write_cycle[c][addr],
                       update_at));
      end
      reg_read(c, CH_CNT_REPAIRED, repaired[1]);
      reg_read(c, CH_CNT_FAILED, failed[1]);
      if ((repaired[1] - repaired[0] != 1) || (failed[1] != failed[0])) begin
        fail($sformatf("%s: CNT_REPAIRED went up by %0d and CNT_FAILED by %0d, expected 1 and 0", what,
                       repaired[1] - repaired[0], failed[1] - failed[0]));
      end
      double_after_older_read(c, addr, what);

      // the word queued again by its verify read is repaired before the next one starts
      set_repair(c, 1'b1);
      drain(c);
      expect_clean(c, addr, what);
    end
    case_verdict("verify read older than the update", errors_before,
                 "no failed patch from the data before the update, double upset after it poisoned");
  endtask

  // A word never updated holds a pending patch at bit x and a second upset
  // at bit y of codeword 1. Its lookup returns in the cycle in which the
  // controller takes an update of another word of the set, or one or two
  // cycles before that take: corrected at x and y, data right. The same with
  // an update of the word itself: corrected, with the data from before the
  // update.
  task automatic return_at_update(int c, int issue_latency);
    logic [19:0] addr;
    logic [19:0] other;
    logic [19:0] words [$];
    logic [11:0] tag;
    logic [287:0] old_word;
    response_t response;
    longint taken_at;
    longint update_at;
    int errors_before;
    int x = 72 + 9;
    int y = 72 + 44;
    string what;
    string target;
    cycle_limit += 8000;
    errors_before = error_count;
    set_repair(c, 1'b0);
    for (int self = 0; self < 2; self++) begin
      target = "another word of the set";
      if (self) target = "the word";
      note($sformatf("cancel: patched word with a second upset returned at the take of an update of %s", target));
      for (int ahead = 0; ahead <= 2; ahead++) begin
        what = $sformatf("return %0d cycles before the take of an update of %s", ahead, target);
        addr = fresh_address(c, 110 + 3 * self + ahead);
        other = self ? addr : fresh_address(c, 110 + 3 * self + ahead);
        if (!self) words.push_back(addr);

        // pending patch at x, then the second upset
        flip_bit(c, addr, x);
        expect_read(c, addr, 1, 0, $sformatf("%s, first upset", what));
        flip_bit(c, addr, y);
        old_word = truth[c][addr];

        hold_sources[c] = 4'b0001;
        tag = enqueue_read(c, addr);
        wait_pending(c, SRC_LIVE, addr, what);
        hold_sources[c] = 4'b0000;
        taken_at = cyc + 14;
        update_at = taken_at + issue_latency;
        release_at(c, find_pending(c, SRC_LIVE, addr, 1'b1), update_at - ahead);
        wait_until_cycle(taken_at - 1);
        enqueue_write(c, other, random_data());
        wait_response(c, tag, response);
        wait_issued(c);
        note($sformatf("cancel: %s, update taken in cycle %0d, read returned in cycle %0d", what,
                       live_write_cycle[c][other], response.cycle - 5));
        if ((live_write_cycle[c][other] != update_at) || (response.cycle - 5 != update_at - ahead)) begin
          fail($sformatf("%s: set-up missed, update taken in cycle %0d, read returned in cycle %0d, expected %0d and %0d",
                         what, live_write_cycle[c][other], response.cycle - 5, update_at, update_at - ahead));
        end
        if (!response.corrected || response.poisoned || (response.data != word_data(old_word))) begin
          fail($sformatf("%s: upsets at bits %0d and %0d gave corrected %0d poisoned %0d data %064h, expected %064h",
                         what, x, y, response.corrected, response.poisoned, response.data, word_data(old_word)));
        end

        // the word after its own update reads clean, a patched word beside the update still corrects both bits
        if (self) begin
          expect_read(c, addr, 0, 0, $sformatf("%s, read after the update", what));
        end else begin
          expect_read(c, other, 0, 0, $sformatf("%s, the updated word", what));
          expect_read(c, addr, 1, 0, $sformatf("%s, read again", what));
        end
      end
    end
    set_repair(c, 1'b1);
    drain(c);
    foreach (words[index]) expect_clean(c, words[index], "patched word beside an update");
    case_verdict("return at the take of an update", errors_before,
                 "second upset corrected through the patch, data from before the update");
  endtask

  // Update 16 words beside pending patches in sets 0 to 15, so that the
  // records run out and the later updates mark their own sets, then read a
  // second upset in a patched word of every other set: each is corrected
  task automatic marks_stay_in_their_sets(int c);
    logic [19:0] patched [128];
    logic [19:0] updated [16];
    int errors_before;
    errors_before = error_count;
    cycle_limit += 30000;
    set_repair(c, 1'b0);
    note($sformatf("cancel: ch%0d, 16 updates beside pending patches, then a second upset in sets 16 to 127", c));
    for (int set = 0; set < 128; set++) begin
      patched[set] = {13'h1357, 7'(set)};
      write_word(c, patched[set], random_data());
      flip_bit(c, patched[set], 5);
      expect_read(c, patched[set], 1, 0, $sformatf("set %0d, first upset", set));
    end

    // more updates than records
    for (int set = 0; set < 16; set++) begin
      updated[set] = {13'h1468, 7'(set)};
      write_word(c, updated[set], random_data());
    end

    // second upsets outside the marked sets
    for (int set = 16; set < 128; set++) begin
      flip_bit(c, patched[set], 40);
      expect_read(c, patched[set], 1, 0, $sformatf("set %0d, second upset after the marks of sets 0 to 15", set));
    end

    // rewrite the words and let the queued repairs end
    for (int set = 0; set < 128; set++) write_word(c, patched[set], random_data());
    set_repair(c, 1'b1);
    drain(c);
    case_verdict("marks stay in their sets", errors_before,
                 "updates beyond the records mark only their own sets, second upsets elsewhere corrected");
  endtask

  task automatic test_cancel();
    int c = 1;
    int issue_latency;
    cycle_limit = 12000;
    background(0);
    calibrate_issue(c, issue_latency);
    for (int offset = -3; offset <= 8; offset++) begin
      cancel_point(c, issue_latency, offset, 0, (offset >= 3) && (offset <= 6));
    end
    for (int variant = 1; variant <= 3; variant++) cancel_point(c, issue_latency, 0, variant, 1'b1);
    stale_before_verify(c);
    stale_in_readcheck(c, issue_latency);
    stale_confirmed_in_readcheck(c, issue_latency);
    read_before_update(c);
    scrub_before_update(c, issue_latency);
    verify_before_update(c, issue_latency);
    return_at_update(c, issue_latency);
    marks_stay_in_their_sets(c);
    expect_register(c, CH_LEVELS, 32'h0, 32'h1F7F, "LEVELS after the cancel runs");
    check_counters(c, "cancel");
    stop_background(0);
    check_counters(0, "cancel, background channel");
  endtask

  // ---------------------------------------------------------------------------
  // full: repair queue, hazard window and shadow set at their limits
  // ---------------------------------------------------------------------------

  // Background log reader of test_full. Its stop flag is static because a
  // join_none branch gets copies of the task's automatic variables.
  bit          log_reader_stop;
  logic [31:0] log_reader_value;

  task automatic test_full();
    int c = 0;
    logic [19:0] words [$];
    logic [19:0] set_words [5];
    logic [19:0] refused_word;
    logic [11:0] tags [$];
    logic [31:0] value;
    logic [63:0] entry;
    response_t response;
    int hazard_max;
    int errors_before;
    cycle_limit = 24000;
    background(1);
    set_repair(c, 1'b0);

    // Seventy corrupted words with repair off: 64 queued, 6 refused
    note("full: 70 words pushed into the 64-word repair queue");
    for (int index = 0; index < 70; index++) begin
      words.push_back(fresh_address(c, index));
      enqueue_write(c, words[index], random_data());
    end
    wait_issued(c);
    for (int index = 0; index < 70; index++) flip_bit(c, words[index], 72 * (index % 4) + (index * 7) % 72);
    for (int index = 0; index < 70; index++) tags.push_back(enqueue_read(c, words[index]));

    // APB reads of the log take its port now and then, so that entries wait
    // in the write FIFO while an event arrives in every cycle
    log_reader_stop = 1'b0;
    fork
      while (!log_reader_stop) reg_read(0, CH_LOG_DATA_LO, log_reader_value);
    join_none
    for (int index = 0; index < 70; index++) begin
      wait_response(c, tags[index], response);
      if (!response.corrected || response.poisoned) fail($sformatf("full: word %0d corrected %0d poisoned %0d",
                                                                   index, response.corrected, response.poisoned));
    end
    log_reader_stop = 1'b1;
    wait_cycles(20);
    expect_register(c, CH_LEVELS, 32'h40, 32'h1F7F, "LEVELS with a full queue and repair off");
    expect_register(c, CH_CNT_QUEUE_DROP, 32'd6, 32'hFFFF, "CNT_QUEUE_DROP after 70 pushes");
    expect_register(c, CH_LOG_WR_PTR, 32'h4646, 32'h1FFFF, "LOG_WR_PTR after 70 events");

    // every entry in return order, the last six refused by the full queue
    for (int index = 0; index < 70; index++) begin
      read_log_entry(c, entry);
      expect_entry(entry, words[index], 4'b0001 << (index % 4), column_table[(index * 7) % 72],
                   (index < 64) ? KIND_CORRECTED : KIND_QUEUE_FULL, -1, $sformatf("pushed word %0d", index));
    end

    // A refused word's pending patch made stale by an update
    note("full: pending patch of a refused word, update, upsets at bits 1 and 2");
    errors_before = error_count;
    refused_word = fresh_address(c, 100);
    patch_then_update(c, refused_word, "word refused by the full queue");
    expect_register(c, CH_CNT_QUEUE_DROP, 32'd7, 32'hFFFF, "CNT_QUEUE_DROP after the refused word");
    expect_stale_read(c, refused_word, "refused word after its update");
    write_word(c, refused_word, random_data());
    expect_read(c, refused_word, 0, 0, "refused word rewritten");
    case_verdict("stale patch of a refused word", errors_before, "double upset after the update poisoned, data as read");

    // Repair with long internal latency, so that every hazard entry fills
    // while the queue still holds words
    note("full: repair with a full hazard window");
    latency_min[c] = 24;
    latency_max[c] = 24;
    set_repair(c, 1'b1);
    hazard_max = 0;
    for (int poll = 0; poll < 4; poll++) begin
      reg_read(c, CH_LEVELS, value);
      if (value[12:8] > hazard_max) hazard_max = value[12:8];
      note($sformatf("full: LEVELS shows %0d queued words, %0d hazard entries", value[6:0], value[12:8]));
    end
    drain(c);
    latency_min[c] = 4;
    latency_max[c] = 4;
    // the window holds 4 to 16 entries, so at least 4 must have been busy
    // together while the queue still held words
    if (hazard_max < 4) fail($sformatf("full: LEVELS showed at most %0d hazard entries in use during the backlog", hazard_max));
    if (entries_busy_max[c] < hazard_max) begin
      fail($sformatf("full: LEVELS showed %0d hazard entries, the controller saw at most %0d repairs open",
                     hazard_max, entries_busy_max[c]));
    end
    note($sformatf("full: at most %0d hazard entries busy at the controller", entries_busy_max[c]));
    for (int index = 0; index < 64; index++) expect_clean(c, words[index], "queued word");
    for (int index = 64; index < 70; index++) expect_dirty(c, words[index], "word refused by the full queue");

    // The refused words are pushed again by a later read
    // Their patch explains the raw syndrome, so the chosen syndrome is 0 and
    // only the pending patch with the queued bit clear asks for the push.
    note("full: refused words read again");
    errors_before = error_count;
    clear_register(c, CH_CNT_QUEUE_DROP);
    for (int index = 64; index < 70; index++) expect_read(c, words[index], 1, 0, "refused word read again");
    drain(c);
    for (int index = 64; index < 70; index++) expect_clean(c, words[index], "refused word after a later read");
    expect_register(c, CH_LEVELS, 32'h0, 32'h1F7F, "LEVELS after the backlog");
    expect_register(c, CH_CNT_QUEUE_DROP, 32'd0, 32'hFFFF, "CNT_QUEUE_DROP after the refused words were read again");
    case_verdict("refused push", errors_before, "6 words refused by the full queue pushed again and repaired by a later read");

    // Five patched words in one shadow set
    note("full: five patched words in one shadow set");
    set_repair(c, 1'b0);
    for (int index = 0; index < 5; index++) begin
      set_words[index] = fresh_address(c, 99);
      enqueue_write(c, set_words[index], random_data());
    end
    wait_issued(c);
    for (int index = 0; index < 5; index++) flip_bit(c, set_words[index], 72 + 11 + index);
    clear_register(c, CH_CNT_SET_DROP);
    for (int index = 0; index < 5; index++) expect_read(c, set_words[index], 1, 0, "word in a full set");
    wait_cycles(10);
    expect_register(c, CH_CNT_SET_DROP, 32'd1, 32'hFFFF, "CNT_SET_DROP after the fifth word");
    reg_read(c, CH_LOG_WR_PTR, value);
    reg_write(c, CH_LOG_RD_PTR, {24'h0, value[7:0] - 8'd1});
    read_log_entry(c, entry);
    expect_entry(entry, set_words[4], 4'b0010, column_table[11 + 4], KIND_SET_FULL, -1, "fifth word in one set");

    // a patched word takes a second upset, the unpatched one is poisoned
    flip_bit(c, set_words[0], 72 + 50);
    expect_read(c, set_words[0], 1, 0, "second upset in a patched word of a full set");
    flip_bit(c, set_words[4], 72 + 50);
    expect_read(c, set_words[4], 0, 1, "second upset in the word that found its set full");
    set_repair(c, 1'b1);
    drain(c);
    for (int index = 0; index < 4; index++) expect_clean(c, set_words[index], "word of the full set");
    expect_dirty(c, set_words[4], "uncorrectable word of the full set");
    write_word(c, set_words[4], random_data());
    expect_read(c, set_words[4], 0, 0, "uncorrectable word rewritten");
    drain(c);
    refused_repush(c);
    stuck_bit_busy_bucket(c, 4000);
    saturated_buckets(c);
    lookups_across_update(c);
    check_counters(c, "full");
    stop_background(1);
    saturated_buckets(1);
    stuck_bit_saturated_bucket(1, 4000);
    check_counters(1, "full, channel 1");
  endtask

  // A scrub finds word 5 queued in the other pass while the queue is full.
  // The refused re-push leaves the word queued, so lookups push nothing.
  // Hold 32 lookups of one word at the controller, so that the count of
  // the word's bucket saturates, then read a second upset in a patched word
  // of the same set: it is corrected. Repeat for every bucket. The counts
  // stay saturated until the next core reset.
  task automatic saturated_buckets(int c);
    logic [19:0] patched;
    logic [19:0] held;
    logic [11:0] tags [32];
    response_t response;
    int errors_before;
    errors_before = error_count;
    cycle_limit += 12000;
    set_repair(c, 1'b0);
    note($sformatf("full: ch%0d, 32 lookups held in each bucket, then a second upset in a patched word beside them", c));
    for (int bucket = 0; bucket < 32; bucket++) begin
      patched = fresh_address(c, 32 + bucket);
      held = fresh_address(c, 32 + bucket);
      write_word(c, patched, random_data());
      write_word(c, held, random_data());
      flip_bit(c, patched, 5);
      expect_read(c, patched, 1, 0, $sformatf("bucket %0d, first upset", bucket));

      // hold the lookups until all 32 are at the controller
      return_pause[c] = 1'b1;
      for (int index = 0; index < 32; index++) tags[index] = enqueue_read(c, held);
      wait_issued(c);
      return_pause[c] = 1'b0;
      for (int index = 0; index < 32; index++) begin
        wait_response(c, tags[index], response);
        if (response.corrected || response.poisoned) begin
          fail($sformatf("bucket %0d: held lookup %0d of %05h gave corrected %0d poisoned %0d, expected clean",
                         bucket, index, held, response.corrected, response.poisoned));
        end
      end

      flip_bit(c, patched, 40);
      expect_read(c, patched, 1, 0, $sformatf("bucket %0d, second upset after 32 held lookups", bucket));
      write_word(c, patched, random_data());
    end
    set_repair(c, 1'b1);
    drain(c);
    case_verdict("saturated buckets", errors_before,
                 "32 lookups held in each bucket, second upsets beside them corrected");
  endtask

  // In every bucket, hold 32 lookups of one word at the controller, take an
  // update of the word behind them, then return them. The lookups hold the
  // data before the update, with an upset at bit 0 (column 07), so no patch
  // from them may be applied to the new data: upsets at bits 1 and 2 of the
  // new data (0B and 0D) read poisoned. A bucket count that misses a held
  // read closes the word's record before the lookups return.
  task automatic lookups_across_update(int c);
    logic [19:0] addr;
    logic [287:0] old_word;
    logic [11:0] tags [32];
    response_t response;
    int errors_before;
    errors_before = error_count;
    cycle_limit += 12000;
    set_repair(c, 1'b0);
    note($sformatf("full: ch%0d, 32 lookups held across an update of their word in each bucket", c));
    for (int bucket = 0; bucket < 32; bucket++) begin
      addr = fresh_address(c, 64 + bucket);
      write_word(c, addr, random_data());
      flip_bit(c, addr, 0);
      old_word = truth[c][addr];

      // hold the lookups until the update behind them is taken
      return_pause[c] = 1'b1;
      for (int index = 0; index < 32; index++) tags[index] = enqueue_read(c, addr);
      enqueue_write(c, addr, random_data());
      wait_issued(c);
      return_pause[c] = 1'b0;
      for (int index = 0; index < 32; index++) begin
        wait_response(c, tags[index], response);
        if (!response.corrected || response.poisoned || (response.data != word_data(old_word))) begin
          fail($sformatf("bucket %0d: held lookup %0d of %05h gave corrected %0d poisoned %0d data %064h, expected %064h",
                         bucket, index, addr, response.corrected, response.poisoned, response.data,
                         word_data(old_word)));
        end
      end
      double_after_older_read(c, addr, $sformatf("bucket %0d, lookups held across the update", bucket));
    end
    set_repair(c, 1'b1);
    drain(c);
    case_verdict("lookups across an update", errors_before,
                 "32 lookups held across the update of their word in each bucket, upsets after it poisoned");
  endtask

  // Stop flag of the busy-bucket lookups, static because they run in a
  // join_none branch
  bit busy_bucket_stop;

  // Stick a bit of an updated word whose record stays open, turn repair on,
  // look the word up once and leave it for the given cycles. The word is
  // repaired once, its verify read still needs the patch, which becomes
  // failed, and the word is not queued again. Gives the fewest reads of
  // the word's bucket held at the controller in that time.
  task automatic stuck_bit_rounds(int c, logic [19:0] addr, int position, int cycles, string name,
                                  output int bucket_low);
    logic [31:0] repaired [2];
    logic [31:0] failed [2];
    longint      reads [2];
    longint      writes [2];
    longint      verifies [2];
    longint      started;
    int          held;
    response_t   response;

    // Stick the bit and count from here
    stick_bit(c, addr, position, ~truth[c][addr][position]);
    reg_read(c, CH_CNT_REPAIRED, repaired[0]);
    reg_read(c, CH_CNT_FAILED, failed[0]);
    reads[0] = internal_count[c][2];
    writes[0] = internal_count[c][0];
    verifies[0] = internal_count[c][3];
    started = cyc;

    // Look the word up once with repair on
    set_repair(c, 1'b1);
    read_word(c, addr, response);
    if (!response.corrected || response.poisoned) begin
      fail($sformatf("%s: lookup with a stuck bit %0d gave corrected %0d poisoned %0d", name, position,
                     response.corrected, response.poisoned));
    end

    // Watch the bucket while the repair runs
    bucket_low = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      held = 0;
      foreach (pending[c][index]) if (pending[c][index].addr[4:0] == addr[4:0]) held++;
      if ((bucket_low < 0) || (held < bucket_low)) bucket_low = held;
    end

    // Stop the busy-bucket lookups, if any
    busy_bucket_stop = 1'b1;
    drain(c);

    // Expect one repair round, ended by a failing verify read
    reads[1] = internal_count[c][2];
    writes[1] = internal_count[c][0];
    verifies[1] = internal_count[c][3];
    reg_read(c, CH_CNT_REPAIRED, repaired[1]);
    reg_read(c, CH_CNT_FAILED, failed[1]);
    note($sformatf("full: %s, %0d repair reads, %0d repair writes and %0d verify reads in %0d cycles, CNT_FAILED up by %0d",
                   name, reads[1] - reads[0], writes[1] - writes[0], verifies[1] - verifies[0], cyc - started,
                   failed[1] - failed[0]));
    if ((reads[1] - reads[0] != 1) || (writes[1] - writes[0] != 1) || (verifies[1] - verifies[0] != 1)) begin
      fail($sformatf("%s: %0d repair reads, %0d repair writes and %0d verify reads in %0d cycles, expected one round",
                     name, reads[1] - reads[0], writes[1] - writes[0], verifies[1] - verifies[0], cyc - started));
    end
    if ((repaired[1] != repaired[0]) || (failed[1] - failed[0] != 1)) begin
      fail($sformatf("%s: CNT_REPAIRED went up by %0d and CNT_FAILED by %0d, expected 0 and 1", name,
                     repaired[1] - repaired[0], failed[1] - failed[0]));
    end
    expect_register(c, CH_LEVELS, 32'h0, 32'h1F7F, {name, ": LEVELS after the repair round"});

    // Read through the failed patch, then release the bit
    expect_read(c, addr, 1, 0, {name, ", read through the failed patch"});
    release_bit(c, addr, position);
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, {name, ", bit released and rewritten"});
    drain(c);
  endtask

  // Hold 31 lookups of one bucket at the controller and return them, so
  // that the bucket's count stays at 31 until the next core reset. Then
  // update a word of the bucket and stick one of its bits.
  task automatic stuck_bit_saturated_bucket(int c, int cycles);
    logic [19:0] held;
    logic [19:0] addr;
    logic [11:0] tags [31];
    response_t response;
    int errors_before;
    int bucket_low;
    int position = 72 * 2 + 33;
    note($sformatf("full: ch%0d, 31 lookups held in one bucket, then a stuck bit in an updated word of the bucket", c));
    cycle_limit += cycles + 4000;
    errors_before = error_count;
    set_repair(c, 1'b0);
    held = fresh_address(c, 51);
    addr = fresh_address(c, 83);
    write_word(c, held, random_data());

    // Hold the lookups until all 31 are at the controller
    return_pause[c] = 1'b1;
    for (int index = 0; index < 31; index++) tags[index] = enqueue_read(c, held);
    wait_issued(c);
    return_pause[c] = 1'b0;
    for (int index = 0; index < 31; index++) wait_response(c, tags[index], response);

    // Update the word with the count at 31
    write_word(c, addr, random_data());
    stuck_bit_rounds(c, addr, position, cycles, "stuck bit in a saturated bucket", bucket_low);
    case_verdict("stuck bit in a saturated bucket", errors_before,
                 $sformatf("31 lookups held, stuck bit %0d repaired once in a wait of %0d cycles, its patch failed", position,
                           cycles));
  endtask

  // Look up another word of one bucket every third cycle, each returned 24
  // cycles after its take, so that the bucket always has a read
  // outstanding. Update a word of the bucket and stick one of its bits.
  task automatic stuck_bit_busy_bucket(int c, int cycles);
    logic [19:0] other;
    logic [19:0] addr;
    longint updated_at;
    int errors_before;
    int bucket_low;
    int position = 72 + 21;
    note($sformatf("full: ch%0d, lookups of one bucket every third cycle, then a stuck bit in an updated word of it", c));
    cycle_limit += cycles + 4000;
    errors_before = error_count;
    set_repair(c, 1'b0);
    other = fresh_address(c, 46);
    addr = fresh_address(c, 110);
    write_word(c, other, random_data());
    write_word(c, addr, random_data());

    // Keep the bucket busy
    latency_min[c] = 23;
    latency_max[c] = 23;
    busy_bucket_stop = 1'b0;
    fork
      while (!busy_bucket_stop) begin
        void'(enqueue_read(c, other));
        wait_cycles(3);
      end
    join_none
    wait_cycles(60);

    // Update the word while reads of its bucket are outstanding
    // The lookups never leave the request queues empty, so wait for the
    // update's take instead of an empty queue.
    updated_at = live_write_cycle[c][addr];
    enqueue_write(c, addr, random_data());
    while (live_write_cycle[c][addr] == updated_at) @(negedge core_clk);
    stuck_bit_rounds(c, addr, position, cycles, "stuck bit in a busy bucket", bucket_low);
    latency_min[c] = 4;
    latency_max[c] = 4;
    if (bucket_low < 1) fail($sformatf("stuck bit in a busy bucket: set-up missed, the bucket had %0d reads held", bucket_low));
    case_verdict("stuck bit in a busy bucket", errors_before,
                 $sformatf("at least %0d reads of the bucket held, stuck bit %0d repaired once in a wait of %0d cycles, its patch failed",
                           bucket_low, position, cycles));
  endtask

  task automatic refused_repush(int c);
    logic [19:0] scrubbed = 20'h00005;
    logic [19:0] others [63];
    logic [31:0] value;
    int errors_before;
    note("full: scrub re-push of a queued word refused by the full queue");
    errors_before = error_count;
    cycle_limit += 12000;
    reg_write(c, CH_CTRL, 32'h0);
    reg_write(c, CH_SCRUB_INTERVAL, 32'd1);
    clear_register(c, CH_CNT_QUEUE_DROP);

    // Queue word 5 in pass 0, then 63 more words
    enqueue_write(c, scrubbed, random_data());
    for (int index = 0; index < 63; index++) begin
      others[index] = fresh_address(c, index);
      enqueue_write(c, others[index], random_data());
    end
    wait_issued(c);
    flip_bit(c, scrubbed, 72 + 21);
    for (int index = 0; index < 63; index++) flip_bit(c, others[index], 72 * (index % 4) + (index * 5) % 72);
    reg_read(c, CH_SCRUB_ADDR, value);
    if (value[31]) fail($sformatf("full: SCRUB_ADDR %08h, expected pass 0 before the wrap", value));
    expect_read(c, scrubbed, 1, 0, "word 5 queued in pass 0");
    for (int index = 0; index < 63; index++) expect_read(c, others[index], 1, 0, "word queued behind word 5");
    expect_register(c, CH_LEVELS, 32'h40, 32'h1F7F, "LEVELS with word 5 and 63 more queued");

    // Scrub across the wrap into pass 1 and past word 5
    reg_write(c, CH_SCRUB_ADDR, 32'hFFFFC);
    reg_write(c, CH_CTRL, 32'h2);
    wait_scrub_past(c, scrubbed, 1, "full: wrap into pass 1");
    reg_write(c, CH_CTRL, 32'h0);
    wait_cycles(20);
    expect_register(c, CH_CNT_QUEUE_DROP, 32'd1, 32'hFFFF, "CNT_QUEUE_DROP after the scrub re-push of word 5");

    // Look up the queued word four times
    for (int index = 0; index < 4; index++) expect_read(c, scrubbed, 1, 0, "lookup of word 5 after the refused re-push");
    wait_cycles(10);
    expect_register(c, CH_CNT_QUEUE_DROP, 32'd1, 32'hFFFF, "CNT_QUEUE_DROP after four lookups of word 5");
    expect_register(c, CH_LEVELS, 32'h40, 32'h1F7F, "LEVELS after four lookups of word 5");

    // Repair the backlog
    set_repair(c, 1'b1);
    drain(c);
    expect_clean(c, scrubbed, "word 5");
    for (int index = 0; index < 63; index++) expect_clean(c, others[index], "word queued behind word 5");
    expect_register(c, CH_LEVELS, 32'h0, 32'h1F7F, "LEVELS after the backlog behind word 5");
    case_verdict("refused re-push", errors_before, "word 5 stays queued after its scrub re-push is refused");
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: core reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  // time of the n-th rising edge of apb_clk after t, t not before the last edge
  function automatic realtime apb_edge_after(realtime t, int n);
    return apb_edge_time + 10.0 * ($floor((t - apb_edge_time) / 10.0) + n);
  endfunction

  // Pulse core_rst_n for exactly length core cycles, from 0.37 of a period after an edge
  task automatic pulse_core_reset_from_edge(int length, output realtime release_time);
    #(0.37 * core_period);
    core_rst_n = 1'b0;
    note_core_reset_assert();
    repeat (length) @(posedge core_clk);
    #(0.37 * core_period);
    core_rst_n = 1'b1;
    reset_release_cycle = cyc;
    release_time = $realtime;
  endtask

  // Short core reset, then a SCRUB_INTERVAL write or a LOG_DATA_HI read of
  // channel 0 whose setup phase is sampled delay to delay + 1 core cycles
  // after core_rst_n rises. The access must end with pslverr and no effect,
  // or be served. The check read is set up on the fifth apb_clk edge after
  // the internal reset ends and must be served.
  task automatic short_reset_access(int length, bit read_log, int delay, logic [31:0] written,
                                    inout int refused, inout int served, inout int checks_on_point);
    realtime target;
    realtime release_time;
    realtime reset_end;
    realtime point;
    realtime check_setup;
    real offset;
    logic [31:0] data;
    logic [31:0] check_data;
    logic [31:0] expected;
    bit error;
    bit aborted;
    bit check_error;
    bit check_aborted;
    string what;
    string access;
    string outcome;

    if (read_log) access = "LOG_DATA_HI read";
    else access = "SCRUB_INTERVAL write";
    what = $sformatf("core reset sweep, core_rst_n low for %0d cycles, %s sampled %0d cycles after it rose", length,
                     access, delay);

    // Aim the setup phase at the apb_clk edge three periods ahead, and the
    // release of core_rst_n delay cycles before it
    @(posedge apb_clk);
    target = $realtime + 30.0;
    fork
      begin
        do @(posedge core_clk);
        while (target - ($realtime + (0.37 + length) * core_period) >= (delay + 1) * core_period);
        pulse_core_reset_from_edge(length, release_time);
      end
      begin
        @(posedge apb_clk);
        apb_access(!read_log, channel_reg(0, read_log ? CH_LOG_DATA_HI : CH_SCRUB_INTERVAL), written, data, error,
                   aborted);
      end
    join
    offset = (target - release_time) / core_period;
    if ((offset < delay) || (offset >= delay + 1)) begin
      fail($sformatf("%s: setup phase sampled %0.2f cycles after core_rst_n rose", what, offset));
    end
    if (aborted) fail($sformatf("%s: access not answered", what));
    if (error && (data != 32'h0)) fail($sformatf("%s: pslverr with prdata %08h", what, data));
    if (error) outcome = "ended with pslverr";
    else outcome = "served";

    // Check read from the fifth apb_clk edge after the internal reset ends,
    // the fourth core_clk edge after core_rst_n rises
    reset_end = release_time + (4.0 - 0.37) * core_period;
    point = apb_edge_after(reset_end, 5);
    if ($realtime < point - 15.0) #(point - 15.0 - $realtime);
    check_setup = apb_edge_after($realtime, 2);
    if (check_setup < point + 1.0) checks_on_point++;
    apb_access(1'b0, channel_reg(0, read_log ? CH_LOG_RD_PTR : CH_SCRUB_INTERVAL), 32'h0, check_data, check_error,
               check_aborted);
    if (check_error || check_aborted) begin
      fail($sformatf("%s: check read set up %0.0f ns after the fifth apb_clk edge past the internal reset ended with pslverr %0d aborted %0d",
                     what, check_setup - point, check_error, check_aborted));
    end else if (read_log) begin
      expected = error ? 32'h0 : 32'h1;
      if (check_data != expected) begin
        fail($sformatf("%s: %s, and LOG_RD_PTR reads %0d", what, outcome, check_data));
      end
    end else begin
      expected = error ? 32'h100 : written;
      if (check_data != expected) begin
        fail($sformatf("%s: %s, and SCRUB_INTERVAL reads %08h after writing %08h", what, outcome, check_data,
                       written));
      end
    end
    if (error) refused++;
    else served++;
  endtask

  // Long core reset while a SCRUB_INTERVAL write is in flight: the access
  // ends with pslverr by the fourth apb_clk edge after the internal reset
  // begins, or was served before, and the reset clears the register.
  task automatic long_reset_in_flight(int step);
    realtime release_time;
    realtime reset_start;
    realtime done;
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit aborted;

    @(posedge apb_clk);
    fork
      begin
        apb_access(1'b1, channel_reg(1, CH_SCRUB_INTERVAL), 32'h0300 + step, data, error, aborted);
        done = $realtime;
      end
      begin
        #(10.0 + step * 3.0);
        @(posedge core_clk);
        reset_start = $realtime + 2.0 * core_period;
        pulse_core_reset_from_edge(60, release_time);
      end
    join
    if (aborted) fail($sformatf("long reset step %0d: write in flight not answered", step));
    if (error && (data != 32'h0)) fail($sformatf("long reset step %0d: pslverr with prdata %08h", step, data));
    if (error && (done > apb_edge_after(reset_start, 5) + 1.0)) begin
      fail($sformatf("long reset step %0d: write in flight ended %0.1f ns after the internal reset began", step,
                     done - reset_start));
    end
    repeat (8) @(posedge apb_clk);
    reg_read(1, CH_SCRUB_INTERVAL, value);
    if ((value != 32'h100) && error) begin
      fail($sformatf("long reset step %0d: SCRUB_INTERVAL %08h after the core reset, the write ended with pslverr",
                     step, value));
    end else if (value != 32'h100) begin
      fail($sformatf("long reset step %0d: SCRUB_INTERVAL %08h after the core reset, the write was served", step,
                     value));
    end
  endtask

  task automatic core_reset_sweep();
    int refused;
    int served;
    int on_point;
    int index;
    logic [31:0] written;

    note("core reset sweep: short core resets, then an access just after each");
    cycle_limit = cyc + 24000;
    refused = 0;
    served = 0;
    on_point = 0;
    index = 0;
    for (int length = 1; length <= 8; length++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int delay = 7; delay < 14; delay++) begin
          written = 32'h0200 + 32'(index * 37 % 512);
          short_reset_access(length, kind == 1, delay, written, refused, served, on_point);
          index++;
        end
      end
    end
    note($sformatf("core reset sweep: %0d accesses ended with pslverr, %0d served, %0d check reads on the fifth edge",
                   refused, served, on_point));
    if (on_point == 0) fail("core reset sweep: no check read was set up on the fifth apb_clk edge");

    note("core reset sweep: long core resets with a write in flight");
    for (int step = 0; step < 12; step++) long_reset_in_flight(step);
    wait_ready("core reset sweep");
  endtask

  // A lookup of word R is held at the controller across a short core reset.
  // After the reset a read of word A, a lookup or a scrub read, is taken
  // before an update of A, R returns 6 cycles after the update's take, a
  // lookup of word Y is taken, A's read returns 20 cycles after the update's
  // take and Y's 29. R, A and Y share addr[4:0]. A's read holds the old data
  // with an upset at bit 0 (column 07), so no patch from it may be applied
  // to the new data: upsets at bits 1 and 2 of the new data (0B and 0D)
  // read poisoned, and with repair on codeword 0 is written back as read.
  // Variants: 0 lookup, 1 lookup then repair, 2 scrub read.
  task automatic read_across_reset(int c, int variant);
    logic [19:0] held;
    logic [19:0] addr;
    logic [19:0] other;
    logic [1:0] source;
    logic [11:0] tags [3];
    logic [287:0] old_word;
    logic [287:0] as_read;
    longint update_at;
    longint returned_at [3];
    response_t response;
    int errors_before;
    string what;
    string name;
    string outcome;
    case (variant)
      0: name = "lookup";
      1: name = "lookup then repair";
      default: name = "scrub read";
    endcase
    what = $sformatf("read across a core reset, %s", name);
    note($sformatf("core_reset: %s", what));
    cycle_limit += 6000;
    errors_before = error_count;
    source = (variant == 2) ? SRC_SCRUB : SRC_LIVE;
    held = fresh_address(c, 24 + variant);
    addr = fresh_address(c, 56 + variant);
    other = fresh_address(c, 88 + variant);
    write_word(c, held, random_data());
    write_word(c, addr, random_data());
    write_word(c, other, random_data());
    flip_bit(c, addr, 0);
    old_word = truth[c][addr];

    // Hold the lookup of R across the core reset
    hold_sources[c] = 4'b0001;
    tags[0] = enqueue_read(c, held);
    wait_pending(c, SRC_LIVE, held, what);
    hold_sources[c] = 4'b0000;
    pulse_core_reset(3);
    wait_ready(what);
    set_repair(c, 1'b0);

    // Take the read of A, then the update of A
    if (variant == 2) begin
      hold_sources[c] = 4'b0010;
      reg_write(c, CH_SCRUB_ADDR, {12'h0, addr});
      reg_write(c, CH_CTRL, 32'h2);
      wait_pending(c, SRC_SCRUB, addr, what);
      reg_write(c, CH_CTRL, 32'h0);
      hold_sources[c] = 4'b0001;
    end else begin
      hold_sources[c] = 4'b0001;
      tags[1] = enqueue_read(c, addr);
    end
    enqueue_write(c, addr, random_data());
    wait_issued(c);
    update_at = live_write_cycle[c][addr];
    returned_at = '{update_at + 6, update_at + 20, update_at + 29};
    release_at(c, find_pending(c, SRC_LIVE, held, 1'b1), returned_at[0]);
    release_at(c, find_pending(c, source, addr, 1'b1), returned_at[1]);

    // Take the lookup of Y between the returns of R and A
    wait_until_cycle(update_at + 10);
    tags[2] = enqueue_read(c, other);
    wait_pending(c, SRC_LIVE, other, what);
    hold_sources[c] = 4'b0000;
    if (cyc >= returned_at[1]) fail($sformatf("%s: set-up missed, lookup of Y taken after cycle %0d", what, returned_at[1]));
    release_at(c, find_pending(c, SRC_LIVE, other, 1'b1), returned_at[2]);
    if (variant == 2) release_held(c, SRC_SCRUB);

    // Check the set-up and A's read, which holds the data before the update
    wait_response(c, tags[0], response);
    if (response.cycle - 5 != returned_at[0]) fail($sformatf("%s: set-up missed, R returned in cycle %0d, expected %0d",
                                                            what, response.cycle - 5, returned_at[0]));
    if (variant != 2) begin
      wait_response(c, tags[1], response);
      if (response.cycle - 5 != returned_at[1]) begin
        fail($sformatf("%s: set-up missed, A returned in cycle %0d, expected %0d", what, response.cycle - 5,
                       returned_at[1]));
      end
      if (!response.corrected || response.poisoned || (response.data != word_data(old_word))) begin
        fail($sformatf("%s: lookup of A older than the update gave corrected %0d poisoned %0d data %064h, expected %064h",
                       what, response.corrected, response.poisoned, response.data, word_data(old_word)));
      end
    end
    wait_response(c, tags[2], response);
    if (response.cycle - 5 != returned_at[2]) fail($sformatf("%s: set-up missed, Y returned in cycle %0d, expected %0d",
                                                            what, response.cycle - 5, returned_at[2]));
    note($sformatf("core_reset: %s, update of A taken in cycle %0d, R, A and Y returned in cycles %0d, %0d and %0d",
                   what, update_at, returned_at[0], returned_at[1], returned_at[2]));
    wait_cycles(20);

    // Read, or repair, upsets at bits 1 and 2 of the new data
    flip_bit(c, addr, 1);
    flip_bit(c, addr, 2);
    if (variant == 1) begin
      as_read = device_read(c, addr);
      set_repair(c, 1'b1);
      drain(c);
      if (!repair_data[c].exists(addr)) begin
        fail($sformatf("%s: no repair write of A (%05h)", what, addr));
      end else if (repair_data[c][addr][0 +: 72] != as_read[0 +: 72]) begin
        fail($sformatf("%s: codeword 0 with upsets at bits 1 and 2 written back as %018h (syndrome %02h), read as %018h, truth %018h",
                       what, repair_data[c][addr][0 +: 72], syndrome(repair_data[c][addr][0 +: 72]), as_read[0 +: 72],
                       truth[c][addr][0 +: 72]));
      end
    end
    expect_stale_read(c, addr, {what, ", upsets at bits 1 and 2 of the new data"});
    write_word(c, addr, random_data());
    expect_read(c, addr, 0, 0, {what, ", A rewritten"});
    set_repair(c, 1'b1);
    drain(c);
    outcome = "upsets at bits 1 and 2 of A poisoned";
    if (variant == 1) outcome = {outcome, ", codeword 0 written back as read"};
    case_verdict(what, errors_before, $sformatf("R returned %0d cycles after the update of A, A %0d, Y %0d, then %s",
                                                returned_at[0] - update_at, returned_at[1] - update_at,
                                                returned_at[2] - update_at, outcome));
  endtask

  task automatic test_core_reset();
    logic [19:0] words [4];
    int index;
    int held_live;
    int released;
    longint predicted;
    logic [31:0] value;
    bit first_error;
    bit first_aborted;
    logic [31:0] first_data;
    bit old_epoch;
    int waited;
    longint started;
    logic [19:0] held_word;
    logic [31:0] pointers;
    logic [63:0] entry;
    response_t response;
    cycle_limit = 9000;

    // Repair reads outstanding on channel 0, held in the device
    hold_sources[0] = 4'b0100;
    for (int word = 0; word < 4; word++) begin
      words[word] = fresh_address(0, word);
      enqueue_write(0, words[word], random_data());
    end
    wait_issued(0);
    for (int word = 0; word < 4; word++) flip_bit(0, words[word], 72 * word + 12);
    for (int word = 0; word < 4; word++) expect_read(0, words[word], 1, 0, "upset before the core reset");
    for (int word = 0; word < 4; word++) wait_pending(0, SRC_REPAIR, words[word], "repair before the core reset");
    old_epoch = pending[0][find_pending(0, SRC_REPAIR, words[0], 1'b1)].tag[4];

    // One corrected word on channel 1, its shadow entry the last one written
    // there before the reset and its repair read held in the device
    hold_sources[1] = 4'b0100;
    held_word = fresh_address(1, 5);
    write_word(1, held_word, random_data());
    flip_bit(1, held_word, 72 * 2 + 19);
    expect_read(1, held_word, 1, 0, "channel 1 upset before the core reset");
    wait_pending(1, SRC_REPAIR, held_word, "channel 1 repair before the core reset");

    // Traffic on both channels; channel 0 returns stop 20 cycles before the reset
    traffic_stop = 2'b00;
    fork
      traffic(0, 700, 70, 0, 20'h60000, 64);
      traffic(1, 700, 70, 0, 20'h60000, 64);
    join_none
    wait_cycles(40);
    hold_sources[0] = 4'b0101;
    wait_cycles(20);

    // APB accesses during the reset and in the first cycle after it
    fork
      begin
        wait (core_rst_n == 1'b0);
        #(40.0);
        started = apb_cyc;
        apb_access(1'b1, channel_reg(1, CH_CTRL), 32'h3, first_data, first_error, first_aborted);
        if (!first_error || (first_data != 0)) fail($sformatf("APB write during the core reset: pslverr %0d prdata %08h",
                                                              first_error, first_data));
        if (apb_done_cycle - started > 4) begin
          fail($sformatf("APB write during the core reset took %0d apb_clk cycles, it must end at once",
                         apb_done_cycle - started));
        end
        wait (core_rst_n == 1'b1);
        apb_access(1'b1, channel_reg(1, CH_SCRUB_INTERVAL), 32'h123, first_data, first_error, first_aborted);
        note($sformatf("APB write in the first cycle after the core reset: pslverr %0d", first_error));
        repeat (6) @(posedge apb_clk);
        apb_expect(REG_STATUS, 32'h0, 32'h0, "APB read during the shadow clear");
      end
    join_none

    predicted = 0;
    pulse_core_reset(80);
    predicted = reset_release_cycle + clear_latency;

    // Half the held returns arrive during the clear and are dropped; one live
    // return arrives in the first cycle after the clear
    wait_cycles(20);
    held_live = 0;
    foreach (pending[0][slot]) if (pending[0][slot].held && (source_of(pending[0][slot].tag) == SRC_LIVE)) held_live++;
    released = 0;
    foreach (pending[0][slot]) begin
      if (pending[0][slot].held && (source_of(pending[0][slot].tag) == SRC_LIVE)) begin
        if (released < held_live / 2) begin
          release_at(0, slot, cyc + 2 + released);
          released++;
        end else if (released == held_live / 2) begin
          release_at(0, slot, predicted);
          released++;
        end
      end
    end
    note($sformatf("core_reset: %0d live returns held, %0d released during the clear, one due in cycle %0d",
                   held_live, held_live / 2, predicted));
    wait_ready("core reset");
    if ((ready_cycle[0] != predicted) || (ready_cycle[1] != predicted)) begin
      fail($sformatf("core_reset: shadow clear ended in cycles %0d and %0d, the first reset gave %0d", ready_cycle[0],
                     ready_cycle[1], predicted));
    end
    for (int c = 0; c < 2; c++) begin
      if (first_taken_cycle[c] != ready_cycle[c]) begin
        fail($sformatf("ch%0d: lookup offered in cycle %0d, the first with lk_req_ready, taken in cycle %0d", c,
                       ready_cycle[c], first_taken_cycle[c]));
      end
    end

    // Registers came out of reset
    expect_register(1, CH_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the core reset");
    reg_read(1, CH_SCRUB_INTERVAL, value);
    if ((value != 32'h123) && (value != 32'h100)) fail($sformatf("SCRUB_INTERVAL %08h after the first APB write", value));
    if (first_error && (value != 32'h100)) fail("APB write ended with pslverr but took effect");
    if (!first_error && (value != 32'h123)) fail("APB write ended without pslverr but did not take effect");

    // The word of an old repair read is repaired again in the new epoch,
    // and the old return arrives while the new entry waits for it
    hold_sources[0] = 4'b0100;
    write_word(0, words[0], random_data());
    flip_bit(0, words[0], 72 + 3);
    expect_read(0, words[0], 1, 0, "upset after the core reset");

    // wait for the repair read of the new epoch, since the read of the old
    // epoch for the same word is still held in the device
    waited = 0;
    while (find_epoch_read(0, words[0], !old_epoch) < 0) begin
      @(negedge core_clk);
      if (++waited > 2000) begin
        fail($sformatf("core_reset: no repair read of %05h in the new epoch reached the device", words[0]));
        break;
      end
    end
    for (int word = 0; word < 4; word++) begin
      foreach (pending[0][slot]) begin
        if (pending[0][slot].held && (source_of(pending[0][slot].tag) == SRC_REPAIR) &&
            (pending[0][slot].addr == words[word]) && (pending[0][slot].tag[4] == old_epoch)) begin
          release_at(0, slot, cyc + 2 + word);
          break;
        end
      end
    end
    wait_cycles(20);
    hold_sources[0] = 4'b0000;
    release_held(0, SRC_LIVE);
    release_held(0, SRC_REPAIR);

    // Channel 1: the repair read of the old epoch returns to an empty hazard
    // window and is dropped. The cleared shadow holds no entry for its word,
    // so the next read of it starts a new condition and pushes it again.
    reg_read(1, CH_LOG_WR_PTR, pointers);
    hold_sources[1] = 4'b0000;
    release_held(1, SRC_REPAIR);
    wait_cycles(20);
    read_word(1, held_word, response);
    if (!response.corrected || response.poisoned) begin
      fail($sformatf("core_reset: channel 1 word read after the reset gave corrected %0d poisoned %0d",
                     response.corrected, response.poisoned));
    end
    wait_cycles(20);
    expect_register(1, CH_LOG_WR_PTR, {24'h0, pointers[7:0] + 8'd1}, 32'hFF,
                    "channel 1 LOG_WR_PTR after the first correction since the reset");
    reg_write(1, CH_LOG_RD_PTR, {24'h0, pointers[7:0]});
    read_log_entry(1, entry);
    expect_entry(entry, held_word, 4'b0100, column_table[19], KIND_CORRECTED, response.cycle - 5,
                 "channel 1 correction after the core reset");

    traffic_stop = 2'b11;
    drain_both();
    expect_clean(0, words[0], "word repaired after the core reset");
    for (int word = 1; word < 4; word++) expect_read(0, words[word], 1, 0, "word whose repair the reset lost");
    drain_both();
    for (int word = 0; word < 4; word++) expect_clean(0, words[word], "word repaired after the core reset");
    expect_clean(1, held_word, "channel 1 word pushed again after the core reset");
    for (int c = 0; c < 2; c++) check_counters(c, "core_reset");
    if (tally[0].drop_min < 4) fail($sformatf("core_reset: only %0d old repair returns reached the block", tally[0].drop_min));
    if (tally[1].drop_min < 1) fail("core_reset: the old repair return of channel 1 did not reach the block");

    core_reset_sweep();
    for (int variant = 0; variant < 3; variant++) read_across_reset(0, variant);
  endtask

  // ---------------------------------------------------------------------------
  // apb_reset: APB reset alone in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic test_apb_reset();
    logic [19:0] addr;
    logic [31:0] value;
    logic [31:0] interval;
    logic [31:0] update;
    logic [31:0] data;
    bit error;
    bit aborted;
    longint started;
    // the last round asserts apb_rst_n 3 ps before an apb_clk edge
    real phase [3] = '{12.0, 27.0, 39.997};
    cycle_limit = 9000;

    // Register reset values
    apb_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID");
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    apb_expect(REG_IRQ_ENABLE, 32'h3F, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    for (int c = 0; c < 2; c++) begin
      expect_register(c, CH_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL reset value");
      expect_register(c, CH_SCRUB_INTERVAL, 32'h100, 32'hFFFF_FFFF, "SCRUB_INTERVAL reset value");
      expect_register(c, CH_SCRUB_ADDR, 32'h0, 32'hFFFF_FFFF, "SCRUB_ADDR reset value");
      expect_register(c, CH_LOG_WR_PTR, 32'h0, 32'hFFFF_FFFF, "LOG_WR_PTR reset value");
      expect_register(c, CH_LOG_RD_PTR, 32'h0, 32'hFFFF_FFFF, "LOG_RD_PTR reset value");
    end
    apb_write(12'h0F0, 32'hFFFF_FFFF);
    apb_expect(12'h0F0, 32'h0, 32'hFFFF_FFFF, "unmapped global address");
    apb_write(channel_reg(0, 12'h54), 32'hFFFF_FFFF);
    apb_expect(channel_reg(0, 12'h54), 32'h0, 32'hFFFF_FFFF, "unmapped channel address");
    apb_expect(12'h300, 32'h0, 32'hFFFF_FFFF, "unmapped page");
    apb_expect(REG_ID | 12'h3, BLOCK_ID, 32'hFFFF_FFFF, "ID with paddr[1:0] set");
    check_timestamp("apb_reset");

    // An uncorrectable read raises irq
    addr = fresh_address(1, 3);
    write_word(1, addr, random_data());
    flip_bit(1, addr, 4);
    flip_bit(1, addr, 44);
    expect_read(1, addr, 0, 1, "uncorrectable word for irq");
    wait_cycles(60);
    if (!irq) fail("apb_reset: irq low after an uncorrectable read");

    // Traffic on both channels through the APB resets
    traffic_stop = 2'b00;
    fork
      traffic(0, 4000, 60, 10, 20'h70000, 128);
      traffic(1, 4000, 60, 10, 20'h70000, 128);
    join_none
    interval = 32'h100;

    for (int round = 0; round < 3; round++) begin
      update = {16'h0, 16'($urandom_range(16'hFFFF, 16'h0200))};
      fork
        begin
          if (round == 0) begin
            note_register_write(channel_reg(0, CH_SCRUB_INTERVAL), update);
            apb_access(1'b1, channel_reg(0, CH_SCRUB_INTERVAL), update, data, error, aborted);
          end else begin
            apb_access(1'b0, (round == 1) ? channel_reg(0, CH_SCRUB_INTERVAL) : REG_TIMESTAMP, 32'h0, data, error, aborted);
          end
          note($sformatf("apb_reset round %0d: access %s", round, aborted ? "abandoned" : "completed"));
        end
        begin
          pulse_apb_reset(5, phase[round]);
        end
      join

      // the first access after the reset, in its first cycle
      started = apb_cyc;
      apb_access(1'b0, REG_ID, 32'h0, data, error, aborted);
      if (error || aborted || (data != BLOCK_ID)) begin
        fail($sformatf("apb_reset round %0d: first read after the APB reset gave %08h pslverr %0d", round, data, error));
      end
      if (apb_done_cycle - apb_reset_release_cycle < 5) begin
        fail($sformatf("apb_reset round %0d: first access ended %0d cycles after apb_rst_n rose", round,
                       apb_done_cycle - apb_reset_release_cycle));
      end
      reg_read(0, CH_SCRUB_INTERVAL, value);
      if ((value != interval) && !((round == 0) && (value == update))) begin
        fail($sformatf("apb_reset round %0d: SCRUB_INTERVAL %08h, expected %08h or the abandoned write", round, value, interval));
      end
      interval = value;
      note_register_write(channel_reg(0, CH_SCRUB_INTERVAL), value);
      wait_cycles(60);
      if (!irq) fail($sformatf("apb_reset round %0d: irq did not return after the APB reset", round));
    end

    // Test mode: apb_rst_n drives the APB reset without the synchronizer
    note("apb_reset: APB reset in test mode");
    test_mode = 1'b1;
    apb_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID in test mode");
    if (!irq) fail("test mode: irq low before the APB reset");
    @(posedge apb_clk);
    #(4.0);
    apb_rst_n = 1'b0;
    apb_reset_assert_cycle = apb_cyc;
    @(posedge apb_clk);
    #(0.1);
    if (irq) fail("test mode: irq still high after the first apb_clk edge of the APB reset");
    repeat (2) @(posedge apb_clk);
    #(3.1);
    apb_rst_n = 1'b1;
    apb_reset_release_cycle = apb_cyc;
    apb_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after the APB reset in test mode");
    repeat (8) @(posedge apb_clk);
    #(2.0);
    test_mode = 1'b0;
    apb_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after leaving test mode");
    wait_cycles(60);
    if (!irq) fail("irq did not return after the APB reset in test mode");

    // Interrupt enable and clear
    apb_write(REG_IRQ_ENABLE, 32'h0);
    wait_cycles(60);
    if (irq) fail("irq high with IRQ_ENABLE 0");
    apb_write(REG_IRQ_ENABLE, 32'h3F);
    wait_cycles(60);
    if (!irq) fail("irq low with IRQ_ENABLE restored");
    apb_write(REG_IRQ_STATUS, 32'h08);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h08, "IRQ_STATUS after clearing bit 3");
    wait_cycles(60);
    if (irq) fail("irq high after IRQ_STATUS was cleared");

    traffic_stop = 2'b11;
    drain_both();
    for (int c = 0; c < 2; c++) check_counters(c, "apb_reset");
  endtask

  // ---------------------------------------------------------------------------
  // log: entries, repeats, and a sustained burst with APB reads
  // ---------------------------------------------------------------------------

  // Ways 0 to 2 of one set hold patched words, so that a fourth word takes
  // way 3. Its second read returns two cycles behind the first, while the
  // new entry is still in the shadow write register, and must find it: one
  // correction logged, the second read a repeat, no set-full event. The
  // entries are read in order, so that the unread count stays in step with
  // LOG_RD_PTR.
  task automatic forward_in_last_way(int c);
    logic [19:0] fillers [3];
    logic [19:0] addr;
    logic [11:0] tags [2];
    logic [31:0] pointers;
    logic [63:0] entry;
    response_t response;
    longint first_return;
    int errors_before;
    errors_before = error_count;
    note($sformatf("log: ch%0d return two cycles behind the allocation of way 3", c));
    reg_read(c, CH_LOG_WR_PTR, pointers);
    reg_write(c, CH_LOG_RD_PTR, {24'h0, pointers[7:0]});
    for (int way = 0; way < 3; way++) fillers[way] = fresh_address(c, 60);
    addr = fresh_address(c, 60);
    for (int way = 0; way < 3; way++) enqueue_write(c, fillers[way], random_data());
    enqueue_write(c, addr, random_data());
    wait_issued(c);
    for (int way = 0; way < 3; way++) begin
      flip_bit(c, fillers[way], 72 * way + 9);
      expect_read(c, fillers[way], 1, 0, $sformatf("word taking way %0d", way));
    end
    flip_bit(c, addr, 72 * 3 + 14);
    wait_cycles(10);
    clear_register(c, CH_CNT_REPEAT);
    clear_register(c, CH_CNT_SET_DROP);

    // hold both reads in the device, then return them two cycles apart
    hold_sources[c] = 4'b0001;
    tags[0] = enqueue_read(c, addr);
    wait_pending(c, SRC_LIVE, addr, "first read of the way 3 word");
    tags[1] = enqueue_read(c, addr);
    while (pending_count(c, SRC_LIVE, addr) < 2) @(negedge core_clk);
    hold_sources[c] = 4'b0000;
    first_return = cyc + 3;
    release_at(c, find_pending(c, SRC_LIVE, addr, 1'b1), first_return);
    release_at(c, find_pending(c, SRC_LIVE, addr, 1'b1), first_return + 2);
    for (int index = 0; index < 2; index++) begin
      wait_response(c, tags[index], response);
      if (!response.corrected || response.poisoned) begin
        fail($sformatf("way 3 word: read %0d gave corrected %0d poisoned %0d", index, response.corrected,
                       response.poisoned));
      end
    end
    wait_cycles(20);

    expect_register(c, CH_CNT_SET_DROP, 32'd0, 32'hFFFF, "CNT_SET_DROP after two reads of the way 3 word");
    expect_register(c, CH_CNT_REPEAT, 32'd1, 32'hFFFF, "CNT_REPEAT after two reads of the way 3 word");
    expect_register(c, CH_LOG_WR_PTR, {24'h0, pointers[7:0] + 8'd4}, 32'hFF, "LOG_WR_PTR after two reads of the way 3 word");
    for (int way = 0; way < 3; way++) begin
      read_log_entry(c, entry);
      expect_entry(entry, fillers[way], 4'b0001 << way, column_table[9], KIND_CORRECTED, -1, $sformatf("word in way %0d", way));
    end
    read_log_entry(c, entry);
    expect_entry(entry, addr, 4'b1000, column_table[14], KIND_CORRECTED, first_return, "way 3 word");
    case_verdict("forward to way 3", errors_before, "a read two cycles younger found the entry allocated in way 3");
  endtask

  // Two log entries on either side of the carry into bit 27 of the entry
  // time. The block's own time reaches that bit only 2^27 cycles after a
  // reset, so the log model stores the two times in place of the block's.
  task automatic time_carry_entries(int c);
    logic [19:0] words [2];
    int positions [2] = '{72 * 3 + 57, 70};
    logic [31:0] pointers;
    logic [63:0] entry;
    logic [63:0] expected;
    int errors_before;
    errors_before = error_count;
    note($sformatf("log: ch%0d entries at times 7FFFFFF and 8000000", c));
    for (int index = 0; index < 2; index++) begin
      words[index] = fresh_address(c, 90 + index);
      enqueue_write(c, words[index], random_data());
    end
    wait_issued(c);
    reg_read(c, CH_LOG_WR_PTR, pointers);

    // Override the times of the next two writes of this log
    wait_cycles(2);
    sre_log_hooks_pkg::log_stamp_path = $sformatf("u_channel%0d.u_errlog.", c);
    sre_log_hooks_pkg::log_stamp_value = 28'h7FF_FFFF;
    sre_log_hooks_pkg::log_stamp_count = 2;
    for (int index = 0; index < 2; index++) begin
      flip_bit(c, words[index], positions[index]);
      expect_read(c, words[index], 1, 0, "word logged across the time carry");
    end
    wait_cycles(20);
    if (sre_log_hooks_pkg::log_stamp_count != 0) begin
      fail($sformatf("log: %0d of the two time overrides not taken by a write of the ch%0d log",
                     sre_log_hooks_pkg::log_stamp_count, c));
    end
    sre_log_hooks_pkg::log_stamp_count = 0;
    expect_register(c, CH_LOG_WR_PTR, {24'h0, pointers[7:0] + 8'd2}, 32'hFF, "LOG_WR_PTR after the entries across the time carry");

    // Read both entries back and compare every bit of both halves
    reg_write(c, CH_LOG_RD_PTR, {24'h0, pointers[7:0]});
    for (int index = 0; index < 2; index++) begin
      expected = {28'h7FF_FFFF + 28'(index), 1'b0, 3'(KIND_CORRECTED), column_table[positions[index] % 72],
                  4'b0001 << (positions[index] / 72), words[index]};
      read_log_entry(c, entry);
      if (entry !== expected) begin
        fail($sformatf("log: ch%0d entry %0d across the time carry reads %016h, expected %016h", c, index, entry,
                       expected));
      end
    end
    drain(c);
    case_verdict("time carry", errors_before,
                 $sformatf("ch%0d entries at times 7FFFFFF and 8000000 read back in full", c));
  endtask

  task automatic test_log();
    int c = 1;
    logic [19:0] w0;
    logic [19:0] w1;
    logic [19:0] w2;
    logic [19:0] w3;
    logic [19:0] ways [4];
    logic [19:0] hot [2];
    logic [63:0] entry;
    logic [31:0] value;
    logic [31:0] lost;
    logic [31:0] overflow;
    logic [31:0] pointers;
    logic [31:0] read_pointer;
    logic [31:0] set_drops;
    longint returns [7];
    response_t response;
    int burst;
    int issued;
    int low_reads;
    int high_reads;
    int unread_before;
    longint events;
    longint written;
    longint last_stamp;
    bit burst_done;
    int errors_before;
    cycle_limit = 16000;
    background(0);
    set_repair(c, 1'b0);

    // Entries of single conditions
    note("log: entries of single conditions");
    w0 = fresh_address(c, 10);
    w1 = fresh_address(c, 11);
    w2 = fresh_address(c, 12);
    w3 = fresh_address(c, 13);
    enqueue_write(c, w0, random_data());
    enqueue_write(c, w1, random_data());
    enqueue_write(c, w2, random_data());
    enqueue_write(c, w3, random_data());
    wait_issued(c);

    flip_bit(c, w0, 72 + 21);
    read_word(c, w0, response);
    returns[0] = response.cycle - 5;
    expect_read(c, w0, 1, 0, "repeat of a correction");
    expect_read(c, w0, 1, 0, "repeat of a correction");

    flip_bit(c, w1, 5);
    flip_bit(c, w1, 72 * 2 + 44);
    read_word(c, w1, response);
    returns[1] = response.cycle - 5;

    flip_bit(c, w2, 72 * 3 + 1);
    flip_bit(c, w2, 72 * 3 + 33);
    read_word(c, w2, response);
    returns[2] = response.cycle - 5;
    expect_read(c, w2, 0, 1, "uncorrectable word read again");
    expect_read(c, w2, 0, 1, "uncorrectable word read a third time");

    // second upset in a queued word, and a new upset in another codeword of one
    flip_bit(c, w0, 72 + 50);
    read_word(c, w0, response);
    returns[3] = response.cycle - 5;
    if (!response.corrected || response.poisoned) fail("log: second upset in a patched codeword not corrected");
    flip_bit(c, w1, 72 * 3 + 12);
    read_word(c, w1, response);
    returns[4] = response.cycle - 5;

    // a condition that a clean read ends, then starts again
    flip_bit(c, w3, 72 * 2 + 7);
    read_word(c, w3, response);
    returns[5] = response.cycle - 5;
    write_word(c, w3, random_data());
    expect_read(c, w3, 0, 0, "rewritten word");
    flip_bit(c, w3, 72 * 2 + 7);
    read_word(c, w3, response);
    returns[6] = response.cycle - 5;
    wait_cycles(20);

    errors_before = error_count;
    expect_register(c, CH_LOG_WR_PTR, 32'h0707, 32'h1FFFF, "LOG_WR_PTR after seven events");
    expect_register(c, CH_CNT_REPEAT, 32'd4, 32'hFFFF, "CNT_REPEAT");
    expect_register(c, CH_CNT_UNCORRECTABLE, 32'd3, 32'hFFFF, "CNT_UNCORRECTABLE");
    read_log_entry(c, entry);
    expect_entry(entry, w0, 4'b0010, column_table[21], KIND_CORRECTED, returns[0], "first correction");
    read_log_entry(c, entry);
    expect_entry(entry, w1, 4'b0101, column_table[5], KIND_CORRECTED, returns[1], "corrections in two codewords");
    read_log_entry(c, entry);
    expect_entry(entry, w2, 4'b1000, column_table[1] ^ column_table[33], KIND_UNCORRECTABLE, returns[2],
                 "uncorrectable codeword");
    read_log_entry(c, entry);
    expect_entry(entry, w0, 4'b0010, column_table[21] ^ column_table[50], KIND_SECOND_UPSET, returns[3], "second upset");
    read_log_entry(c, entry);
    expect_entry(entry, w1, 4'b1000, column_table[12], KIND_CORRECTED, returns[4], "new upset in a queued word");
    read_log_entry(c, entry);
    expect_entry(entry, w3, 4'b0100, column_table[7], KIND_CORRECTED, returns[5], "condition before a clean read");
    read_log_entry(c, entry);
    expect_entry(entry, w3, 4'b0100, column_table[7], KIND_CORRECTED, returns[6], "condition after a clean read");
    expect_register(c, CH_LOG_WR_PTR, 32'h0007, 32'h1FFFF, "LOG_WR_PTR after reading seven entries");
    expect_register(c, CH_LOG_RD_PTR, 32'h7, 32'hFF, "LOG_RD_PTR after reading seven entries");

    // One poisoned word read now and then is counted, never logged again
    clear_register(c, CH_CNT_REPEAT);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(1000);
      expect_read(c, w2, 0, 1, "poisoned word read every 1000 cycles");
    end
    wait_cycles(20);
    expect_register(c, CH_LOG_WR_PTR, 32'h0007, 32'h1FFFF, "LOG_WR_PTR after four more reads of the poisoned word");
    expect_register(c, CH_CNT_REPEAT, 32'd4, 32'hFFFF, "CNT_REPEAT after four more reads of the poisoned word");
    case_verdict("log once per condition", errors_before,
                 "new upset in a queued word logged, a poisoned word read five times logged once");
    apb_read(REG_IRQ_STATUS, value);
    if (!value[3]) fail($sformatf("log: IRQ_STATUS %02h without uncorrectable on channel 1", value));

    forward_in_last_way(c);

    // Fill one shadow set, then read two more words of it in turn every
    // cycle: every return is a new set-full event
    note("log: sustained burst of events with APB log reads");
    for (int way = 0; way < 4; way++) ways[way] = fresh_address(c, 40);
    hot[0] = fresh_address(c, 40);
    hot[1] = fresh_address(c, 40);
    for (int way = 0; way < 4; way++) enqueue_write(c, ways[way], random_data());
    enqueue_write(c, hot[0], random_data());
    enqueue_write(c, hot[1], random_data());
    wait_issued(c);
    for (int way = 0; way < 4; way++) flip_bit(c, ways[way], 3 * way + 1);
    flip_bit(c, hot[0], 72 + 60);
    flip_bit(c, hot[1], 72 * 2 + 61);
    for (int way = 0; way < 4; way++) expect_read(c, ways[way], 1, 0, "word filling the set");
    wait_cycles(10);
    clear_register(c, CH_CNT_LOG_LOST);
    clear_register(c, CH_CNT_LOG_OVERFLOW);
    clear_register(c, CH_CNT_SET_DROP);
    apb_write(REG_IRQ_STATUS, 32'h3F);
    reg_read(c, CH_LOG_WR_PTR, pointers);
    unread_before = pointers[16:8];

    burst = 1100;
    issued = 0;
    low_reads = 0;
    high_reads = 0;
    burst_done = 1'b0;
    last_stamp = 0;
    fork
      begin
        while (issued < burst) begin
          @(negedge core_clk);
          while ((lk_pending[c].size() < 3) && (issued < burst)) begin
            void'(enqueue_read(c, hot[issued % 2]));
            issued++;
          end
        end
        wait_issued(c);
        wait_cycles(10);
        burst_done = 1'b1;
      end
      begin
        while (!burst_done) begin
          logic [31:0] low;
          logic [31:0] high;
          reg_read(c, CH_LOG_DATA_LO, low);
          low_reads++;
          reg_read(c, CH_LOG_DATA_LO, low);
          low_reads++;
          reg_read(c, CH_LOG_DATA_HI, high);
          high_reads++;
          entry = {high, low};
          if (!(((entry[34:32] == KIND_SET_FULL) && ((entry[19:0] == hot[0]) || (entry[19:0] == hot[1]))) ||
                ((entry[34:32] == KIND_CORRECTED) && ((entry[19:0] == ways[0]) || (entry[19:0] == ways[1]) ||
                                                      (entry[19:0] == ways[2]) || (entry[19:0] == ways[3]))))) begin
            fail($sformatf("log burst: unexpected entry %s", entry_text(entry)));
          end
          if (longint'(entry[63:36]) < last_stamp) fail($sformatf("log burst: entry time went back: %s", entry_text(entry)));
          last_stamp = entry[63:36];
        end
      end
    join
    drain(c);
    reg_read(c, CH_CNT_LOG_LOST, lost);
    reg_read(c, CH_CNT_LOG_OVERFLOW, overflow);
    reg_read(c, CH_LOG_WR_PTR, pointers);
    reg_read(c, CH_LOG_RD_PTR, read_pointer);
    reg_read(c, CH_CNT_SET_DROP, set_drops);
    events = burst;
    written = longint'(pointers[16:8]) - unread_before + high_reads + overflow;
    note($sformatf("log burst: %0d events, %0d entries written, %0d lost, %0d overwritten, %0d low and %0d high reads, %0d unread",
                   events, written, lost, overflow, low_reads, high_reads, pointers[16:8]));
    if (written + lost != events) fail($sformatf("log burst: %0d written and %0d lost for %0d events", written, lost, events));
    if ((low_reads >= 10) && (lost == 0)) fail("log burst: no entry lost although APB reads took the log port ten times");
    if ((overflow > 0) && ((pointers[16:8] != 256) || (read_pointer[7:0] != pointers[7:0]))) begin
      fail($sformatf("log burst: after overflow LOG_WR_PTR %05h and LOG_RD_PTR %02h", pointers, read_pointer));
    end
    if (set_drops != events) fail($sformatf("log burst: CNT_SET_DROP %0d for %0d returns into a full set", set_drops, events));
    apb_read(REG_IRQ_STATUS, value);
    if ((lost > 0) && !value[1]) fail($sformatf("log burst: IRQ_STATUS %02h without the lost bit of channel 1", value));
    wait_cycles(40);
    if ((lost > 0) && !irq) fail("log burst: irq low after lost entries");
    apb_write(REG_IRQ_STATUS, 32'h3F);
    wait_cycles(40);
    if (irq) fail("log: irq high after IRQ_STATUS was cleared");

    // A return into a full set pushes nothing, so the hot words are
    // repaired only when a read finds a way freed by the repairs
    set_repair(c, 1'b1);
    drain(c);
    for (int way = 0; way < 4; way++) expect_clean(c, ways[way], "word of the burst set");
    expect_dirty(c, hot[0], "hot word, its set full at every read");
    expect_read(c, hot[0], 1, 0, "hot word after the set emptied");
    expect_read(c, hot[1], 1, 0, "hot word after the set emptied");
    drain(c);
    expect_clean(c, hot[0], "hot word");
    expect_clean(c, hot[1], "hot word");
    stop_background(0);

    // Entry times across the carry into bit 27, in both logs
    for (int channel = 0; channel < 2; channel++) time_carry_entries(channel);
  endtask

  // ---------------------------------------------------------------------------
  // vectors: reference-model scenarios
  // ---------------------------------------------------------------------------

  logic [319:0] vector_ops [0:4095];
  logic [271:0] vector_lines [0:4095];

  task automatic replay(string name);
    logic [319:0] op;
    logic [7:0] opcode;
    int c;
    logic [19:0] addr;
    logic [11:0] apb_addr;
    logic [31:0] data;
    int count;
    for (int index = 0; index < 4096; index++) begin
      vector_ops[index] = '1;
      vector_lines[index] = '1;
    end
    $readmemh({"tb/vectors/", name, ".ops.hex"}, vector_ops);
    $readmemh({"tb/vectors/", name, ".exp.hex"}, vector_lines);
    if (vector_ops[0] === {320{1'b1}}) begin
      fail($sformatf("vectors: tb/vectors/%s.ops.hex is missing or empty", name));
      return;
    end
    for (int ch = 0; ch < 2; ch++) vector_expect[ch].delete();
    count = 0;
    for (int index = 0; index < 4096; index++) begin
      if (vector_lines[index] === {272{1'b1}}) break;
      if ($isunknown(vector_lines[index])) begin
        fail($sformatf("vectors: %s.exp.hex line %0d unreadable", name, index + 1));
        break;
      end
      vector_expect[vector_lines[index][271]].push_back(vector_lines[index]);
      count++;
    end
    note($sformatf("vectors: scenario %s, %0d expected responses", name, count));

    for (int index = 0; index < 4096; index++) begin
      op = vector_ops[index];
      opcode = op[319:312];
      c = op[304];
      addr = op[303:284];
      apb_addr = op[295:284];
      data = op[31:0];
      case (opcode)
        8'h01: begin
          enqueue_write(c, addr, op[255:0]);
          while (lk_pending[c].size() > 0) @(negedge core_clk);
        end
        8'h02: begin
          enqueue(c, 1'b0, addr, op[283:272], '0);
          while (lk_pending[c].size() > 0) @(negedge core_clk);
        end
        8'h03: begin
          wait_issued(c);
          flip_bit(c, addr, op[280:272]);
        end
        8'h04: begin
          wait_issued(c);
          if (op[257]) release_bit(c, addr, op[280:272]);
          else stick_bit(c, addr, op[280:272], op[256]);
        end
        8'h05: wait_cycles(op[271:256]);
        8'h06: drain(c);
        8'h07: begin
          note_register_write(apb_addr, data);
          apb_write(apb_addr, data);
          note_register_written(apb_addr, data);
        end
        8'h08: apb_expect(apb_addr, data, op[63:32], $sformatf("vectors %s op %0d", name, index + 1));
        8'hFF: break;
        default: begin
          fail($sformatf("vectors: %s op %0d has opcode %02h", name, index + 1, opcode));
          break;
        end
      endcase
    end
    drain_both();
    for (int ch = 0; ch < 2; ch++) begin
      if (vector_expect[ch].size() != 0) begin
        fail($sformatf("vectors: %s ended with %0d expected responses of ch%0d not seen", name, vector_expect[ch].size(), ch));
      end
      vector_expect[ch].delete();
    end
  endtask

  task automatic test_vectors();
    string names [8] = '{"patch", "codec", "stuck", "stale", "partial", "refused", "log", "setfull"};
    cycle_limit = 30000;
    vector_mode = 1'b1;
    pt_random = 1'b0;
    for (int scenario = 0; scenario < 8; scenario++) begin
      if (scenario > 0) begin
        pulse_core_reset(8);
        wait_ready("vectors");
        for (int c = 0; c < 2; c++) clear_device(c);
      end
      replay(names[scenario]);
    end
    vector_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // random: traffic, latency, reordering, backpressure and upsets
  // ---------------------------------------------------------------------------

  task automatic random_registers(int cycles);
    logic [31:0] value;
    longint stop_cycle = cyc + cycles;
    while (cyc < stop_cycle) begin
      case ($urandom_range(5))
        0: apb_expect(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS in traffic");
        1: reg_read($urandom_range(1), CH_LEVELS, value);
        2: reg_read($urandom_range(1), CH_CNT_CORRECTED + 12'(4 * $urandom_range(12)), value);
        3: apb_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID in traffic");
        4: apb_read(REG_TIMESTAMP, value);
        default: reg_read($urandom_range(1), CH_SCRUB_ADDR, value);
      endcase
      wait_cycles($urandom_range(40));
    end
  endtask

  task automatic test_random();
    int scrub_channel;
    logic [19:0] base [2];
    response_t response;
    cycle_limit = 14000;
    for (int c = 0; c < 2; c++) begin
      ready_mode[c] = 1;
      ready_percent[c] = $urandom_range(100, 55);
      latency_min[c] = $urandom_range(4, 1);
      latency_max[c] = $urandom_range(40, 8);
      reorder[c] = 1'b1;
      upset_rate[c] = $urandom_range(80, 30);
      double_rate[c] = 4;
      base[c] = 20'h30000 + 20'($urandom_range(255)) * 20'h100;
      note($sformatf("random ch%0d: ready %0d%%, latency %0d to %0d, upsets %0d per 10000 cycles, pool at %05h", c,
                     ready_percent[c], latency_min[c], latency_max[c], upset_rate[c], base[c]));
    end
    scrub_channel = seed % 2;
    reg_write(scrub_channel, CH_SCRUB_INTERVAL, $urandom_range(48, 8));
    reg_write(scrub_channel, CH_SCRUB_ADDR, base[scrub_channel] - 20'd40);
    reg_write(scrub_channel, CH_CTRL, 32'h3);

    traffic_stop = 2'b00;
    fork
      traffic(0, 2600, 65, 15, base[0], 192);
      traffic(1, 2600, 65, 15, base[1], 192);
      begin
        random_registers(900);
        set_repair(1 - scrub_channel, 1'b0);
        random_registers(400);
        set_repair(1 - scrub_channel, 1'b1);
        random_registers(900);
      end
    join
    reg_write(scrub_channel, CH_CTRL, 32'h1);
    for (int c = 0; c < 2; c++) begin
      upset_rate[c] = 0;
      double_rate[c] = 0;
      ready_mode[c] = 0;
    end
    drain_both();

    // Read every word of the pools back
    for (int c = 0; c < 2; c++) begin
      for (int index = 0; index < 192; index++) void'(enqueue_read(c, base[c] + 20'(index)));
    end
    drain_both();
    for (int c = 0; c < 2; c++) check_counters(c, "random");
    note($sformatf("random: %0d scrub reads on ch%0d", scrub_count[scrub_channel], scrub_channel));
  endtask

  // ---------------------------------------------------------------------------
  // scrub: scrub across the wrap, repairs found by it, queue word check error
  // ---------------------------------------------------------------------------

  task automatic wait_scrub_past(int c, logic [19:0] addr, longint wraps, string what);
    int waited = 0;
    while ((scrub_wraps[c] < wraps) || (scrub_next[c] <= addr) || (scrub_next[c] > 20'h80000)) begin
      @(negedge core_clk);
      if (++waited > 4000) begin
        fail($sformatf("%s: scrub did not pass %05h", what, addr));
        return;
      end
    end
  endtask

  task automatic test_scrub();
    int c = 0;
    logic [19:0] near [4] = '{20'hFFFF4, 20'hFFFFC, 20'h00002, 20'h00006};
    logic [19:0] double_word = 20'hFFFFE;
    logic [19:0] queued = 20'h00009;
    logic [31:0] value;
    logic [63:0] entry;
    cycle_limit = 12000;
    background(1);
    scrub_spacing_check[c] = 1'b1;

    // Words with upsets on both sides of the wrap
    for (int index = 0; index < 4; index++) enqueue_write(c, near[index], random_data());
    enqueue_write(c, double_word, random_data());
    wait_issued(c);
    for (int index = 0; index < 4; index++) flip_bit(c, near[index], 72 * index + 30 + index);
    flip_bit(c, double_word, 72 + 1);
    flip_bit(c, double_word, 72 + 2);

    reg_write(c, CH_SCRUB_INTERVAL, 4);
    reg_write(c, CH_SCRUB_ADDR, 20'hFFFF0);
    reg_write(c, CH_CTRL, 32'h3);
    wait_scrub_past(c, 20'h00010, 1, "first pass");
    reg_read(c, CH_SCRUB_ADDR, value);
    if (!value[31]) fail($sformatf("scrub: SCRUB_ADDR %08h without the pass bit after the wrap", value));
    if ((value[19:0] < 20'h00010) || (value[19:0] > 20'h00080)) fail($sformatf("scrub: SCRUB_ADDR %08h", value));
    reg_write(c, CH_CTRL, 32'h1);
    drain(c);
    for (int index = 0; index < 4; index++) expect_clean(c, near[index], "word repaired by the scrub");
    expect_dirty(c, double_word, "uncorrectable word found by the scrub");
    check_counters(c, "scrub");

    // A repair queue word corrupted in the macro is dropped, and the word
    // is pushed again by the scrub of the next pass
    note("scrub: repair queue word corrupted in the macro");
    write_word(c, queued, random_data());
    flip_bit(c, queued, 72 * 2 + 9);
    wait_cycles(2);
    sre_macro_hooks_pkg::queue_flip_bit = 3;
    sre_macro_hooks_pkg::queue_flip_pending = 1'b1;
    expect_read(c, queued, 1, 0, "word pushed through the corrupted queue word");
    drain(c);
    if (sre_macro_hooks_pkg::queue_flip_pending) fail("scrub: no repair queue write consumed the fault");
    sre_macro_hooks_pkg::queue_flip_pending = 1'b0;
    expect_register(c, CH_CNT_QUEUE_CHECK, 32'd1, 32'hFFFF, "CNT_QUEUE_CHECK after the corrupted word");
    expect_register(c, CH_LEVELS, 32'h0, 32'h1F7F, "LEVELS after the corrupted queue word was dropped");
    expect_dirty(c, queued, "word whose queue word was dropped");
    reg_read(c, CH_LOG_WR_PTR, value);
    reg_write(c, CH_LOG_RD_PTR, {24'h0, value[7:0] - 8'd1});
    read_log_entry(c, entry);
    if (entry[34:32] != KIND_QUEUE_CHECK) fail($sformatf("scrub: last log entry %s, expected a queue word check error",
                                                         entry_text(entry)));

    // a live read does not push the word again, it is still queued
    expect_read(c, queued, 1, 0, "word still marked queued");
    drain(c);
    expect_dirty(c, queued, "word still marked queued");

    reg_write(c, CH_SCRUB_ADDR, 20'hFFFF8);
    reg_write(c, CH_CTRL, 32'h3);
    wait_scrub_past(c, queued, 2, "second pass");
    reg_write(c, CH_CTRL, 32'h1);
    drain(c);
    expect_clean(c, queued, "word pushed again by the next scrub pass");
    reg_read(c, CH_SCRUB_ADDR, value);
    if (value[31]) fail($sformatf("scrub: SCRUB_ADDR %08h, the pass bit did not toggle at the second wrap", value));
    check_counters(c, "scrub");
    stop_background(1);
  endtask
