diff -ruN a/model/sre_model.py b/model/sre_model.py
--- a/model/sre_model.py
+++ b/model/sre_model.py
@@ -576,7 +576,8 @@
         if poisoned:
             self.count("CNT_UNCORRECTABLE")
             self.irq_uncorrectable = True
-        if any(choice != CLEAN for choice in choices) and not new_mask:
+        # A failing verify read is counted in CNT_FAILED alone
+        if any(choice != CLEAN for choice in choices) and not new_mask and not failed_mask:
             self.count("CNT_REPEAT")
         if set_full:
             self.count("CNT_SET_DROP")
@@ -725,7 +726,7 @@
 
     def __init__(self):
         self.channels = [Channel(0), Channel(1)]
-        self.irq_enable = 0x3F
+        self.irq_enable = 0x00
         self.timestamp = 0
 
     @property
diff -ruN a/model/tests/test_decisions.py b/model/tests/test_decisions.py
--- a/model/tests/test_decisions.py
+++ b/model/tests/test_decisions.py
@@ -346,6 +346,9 @@
     assert stored[0] == model.split_word(encoded)[0]
     assert stored[3] == model.split_word(encoded)[3] ^ (0b11 << 8)
     assert channel.counters["CNT_REPAIRED"] == 1
+
+    # The repair read and the verify read of the uncorrectable codeword start no new condition and fail no patch
+    assert channel.counters["CNT_REPEAT"] == 2 and channel.counters["CNT_FAILED"] == 0
     assert read(channel).poisoned
 
 
@@ -362,14 +365,29 @@
     assert channel.counters["CNT_FAILED"] == 1 and channel.counters["CNT_REPAIRED"] == 0
     assert channel.irq_failed
 
-    # Repair and verify reads through the patch start no new condition, so both count as repeats
-    assert channel.counters["CNT_REPEAT"] == 2
+    # The repair read through the patch is a repeat, and the failing verify read counts in CNT_FAILED alone
+    assert channel.counters["CNT_REPEAT"] == 1
     assert [(e["kind"], e["mask"]) for e in logged] == [(model.KIND_VERIFY_FAILED, 0b0010)]
 
     # A failed patch is never queued again
     assert not read(channel).pushed
 
 
+def test_failing_verify_read_is_no_repeat():
+    channel = new_channel()
+    bit = 2 * 72 + 17
+    level = ((model.encode_word(DATA) >> bit) & 1) ^ 1
+    channel.device.stick(ADDRESS, bit, level)
+    read(channel)
+    channel.control = 1
+    channel.drain()
+
+    # live read, repair read and verify read all corrected, only the repair read a repeat
+    expected = {name: 0 for name, _ in model.COUNTERS}
+    expected.update(CNT_CORRECTED=3, CNT_REPEAT=1, CNT_FAILED=1)
+    assert channel.counters == expected
+
+
 def test_verify_clean_counts_repaired_and_frees_the_entry():
     channel = new_channel()
     channel.device.flip(ADDRESS, 200)
@@ -407,7 +425,7 @@
 def test_register_reset_values():
     block = model.Block()
     assert block.apb_read(0x000) == 0x53524501
-    assert block.apb_read(0x00C) == 0x3F
+    assert block.apb_read(0x00C) == 0x00
     assert block.apb_read(0x100) == 0x1 and block.apb_read(0x200) == 0x1
     assert block.apb_read(0x104) == 0x100
     assert block.apb_read(0x0F0) == 0 and block.apb_read(0x360) == 0 and block.apb_read(0x160) == 0
@@ -427,6 +445,7 @@
     block = model.Block()
     block.channels[1].irq_uncorrectable = True
     block.channels[0].irq_failed = True
+    block.apb_write(0x00C, 0x3F)
     assert block.apb_read(0x008) == 0x18 and block.irq
     block.apb_write(0x00C, 0x20)
     assert not block.irq
@@ -434,6 +453,14 @@
     assert block.apb_read(0x008) == 0x10
 
 
+def test_irq_stays_low_until_irq_enable_is_written():
+    block = model.Block()
+    block.channels[1].irq_uncorrectable = True
+    assert block.apb_read(0x008) == 0x08 and block.apb_read(0x00C) == 0x00 and not block.irq
+    block.apb_write(0x00C, 0x08)
+    assert block.irq
+
+
 def test_log_window_and_overflow():
     channel = model.Channel(0)
     for k in range(model.LOG_ENTRIES + 2):
diff -ruN a/model/tests/test_murphi_cases.py b/model/tests/test_murphi_cases.py
--- a/model/tests/test_murphi_cases.py
+++ b/model/tests/test_murphi_cases.py
@@ -6,7 +6,10 @@
 
 import sre_model as model
 
+# The fix revision's copy of the model lies under build/, so it takes the cases of the project root, where pytest runs
 CASE_DIR = Path(__file__).resolve().parents[2] / "tests" / "cases"
+if not CASE_DIR.is_dir():
+    CASE_DIR = Path.cwd() / "tests" / "cases"
 SCENARIOS = sorted(CASE_DIR.glob("murphi_*.scn"))
 
 
diff -ruN a/tb/adrastea_sre_tb.sv b/tb/adrastea_sre_tb.sv
--- a/tb/adrastea_sre_tb.sv
+++ b/tb/adrastea_sre_tb.sv
@@ -308,6 +308,9 @@
   bit apb_busy;
   longint apb_done_cycle;
 
+  // value that IRQ_ENABLE must read, 0 from each core reset
+  logic [5:0] irq_enable_value;
+
   // ---------------------------------------------------------------------------
   // Reporting
   // ---------------------------------------------------------------------------
@@ -390,6 +393,7 @@
     reset_seen = 1'b1;
     core_quiet = 1'b1;
     channel_up = 2'b00;
+    irq_enable_value = 6'h00;
     for (int c = 0; c < 2; c++) begin
       epoch_before[c] = epoch_seen[c];
     end
@@ -1277,6 +1281,7 @@
     bit aborted;
     apb_access(1'b1, addr, data, rdata, error, aborted);
     if (error || aborted) fail($sformatf("APB write of %08h to %03h: pslverr %0d aborted %0d", data, addr, error, aborted));
+    else if ((addr & 12'hFFC) == REG_IRQ_ENABLE) irq_enable_value = data[5:0];
   endtask
 
   task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
@@ -1293,6 +1298,26 @@
                                                         what, addr, data, want, mask));
   endtask
 
+  // IRQ_ENABLE in the first access after a reset
+  // While the APB side still sees a core reset, an access ends at once with
+  // pslverr. With retry set, such an access is repeated, and the first one
+  // that reaches the register is checked.
+  task automatic expect_irq_enable_first(string what, bit retry);
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    for (int attempt = 0; attempt < 4; attempt++) begin
+      apb_access(1'b0, REG_IRQ_ENABLE, 32'h0, data, error, aborted);
+      if (!retry || !error) break;
+    end
+    if (error || aborted) begin
+      fail($sformatf("first read of IRQ_ENABLE after the %s: pslverr %0d aborted %0d", what, error, aborted));
+    end else if (data != {26'h0, irq_enable_value}) begin
+      fail($sformatf("IRQ_ENABLE reads %08h in the first access after the %s, expected %08h", data, what,
+                     {26'h0, irq_enable_value}));
+    end
+  endtask
+
   task automatic reg_read(int c, logic [11:0] offset, output logic [31:0] data);
     apb_read(channel_reg(c, offset), data);
   endtask
@@ -1586,6 +1611,7 @@
     measuring = 1'b0;
     vector_mode = 1'b0;
     apb_busy = 1'b0;
+    irq_enable_value = 6'h00;
     pt_random = 1'b1;
     traffic_stop = 2'b00;
     for (int index = 0; index < 4; index++) begin
@@ -1675,6 +1701,7 @@
     join
     wait_ready("initial reset");
     clear_latency = ready_cycle[0] - reset_release_cycle;
+    expect_irq_enable_first("initial reset", 1'b0);
     apb_expect(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS after the shadow clear");
   endtask
 
diff -ruN a/tb/adrastea_sre_tests.svh b/tb/adrastea_sre_tests.svh
--- a/tb/adrastea_sre_tests.svh
+++ b/tb/adrastea_sre_tests.svh
@@ -377,6 +377,45 @@
                  "patch applied after the update of another word: second upset corrected, repair writes the word clean");
   endtask
 
+  // A failing verify read that starts no new condition: the first read
+  // patches and queues a word with a stuck bit, the repair writes it back,
+  // and the verify read still needs the patch. It counts in CNT_FAILED and
+  // not in CNT_REPEAT, so all 13 counters of the channel are checked.
+  task automatic failing_verify_counters(int c);
+    string names [13] = '{"CNT_CORRECTED", "CNT_UNCORRECTABLE", "CNT_REPEAT", "CNT_REPAIRED", "CNT_FAILED",
+                          "CNT_CANCELLED", "CNT_QUEUE_DROP", "CNT_SET_DROP", "CNT_QUEUE_CHECK", "CNT_RETURN_DROP",
+                          "CNT_LOG_LOST", "CNT_LOG_OVERFLOW", "CNT_PARITY"};
+    int expected [13] = '{3, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0};
+    logic [19:0] addr;
+    logic [31:0] value;
+    int position;
+    int errors_before;
+    errors_before = error_count;
+    note($sformatf("errors: ch%0d failing verify read of a stuck bit", c));
+    drain(c);
+    for (int index = 0; index < 13; index++) clear_register(c, CH_CNT_CORRECTED + 12'(4 * index));
+    clear_tally(c);
+
+    addr = fresh_address(c, 9);
+    write_word(c, addr, random_data());
+    position = 72 * 2 + 17;
+    stick_bit(c, addr, position, ~truth[c][addr][position]);
+    expect_read(c, addr, 1, 0, "stuck bit before its failing verify read");
+    drain(c);
+
+    // live, repair and verify reads corrected, only the repair read a repeat
+    for (int index = 0; index < 13; index++) begin
+      reg_read(c, CH_CNT_CORRECTED + 12'(4 * index), value);
+      if (value != expected[index]) begin
+        fail($sformatf("failing verify read: ch%0d %s %0d, expected %0d", c, names[index], value, expected[index]));
+      end
+    end
+    release_bit(c, addr, position);
+    write_word(c, addr, random_data());
+    expect_read(c, addr, 0, 0, "stuck bit released and rewritten");
+    case_verdict("failing verify", errors_before, "counted in CNT_FAILED alone, all 13 counters as expected");
+  endtask
+
   task automatic test_errors();
     int c = 0;
     logic [19:0] addr;
@@ -391,6 +430,7 @@
     int z;
     cycle_limit = 90000;
     background(1);
+    failing_verify_counters(c);
 
     // Single upsets in each codeword, the last in a check bit
     note("errors: single upsets in each codeword");
@@ -557,7 +597,10 @@
     if (value[5:0] != 6'b010100) fail($sformatf("errors: IRQ_STATUS %02h, expected uncorrectable and verify failed on channel 0",
                                                 value));
     wait_cycles(40);
-    if (!irq) fail("errors: irq low with IRQ_STATUS set");
+    if (irq) fail("errors: irq high with IRQ_STATUS set and IRQ_ENABLE not written since the core reset");
+    apb_write(REG_IRQ_ENABLE, 32'h3F);
+    wait_cycles(40);
+    if (!irq) fail("errors: irq low with IRQ_STATUS set and IRQ_ENABLE written");
     apb_write(REG_IRQ_STATUS, 32'h3F);
     apb_expect(REG_IRQ_STATUS, 32'h0, 32'h3F, "IRQ_STATUS after write-one-to-clear");
     wait_cycles(40);
@@ -2088,8 +2131,14 @@
     logic [31:0] pointers;
     logic [63:0] entry;
     response_t response;
+    logic [19:0] poisoned_word;
+    int irq_cycles;
+    int errors_before;
     cycle_limit = 9000;
 
+    // Enable every interrupt source, which the core reset must undo
+    apb_write(REG_IRQ_ENABLE, 32'h3F);
+
     // Repair reads outstanding on channel 0, held in the device
     hold_sources[0] = 4'b0100;
     for (int word = 0; word < 4; word++) begin
@@ -2135,8 +2184,9 @@
                          apb_done_cycle - started));
         end
         wait (core_rst_n == 1'b1);
+        expect_irq_enable_first("core reset", 1'b1);
         apb_access(1'b1, channel_reg(1, CH_SCRUB_INTERVAL), 32'h123, first_data, first_error, first_aborted);
-        note($sformatf("APB write in the first cycle after the core reset: pslverr %0d", first_error));
+        note($sformatf("APB write after the core reset: pslverr %0d", first_error));
         repeat (6) @(posedge apb_clk);
         apb_expect(REG_STATUS, 32'h0, 32'h0, "APB read during the shadow clear");
       end
@@ -2177,6 +2227,34 @@
       end
     end
 
+    // Uncorrectable return right after the core reset
+    // IRQ_ENABLE is back at 0, so irq stays low with the status bit set
+    // until the enable is written, and then rises within the three apb_clk
+    // flops of its path.
+    errors_before = error_count;
+    poisoned_word = fresh_address(1, 7);
+    write_word(1, poisoned_word, random_data());
+    flip_bit(1, poisoned_word, 72 + 4);
+    flip_bit(1, poisoned_word, 72 + 44);
+    expect_read(1, poisoned_word, 0, 1, "uncorrectable word after the core reset");
+    irq_cycles = 0;
+    for (int count = 0; count < 80; count++) begin
+      @(negedge core_clk);
+      if (irq) irq_cycles++;
+    end
+    apb_read(REG_IRQ_STATUS, value);
+    if (value[5:0] != 6'b001000) fail($sformatf("core_reset: IRQ_STATUS %02h after the uncorrectable return, expected 08", value));
+    if (irq_cycles > 0) begin
+      fail($sformatf("core_reset: irq high for %0d of 80 cycles after an uncorrectable return, with IRQ_ENABLE not written since the core reset",
+                     irq_cycles));
+    end
+    apb_write(REG_IRQ_ENABLE, 32'h08);
+    started = apb_cyc;
+    while (!irq && (apb_cyc < started + 6)) @(posedge apb_clk);
+    if (!irq) fail("core_reset: irq low 6 apb_clk cycles after IRQ_ENABLE selected the uncorrectable bit of channel 1");
+    case_verdict("irq after the core reset", errors_before,
+                 "irq low until IRQ_ENABLE was written, then high within 6 apb_clk cycles");
+
     // Registers came out of reset
     expect_register(1, CH_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the core reset");
     reg_read(1, CH_SCRUB_INTERVAL, value);
@@ -2261,7 +2339,6 @@
     logic [31:0] data;
     bit error;
     bit aborted;
-    longint started;
     // the last round asserts apb_rst_n 3 ps before an apb_clk edge
     real phase [3] = '{12.0, 27.0, 39.997};
     cycle_limit = 9000;
@@ -2269,7 +2346,7 @@
     // Register reset values
     apb_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID");
     apb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
-    apb_expect(REG_IRQ_ENABLE, 32'h3F, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
+    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
     for (int c = 0; c < 2; c++) begin
       expect_register(c, CH_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL reset value");
       expect_register(c, CH_SCRUB_INTERVAL, 32'h100, 32'hFFFF_FFFF, "SCRUB_INTERVAL reset value");
@@ -2285,14 +2362,14 @@
     apb_expect(REG_ID | 12'h3, BLOCK_ID, 32'hFFFF_FFFF, "ID with paddr[1:0] set");
     check_timestamp("apb_reset");
 
-    // An uncorrectable read raises irq
+    // An uncorrectable read sets IRQ_STATUS, and irq waits for IRQ_ENABLE
     addr = fresh_address(1, 3);
     write_word(1, addr, random_data());
     flip_bit(1, addr, 4);
     flip_bit(1, addr, 44);
     expect_read(1, addr, 0, 1, "uncorrectable word for irq");
     wait_cycles(60);
-    if (!irq) fail("apb_reset: irq low after an uncorrectable read");
+    if (irq) fail("apb_reset: irq high after an uncorrectable read, with IRQ_ENABLE not written since the core reset");
 
     // Traffic on both channels through the APB resets
     traffic_stop = 2'b00;
@@ -2320,23 +2397,29 @@
       join
 
       // the first access after the reset, in its first cycle
-      started = apb_cyc;
-      apb_access(1'b0, REG_ID, 32'h0, data, error, aborted);
-      if (error || aborted || (data != BLOCK_ID)) begin
-        fail($sformatf("apb_reset round %0d: first read after the APB reset gave %08h pslverr %0d", round, data, error));
-      end
+      expect_irq_enable_first($sformatf("APB reset of round %0d", round), 1'b0);
       if (apb_done_cycle - apb_reset_release_cycle < 5) begin
         fail($sformatf("apb_reset round %0d: first access ended %0d cycles after apb_rst_n rose", round,
                        apb_done_cycle - apb_reset_release_cycle));
       end
+      apb_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after the APB reset");
       reg_read(0, CH_SCRUB_INTERVAL, value);
       if ((value != interval) && !((round == 0) && (value == update))) begin
         fail($sformatf("apb_reset round %0d: SCRUB_INTERVAL %08h, expected %08h or the abandoned write", round, value, interval));
       end
       interval = value;
       note_register_write(channel_reg(0, CH_SCRUB_INTERVAL), value);
+
+      // IRQ_ENABLE keeps its reset value until the first round writes it
       wait_cycles(60);
-      if (!irq) fail($sformatf("apb_reset round %0d: irq did not return after the APB reset", round));
+      if (irq_enable_value == 6'h00) begin
+        if (irq) fail($sformatf("apb_reset round %0d: irq high with IRQ_ENABLE not written since the core reset", round));
+        apb_write(REG_IRQ_ENABLE, 32'h3F);
+        wait_cycles(60);
+        if (!irq) fail($sformatf("apb_reset round %0d: irq low after IRQ_ENABLE was written", round));
+      end else if (!irq) begin
+        fail($sformatf("apb_reset round %0d: irq did not return after the APB reset", round));
+      end
     end
 
     // Test mode: apb_rst_n drives the APB reset without the synchronizer
@@ -2355,6 +2438,7 @@
     #(3.1);
     apb_rst_n = 1'b1;
     apb_reset_release_cycle = apb_cyc;
+    expect_irq_enable_first("APB reset in test mode", 1'b0);
     apb_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after the APB reset in test mode");
     repeat (8) @(posedge apb_clk);
     #(2.0);
@@ -2500,6 +2584,38 @@
                  $sformatf("ch%0d entries at times 7FFFFFF and 8000000 read back in full", c));
   endtask
 
+  // Read LOG_DATA_HI and time its pointer advance
+  // LOG_RD_PTR and the unread count move on the fifth core edge after the APB
+  // edge that takes the setup phase, past two synchronizer flops, the decode
+  // and the advance pulse. An answer later than usual means that the slave
+  // held the request back, which would make the time wrong.
+  task automatic read_log_high(int c, output logic [31:0] high, output realtime advanced);
+    realtime request_time;
+    realtime advance_time;
+    longint request_cycle;
+    int edges;
+    fork
+      reg_read(c, CH_LOG_DATA_HI, high);
+      begin
+        wait (apb_psel);
+        @(posedge apb_clk);
+        request_time = $realtime;
+        request_cycle = apb_cyc;
+        edges = 0;
+        while (edges < 5) begin
+          @(posedge core_clk);
+          if ($realtime > request_time) edges++;
+        end
+        advance_time = $realtime;
+      end
+    join
+    advanced = advance_time;
+    if (apb_done_cycle - request_cycle > 4) begin
+      fail($sformatf("log burst: LOG_DATA_HI answered %0d APB cycles after its setup edge, over 4",
+                     apb_done_cycle - request_cycle));
+    end
+  endtask
+
   task automatic test_log();
     int c = 1;
     logic [19:0] w0;
@@ -2522,6 +2638,11 @@
     int low_reads;
     int high_reads;
     int unread_before;
+    realtime high_advanced [$];
+    realtime advanced;
+    realtime last_write;
+    int late_highs;
+    int expected_unread;
     longint events;
     longint written;
     longint last_stamp;
@@ -2638,8 +2759,11 @@
     clear_register(c, CH_CNT_LOG_OVERFLOW);
     clear_register(c, CH_CNT_SET_DROP);
     apb_write(REG_IRQ_STATUS, 32'h3F);
+    apb_write(REG_IRQ_ENABLE, 32'h3F);
     reg_read(c, CH_LOG_WR_PTR, pointers);
     unread_before = pointers[16:8];
+    sre_log_hooks_pkg::log_watch_path = $sformatf("u_channel%0d.u_errlog.", c);
+    sre_log_hooks_pkg::log_watch_writes = 0;
 
     burst = 1100;
     issued = 0;
@@ -2668,7 +2792,8 @@
           low_reads++;
           reg_read(c, CH_LOG_DATA_LO, low);
           low_reads++;
-          reg_read(c, CH_LOG_DATA_HI, high);
+          read_log_high(c, high, advanced);
+          high_advanced.push_back(advanced);
           high_reads++;
           entry = {high, low};
           if (!(((entry[34:32] == KIND_SET_FULL) && ((entry[19:0] == hot[0]) || (entry[19:0] == hot[1]))) ||
@@ -2686,6 +2811,7 @@
     reg_read(c, CH_CNT_LOG_OVERFLOW, overflow);
     reg_read(c, CH_LOG_WR_PTR, pointers);
     reg_read(c, CH_LOG_RD_PTR, read_pointer);
+    sre_log_hooks_pkg::log_watch_path = "";
     reg_read(c, CH_CNT_SET_DROP, set_drops);
     events = burst;
     written = longint'(pointers[16:8]) - unread_before + high_reads + overflow;
@@ -2693,8 +2819,28 @@
                    events, written, lost, overflow, low_reads, high_reads, pointers[16:8]));
     if (written + lost != events) fail($sformatf("log burst: %0d written and %0d lost for %0d events", written, lost, events));
     if ((low_reads >= 10) && (lost == 0)) fail("log burst: no entry lost although APB reads took the log port ten times");
-    if ((overflow > 0) && ((pointers[16:8] != 256) || (read_pointer[7:0] != pointers[7:0]))) begin
-      fail($sformatf("log burst: after overflow LOG_WR_PTR %05h and LOG_RD_PTR %02h", pointers, read_pointer));
+    if (sre_log_hooks_pkg::log_watch_writes != written) begin
+      fail($sformatf("log burst: %0d writes seen at the log RAM, %0d by the pointers and counters",
+                     sre_log_hooks_pkg::log_watch_writes, written));
+    end
+
+    // Unread entries after an overflow
+    // The log stays full while the burst writes, so each high read whose
+    // advance lands after the last log write leaves one entry fewer. An
+    // advance in the cycle of a write leaves the log full, since the write
+    // takes the freed place instead of overwriting. The reader stops 10
+    // cycles after the last read is issued, so either order can occur.
+    last_write = sre_log_hooks_pkg::log_watch_time;
+    late_highs = 0;
+    foreach (high_advanced[index]) begin
+      if (high_advanced[index] > last_write) late_highs++;
+    end
+    expected_unread = 256 - late_highs;
+    note($sformatf("log burst: last log write at %0.3f ns, then %0d of %0d high reads, %0d unread expected",
+                   last_write, late_highs, high_reads, expected_unread));
+    if ((overflow > 0) && ((pointers[16:8] != expected_unread) || (pointers[7:0] - read_pointer[7:0] != pointers[15:8]))) begin
+      fail($sformatf("log burst: after overflow LOG_WR_PTR %05h and LOG_RD_PTR %02h, expected %0d unread",
+                     pointers, read_pointer, expected_unread));
     end
     if (set_drops != events) fail($sformatf("log burst: CNT_SET_DROP %0d for %0d returns into a full set", set_drops, events));
     apb_read(REG_IRQ_STATUS, value);
@@ -2729,6 +2875,17 @@
   logic [319:0] vector_ops [0:4095];
   logic [271:0] vector_lines [0:4095];
 
+  // Vector folder beside this file
+  // The fix revision's bench is a patched copy under build/, and its vectors
+  // differ from those of tb/vectors, so the folder follows the file.
+  function automatic string vector_folder();
+    string path = `__FILE__;
+    for (int index = path.len() - 1; index >= 0; index--) begin
+      if (path[index] == "/") return {path.substr(0, index), "vectors/"};
+    end
+    return "vectors/";
+  endfunction
+
   task automatic replay(string name);
     logic [319:0] op;
     logic [7:0] opcode;
@@ -2741,10 +2898,10 @@
       vector_ops[index] = '1;
       vector_lines[index] = '1;
     end
-    $readmemh({"tb/vectors/", name, ".ops.hex"}, vector_ops);
-    $readmemh({"tb/vectors/", name, ".exp.hex"}, vector_lines);
+    $readmemh({vector_folder(), name, ".ops.hex"}, vector_ops);
+    $readmemh({vector_folder(), name, ".exp.hex"}, vector_lines);
     if (vector_ops[0] === {320{1'b1}}) begin
-      fail($sformatf("vectors: tb/vectors/%s.ops.hex is missing or empty", name));
+      fail($sformatf("vectors: %s%s.ops.hex is missing or empty", vector_folder(), name));
       return;
     end
     for (int ch = 0; ch < 2; ch++) vector_expect[ch].delete();
@@ -2818,6 +2975,7 @@
       if (scenario > 0) begin
         pulse_core_reset(8);
         wait_ready("vectors");
+        expect_irq_enable_first("core reset", 1'b0);
         for (int c = 0; c < 2; c++) clear_device(c);
       end
       replay(names[scenario]);
diff -ruN a/tb/models/fakeram_256x64.sv b/tb/models/fakeram_256x64.sv
--- a/tb/models/fakeram_256x64.sv
+++ b/tb/models/fakeram_256x64.sv
@@ -9,6 +9,12 @@
 // log_stamp_value in bits 63:36, the time of a log entry, and then adds one
 // to log_stamp_value. The path is matched as text, so that the RTL and a
 // netlist with escaped names both find it.
+//
+// Error log write watch
+// Set log_watch_path in the same way, and clear log_watch_writes. Each
+// write of that fakeram_256x64 then adds one to log_watch_writes and puts
+// its time in log_watch_time, so the bench can order the log writes
+// against its own register reads.
 /* verilator lint_off DECLFILENAME */
 package sre_log_hooks_pkg;
 
@@ -17,6 +23,11 @@
   int          log_stamp_count = 0;
   string       log_stamp_path = "";
   logic [27:0] log_stamp_value = '0;
+
+  // Off while log_watch_path is empty
+  string       log_watch_path = "";
+  longint      log_watch_writes = 0;
+  realtime     log_watch_time = 0;
   /* verilator lint_on PROCASSINIT */
 
   function automatic bit log_path_matches(string path, string part);
@@ -43,6 +54,9 @@
   import sre_log_hooks_pkg::log_stamp_path;
   import sre_log_hooks_pkg::log_stamp_value;
   import sre_log_hooks_pkg::log_path_matches;
+  import sre_log_hooks_pkg::log_watch_path;
+  import sre_log_hooks_pkg::log_watch_writes;
+  import sre_log_hooks_pkg::log_watch_time;
 
   // Not initialized, so the simulator sets the power-up contents
   logic [63:0] mem [256];
@@ -70,6 +84,12 @@
         log_stamp_count = log_stamp_count - 1;
         /* verilator lint_on BLKSEQ */
       end
+      if (log_path_matches(instance_path, log_watch_path)) begin
+        /* verilator lint_off BLKSEQ */
+        log_watch_writes = log_watch_writes + 1;
+        log_watch_time = $realtime;
+        /* verilator lint_on BLKSEQ */
+      end
     end else if (ce_in) begin
       rd_out <= mem[addr_in];
     end
diff -ruN a/tb/vectors/patch.ops.hex b/tb/vectors/patch.ops.hex
--- a/tb/vectors/patch.ops.hex
+++ b/tb/vectors/patch.ops.hex
@@ -1,6 +1,6 @@
 0800000000000000000000000000000000000000000000000000000000000000FFFFFFFF53524501
 0800000040000000000000000000000000000000000000000000000000000000FFFFFFFF00000003
-08000000C0000000000000000000000000000000000000000000000000000000FFFFFFFF0000003F
+08000000C0000000000000000000000000000000000000000000000000000000FFFFFFFF00000000
 0800001000000000000000000000000000000000000000000000000000000000FFFFFFFF00000001
 0800001040000000000000000000000000000000000000000000000000000000FFFFFFFF00000100
 07000010000000000000000000000000000000000000000000000000000000000000000000000000
diff -ruN a/tb/vectors/stuck.ops.hex b/tb/vectors/stuck.ops.hex
--- a/tb/vectors/stuck.ops.hex
+++ b/tb/vectors/stuck.ops.hex
@@ -43,7 +43,7 @@
 06000000000000000000000000000000000000000000000000000000000000000000000000000000
 06010000000000000000000000000000000000000000000000000000000000000000000000000000
 0800001200000000000000000000000000000000000000000000000000000000FFFFFFFF0000000C
-0800001280000000000000000000000000000000000000000000000000000000FFFFFFFF00000009
+0800001280000000000000000000000000000000000000000000000000000000FFFFFFFF00000008
 08000012C0000000000000000000000000000000000000000000000000000000FFFFFFFF00000002
 0800001300000000000000000000000000000000000000000000000000000000FFFFFFFF00000001
 08000010C0000000000000000000000000000000000000000000000000000000FFFFFFFF00000000
