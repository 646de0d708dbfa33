// Request side unit tests

  // Ready timing, skid depth and latency
  task automatic test_skid();
    int first;
    int stall_end;
    int taken;

    $display("  lk_req_ready low in reset and during the clear");
    reset_channel(12);
    #0.1;
    if (!lk_req_ready) begin
      fail("lk_req_ready not high in the cycle in which ready rises");
    end

    $display("  one request, idle pipeline, latency 3");
    offer(1'b0, 20'h00011, 12'h111);
    next_cycle(10);
    if (take_log.size() != 1 || mc_log.size() != 1) begin
      fail("request not taken and issued");
    end else if (mc_log[0].cycle != take_log[0] + 3) begin
      fail($sformatf("taken in cycle %0d, presented in cycle %0d", take_log[0], mc_log[0].cycle));
    end

    $display("  stalled controller: five requests fill the skid, encode stage and output");
    mc_ready_percent = 0;
    next_cycle(3);
    first = take_log.size();
    for (int item = 0; item < 10; item++) begin
      offer(item[0], 20'h00100 + 20'(item), 12'(item));
    end
    next_cycle(20);
    taken = take_log.size() - first;
    if (taken != 5) begin
      fail($sformatf("%0d requests taken against a stalled controller, expected 5", taken));
    end else if (take_log[first+4] != take_log[first] + 4) begin
      fail("the five requests were not taken in consecutive cycles");
    end
    if (lk_req_ready) begin
      fail("lk_req_ready high with the skid full");
    end

    $display("  release: ready returns within two cycles, every request leaves in order");
    mc_ready_percent = 100;
    next_cycle();
    stall_end = cycle;
    while (!lk_req_ready && cycle < stall_end + 10) begin
      next_cycle();
    end
    if (cycle > stall_end + 2) begin
      fail($sformatf("lk_req_ready back %0d cycles after the release", cycle - stall_end));
    end
    next_cycle(30);
    if (count_log(KIND_LIVE) != 11) begin
      fail($sformatf("%0d live requests issued, expected 11", count_log(KIND_LIVE)));
    end

    $display("  ready from the channel gates lk_req_ready at once");
    ready = 1'b0;
    #0.1;
    if (lk_req_ready) begin
      fail("lk_req_ready high with ready low");
    end
    next_cycle(3);
    ready = 1'b1;
    next_cycle(3);
  endtask

  // One live request per cycle
  task automatic test_throughput();
    int start;
    int lives;
    int first_live;

    reset_channel();
    repair_en = 1'b1;
    scrub_en = 1'b1;
    scrub_interval = 16'd0;
    auto_return = 1'b1;
    return_min = 6;
    return_max = 12;
    for (int item = 0; item < 6; item++) begin
      push_now(20'h40000 + 20'(item));
    end
    next_cycle(30);

    $display("  100 back-to-back requests with repair and scrub work waiting");
    start = take_log.size();
    for (int item = 0; item < 100; item++) begin
      offer(1'($urandom), 20'($urandom), 12'(item));
    end
    next_cycle(130);
    if (take_log.size() - start != 100) begin
      fail($sformatf("%0d requests taken", take_log.size() - start));
    end else if (take_log[start+99] != take_log[start] + 99) begin
      fail($sformatf("100 requests took %0d cycles to be taken", take_log[start+99] - take_log[start] + 1));
    end
    first_live = -1;
    lives = 0;
    foreach (mc_log[item]) begin
      if (mc_log[item].kind == KIND_LIVE) begin
        if (first_live < 0) begin
          first_live = item;
        end
        lives++;
      end
    end
    if (lives != 100 || first_live < 0) begin
      fail($sformatf("%0d live requests issued", lives));
    end else if (mc_log[first_live+99].cycle != mc_log[first_live].cycle + 99
                 || mc_log[first_live+99].kind != KIND_LIVE) begin
      fail("live requests not issued in 100 consecutive cycles");
    end else begin
      $display("  100 live requests issued in cycles %0d to %0d", mc_log[first_live].cycle, mc_log[first_live+99].cycle);
    end
    if (count_log(KIND_SCRUB) == 0) begin
      fail("no scrub reads around the burst");
    end
    scrub_en = 1'b0;
    wait_idle();
  endtask

  // Random stalls from both sides, with repair and scrub work
  task automatic test_backpressure();
    int offered;
    reset_channel();
    repair_en = 1'b1;
    scrub_en = 1'b1;
    scrub_interval = 16'd3;
    auto_return = 1'b1;
    return_min = 3;
    return_max = 25;
    lk_gap = 30;
    mc_ready_percent = 50;
    offered = 0;

    $display("  3000 cycles of random traffic, controller ready 50%%");
    for (int step = 0; step < 3000; step++) begin
      if (lk_send.size() < 4) begin
        offer(1'($urandom), 20'($urandom_range(15)), 12'($urandom));
        offered++;
      end
      if ($urandom_range(99) < 5) begin
        push_now(20'($urandom_range(15)));
      end
      next_cycle();
    end
    $display("  drain");
    lk_gap = 0;
    mc_ready_percent = 100;
    scrub_en = 1'b0;
    wait_idle();
    if (count_log(KIND_LIVE) != offered) begin
      fail($sformatf("%0d live requests issued, %0d offered", count_log(KIND_LIVE), offered));
    end
    $display("  %0d live, %0d repair writes, %0d repair reads, %0d verify, %0d scrub", count_log(KIND_LIVE),
             count_log(KIND_WRITE), count_log(KIND_READ), count_log(KIND_VERIFY), count_log(KIND_SCRUB));
    if (count_log(KIND_WRITE) == 0 || count_log(KIND_VERIFY) == 0 || count_log(KIND_SCRUB) == 0) begin
      fail("some source never issued");
    end
  endtask

  // Strict priority among waiting sources
  task automatic test_priority();
    string order;
    int    base;

    reset_channel();
    repair_en = 1'b1;
    push_now(20'hA0000);
    push_now(20'hA1111);
    next_cycle(12);
    if (count_log(KIND_READ) != 2) begin
      fail("repair reads for entries 0 and 1 not issued");
    end

    // The output fills with the repair write and verify read of entry 0.
    $display("  stall, then let every source become ready");
    mc_ready_percent = 0;
    next_cycle(2);
    fill_at(cycle + 1, 0);
    next_cycle(6);
    scrub_interval = 16'd0;
    scrub_en = 1'b1;
    fill_at(cycle + 1, 1);
    push_now(20'hA2222);
    offer(1'b0, 20'h0B000, 12'h0B0);
    offer(1'b1, 20'h0C000, 12'h0C0);
    next_cycle(12);
    base = pick_log.size();
    next_cycle(5);
    if (pick_log.size() != base) begin
      fail("a request was picked with the output full");
    end

    $display("  release and compare the order");
    base = mc_log.size();
    mc_ready_percent = 100;
    next_cycle(16);
    order = log_text(2);
    $display("  issued:%s", order);
    if (mc_log.size() < 11) begin
      fail("too few requests issued");
    end else if (order.substr(0, 28) != " W0 V0 L L W1 R2 V1 S S S S S") begin
      fail("priority order wrong, expected W0 V0 L L W1 R2 V1 S S S S S");
    end
    scrub_en = 1'b0;
    next_cycle(4);

    $display("  REPAIR_EN low holds repair reads but not writes and verifies");
    repair_en = 1'b0;
    push_now(20'hA3333);
    next_cycle(10);
    base = mc_log.size();
    fill_at(cycle + 2, 2);
    next_cycle(20);
    if (count_log(KIND_WRITE, 2) != 1 || count_log(KIND_VERIFY, 2) != 1) begin
      fail("repair write or verify of entry 2 missing with REPAIR_EN low");
    end
    if (count_log(KIND_READ, -1, 20'hA3333) != 0 || !q_head_valid) begin
      fail("repair read issued with REPAIR_EN low");
    end
    repair_en = 1'b1;
    next_cycle(6);
    if (count_log(KIND_READ, 3, 20'hA3333) != 1) begin
      fail("repair read not issued once REPAIR_EN is set");
    end
  endtask

  // Bring entry 0 to read issued for an address
  task automatic allocate_entry0(logic [19:0] addr);
    reset_channel();
    repair_en = 1'b1;
    push_now(addr);
    next_cycle(10);
    if (count_log(KIND_READ, 0, addr) != 1 || !hz_read_wait[0]) begin
      fail("entry 0 not allocated");
    end
  endtask

  // Check what a live write did to entry 0
  task automatic check_round(string state, logic [19:0] addr, bit expect_cancel);
    int live;
    int write;
    int verify;
    live = find_log(KIND_LIVE, addr, 1);
    write = find_log(KIND_WRITE, addr);
    verify = find_log(KIND_VERIFY, addr);
    if (live < 0 || verify < 0) begin
      fail($sformatf("%s: live write or verify read missing:%s", state, log_text()));
    end else if (expect_cancel && (write >= 0 || verify < live)) begin
      fail($sformatf("%s: cancelled entry issued its write or verified before the update:%s", state, log_text()));
    end else if (!expect_cancel && (write < 0 || write > live)) begin
      fail($sformatf("%s: repair write missing or after the update:%s", state, log_text()));
    end
    if (count_log(KIND_VERIFY, 0) != 1) begin
      fail($sformatf("%s: %0d verify reads of entry 0", state, count_log(KIND_VERIFY, 0)));
    end
  endtask

  // Live update against each entry state
  task automatic test_cancel_states();
    logic [19:0] addr;
    int          pulses;

    $display("  read issued");
    addr = 20'h31111;
    allocate_entry0(addr);
    offer(1'b1, addr);
    next_cycle(6);
    if (!u_hazard.cancel[0] || !hz_read_wait[0]) begin
      fail("read issued: cancel bit not set");
    end
    fill_at(cycle + 3, 0);
    free_at(cycle + 20, 0);
    next_cycle(30);
    check_round("read issued", addr, 1'b1);
    if (hazard_busy != 0) begin
      fail("read issued: entry not freed");
    end

    $display("  data ready");
    addr = 20'h32222;
    allocate_entry0(addr);
    mc_ready_percent = 0;
    scrub_interval = 16'd0;
    scrub_en = 1'b1;
    next_cycle(4);
    scrub_en = 1'b0;
    fill_at(cycle + 1, 0);
    offer(1'b1, addr);
    next_cycle(8);
    if (!u_hazard.data_ready[0] || u_hazard.cancel[0]) begin
      fail("data ready: entry not waiting in data ready");
    end
    mc_ready_percent = 100;
    free_at(cycle + 20, 0);
    next_cycle(30);
    check_round("data ready", addr, 1'b1);

    $display("  verify due");
    addr = 20'h33333;
    allocate_entry0(addr);
    mc_ready_percent = 0;
    offer(1'b0, 20'h0DDDD);
    next_cycle(6);
    fill_at(cycle + 1, 0);
    next_cycle(4);
    offer(1'b1, addr);
    next_cycle(6);
    if (!u_hazard.verify_due[0]) begin
      fail("verify due: entry not in verify due");
    end
    mc_ready_percent = 100;
    free_at(cycle + 20, 0);
    next_cycle(30);
    check_round("verify due", addr, 1'b0);

    $display("  verify issued");
    addr = 20'h34444;
    allocate_entry0(addr);
    fill_at(cycle + 1, 0);
    next_cycle(6);
    if (!hz_verify_wait[0]) begin
      fail("verify issued: entry not in verify issued");
    end
    offer(1'b1, addr);
    next_cycle(6);
    if (u_hazard.cancel[0]) begin
      fail("verify issued: cancel bit set");
    end
    free_at(cycle + 2, 0);
    next_cycle(6);
    if (hazard_busy != 0) begin
      fail("verify issued: entry not freed");
    end

    $display("  free, with the old address still held");
    offer(1'b1, addr);
    pulses = 0;
    for (int step = 0; step < 8; step++) begin
      next_cycle();
      pulses += int'(ev_cancelled);
    end
    if (pulses != 0 || u_hazard.cancel[0]) begin
      fail("free: a free entry was cancelled");
    end
  endtask

  // Live update swept across the cycle of the repair read return
  task automatic test_cancel_sweep();
    for (int offset = -3; offset <= 3; offset++) begin
      logic [19:0] addr;
      int          fill_cycle;
      int          pick_cycle;
      int          live_pick;
      bit          expect_cancel;

      addr = 20'h50000 + 20'(offset + 8);
      allocate_entry0(addr);
      fill_cycle = cycle + 8;
      pick_cycle = fill_cycle + offset;
      expect_cancel = offset <= 1;
      fill_at(fill_cycle, 0);
      wait_until(pick_cycle - 3);
      offer(1'b1, addr);
      auto_return = 1'b1;
      return_min = 5;
      return_max = 5;
      next_cycle(30);
      auto_return = 1'b0;
      live_pick = -1;
      foreach (pick_log[item]) begin
        if (pick_log[item].kind == KIND_LIVE) begin
          live_pick = pick_log[item].cycle;
        end
      end
      $display("  update picked %0d cycles after the return: %s:%s", live_pick - fill_cycle,
               expect_cancel ? "cancel" : "no cancel", log_text());
      if (live_pick != pick_cycle) begin
        fail($sformatf("live write picked in cycle %0d, planned %0d", live_pick, pick_cycle));
      end
      check_round($sformatf("offset %0d", offset), addr, expect_cancel);
      if (hazard_busy != 0) begin
        fail("entry not freed");
      end
    end
  endtask

  // Every entry busy while the queue holds more words
  task automatic test_window();
    int words;
    reset_channel();
    repair_en = 1'b1;
    auto_return = 1'b1;
    return_min = 10;
    return_max = 40;
    lk_gap = 50;
    mc_ready_percent = 80;
    words = 3 * D + 4;

    $display("  %0d queued words, %0d entries, live traffic on the same words", words, D);
    for (int item = 0; item < words; item++) begin
      push_now(20'h60000 + 20'(item));
    end
    for (int step = 0; step < 600; step++) begin
      if (lk_send.size() < 2) begin
        offer(1'($urandom), 20'h60000 + 20'($urandom_range(words * 4)), 12'($urandom));
      end
      next_cycle();
    end
    lk_gap = 0;
    mc_ready_percent = 100;
    wait_idle();
    $display("  most entries in use at once: %0d", max_busy);
    if (max_busy != D) begin
      fail("the hazard window never filled");
    end
    if (count_log(KIND_READ) != words || count_log(KIND_VERIFY) != words) begin
      fail($sformatf("%0d repair reads and %0d verify reads for %0d words", count_log(KIND_READ),
                     count_log(KIND_VERIFY), words));
    end
    for (int item = 0; item < words; item++) begin
      logic [19:0] addr;
      addr = 20'h60000 + 20'(item);
      if (count_log(KIND_READ, -1, addr) != 1 || count_log(KIND_VERIFY, -1, addr) != 1
          || count_log(KIND_WRITE, -1, addr) > 1) begin
        fail($sformatf("word %05h not read, written and verified once", addr));
      end
      if (find_log(KIND_VERIFY, addr) < find_log(KIND_READ, addr)
          || (count_log(KIND_WRITE, -1, addr) == 1 && find_log(KIND_VERIFY, addr) < find_log(KIND_WRITE, addr))) begin
        fail($sformatf("word %05h verified out of order", addr));
      end
    end
    $display("  %0d repair writes, %0d cancelled", count_log(KIND_WRITE), words - count_log(KIND_WRITE));
  endtask

  // Queue full, drain, empty
  task automatic test_queue();
    reset_channel();
    repair_en = 1'b0;

    $display("  fill to 64 words and hold three more");
    for (int item = 0; item < 67; item++) begin
      push_now(20'h70000 + 20'(item * 3));
    end
    next_cycle(80);
    if (q_count != 7'd64 || queue_level != 7'd64 || !q_head_valid || push_plan.size() != 3) begin
      fail($sformatf("queue holds %0d words, %0d pushes waiting", q_count, push_plan.size()));
    end
    if (count_log(KIND_READ) != 0) begin
      fail("repair read with REPAIR_EN low");
    end

    $display("  drain in order");
    repair_en = 1'b1;
    auto_return = 1'b1;
    return_min = 2;
    return_max = 4;
    wait_idle();
    if (count_log(KIND_READ) != 67) begin
      fail($sformatf("%0d repair reads, expected 67", count_log(KIND_READ)));
    end
    if (q_count != 0 || q_head_valid) begin
      fail("queue not empty after the drain");
    end

    $display("  push and pop in the same cycles");
    for (int item = 0; item < 40; item++) begin
      push_now(20'h78000 + 20'(item));
    end
    wait_idle();
    if (count_log(KIND_READ) != 107) begin
      fail($sformatf("%0d repair reads, expected 107", count_log(KIND_READ)));
    end
  endtask

  // Queue words with check-bit errors are dropped
  task automatic test_check_drop();
    reset_channel();
    repair_en = 1'b1;
    auto_return = 1'b1;
    return_min = 3;
    return_max = 6;

    $display("  corrupt an address bit, a check bit and an unused bit");
    push_now(20'h81000);
    push_now(20'h82000, 3);
    push_now(20'h83000);
    push_now(20'h84000, 24);
    push_now(20'h85000, 45);
    push_now(20'h86000);
    check_addr_expected.push_back(20'h82008);
    check_addr_expected.push_back(20'h84000);
    check_addr_expected.push_back(20'h85000);
    wait_idle();
    if (check_errors_seen != 3) begin
      fail($sformatf("%0d check-bit drops, expected 3", check_errors_seen));
    end
    if (count_log(KIND_READ) != 3 || count_log(KIND_READ, -1, 20'h86000) != 1) begin
      fail($sformatf("%0d repair reads, expected 3", count_log(KIND_READ)));
    end
    if (q_count != 0) begin
      fail("queue count not back to 0");
    end
  endtask

  // Scrub spacing, wrap and address writes
  task automatic test_scrub();
    int previous;
    int gaps_wrong;
    int ready_cycle;
    string passes;

    reset_channel();
    ready_cycle = cycle;
    scrub_en = 1'b1;
    scrub_interval = 16'd5;
    next_cycle(60);

    $display("  interval 5");
    if (count_log(KIND_SCRUB) < 10 || mc_log[0].cycle > ready_cycle + 2) begin
      fail("scrub reads missing or late after reset");
    end
    gaps_wrong = 0;
    for (int item = 1; item < mc_log.size(); item++) begin
      if (mc_log[item].cycle - mc_log[item-1].cycle != 5) begin
        gaps_wrong++;
      end
      if (mc_log[item].addr != mc_log[item-1].addr + 20'd1) begin
        fail("scrub addresses not ascending");
      end
    end
    if (gaps_wrong != 0) begin
      fail($sformatf("%0d scrub reads not 5 cycles apart", gaps_wrong));
    end

    $display("  interval 1 and 0");
    for (int interval = 1; interval >= 0; interval--) begin
      scrub_interval = 16'(interval);
      next_cycle(5);
      previous = mc_log.size();
      next_cycle(20);
      if (mc_log.size() - previous != 20) begin
        fail($sformatf("interval %0d: %0d scrub reads in 20 cycles", interval, mc_log.size() - previous));
      end
    end

    $display("  SCRUB_EN low");
    scrub_en = 1'b0;
    next_cycle(4);
    previous = mc_log.size();
    next_cycle(20);
    if (mc_log.size() != previous) begin
      fail("scrub read with SCRUB_EN low");
    end

    $display("  wrap from 0xFFFFF to 0");
    scrub_addr_wr = 1'b1;
    scrub_addr_wdata = 20'hFFFFE;
    next_cycle();
    scrub_addr_wr = 1'b0;
    scrub_interval = 16'd2;
    previous = mc_log.size();
    scrub_en = 1'b1;
    next_cycle(8);
    scrub_en = 1'b0;
    next_cycle(4);
    passes = "";
    for (int item = previous; item < previous + 4 && item < mc_log.size(); item++) begin
      passes = {passes, $sformatf(" %05h/%0d", mc_log[item].addr, mc_log[item].tag[0])};
    end
    $display("  reads:%s", passes);
    if (passes != " ffffe/0 fffff/0 00000/1 00001/1" || !scrub_pass) begin
      fail("wrap or pass bit wrong");
    end

    $display("  SCRUB_ADDR written while a read waits behind live traffic");
    scrub_interval = 16'd4;
    scrub_en = 1'b1;
    next_cycle(10);
    for (int item = 0; item < 30; item++) begin
      offer(1'b0, 20'h0E000 + 20'(item));
    end
    next_cycle(12);
    if (!scrub_due) begin
      fail("no scrub read waiting");
    end
    previous = scrub_read_addr;
    scrub_addr_wr = 1'b1;
    scrub_addr_wdata = 20'h12345;
    next_cycle();
    scrub_addr_wr = 1'b0;
    if (scrub_addr != 20'h12345) begin
      fail("SCRUB_ADDR does not read back the written address");
    end
    base_scrub_check(previous);
    scrub_en = 1'b0;
    next_cycle(4);
  endtask

  task automatic base_scrub_check(int waiting_addr);
    int first;
    first = mc_log.size();
    next_cycle(40);
    for (int item = first; item < mc_log.size(); item++) begin
      if (mc_log[item].kind == KIND_SCRUB) begin
        if (mc_log[item].addr != 20'(waiting_addr)) begin
          fail($sformatf("waiting scrub read issued at %05h, expected %05h", mc_log[item].addr, waiting_addr));
        end else if (item + 1 >= mc_log.size() || mc_log[item+1].addr != 20'h12345) begin
          fail("next scrub read not at the written address");
        end
        return;
      end
    end
    fail("no scrub read after the live burst");
  endtask

  // Reset in the middle of traffic
  task automatic test_reset();
    reset_channel();
    repair_en = 1'b1;
    scrub_en = 1'b1;
    scrub_interval = 16'd3;
    auto_return = 1'b1;
    return_min = 4;
    return_max = 9;
    mc_ready_percent = 50;
    for (int item = 0; item < 20; item++) begin
      push_now(20'h90000 + 20'(item));
    end
    for (int step = 0; step < 60; step++) begin
      if (lk_send.size() < 3) begin
        offer(1'($urandom), 20'($urandom));
      end
      next_cycle();
    end

    $display("  reset with requests in the skid, output, hazard window and queue");
    auto_return = 1'b0;
    rst_n = 1'b0;
    ready = 1'b0;
    next_cycle();
    lk_send.delete();
    fill_plan.delete();
    free_plan.delete();
    push_plan.delete();
    next_cycle(3);
    if (mc_req_valid || hazard_busy != 0 || q_count != 0 || q_head_valid || scrub_addr != 0) begin
      fail("state left after reset");
    end
    rst_n = 1'b1;
    next_cycle(8);
    if (mc_req_valid) begin
      fail("request issued before ready");
    end
    mc_log.delete();
    take_log.delete();
    scrub_en = 1'b0;
    mc_ready_percent = 100;

    $display("  first request in the first ready cycle");
    ready = 1'b1;
    offer(1'b1, 20'h9ABCD);
    next_cycle(8);
    if (take_log.size() != 1 || mc_log.size() != 1 || mc_log[0].addr != 20'h9ABCD) begin
      fail("first request after reset not taken or not issued alone");
    end
    mc_ready_percent = 100;
    next_cycle(4);
  endtask

  // Takes reported to the read-check under random traffic of every source
  task automatic test_takes();
    int reads;
    int updates;
    int repair_writes;

    reset_channel();
    repair_en = 1'b1;
    scrub_en = 1'b1;
    scrub_interval = 16'd4;
    auto_return = 1'b1;
    return_min = 3;
    return_max = 20;
    lk_gap = 40;
    mc_ready_percent = 60;

    $display("  2000 cycles of live, repair, verify and scrub requests, controller ready 60%%");
    for (int step = 0; step < 2000; step++) begin
      if (lk_send.size() < 3) begin
        offer(1'($urandom), 20'($urandom_range(31)), 12'($urandom));
      end
      if ($urandom_range(99) < 4) begin
        push_now(20'($urandom_range(31)));
      end
      next_cycle();
    end
    lk_gap = 0;
    mc_ready_percent = 100;
    scrub_en = 1'b0;
    wait_idle();

    reads = 0;
    foreach (mc_log[item]) begin
      reads += int'(!mc_log[item].write);
    end
    updates = count_log(KIND_LIVE, -1, -1, 1);
    repair_writes = count_log(KIND_WRITE);
    $display("  %0d reads, %0d live writes and %0d repair writes taken; %0d reads and %0d updates reported",
             reads, updates, repair_writes, reads_reported, updates_reported);
    if (reads_reported != reads || updates_reported != updates) begin
      fail("reported takes differ from the requests taken");
    end
    if (count_log(KIND_LIVE, -1, -1, 0) == 0 || updates == 0 || repair_writes == 0 || count_log(KIND_VERIFY) == 0
        || count_log(KIND_READ) == 0 || count_log(KIND_SCRUB) == 0) begin
      fail("some kind of request was never taken");
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "skid": test_skid();
      "throughput": test_throughput();
      "backpressure": test_backpressure();
      "priority": test_priority();
      "cancel_states": test_cancel_states();
      "cancel_sweep": test_cancel_sweep();
      "window": test_window();
      "queue": test_queue();
      "check_drop": test_check_drop();
      "scrub": test_scrub();
      "reset": test_reset();
      "takes": test_takes();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
