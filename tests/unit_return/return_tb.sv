// Return side unit tests
`timescale 1ns/1ps

module return_tb;
  import sre_pkg::*;

  localparam int HAZARD_DEPTH = 8;
  localparam real PERIOD = 1.0;

  // -------------------------------------------------------------------------
  // Harness
  // -------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic         mc_rd_valid;
  logic [19:0]  mc_rd_addr;
  logic [13:0]  mc_rd_tag;
  logic [287:0] mc_rd_data;

  logic         lk_rsp_valid;
  logic [11:0]  lk_rsp_tag;
  logic [255:0] lk_rsp_data;
  logic         lk_rsp_corrected;
  logic         lk_rsp_poisoned;

  logic                          take_read;
  logic                          take_update;
  logic [19:0]                   take_addr;
  logic [HAZARD_DEPTH-1:0]       hz_read_wait = '0;
  logic [HAZARD_DEPTH-1:0]       hz_verify_wait = '0;
  logic [HAZARD_DEPTH-1:0][19:0] hz_addr = '0;
  logic [HAZARD_DEPTH-1:0]       hz_updated = '0;
  logic         hz_fill_valid;
  logic [3:0]   hz_fill_index;
  logic [287:0] hz_fill_data;
  logic         hz_free_valid;
  logic [3:0]   hz_free_index;

  logic [6:0]   q_count = '0;
  logic         q_push_valid;
  logic [19:0]  q_push_addr;
  logic         scrub_pass = 1'b0;
  logic [27:0]  timestamp = '0;
  logic         q_check_error = 1'b0;
  logic [19:0]  q_check_addr = '0;

  logic         ready;
  logic         epoch;

  logic         rc_log_valid;
  logic [63:0]  rc_log_entry;
  logic         log_override = 1'b0;
  logic         tb_log_valid = 1'b0;
  logic [63:0]  tb_log_entry = '0;
  logic         log_valid;
  logic [63:0]  log_entry;
  logic         log_rd_req = 1'b0;
  logic         log_rd_ack;
  logic [63:0]  log_rd_data;
  logic         log_rd_ptr_wr = 1'b0;
  logic [7:0]   log_rd_ptr_wdata = '0;
  logic         log_rd_advance = 1'b0;
  logic [7:0]   log_rd_ptr;
  logic [7:0]   log_wr_ptr;
  logic [8:0]   log_unread;

  logic ev_corrected;
  logic ev_uncorrectable;
  logic ev_repeat;
  logic ev_repaired;
  logic ev_failed;
  logic ev_queue_drop;
  logic ev_set_drop;
  logic ev_return_drop;
  logic ev_parity;
  logic ev_log_lost;
  logic ev_log_overflow;

  // shadow bus
  logic                 sh_lookup_valid;
  logic [6:0]           sh_lookup_set;
  logic [19:0]          sh_check_addr;
  logic [3:0][7:0]      sh_check_syndrome;
  logic [3:0][3:0]      sh_way_equal;
  logic [3:0][3:0]      sh_way_column;
  logic [3:0][3:0]      sh_way_nonzero;
  logic [3:0]           sh_way_pending;
  logic [3:0]           sh_hit_way;
  logic                 sh_hit;
  logic                 sh_corrupt;
  logic                 sh_multi_hit;
  logic                 sh_free;
  logic [1:0]           sh_way;
  logic                 sh_parity_error;
  logic                 sh_queued;
  logic                 sh_pass;
  logic [3:0][7:0]      sh_patch;
  logic [3:0]           sh_failed;
  logic [3:0][1:0]      sh_level;
  logic                 sh_update_forward;
  logic                 sh_update_write;
  logic [1:0]           sh_update_way;
  logic [19:0]          sh_update_addr;
  logic                 sh_update_valid;
  logic                 sh_update_queued;
  logic                 sh_update_pass;
  logic [3:0][7:0]      sh_update_patch;
  logic [3:0]           sh_update_failed;
  logic [3:0][1:0]      sh_update_level;

  sre_readcheck #(.HAZARD_DEPTH(HAZARD_DEPTH)) u_readcheck (
    .clk, .rst_n, .scan_en,
    .mc_rd_valid, .mc_rd_addr, .mc_rd_tag, .mc_rd_data,
    .lk_rsp_valid, .lk_rsp_tag, .lk_rsp_data, .lk_rsp_corrected, .lk_rsp_poisoned,
    .take_read, .take_update, .take_addr, .hz_read_wait, .hz_verify_wait, .hz_addr, .hz_updated,
    .hz_fill_valid, .hz_fill_index, .hz_fill_data, .hz_free_valid, .hz_free_index,
    .q_count, .q_push_valid, .q_push_addr, .scrub_pass, .timestamp,
    .ready, .epoch,
    .sh_lookup_valid, .sh_lookup_set, .sh_check_addr, .sh_check_syndrome, .sh_way_equal, .sh_way_column,
    .sh_way_nonzero, .sh_way_pending, .sh_hit_way, .sh_hit,
    .sh_corrupt, .sh_multi_hit, .sh_free, .sh_way, .sh_parity_error, .sh_queued, .sh_pass, .sh_patch, .sh_failed, .sh_level,
    .sh_update_forward, .sh_update_write, .sh_update_way, .sh_update_addr, .sh_update_valid,
    .sh_update_queued, .sh_update_pass, .sh_update_patch, .sh_update_failed, .sh_update_level,
    .log_valid (rc_log_valid), .log_entry (rc_log_entry),
    .ev_corrected, .ev_uncorrectable, .ev_repeat, .ev_repaired, .ev_failed, .ev_queue_drop,
    .ev_set_drop, .ev_return_drop, .ev_parity
  );

  sre_shadow u_shadow (
    .clk, .rst_n, .scan_en, .ready, .epoch,
    .sh_lookup_valid, .sh_lookup_set, .sh_check_addr, .sh_check_syndrome, .sh_way_equal, .sh_way_column,
    .sh_way_nonzero, .sh_way_pending, .sh_hit_way, .sh_hit,
    .sh_corrupt, .sh_multi_hit, .sh_free, .sh_way, .sh_parity_error, .sh_queued, .sh_pass, .sh_patch, .sh_failed, .sh_level,
    .sh_update_forward, .sh_update_write, .sh_update_way, .sh_update_addr, .sh_update_valid,
    .sh_update_queued, .sh_update_pass, .sh_update_patch, .sh_update_failed, .sh_update_level
  );

  assign log_valid = log_override ? tb_log_valid : rc_log_valid;
  assign log_entry = log_override ? tb_log_entry : rc_log_entry;

  sre_errlog u_errlog (
    .clk, .rst_n, .scan_en, .timestamp,
    .log_valid, .log_entry, .q_check_error, .q_check_addr,
    .log_rd_req, .log_rd_ack, .log_rd_data, .log_rd_ptr_wr, .log_rd_ptr_wdata, .log_rd_advance,
    .log_rd_ptr, .log_wr_ptr, .log_unread,
    .ev_log_lost, .ev_log_overflow
  );

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  int check_count = 0;
  int error_count = 0;
  string test_name = "none";

  task automatic check(input bit condition, input string message);
    check_count++;
    if (!condition) begin
      error_count++;
      if (error_count <= 20) begin
        $display("  FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  task automatic finish_test();
    if (error_count == 0 && check_count > 0) begin
      $display("TEST PASS %s (%0d checks)", test_name, check_count);
    end else begin
      $display("TEST FAIL %s (%0d of %0d checks failed)", test_name, error_count, check_count);
    end
    $finish;
  endtask

  initial begin
    #200000;
    error_count++;
    $display("  FAIL: watchdog expired");
    finish_test();
  end

  // -------------------------------------------------------------------------
  // Cycle count and output record
  // -------------------------------------------------------------------------

  // A return driven in cycle k has its C3 outputs in cycle k+4, its
  // response in cycle k+5 and a drop pulse in cycle k+2.
  typedef struct {
    bit           rsp;
    logic [11:0]  rsp_tag;
    logic [255:0] rsp_data;
    bit           rsp_corrected;
    bit           rsp_poisoned;
    bit           log;
    logic [63:0]  log_entry;
    logic [8:0]   events;
    bit           push;
    logic [19:0]  push_addr;
    bit           fill;
    logic [3:0]   fill_index;
    logic [287:0] fill_data;
    bit           free;
    logic [3:0]   free_index;
    bit           write;
    logic [1:0]   write_way;
    logic [6:0]   write_set;
    logic [63:0]  write_word;
    bit           drop;
    logic [27:0]  stamp;
  } result_t;

  int cycle = 0;
  result_t record [int];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    timestamp <= timestamp + 28'd1;
  end

  // Sample registered outputs in the middle of each cycle
  always @(negedge clk) begin
    result_t entry;
    entry = '{default: '0};
    entry.rsp = lk_rsp_valid;
    entry.rsp_tag = lk_rsp_tag;
    entry.rsp_data = lk_rsp_data;
    entry.rsp_corrected = lk_rsp_corrected;
    entry.rsp_poisoned = lk_rsp_poisoned;
    entry.log = rc_log_valid;
    entry.log_entry = rc_log_entry;
    entry.events = {ev_corrected, ev_uncorrectable, ev_repeat, ev_repaired, ev_failed,
                    ev_queue_drop, ev_set_drop, ev_parity, 1'b0};
    entry.push = q_push_valid;
    entry.push_addr = q_push_addr;
    entry.fill = hz_fill_valid;
    entry.fill_index = hz_fill_index;
    entry.fill_data = hz_fill_data;
    entry.free = hz_free_valid;
    entry.free_index = hz_free_index;
    entry.write = u_shadow.write_valid;
    entry.write_way = u_shadow.write_way;
    entry.write_set = u_shadow.write_set;
    entry.write_word = u_shadow.write_word;
    entry.drop = ev_return_drop;
    entry.stamp = timestamp;
    record[cycle] = entry;
  end

  // Gather what one return produced
  function automatic result_t result_of(input int start);
    result_t at_c3;
    result_t at_rsp;
    result_t result;
    at_c3 = record[start + 4];
    at_rsp = record[start + 5];
    result = at_c3;
    result.rsp = at_rsp.rsp;
    result.rsp_tag = at_rsp.rsp_tag;
    result.rsp_data = at_rsp.rsp_data;
    result.rsp_corrected = at_rsp.rsp_corrected;
    result.rsp_poisoned = at_rsp.rsp_poisoned;
    result.drop = record[start + 2].drop;
    if (!at_c3.log) begin
      result.log_entry = '0;
    end
    if (!at_c3.push) begin
      result.push_addr = '0;
    end
    if (!at_c3.fill) begin
      result.fill_index = '0;
      result.fill_data = '0;
    end
    if (!at_c3.free) begin
      result.free_index = '0;
    end
    if (!at_c3.write) begin
      result.write_way = '0;
      result.write_set = '0;
      result.write_word = '0;
    end
    if (!at_rsp.rsp) begin
      result.rsp_tag = '0;
      result.rsp_data = '0;
      result.rsp_corrected = 1'b0;
      result.rsp_poisoned = 1'b0;
    end
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Stimulus helpers
  // -------------------------------------------------------------------------

  localparam int EV_CORRECTED = 8;
  localparam int EV_UNCORRECTABLE = 7;
  localparam int EV_REPEAT = 6;
  localparam int EV_REPAIRED = 5;
  localparam int EV_FAILED = 4;
  localparam int EV_QUEUE_DROP = 3;
  localparam int EV_SET_DROP = 2;
  localparam int EV_PARITY = 1;

  // Build the code tables once from the package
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

  function automatic logic [7:0] col(input int pos);
    return COLUMN[pos];
  endfunction

  function automatic logic [287:0] encode_word(input logic [255:0] data);
    logic [287:0] word;
    for (int cw = 0; cw < 4; cw++) begin
      word[72*cw +: 64] = data[64*cw +: 64];
      for (int row = 0; row < 8; row++) begin
        word[72*cw + 64 + row] = ^(data[64*cw +: 64] & ROW[row]);
      end
    end
    return word;
  endfunction

  function automatic logic [255:0] data_of(input logic [287:0] word);
    logic [255:0] data;
    for (int cw = 0; cw < 4; cw++) begin
      data[64*cw +: 64] = word[72*cw +: 64];
    end
    return data;
  endfunction

  function automatic logic [287:0] flip(input logic [287:0] word, input int cw, input int pos);
    logic [287:0] result;
    result = word;
    result[72*cw + pos] = ~result[72*cw + pos];
    return result;
  endfunction

  // Controller tags of the current reset epoch
  function automatic logic [13:0] live_tag(input logic [11:0] tag);
    return {1'b0, epoch, tag};
  endfunction

  function automatic logic [13:0] scrub_tag(input logic pass);
    return {3'b101, 6'd0, epoch, 3'd0, pass};
  endfunction

  function automatic logic [13:0] internal_tag(input logic [1:0] source, input int index, input logic epoch_bit);
    return {1'b1, source == SRC_VERIFY, 7'd0, epoch_bit, 4'(index)};
  endfunction

  // Move a tag to the given reset epoch
  function automatic logic [13:0] in_epoch(input logic [13:0] tag, input logic epoch_bit);
    logic [13:0] moved;
    moved = tag;
    if (tag[13]) begin
      moved[4] = epoch_bit;
    end else begin
      moved[12] = epoch_bit;
    end
    return moved;
  endfunction

  function automatic logic [63:0] make_entry(input bit valid, input bit queued, input bit pass,
                                             input logic [19:0] addr, input logic [3:0][7:0] patch,
                                             input logic [3:0] failed, input logic [3:0][1:0] level);
    logic [63:0] word;
    word = '0;
    word[0] = valid;
    word[1] = queued;
    word[2] = pass;
    word[15:3] = addr[19:7];
    word[47:16] = patch;
    word[51:48] = failed;
    word[59:52] = level;
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic logic [63:0] expected_log(input logic [19:0] addr, input logic [3:0] mask,
                                               input logic [7:0] syndrome, input logic [2:0] kind);
    return {28'd0, 1'b0, kind, syndrome, mask, addr};
  endfunction

  // Controller ports
  // Each take and each return is high for the one cycle that it names, so a
  // task can set it up and go on without having to lower it again. The
  // address and data carry noise in the other cycles.
  int           take_cycle = -1;
  bit           take_write = 1'b0;
  logic [19:0]  take_word = '0;
  int           return_cycle = -1;
  logic [19:0]  return_addr = '0;
  logic [13:0]  return_tag = '0;
  logic [287:0] return_data = '0;
  logic [287:0] port_noise = '0;

  always @(posedge clk) begin
    for (int part = 0; part < 9; part++) begin
      port_noise[32*part +: 32] <= $urandom;
    end
  end

  // Return port held busy
  // While the port is held, the bench takes reads of a word that no test
  // uses and returns them in every cycle without a test return, so that no
  // closed record is settled. The reads are taken ahead, up to 24 of them, to
  // cover a run of test takes.
  localparam logic [19:0] FILLER_WORD = 20'h7_FFDF;
  bit   hold_takes = 1'b0;
  bit   hold_returns = 1'b0;
  int   filler_outstanding = 0;
  logic filler_take;
  logic filler_return;

  assign filler_take = hold_takes && take_cycle != cycle && filler_outstanding < 24;
  assign filler_return = hold_returns && filler_outstanding > 0 && return_cycle != cycle;

  always @(posedge clk) begin
    filler_outstanding <= filler_outstanding + int'(filler_take) - int'(filler_return);
  end

  assign take_read = (take_cycle == cycle && !take_write) || filler_take;
  assign take_update = take_cycle == cycle && take_write;
  assign take_addr = (take_cycle == cycle) ? take_word : (filler_take ? FILLER_WORD : port_noise[19:0]);
  assign mc_rd_valid = return_cycle == cycle || filler_return;
  assign mc_rd_addr = (return_cycle == cycle) ? return_addr : (filler_return ? FILLER_WORD : port_noise[39:20]);
  assign mc_rd_tag = (return_cycle == cycle) ? return_tag
                   : (filler_return ? {1'b0, epoch, 12'hFFF} : port_noise[53:40]);
  assign mc_rd_data = (return_cycle == cycle) ? return_data : (filler_return ? '0 : port_noise);

  // Note the cycles with a return, as the read-check sees them
  bit returned [int];

  always @(posedge clk) begin
    returned[cycle] = mc_rd_valid;
  end

  // Take a read or a live update in this cycle
  // A live update of a word that a hazard entry waits for sets the entry's
  // updated bit, as the hazard window does when it picks the update. The
  // window does that a cycle or more before the take, so the bench is late,
  // which the read-check covers by watching the takes in C0 and C1.
  task automatic take(input bit update, input logic [19:0] addr);
    check(take_cycle != cycle, $sformatf("bench: second take in cycle %0d", cycle));
    take_cycle = cycle;
    take_write = update;
    take_word = addr;
    for (int index = 0; index < HAZARD_DEPTH; index++) begin
      if (update && (hz_read_wait[index] || hz_verify_wait[index]) && hz_addr[index] == addr) begin
        hz_updated[index] = 1'b1;
      end
    end
  endtask

  // Take the read of a return in this cycle
  // A repair or verify read clears its entry's updated bit, as its pick does.
  task automatic take_read_of(input logic [19:0] addr, input logic [13:0] tag);
    take(1'b0, addr);
    if (tag[13] && (tag[12] || !tag[11]) && int'(tag[3:0]) < HAZARD_DEPTH) begin
      hz_updated[tag[3:0]] = 1'b0;
    end
  endtask

  // Return a read in this cycle, without its take
  task automatic arrive(input logic [19:0] addr, input logic [13:0] tag, input logic [287:0] data,
                        output int start);
    check(return_cycle != cycle, $sformatf("bench: second return in cycle %0d", cycle));
    return_cycle = cycle;
    return_addr = addr;
    return_tag = tag;
    return_data = data;
    start = cycle;
  endtask

  // Take a read, then return it in the next cycle; returns that cycle
  // The caller goes on in the cycle of the return, so back-to-back sends
  // return in consecutive cycles.
  task automatic send(input logic [19:0] addr, input logic [13:0] tag, input logic [287:0] data,
                      output int start);
    take_read_of(addr, tag);
    @(negedge clk);
    arrive(addr, tag, data, start);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Hold the return port, then release it once the held reads are back
  task automatic hold_port();
    hold_takes = 1'b1;
    idle(16);
    hold_returns = 1'b1;
  endtask

  task automatic release_port();
    hold_takes = 1'b0;
    while (filler_outstanding != 0) begin
      @(negedge clk);
    end
    hold_returns = 1'b0;
  endtask

  // Send one return and wait until all its outputs are out
  task automatic send_wait(input logic [19:0] addr, input logic [13:0] tag, input logic [287:0] data,
                           output result_t result);
    int start;
    send(addr, tag, data, start);
    idle(6);
    result = result_of(start);
  endtask

  task automatic reset_and_clear();
    @(negedge clk);
    rst_n = 1'b0;
    hz_updated = '0;
    idle(4);
    rst_n = 1'b1;
    wait (ready === 1'b1);
    @(negedge clk);
  endtask

  function automatic logic [63:0] bank_word(input int way, input int set);
    case (way)
      0: return u_shadow.g_bank[0].u_bank.u_macro.mem[set];
      1: return u_shadow.g_bank[1].u_bank.u_macro.mem[set];
      2: return u_shadow.g_bank[2].u_bank.u_macro.mem[set];
      default: return u_shadow.g_bank[3].u_bank.u_macro.mem[set];
    endcase
  endfunction

  task automatic set_bank_word(input int way, input int set, input logic [63:0] word);
    case (way)
      0: u_shadow.g_bank[0].u_bank.u_macro.mem[set] = word;
      1: u_shadow.g_bank[1].u_bank.u_macro.mem[set] = word;
      2: u_shadow.g_bank[2].u_bank.u_macro.mem[set] = word;
      default: u_shadow.g_bank[3].u_bank.u_macro.mem[set] = word;
    endcase
  endtask

  // Compare the parts of a result that a test names
  task automatic expect_rsp(input result_t result, input logic [255:0] data, input bit corrected,
                            input bit poisoned, input string label);
    check(result.rsp, {label, ": response missing"});
    check(result.rsp_data === data, {label, ": response data"});
    check(result.rsp_corrected === corrected, {label, ": corrected flag"});
    check(result.rsp_poisoned === poisoned, {label, ": poisoned flag"});
  endtask

  task automatic expect_log(input result_t result, input bit valid, input logic [63:0] entry,
                            input string label);
    check(result.log === valid, $sformatf("%s: log valid %0b", label, result.log));
    if (valid) begin
      check({28'd0, result.log_entry[35:0]} === entry,
            $sformatf("%s: log entry %h, expected %h", label, result.log_entry[35:0], entry[35:0]));
    end
  endtask

  task automatic expect_write(input result_t result, input bit valid, input logic [63:0] word,
                              input string label);
    check(result.write === valid, $sformatf("%s: shadow write %0b", label, result.write));
    if (valid) begin
      check(result.write_word === word,
            $sformatf("%s: shadow word %h, expected %h", label, result.write_word, word));
    end
  endtask

  task automatic expect_events(input result_t result, input logic [8:0] events, input string label);
    check(result.events === events, $sformatf("%s: events %b, expected %b", label, result.events, events));
  endtask

  function automatic logic [8:0] ev(input int a = 0, input int b = 0, input int c = 0);
    logic [8:0] bits;
    bits = '0;
    if (a != 0) bits[a] = 1'b1;
    if (b != 0) bits[b] = 1'b1;
    if (c != 0) bits[c] = 1'b1;
    return bits;
  endfunction

  // -------------------------------------------------------------------------
  // Test: choice table
  // -------------------------------------------------------------------------

  task automatic test_choice();
    logic [19:0]     addr;
    logic [255:0]    data;
    logic [287:0]    word;
    logic [287:0]    bad;
    logic [3:0][7:0] patch;
    logic [3:0]      failed;
    logic [3:0][1:0] level;
    logic [7:0]      raw;
    result_t         result;

    addr = 20'h1_2345;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word = encode_word(data);
    scrub_pass = 1'b1;
    patch = '0;
    failed = '0;
    level = '0;

    $display("  clean read, no entry");
    send_wait(addr, live_tag(12'h101), word, result);
    expect_rsp(result, data, 0, 0, "clean");
    check(result.rsp_tag === 12'h101, "clean: response tag");
    expect_log(result, 0, '0, "clean");
    expect_write(result, 0, '0, "clean");
    expect_events(result, '0, "clean");
    check(!result.push, "clean: no push");

    $display("  corrected at r, no patch");
    send_wait(addr, live_tag(12'h102), flip(word, 0, 5), result);
    expect_rsp(result, data, 1, 0, "at r");
    expect_log(result, 1, expected_log(addr, 4'b0001, col(5), 3'd0), "at r");
    patch[0] = col(5);
    level[0] = 2'd1;
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level), "at r");
    check(result.push && result.push_addr === addr, "at r: push");
    expect_events(result, ev(EV_CORRECTED), "at r");

    $display("  corrected by the patch, queued");
    send_wait(addr, live_tag(12'h103), flip(word, 0, 5), result);
    expect_rsp(result, data, 1, 0, "by patch");
    expect_log(result, 0, '0, "by patch");
    expect_write(result, 0, '0, "by patch");
    check(!result.push, "by patch: no push while queued");
    expect_events(result, ev(EV_CORRECTED, EV_REPEAT), "by patch");

    $display("  second upset");
    send_wait(addr, live_tag(12'h104), flip(flip(word, 0, 5), 0, 9), result);
    expect_rsp(result, data, 1, 0, "second");
    expect_log(result, 1, expected_log(addr, 4'b0001, col(5) ^ col(9), 3'd1), "second");
    level[0] = 2'd2;
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level), "second");
    check(!result.push, "second: no push while queued");
    expect_events(result, ev(EV_CORRECTED), "second");

    $display("  second upset again");
    send_wait(addr, live_tag(12'h105), flip(flip(word, 0, 5), 0, 9), result);
    expect_rsp(result, data, 1, 0, "second again");
    expect_log(result, 0, '0, "second again");
    expect_write(result, 0, '0, "second again");
    expect_events(result, ev(EV_CORRECTED, EV_REPEAT), "second again");

    $display("  clean read clears a pending patch");
    send_wait(addr, live_tag(12'h106), word, result);
    expect_rsp(result, data, 0, 0, "clear pending");
    patch[0] = 8'd0;
    level[0] = 2'd0;
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level), "clear pending");
    expect_events(result, '0, "clear pending");

    $display("  corrected at r with a stale patch");
    send_wait(addr, live_tag(12'h107), flip(word, 0, 9), result);
    patch[0] = col(9);
    level[0] = 2'd1;
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level), "store 9");
    send_wait(addr, live_tag(12'h108), flip(word, 0, 70), result);
    expect_rsp(result, data, 1, 0, "stale");
    expect_log(result, 0, '0, "stale");
    patch[0] = col(70);
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level), "stale");
    expect_events(result, ev(EV_CORRECTED, EV_REPEAT), "stale");

    $display("  uncorrectable codeword beside a patched one");
    bad = flip(flip(flip(word, 0, 70), 1, 3), 1, 40);
    raw = col(3) ^ col(40);
    send_wait(addr, live_tag(12'h109), bad, result);
    expect_rsp(result, {data[255:128], data_of(bad)[127:64], data[63:0]}, 1, 1, "uncorrectable");
    expect_log(result, 1, expected_log(addr, 4'b0010, raw, 3'd2), "uncorrectable");
    level[1] = 2'd2;
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level), "uncorrectable");
    expect_events(result, ev(EV_CORRECTED, EV_UNCORRECTABLE), "uncorrectable");

    $display("  uncorrectable again");
    send_wait(addr, live_tag(12'h10A), bad, result);
    expect_rsp(result, {data[255:128], data_of(bad)[127:64], data[63:0]}, 1, 1, "uncorrectable again");
    expect_log(result, 0, '0, "uncorrectable again");
    expect_write(result, 0, '0, "uncorrectable again");
    expect_events(result, ev(EV_CORRECTED, EV_UNCORRECTABLE, EV_REPEAT), "uncorrectable again");

    $display("  verify still needs the pending patch");
    hz_verify_wait[2] = 1'b1;
    hz_addr[2] = addr;
    send_wait(addr, internal_tag(SRC_VERIFY, 2, epoch), flip(word, 0, 70), result);
    check(!result.rsp, "verify: no response");
    check(result.free && result.free_index == 4'd2, "verify: entry freed");
    expect_log(result, 1, expected_log(addr, 4'b0001, col(70), 3'd3), "verify failed");
    failed[0] = 1'b1;
    level[1] = 2'd0;
    expect_write(result, 1, make_entry(1, 0, 1, addr, patch, failed, level), "verify failed");
    check(!result.push, "verify failed: no push");
    expect_events(result, ev(EV_CORRECTED, EV_FAILED, EV_REPEAT), "verify failed");

    $display("  failed patch stays on a clean read");
    send_wait(addr, live_tag(12'h10B), word, result);
    expect_rsp(result, data, 0, 0, "failed clean");
    level[0] = 2'd0;
    expect_write(result, 1, make_entry(1, 0, 1, addr, patch, failed, level), "failed clean");

    $display("  verify that needs no pending patch");
    send_wait(addr, internal_tag(SRC_VERIFY, 2, epoch), word, result);
    check(result.free, "repaired: entry freed");
    expect_log(result, 0, '0, "repaired");
    expect_write(result, 0, '0, "repaired");
    expect_events(result, ev(EV_REPAIRED), "repaired");
    hz_verify_wait[2] = 1'b0;

    $display("  new upset beside a failed patch");
    scrub_pass = 1'b0;
    send_wait(addr, live_tag(12'h10C), flip(flip(word, 0, 70), 2, 17), result);
    expect_rsp(result, data, 1, 0, "failed plus new");
    expect_log(result, 1, expected_log(addr, 4'b0101, col(70), 3'd0), "failed plus new");
    patch[2] = col(17);
    level[0] = 2'd1;
    level[2] = 2'd1;
    expect_write(result, 1, make_entry(1, 1, 0, addr, patch, failed, level), "failed plus new");
    check(result.push && result.push_addr === addr, "failed plus new: push");

    $display("  scrub finds the word queued in the other pass");
    send_wait(addr, scrub_tag(1'b1), flip(word, 0, 70), result);
    check(!result.rsp, "repush: no response");
    check(result.push, "repush: push");
    level[2] = 2'd0;
    patch[2] = 8'd0;
    expect_write(result, 1, make_entry(1, 1, 0, addr, patch, failed, level), "repush");
    send_wait(addr, scrub_tag(1'b0), flip(word, 0, 70), result);
    check(!result.push, "same pass: no push");
    expect_write(result, 0, '0, "same pass");
  endtask

  // -------------------------------------------------------------------------
  // Test: verify decisions, allocation and full sets
  // -------------------------------------------------------------------------

  task automatic test_decisions();
    logic [19:0]     addr;
    logic [255:0]    data;
    logic [287:0]    word;
    logic [287:0]    bad;
    logic [3:0][7:0] patch;
    logic [3:0]      failed;
    logic [3:0][1:0] level;
    logic [19:0]     words [6];
    result_t         result;

    addr = 20'h2_0456;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word = encode_word(data);
    scrub_pass = 1'b0;
    patch = '0;
    failed = '0;
    level = '0;
    hz_verify_wait[3] = 1'b1;
    hz_addr[3] = addr;

    $display("  verify with a second upset fails the pending patch");
    send_wait(addr, live_tag(12'h1), flip(word, 0, 5), result);
    patch[0] = col(5);
    level[0] = 2'd1;
    expect_write(result, 1, make_entry(1, 1, 0, addr, patch, failed, level), "first patch");
    scrub_pass = 1'b1;
    send_wait(addr, internal_tag(SRC_VERIFY, 3, epoch), flip(flip(word, 0, 5), 0, 9), result);
    check(result.free && result.free_index == 4'd3 && !result.rsp, "second upset: entry freed, no response");
    check(!result.push, "second upset: no push");
    expect_log(result, 1, expected_log(addr, 4'b0001, col(5) ^ col(9), 3'd3), "second upset");
    failed[0] = 1'b1;
    level[0] = 2'd2;
    expect_write(result, 1, make_entry(1, 0, 0, addr, patch, failed, level), "second upset");
    expect_events(result, ev(EV_CORRECTED, EV_FAILED), "second upset");

    $display("  verify with a second upset beyond a failed patch ends the round");
    send_wait(addr, internal_tag(SRC_VERIFY, 3, epoch), flip(flip(word, 0, 5), 0, 9), result);
    check(!result.push, "second beyond failed: no push");
    expect_log(result, 0, '0, "second beyond failed");
    expect_write(result, 0, '0, "second beyond failed");
    expect_events(result, ev(EV_CORRECTED, EV_REPAIRED, EV_REPEAT), "second beyond failed");

    $display("  live read with a second upset beyond a failed patch pushes");
    send_wait(addr, live_tag(12'h4), flip(flip(word, 0, 5), 0, 9), result);
    expect_rsp(result, data, 1, 0, "second beyond failed live");
    check(result.push && result.push_addr === addr, "second beyond failed live: push");
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level), "second beyond failed live");
    expect_events(result, ev(EV_CORRECTED, EV_REPEAT), "second beyond failed live");

    $display("  verify corrected at r replaces the stale patch");
    send_wait(addr, internal_tag(SRC_VERIFY, 3, epoch), flip(word, 0, 9), result);
    check(result.push, "at r: pushed again");
    expect_log(result, 0, '0, "at r: no new condition");
    patch[0] = col(9);
    failed[0] = 1'b0;
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level), "at r");
    expect_events(result, ev(EV_CORRECTED, EV_REPAIRED, EV_REPEAT), "at r");

    $display("  verify fails one codeword while another wants a push");
    scrub_pass = 1'b0;
    send_wait(addr, internal_tag(SRC_VERIFY, 3, epoch), flip(flip(word, 0, 9), 1, 20), result);
    check(result.push, "fail and new: the new codeword pushes");
    expect_log(result, 1, expected_log(addr, 4'b0011, col(9), 3'd3), "fail and new");
    failed[0] = 1'b1;
    patch[1] = col(20);
    level[1] = 2'd1;
    expect_write(result, 1, make_entry(1, 1, 0, addr, patch, failed, level), "fail and new");
    expect_events(result, ev(EV_CORRECTED, EV_FAILED), "fail and new");

    $display("  verify through a failed patch");
    send_wait(addr, internal_tag(SRC_VERIFY, 3, epoch), flip(word, 0, 9), result);
    check(!result.push, "failed patch: no push");
    expect_log(result, 0, '0, "failed patch");
    patch[1] = 8'd0;
    level[1] = 2'd0;
    expect_write(result, 1, make_entry(1, 0, 0, addr, patch, failed, level), "failed patch");
    expect_events(result, ev(EV_CORRECTED, EV_REPAIRED, EV_REPEAT), "failed patch");
    hz_verify_wait[3] = 1'b0;

    $display("  live read through a failed patch");
    send_wait(addr, live_tag(12'h2), flip(word, 0, 9), result);
    expect_rsp(result, data, 1, 0, "failed patch live");
    check(!result.push, "failed patch live: no push");
    expect_log(result, 0, '0, "failed patch live");
    expect_write(result, 0, '0, "failed patch live");
    expect_events(result, ev(EV_CORRECTED, EV_REPEAT), "failed patch live");

    $display("  uncorrectable word without an entry");
    addr = 20'h2_0457;
    bad = flip(flip(word, 2, 0), 2, 1);
    send_wait(addr, live_tag(12'h3), bad, result);
    expect_rsp(result, data_of(bad), 0, 1, "uncorrectable");
    check(!result.push, "uncorrectable: no push");
    expect_log(result, 1, expected_log(addr, 4'b0100, col(0) ^ col(1), 3'd2), "uncorrectable");
    patch = '0;
    failed = '0;
    level = '0;
    level[2] = 2'd2;
    expect_write(result, 1, make_entry(1, 0, 0, addr, patch, failed, level), "uncorrectable");
    check(result.write_way == 2'd0, "uncorrectable: lowest free way");
    expect_events(result, ev(EV_UNCORRECTABLE), "uncorrectable");

    $display("  full set logged once for each address in a row");
    for (int index = 0; index < 6; index++) begin
      words[index] = {13'(40 + index), 7'h3C};
    end
    for (int index = 0; index < 4; index++) begin
      send_wait(words[index], live_tag(12'(index)), flip(word, 1, index), result);
      check(result.write && result.write_way == 2'(index), $sformatf("word %0d takes way %0d", index, index));
    end
    send_wait(words[4], live_tag(12'h10), flip(word, 1, 30), result);
    expect_log(result, 1, expected_log(words[4], 4'b0010, col(30), 3'd5), "first full");
    expect_events(result, ev(EV_CORRECTED, EV_SET_DROP), "first full");
    check(!result.push && !result.write, "first full: no push, no write");
    send_wait(words[4], live_tag(12'h11), flip(word, 1, 30), result);
    expect_log(result, 0, '0, "same address again");
    expect_events(result, ev(EV_CORRECTED, EV_SET_DROP), "same address again");
    send_wait(words[5], live_tag(12'h12), flip(word, 3, 31), result);
    expect_log(result, 1, expected_log(words[5], 4'b1000, col(31), 3'd5), "other address");
    send_wait(words[4], live_tag(12'h13), flip(word, 1, 30), result);
    expect_log(result, 1, expected_log(words[4], 4'b0010, col(30), 3'd5), "first address after the other");
    bad = flip(flip(word, 0, 3), 0, 4);
    send_wait(words[4], live_tag(12'h14), bad, result);
    expect_log(result, 0, '0, "uncorrectable repeat of the same address");
    expect_events(result, ev(EV_UNCORRECTABLE, EV_SET_DROP), "uncorrectable repeat");
    send_wait(words[5], live_tag(12'h15), bad, result);
    expect_log(result, 1, expected_log(words[5], 4'b0001, col(3) ^ col(4), 3'd2), "uncorrectable in a full set");
    expect_events(result, ev(EV_UNCORRECTABLE, EV_SET_DROP), "uncorrectable in a full set");
    send_wait(words[5], live_tag(12'h16), word, result);
    expect_log(result, 0, '0, "clean read in a full set");
    expect_events(result, '0, "clean read in a full set");
    expect_write(result, 0, '0, "clean read in a full set");
  endtask

  // -------------------------------------------------------------------------
  // Test: forwarding between returns to one set
  // -------------------------------------------------------------------------

  task automatic test_forward();
    logic [255:0] data;
    logic [287:0] word;
    result_t      first;
    result_t      second;
    int           start_first;
    int           start_second;
    logic [19:0]  addr;
    logic [19:0]  other;
    int           starts [8];
    result_t      results [8];

    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word = encode_word(data);
    scrub_pass = 1'b0;

    for (int distance = 1; distance <= 4; distance++) begin
      $display("  same word, %0d cycles apart", distance);
      addr = {13'(distance * 3), 7'h11};
      send(addr, live_tag(12'h200), flip(word, 1, 33), start_first);
      idle(distance - 1);
      send(addr, live_tag(12'h201), flip(word, 1, 33), start_second);
      idle(8);
      first = result_of(start_first);
      second = result_of(start_second);
      expect_log(first, 1, expected_log(addr, 4'b0010, col(33), 3'd0), "older");
      check(first.push, "older: push");
      check(first.write, "older: write");
      expect_rsp(second, data, 1, 0, "younger");
      expect_log(second, 0, '0, "younger sees the patch");
      check(!second.push, "younger sees the queued bit");
      expect_write(second, 0, '0, "younger unchanged");
      expect_events(second, ev(EV_CORRECTED, EV_REPEAT), "younger");
    end

    for (int distance = 1; distance <= 3; distance++) begin
      $display("  five words of one set, %0d cycles apart", distance);
      for (int index = 0; index < 5; index++) begin
        send({13'(100 * distance + index), 7'h22}, live_tag(12'(index)), flip(word, 3, index), starts[index]);
        idle(distance - 1);
      end
      idle(8);
      for (int index = 0; index < 4; index++) begin
        results[index] = result_of(starts[index]);
        check(results[index].write && results[index].write_way == 2'(index),
              $sformatf("word %0d takes way %0d (got %0b way %0d)", index, index, results[index].write,
                        results[index].write_way));
      end
      results[4] = result_of(starts[4]);
      expect_write(results[4], 0, '0, "fifth word finds the set full");
      expect_log(results[4], 1, expected_log({13'(100 * distance + 4), 7'h22}, 4'b1000, col(4), 3'd5),
                 "set full");
      expect_events(results[4], ev(EV_CORRECTED, EV_SET_DROP), "set full");
      check(!results[4].push, "set full: no push");

      // free the ways again
      for (int index = 0; index < 4; index++) begin
        hz_verify_wait[index] = 1'b1;
        hz_addr[index] = {13'(100 * distance + index), 7'h22};
      end
      for (int index = 0; index < 4; index++) begin
        send({13'(100 * distance + index), 7'h22}, internal_tag(SRC_VERIFY, index, epoch), word, starts[index]);
      end
      idle(8);
      hz_verify_wait = '0;
      for (int index = 0; index < 4; index++) begin
        results[index] = result_of(starts[index]);
        expect_write(results[index], 1, '0, "verify empties the entry");
      end
    end

    $display("  entry emptied one cycle ahead of a new word");
    addr = 20'h3_0055;
    other = 20'h4_0055;
    hz_verify_wait[1] = 1'b1;
    hz_addr[1] = addr;
    send_wait(addr, live_tag(12'h300), flip(word, 2, 7), first);
    check(first.write && first.write_way == 2'd0, "first entry in way 0");
    send(addr, internal_tag(SRC_VERIFY, 1, epoch), word, start_first);
    send(other, live_tag(12'h301), flip(word, 2, 8), start_second);
    idle(8);
    first = result_of(start_first);
    second = result_of(start_second);
    expect_write(first, 1, '0, "verify empties the entry");
    check(second.write && second.write_way == 2'd0, "new word reuses way 0");
    hz_verify_wait[1] = 1'b0;

    $display("  read of a way written at the same edge");
    addr = 20'h5_0066;
    send(addr, live_tag(12'h400), flip(word, 0, 1), start_first);
    idle(2);
    send(addr, live_tag(12'h401), flip(word, 0, 1), start_second);
    send(addr, live_tag(12'h402), flip(word, 0, 1), starts[0]);
    send(addr, live_tag(12'h403), word, starts[1]);
    send(addr, live_tag(12'h404), flip(word, 0, 1), starts[2]);
    idle(8);
    second = result_of(start_second);
    expect_log(second, 0, '0, "3 apart sees the patch");
    results[0] = result_of(starts[0]);
    expect_log(results[0], 0, '0, "4 apart sees the patch");
    results[1] = result_of(starts[1]);
    check(results[1].write, "clean read clears the patch");
    results[2] = result_of(starts[2]);
    expect_log(results[2], 1, expected_log(addr, 4'b0001, col(1), 3'd0), "new condition after the clear");
  endtask

  // -------------------------------------------------------------------------
  // Reference model of the return decisions
  // -------------------------------------------------------------------------

  typedef enum int {CLEAN, BY_PATCH, AT_RAW, SECOND, UNCORRECTABLE} choice_t;

  logic [63:0] model_bank [4][128];
  bit          model_full_valid;
  logic [19:0] model_full_addr;

  task automatic model_reset();
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 128; set++) begin
        model_bank[way][set] = '0;
      end
    end
    model_full_valid = 1'b0;
    model_full_addr = '0;
  endtask

  function automatic logic [7:0] syndrome_of(input logic [71:0] codeword);
    logic [7:0] syndrome;
    for (int row = 0; row < 8; row++) begin
      syndrome[row] = ^(codeword[63:0] & ROW[row]) ^ codeword[64 + row];
    end
    return syndrome;
  endfunction

  // bit named by a syndrome, -1 when it names none
  function automatic int bit_of(input logic [7:0] syndrome);
    for (int pos = 0; pos < 72; pos++) begin
      if (COLUMN[pos] == syndrome) begin
        return pos;
      end
    end
    return -1;
  endfunction

  // Decide one return in return order, as the plan describes it
  task automatic model_return(input logic [19:0] addr, input logic [13:0] tag, input logic [287:0] data,
                              output result_t expected);
    logic [1:0]      source;
    logic [6:0]      set;
    bit              hit;
    bit              free;
    bit              full;
    bit              parity;
    bit              multi_hit;
    int              match_count;
    int              hit_way;
    int              free_way;
    int              error_way;
    int              target_way;
    logic [63:0]     old_word;
    logic [63:0]     new_word;
    bit              queued;
    bit              pass;
    logic [3:0][7:0] patch;
    logic [3:0]      failed;
    logic [3:0][1:0] level;
    logic [3:0][7:0] raw;
    choice_t         choice [4];
    choice_t         decided [4];
    bit              early;
    logic [287:0]    fixed;
    logic [3:0]      new_mask;
    logic [3:0]      fail_mask;
    logic [3:0]      log_mask;
    bit              push_wanted;
    bit              patch_stored;
    bit              kept;
    bit              allocate;
    bit              set_full;
    bit              full_repeat;
    bit              repush;
    bit              push;
    bit              refused;
    bit              any_error;
    int              way;
    int              severity;
    int              lowest;
    logic [2:0]      kind;

    expected = '{default: '0};
    source = tag_source(tag);
    early = (source == SRC_LIVE || source == SRC_SCRUB) && tag_epoch(tag) != epoch;

    // drop a repair or verify return that no entry waits for
    if (source == SRC_REPAIR || source == SRC_VERIFY) begin
      bit taken;
      taken = 1'b0;
      if (int'(tag[3:0]) < HAZARD_DEPTH) begin
        taken = ((source == SRC_VERIFY) ? hz_verify_wait[tag[3:0]] : hz_read_wait[tag[3:0]])
                && hz_addr[tag[3:0]] == addr && tag[4] == epoch;
      end
      if (!taken) begin
        expected.drop = 1'b1;
        return;
      end
    end

    // look up the set
    // A word matches on valid and tag alone. A match with a parity error, or
    // more than one match, leaves the word without a usable entry.
    set = addr[6:0];
    parity = 1'b0;
    match_count = 0;
    hit_way = -1;
    free_way = -1;
    error_way = -1;
    for (int index = 0; index < 4; index++) begin
      logic [63:0] word;
      bit          usable;
      bit          match;
      word = model_bank[index][set];
      usable = word[0] && !(^word);
      match = word[0] && word[15:3] == addr[19:7];
      if (^word) begin
        parity = 1'b1;
      end
      if (match) begin
        match_count++;
        if (hit_way < 0) begin
          hit_way = index;
        end
        if (^word && error_way < 0) begin
          error_way = index;
        end
      end
      if (!usable && free_way < 0) begin
        free_way = index;
      end
    end
    multi_hit = match_count > 1;
    hit = match_count == 1 && error_way < 0;
    parity = parity || multi_hit;
    free = free_way >= 0 && !multi_hit;
    full = free_way < 0 && !multi_hit;
    target_way = error_way >= 0 ? error_way : (hit_way >= 0 ? hit_way : free_way);
    old_word = hit ? model_bank[hit_way][set] : 64'd0;
    queued = old_word[1];
    pass = old_word[2];
    patch = old_word[47:16];
    failed = old_word[51:48];
    level = old_word[59:52];

    // decide each codeword
    fixed = data;
    new_mask = '0;
    fail_mask = '0;
    push_wanted = 1'b0;
    patch_stored = 1'b0;
    any_error = 1'b0;
    for (int cw = 0; cw < 4; cw++) begin
      logic [7:0] p;
      logic [7:0] r;
      r = syndrome_of(data[72*cw +: 72]);
      p = patch[cw];
      raw[cw] = r;
      if (r == 0) begin
        choice[cw] = CLEAN;
      end else if (p != 0 && r == p) begin
        choice[cw] = BY_PATCH;
      end else if (bit_of(r) >= 0) begin
        choice[cw] = AT_RAW;
      end else if (p != 0 && bit_of(r ^ p) >= 0) begin
        choice[cw] = SECOND;
      end else begin
        choice[cw] = UNCORRECTABLE;
      end
      if (r != 0) begin
        any_error = 1'b1;
      end

      // Decide a read from before the reset without its pending patches
      decided[cw] = choice[cw];
      if (early && p != 0 && !failed[cw]) begin
        if (choice[cw] == BY_PATCH) begin
          decided[cw] = AT_RAW;
        end else if (choice[cw] == SECOND) begin
          decided[cw] = UNCORRECTABLE;
        end
      end
      case (choice[cw])
        CLEAN: begin
          if (!failed[cw]) begin
            patch[cw] = 8'd0;
          end
          severity = 0;
        end
        BY_PATCH: begin
          fixed[72*cw + bit_of(p)] ^= 1'b1;
          if (!failed[cw]) begin
            if (source == SRC_VERIFY) begin
              failed[cw] = 1'b1;
              fail_mask[cw] = 1'b1;
            end else begin
              push_wanted = 1'b1;
            end
          end
          severity = 1;
        end
        AT_RAW: begin
          fixed[72*cw + bit_of(r)] ^= 1'b1;
          patch[cw] = r;
          failed[cw] = 1'b0;
          patch_stored = 1'b1;
          push_wanted = 1'b1;
          severity = 1;
        end
        SECOND: begin
          if (decided[cw] == SECOND) begin
            fixed[72*cw + bit_of(p)] ^= 1'b1;
            fixed[72*cw + bit_of(r ^ p)] ^= 1'b1;
          end
          if (source != SRC_VERIFY) begin
            push_wanted = 1'b1;
          end else if (!failed[cw]) begin
            failed[cw] = 1'b1;
            fail_mask[cw] = 1'b1;
          end
          severity = 2;
        end
        default: begin
          severity = 2;
        end
      endcase
      if (severity > int'(level[cw])) begin
        new_mask[cw] = 1'b1;
        level[cw] = 2'(severity);
      end else if (severity == 0) begin
        level[cw] = 2'd0;
      end
    end

    // find or allocate the way, never for a read from before the reset
    kept = hit && !early;
    way = target_way;
    allocate = 1'b0;
    set_full = 1'b0;
    if (!hit && !early && (patch_stored || new_mask != 0)) begin
      if (free) begin
        kept = 1'b1;
        allocate = 1'b1;
      end else if (full) begin
        set_full = 1'b1;
      end
    end

    // push; a refused push leaves the queued bit as it was
    if (source == SRC_VERIFY) begin
      queued = 1'b0;
    end
    repush = source == SRC_SCRUB && old_word[1] && pass != tag[0];
    push = 1'b0;
    refused = 1'b0;
    if (kept && ((push_wanted && !queued) || repush)) begin
      if (q_count < 7'd64) begin
        push = 1'b1;
        queued = 1'b1;
        pass = scrub_pass;
      end else begin
        refused = 1'b1;
      end
    end

    // build the entry
    new_word = '0;
    if (queued || patch != 0 || level != 0) begin
      new_word[0] = 1'b1;
      new_word[1] = queued;
      new_word[2] = pass;
      new_word[15:3] = addr[19:7];
      new_word[47:16] = patch;
      new_word[51:48] = failed;
      new_word[59:52] = level;
      new_word[63] = ^new_word[62:0];
    end
    if (kept && (allocate || new_word != old_word)) begin
      expected.write = 1'b1;
      expected.write_way = 2'(way);
      expected.write_set = set;
      expected.write_word = new_word;
      model_bank[way][set] = new_word;
    end

    // clear one way of a word found twice
    if (multi_hit && !early) begin
      expected.write = 1'b1;
      expected.write_way = 2'(way);
      expected.write_set = set;
      expected.write_word = '0;
      model_bank[way][set] = '0;
    end

    // log event
    full_repeat = set_full && model_full_valid && model_full_addr == addr;
    log_mask = (full_repeat ? 4'd0 : new_mask) | fail_mask;
    kind = 3'd0;
    if (log_mask != 0) begin
      bit new_uncorrectable;
      bit new_second;
      new_uncorrectable = 1'b0;
      new_second = 1'b0;
      for (int cw = 0; cw < 4; cw++) begin
        if (new_mask[cw] && decided[cw] == UNCORRECTABLE) begin
          new_uncorrectable = 1'b1;
        end
        if (new_mask[cw] && decided[cw] == SECOND) begin
          new_second = 1'b1;
        end
      end
      if (new_uncorrectable) begin
        kind = 3'd2;
      end else if (fail_mask != 0) begin
        kind = 3'd3;
      end else if (set_full) begin
        kind = 3'd5;
      end else if (refused && new_mask != 0) begin
        kind = 3'd4;
      end else if (new_second) begin
        kind = 3'd1;
      end
      lowest = 0;
      while (!log_mask[lowest]) begin
        lowest++;
      end
      expected.log = 1'b1;
      expected.log_entry = {28'd0, 1'b0, kind, raw[lowest], log_mask, addr};
    end
    if (set_full && !full_repeat) begin
      model_full_valid = 1'b1;
      model_full_addr = addr;
    end

    // counters
    expected.events[EV_CORRECTED] = decided.or() with (item == BY_PATCH || item == AT_RAW || item == SECOND);
    expected.events[EV_UNCORRECTABLE] = decided.or() with (item == UNCORRECTABLE);
    expected.events[EV_REPEAT] = any_error && new_mask == 0;
    expected.events[EV_REPAIRED] = source == SRC_VERIFY && fail_mask == 0;
    expected.events[EV_FAILED] = source == SRC_VERIFY && fail_mask != 0;
    expected.events[EV_QUEUE_DROP] = refused;
    expected.events[EV_SET_DROP] = set_full;
    expected.events[EV_PARITY] = parity;

    // outputs of the source
    if (push) begin
      expected.push = 1'b1;
      expected.push_addr = addr;
    end
    if (source == SRC_REPAIR) begin
      expected.fill = 1'b1;
      expected.fill_index = tag[3:0];
      expected.fill_data = fixed;
    end
    if (source == SRC_VERIFY) begin
      expected.free = 1'b1;
      expected.free_index = tag[3:0];
    end
    if (source == SRC_LIVE) begin
      expected.rsp = 1'b1;
      expected.rsp_tag = tag[11:0];
      expected.rsp_data = data_of(fixed);
      expected.rsp_corrected = expected.events[EV_CORRECTED];
      expected.rsp_poisoned = expected.events[EV_UNCORRECTABLE];
    end
  endtask

  // Compare one return with the model, the log time with the decision cycle
  task automatic compare_return(input int index, input int start, input result_t expected, input string label);
    result_t actual;
    actual = result_of(start);
    if (expected.log) begin
      expected.log_entry[63:36] = record[start + 3].stamp;
    end
    if (!same_result(expected, actual)) begin
      check(1'b0, $sformatf("%s: return %0d differs: rsp %0b/%0b log %0b/%0b %h/%h events %b/%b push %0b/%0b fill %0b/%0b write %0b/%0b %h/%h way %0d/%0d drop %0b/%0b",
                            label, index, expected.rsp, actual.rsp, expected.log, actual.log,
                            expected.log_entry, actual.log_entry, expected.events, actual.events,
                            expected.push, actual.push, expected.fill, actual.fill,
                            expected.write, actual.write, expected.write_word, actual.write_word,
                            expected.write_way, actual.write_way, expected.drop, actual.drop));
    end else begin
      check(1'b1, "");
    end
  endtask

  // -------------------------------------------------------------------------
  // Test: random returns against the model, spaced and back to back
  // -------------------------------------------------------------------------

  // A read taken before the core reset returns with the other epoch and without a take
  typedef struct {
    logic [19:0]  addr;
    logic [13:0]  tag;
    logic [287:0] data;
    bit           early;
  } return_t;

  function automatic bit same_result(input result_t a, input result_t b);
    return a.rsp === b.rsp && a.rsp_tag === b.rsp_tag && a.rsp_data === b.rsp_data
        && a.rsp_corrected === b.rsp_corrected && a.rsp_poisoned === b.rsp_poisoned
        && a.log === b.log && a.log_entry === b.log_entry && a.events === b.events
        && a.push === b.push && a.push_addr === b.push_addr
        && a.fill === b.fill && a.fill_index === b.fill_index && a.fill_data === b.fill_data
        && a.free === b.free && a.free_index === b.free_index
        && a.write === b.write && a.write_way === b.write_way && a.write_set === b.write_set
        && a.write_word === b.write_word && a.drop === b.drop;
  endfunction

  // Bank words to load after the reset of a run, for corrupted entries
  typedef struct {
    int          way;
    int          set;
    logic [63:0] word;
  } preset_t;

  preset_t bank_presets [$];

  // Send a list of returns; gap_mode 0 back to back, 1 four idle cycles, 2 random 0 to 3
  task automatic run_against_model(input return_t returns [$], input int gap_mode, input string label);
    int      starts [$];
    int      start;
    result_t expected;
    int      writes;
    int      logs;
    int      full;
    int      early;
    int      near [4];

    reset_and_clear();
    model_reset();
    foreach (bank_presets[index]) begin
      set_bank_word(bank_presets[index].way, bank_presets[index].set, bank_presets[index].word);
      model_bank[bank_presets[index].way][bank_presets[index].set] = bank_presets[index].word;
    end
    foreach (returns[index]) begin
      return_t item;
      item = returns[index];
      if (!item.tag[13] || item.tag[3:0] != 4'd9) begin
        item.tag = in_epoch(item.tag, epoch ^ item.early);
      end
      returns[index] = item;
      if (item.early) begin
        @(negedge clk);
        arrive(item.addr, item.tag, item.data, start);
      end else begin
        send(item.addr, item.tag, item.data, start);
      end
      starts.push_back(start);
      if (gap_mode == 1) begin
        idle(4);
      end else if (gap_mode == 2) begin
        idle($urandom_range(0, 3));
      end
    end
    idle(10);
    writes = 0;
    logs = 0;
    full = 0;
    early = 0;
    near = '{default: 0};
    foreach (returns[index]) begin
      model_return(returns[index].addr, returns[index].tag, returns[index].data, expected);
      compare_return(index, starts[index], expected, label);
      writes += int'(expected.write);
      logs += int'(expected.log);
      full += int'(expected.events[EV_SET_DROP]);
      early += int'(returns[index].early);
      for (int back = 1; back <= 3 && back <= index; back++) begin
        if (starts[index] - starts[index - back] <= 3 && returns[index - back].addr[6:0] == returns[index].addr[6:0]) begin
          near[starts[index] - starts[index - back]]++;
        end
      end
    end
    $display("    %0d shadow writes, %0d log entries, %0d full sets, %0d from before the reset, same set 1/2/3 cycles apart %0d/%0d/%0d",
             writes, logs, full, early, near[1], near[2], near[3]);
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 128; set++) begin
        check(bank_word(way, set) === model_bank[way][set],
              $sformatf("%s: way %0d set %0d holds %h, model %h", label, way, set, bank_word(way, set),
                        model_bank[way][set]));
      end
    end
  endtask

  task automatic test_random();
    return_t      returns [$];
    logic [255:0] base [16];
    logic [19:0]  addrs [16];
    int           stuck [16][4];
    string        queue_state;

    for (int sets = 2; sets <= 4; sets += 2) begin
      $display("  sixteen words in %0d sets", sets);

      // sixteen words, stuck bits in some codewords
      for (int index = 0; index < 16; index++) begin
        base[index] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        addrs[index] = {13'(index / sets + 1), 7'(8 + index % sets)};
        for (int cw = 0; cw < 4; cw++) begin
          stuck[index][cw] = ($urandom_range(0, 4) == 0) ? $urandom_range(0, 71) : -1;
        end
      end

      // hazard entries wait for words 0 to 3
      for (int index = 0; index < 4; index++) begin
        hz_read_wait[index] = 1'b1;
        hz_addr[index] = addrs[index];
        hz_verify_wait[4 + index] = 1'b1;
        hz_addr[4 + index] = addrs[index];
      end

      for (int count = 0; count < 500; count++) begin
        return_t item;
        int      pick;
        int      source;
        pick = $urandom_range(0, 15);
        item.addr = addrs[pick];
        item.data = encode_word(base[pick]);
        for (int cw = 0; cw < 4; cw++) begin
          int draw;
          draw = $urandom_range(0, 19);
          if (stuck[pick][cw] >= 0 && draw < 15) begin
            item.data = flip(item.data, cw, stuck[pick][cw]);
          end
          if (draw == 0 || draw == 1) begin
            item.data = flip(item.data, cw, $urandom_range(0, 71));
          end else if (draw == 2) begin
            item.data = flip(flip(item.data, cw, $urandom_range(0, 35)), cw, $urandom_range(36, 71));
          end
        end
        source = $urandom_range(0, 9);
        item.early = 1'b0;
        if (source < 5 || pick >= 4) begin
          item.tag = (source >= 8) ? scrub_tag(1'($urandom)) : live_tag(12'($urandom));
          item.early = $urandom_range(0, 7) == 0;
        end else if (source < 7) begin
          item.tag = internal_tag(SRC_REPAIR, pick, 1'b0);
        end else if (source < 9) begin
          item.tag = internal_tag(SRC_VERIFY, 4 + pick, 1'b0);
        end else begin
          item.tag = internal_tag(SRC_REPAIR, 9, 1'b0);
        end
        returns.push_back(item);
      end

      for (int room = 0; room < 2; room++) begin
        q_count = (room == 0) ? 7'd0 : 7'd64;
        scrub_pass = 1'(room);
        queue_state = (room == 0) ? "empty" : "full";
        $display("  500 returns spaced 5 cycles apart, %s queue", queue_state);
        run_against_model(returns, 1, "spaced");
        $display("  500 returns back to back, %s queue", queue_state);
        run_against_model(returns, 0, "back to back");
        $display("  500 returns with random gaps of 0 to 3 cycles, %s queue", queue_state);
        run_against_model(returns, 2, "random gaps");
      end
      returns = {};
    end
    q_count = '0;
    hz_read_wait = '0;
    hz_verify_wait = '0;
  endtask

  // -------------------------------------------------------------------------
  // Test: corrupt shadow entries
  // -------------------------------------------------------------------------

  task automatic test_corrupt();
    logic [255:0]    data;
    logic [287:0]    word;
    logic [287:0]    read_word;
    logic [19:0]     addr;
    logic [19:0]     other;
    logic [6:0]      set;
    logic [3:0][7:0] patch;
    logic [3:0]      failed;
    logic [3:0][1:0] level;
    logic [63:0]     entry;
    result_t         result;
    result_t         first;
    result_t         second;
    int              start_first;
    int              start_second;
    return_t         returns [$];
    logic [19:0]     addrs [8];
    logic [255:0]    base [8];

    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word = encode_word(data);
    scrub_pass = 1'b1;
    q_count = '0;

    $display("  matching way with a parity error is rewritten in place");
    addr = 20'h0_2345;
    set = addr[6:0];
    patch = '0;
    failed = '0;
    level = '0;
    patch[0] = col(3);
    level[0] = 2'd1;
    set_bank_word(2, set, make_entry(1, 1, 0, addr, patch, failed, level) ^ 64'h10_0000);
    send_wait(addr, live_tag(12'h1), flip(word, 0, 3), result);
    expect_rsp(result, data, 1, 0, "parity match");
    expect_events(result, ev(EV_CORRECTED, EV_PARITY), "parity match");
    expect_log(result, 1, expected_log(addr, 4'b0001, col(3), 3'd0), "parity match: logged as new");
    check(result.push, "parity match: pushed, the queued bit was not trusted");
    check(result.write && result.write_way == 2'd2, $sformatf("parity match: written in way %0d, not 2", result.write_way));
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level), "parity match");
    send_wait(addr, live_tag(12'h2), flip(word, 0, 3), result);
    expect_events(result, ev(EV_CORRECTED, EV_REPEAT), "rewritten entry");
    check(!result.push && !result.write, "rewritten entry: used as it stands");

    $display("  corrupt entry decoded without its patch");
    addr = 20'h0_23C6;
    set = addr[6:0];
    patch = '0;
    level = '0;
    patch[1] = col(10);
    level[1] = 2'd1;
    set_bank_word(1, set, make_entry(1, 1, 1, addr, patch, failed, level) ^ (64'd1 << 61));
    read_word = flip(flip(word, 1, 10), 1, 20);
    send_wait(addr, live_tag(12'h3), read_word, result);
    expect_rsp(result, data_of(read_word), 0, 1, "no patch");
    expect_events(result, ev(EV_UNCORRECTABLE, EV_PARITY), "no patch");
    expect_log(result, 1, expected_log(addr, 4'b0010, col(10) ^ col(20), 3'd2), "no patch: uncorrectable");
    patch = '0;
    level = '0;
    level[1] = 2'd2;
    check(result.write && result.write_way == 2'd1, "no patch: written in way 1");
    expect_write(result, 1, make_entry(1, 0, 0, addr, patch, failed, level), "no patch");

    $display("  clean read leaves a corrupt entry");
    addr = 20'h0_2447;
    set = addr[6:0];
    patch = '0;
    level = '0;
    patch[0] = col(7);
    level[0] = 2'd1;
    entry = make_entry(1, 0, 0, addr, patch, failed, level) ^ (64'd1 << 60);
    set_bank_word(0, set, entry);
    send_wait(addr, live_tag(12'h4), word, result);
    expect_rsp(result, data, 0, 0, "clean");
    expect_events(result, ev(EV_PARITY), "clean");
    check(!result.write && !result.push && !result.log, "clean: nothing written");
    check(bank_word(0, set) === entry, "clean: corrupt entry still in way 0");

    $display("  word in two ways, one with a parity error");
    addr = 20'h0_24C8;
    set = addr[6:0];
    patch = '0;
    failed = '0;
    level = '0;
    patch[0] = col(5);
    failed[0] = 1'b1;
    level[0] = 2'd1;
    entry = make_entry(1, 0, 0, addr, patch, failed, level);
    set_bank_word(0, set, entry);
    patch = '0;
    failed = '0;
    level = '0;
    level[2] = 2'd2;
    set_bank_word(3, set, make_entry(1, 0, 0, addr, patch, failed, level) ^ (64'd1 << 61));
    send_wait(addr, live_tag(12'h5), flip(word, 0, 5), result);
    expect_rsp(result, data, 1, 0, "two ways");
    expect_events(result, ev(EV_CORRECTED, EV_PARITY), "two ways");
    expect_log(result, 1, expected_log(addr, 4'b0001, col(5), 3'd0), "two ways: decided without an entry");
    check(!result.push, "two ways: no push");
    check(result.write && result.write_way == 2'd3, "two ways: way 3 cleared");
    expect_write(result, 1, '0, "two ways");
    send_wait(addr, live_tag(12'h6), flip(word, 0, 5), result);
    expect_events(result, ev(EV_CORRECTED, EV_REPEAT), "one way left");
    check(!result.push && !result.write && !result.log, "one way left: failed patch in way 0 used");
    check(bank_word(0, set) === entry, "one way left: way 0 kept");

    $display("  word in two ways with good parity");
    addr = 20'h0_2549;
    set = addr[6:0];
    patch = '0;
    failed = '0;
    level = '0;
    patch[3] = col(40);
    level[3] = 2'd1;
    set_bank_word(1, set, make_entry(1, 1, 0, addr, patch, failed, level));
    entry = make_entry(1, 1, 1, addr, patch, failed, level);
    set_bank_word(2, set, entry);
    send_wait(addr, scrub_tag(1'b1), flip(word, 3, 40), result);
    expect_events(result, ev(EV_CORRECTED, EV_PARITY), "duplicate");
    expect_log(result, 1, expected_log(addr, 4'b1000, col(40), 3'd0), "duplicate: decided without an entry");
    check(!result.push, "duplicate: no push");
    check(result.write && result.write_way == 2'd1 && result.write_word == '0, "duplicate: way 1 cleared");
    send_wait(addr, scrub_tag(1'b1), flip(word, 3, 40), result);
    expect_events(result, ev(EV_CORRECTED, EV_REPEAT), "duplicate cleared");
    check(!result.push && !result.write, "duplicate cleared: way 2 used");

    $display("  back-to-back returns over a corrupt entry");
    addr = 20'h0_25CA;
    other = 20'h0_264A;
    set = addr[6:0];
    patch = '0;
    failed = '0;
    level = '0;
    level[1] = 2'd1;
    set_bank_word(1, set, make_entry(1, 0, 0, other, patch, failed, level));
    set_bank_word(3, set, make_entry(1, 1, 0, addr, patch, failed, level) ^ 64'h4);
    send(addr, live_tag(12'h7), flip(word, 2, 66), start_first);
    send(addr, live_tag(12'h8), flip(word, 2, 66), start_second);
    idle(8);
    first = result_of(start_first);
    second = result_of(start_second);
    expect_events(first, ev(EV_CORRECTED, EV_PARITY), "first");
    check(first.push && first.write && first.write_way == 2'd3, "first: entry rewritten in way 3 and pushed");
    expect_events(second, ev(EV_CORRECTED, EV_REPEAT), "second");
    check(!second.push && !second.write && !second.log, "second: forwarded entry used");

    $display("  random returns over corrupt entries against the model");
    for (int index = 0; index < 8; index++) begin
      base[index] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      addrs[index] = {13'(index / 2 + 1), 7'(8 + index % 2)};
    end
    patch = '0;
    failed = '0;
    level = '0;
    level[0] = 2'd1;
    bank_presets = {};
    bank_presets.push_back('{1, 8, make_entry(1, 1, 0, addrs[0], patch, failed, level) ^ 64'h20_0000});
    bank_presets.push_back('{2, 8, make_entry(1, 0, 0, addrs[2], patch, failed, level)});
    bank_presets.push_back('{3, 8, make_entry(1, 1, 1, addrs[2], patch, failed, level)});
    bank_presets.push_back('{0, 9, make_entry(1, 0, 0, addrs[1], patch, failed, level) ^ (64'd1 << 62)});
    bank_presets.push_back('{3, 9, make_entry(1, 0, 0, 20'h7_FF89, patch, failed, level) ^ 64'h1});
    for (int count = 0; count < 400; count++) begin
      return_t item;
      int      pick;
      pick = $urandom_range(0, 7);
      item.addr = addrs[pick];
      item.data = encode_word(base[pick]);
      for (int cw = 0; cw < 4; cw++) begin
        int draw;
        draw = $urandom_range(0, 9);
        if (draw < 3) begin
          item.data = flip(item.data, cw, 3 * pick + cw);
        end else if (draw == 3) begin
          item.data = flip(item.data, cw, $urandom_range(0, 71));
        end
      end
      item.tag = ($urandom_range(0, 3) == 0) ? scrub_tag(1'($urandom)) : live_tag(12'($urandom));
      item.early = $urandom_range(0, 7) == 0;
      returns.push_back(item);
    end
    q_count = 7'd0;
    run_against_model(returns, 0, "corrupt, back to back");
    run_against_model(returns, 2, "corrupt, random gaps");
    q_count = 7'd64;
    run_against_model(returns, 2, "corrupt, full queue");
    bank_presets = {};
    q_count = '0;
  endtask

  // -------------------------------------------------------------------------
  // Test: latency and hold of the response
  // -------------------------------------------------------------------------

  task automatic test_latency();
    logic [255:0] data;
    logic [287:0] word;
    int           start;
    int           sent [int];
    int           answered;

    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word = encode_word(data);
    for (int count = 0; count < 60; count++) begin
      if ($urandom_range(0, 2) != 0) begin
        logic [13:0] tag;
        tag = ($urandom_range(0, 3) == 0) ? scrub_tag(1'b0) : live_tag(12'(count));
        send(20'($urandom_range(0, 255)), tag, flip(word, $urandom_range(0, 3), $urandom_range(0, 71)), start);
        if (tag_source(tag) == SRC_LIVE) begin
          sent[start] = count;
        end
      end else begin
        idle(1);
      end
    end
    idle(8);
    answered = 0;
    for (int at = 0; at < cycle; at++) begin
      if (record.exists(at) && record[at].rsp) begin
        answered++;
        check(sent.exists(at - 5), $sformatf("response in cycle %0d has a live return 5 cycles before", at));
        if (sent.exists(at - 5)) begin
          check(record[at].rsp_tag == 12'(sent[at - 5]), "response tag in return order");
          check(record[at].rsp_data === data && record[at].rsp_corrected, "response corrected");
        end
      end else if (record.exists(at) && record.exists(at - 1) && at > 5) begin
        check(record[at].rsp_tag === record[at - 1].rsp_tag && record[at].rsp_data === record[at - 1].rsp_data
              && record[at].rsp_corrected === record[at - 1].rsp_corrected
              && record[at].rsp_poisoned === record[at - 1].rsp_poisoned,
              $sformatf("response holds in cycle %0d", at));
      end
    end
    check(answered == sent.num(), $sformatf("%0d responses for %0d live returns", answered, sent.num()));
  endtask

  // -------------------------------------------------------------------------
  // Test: hazard match and repair data
  // -------------------------------------------------------------------------

  task automatic test_hazard();
    logic [19:0]  addr;
    logic [255:0] data;
    logic [287:0] word;
    logic [287:0] bad;
    logic [287:0] expected;
    result_t      result;

    addr = 20'h0_8001;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word = encode_word(data);
    hz_read_wait[5] = 1'b1;
    hz_addr[5] = addr;

    $display("  repair read with a data bit, a check bit and an uncorrectable codeword");
    bad = flip(flip(flip(flip(word, 0, 12), 1, 66), 3, 2), 3, 50);
    expected = flip(flip(word, 3, 2), 3, 50);
    send_wait(addr, internal_tag(SRC_REPAIR, 5, epoch), bad, result);
    check(result.fill && result.fill_index == 4'd5, "repair: fill entry 5");
    check(result.fill_data === expected, "repair: corrected codewords, the uncorrectable one as read");
    check(!result.rsp, "repair: no response");
    check(!result.free, "repair: no free");
    expect_events(result, ev(EV_CORRECTED, EV_UNCORRECTABLE), "repair");

    $display("  repair read through a patch and a second upset");
    send_wait(addr, live_tag(12'h1), flip(word, 2, 60), result);
    bad = flip(flip(word, 2, 60), 2, 61);
    send_wait(addr, internal_tag(SRC_REPAIR, 5, epoch), bad, result);
    check(result.fill_data === word, "second upset: both bits corrected, check bits as stored");

    $display("  returns that no entry waits for");
    send_wait(addr, internal_tag(SRC_REPAIR, 5, ~epoch), word, result);
    check(result.drop && !result.fill && !result.write && !result.log, "wrong epoch dropped");
    send_wait(addr ^ 20'h1, internal_tag(SRC_REPAIR, 5, epoch), word, result);
    check(result.drop && !result.fill, "wrong address dropped");
    send_wait(addr, internal_tag(SRC_REPAIR, 4, epoch), word, result);
    check(result.drop && !result.fill, "entry not waiting dropped");
    send_wait(addr, internal_tag(SRC_VERIFY, 5, epoch), word, result);
    check(result.drop && !result.free, "verify for an entry in read issued dropped");
    hz_read_wait[13 % HAZARD_DEPTH] = 1'b1;
    hz_addr[13 % HAZARD_DEPTH] = addr;
    send_wait(addr, internal_tag(SRC_REPAIR, 13, epoch), flip(word, 0, 1), result);
    check(result.drop && !result.fill && !result.write && result.events == '0, "index above the depth dropped");
    hz_read_wait = '0;
    send_wait(addr, live_tag(12'h2), word, result);
    check(!result.drop && result.rsp, "live return never dropped");

    $display("  verify read frees its entry");
    hz_verify_wait[7] = 1'b1;
    hz_addr[7] = addr;
    send_wait(addr, internal_tag(SRC_VERIFY, 7, epoch), word, result);
    check(result.free && result.free_index == 4'd7 && !result.drop, "verify: free entry 7");
    check(!result.fill && !result.rsp, "verify: no fill, no response");
    hz_verify_wait = '0;
  endtask

  // -------------------------------------------------------------------------
  // Test: repair queue room and parity
  // -------------------------------------------------------------------------

  task automatic test_queue();
    logic [255:0] data;
    logic [287:0] word;
    result_t      result;
    result_t      first;
    result_t      second;
    int           start_first;
    int           start_second;
    logic [19:0]  addr;
    logic [63:0]  stored;

    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word = encode_word(data);
    scrub_pass = 1'b1;

    $display("  push refused by a full queue");
    q_count = 7'd64;
    addr = 20'h0_0100;
    send_wait(addr, live_tag(12'h1), flip(word, 0, 3), result);
    check(!result.push, "full: no push");
    expect_log(result, 1, expected_log(addr, 4'b0001, col(3), 3'd4), "full: kind 4");
    expect_events(result, ev(EV_CORRECTED, EV_QUEUE_DROP), "full");
    check(result.write && result.write_word[1] == 1'b0, "full: queued bit clear");
    send_wait(addr, live_tag(12'h2), flip(word, 0, 3), result);
    expect_log(result, 0, '0, "full again: no new condition");
    expect_events(result, ev(EV_CORRECTED, EV_QUEUE_DROP, EV_REPEAT), "full again");
    q_count = 7'd0;
    send_wait(addr, live_tag(12'h3), flip(word, 0, 3), result);
    check(result.push, "room again: push");
    check(result.write && result.write_word[1] == 1'b1 && result.write_word[2] == 1'b1, "room again: queued, pass");

    $display("  scrub re-push refused by a full queue");
    q_count = 7'd64;
    send_wait(addr, scrub_tag(1'b0), flip(word, 0, 3), result);
    check(!result.push, "re-push full: no push");
    expect_events(result, ev(EV_CORRECTED, EV_QUEUE_DROP, EV_REPEAT), "re-push full");
    expect_log(result, 0, '0, "re-push full");
    check(!result.write, $sformatf("re-push full: shadow written with queued %0b pass %0b, the entry must stay",
                                   result.write_word[1], result.write_word[2]));
    send_wait(addr, live_tag(12'h9), flip(word, 0, 3), result);
    check(!result.push, "after refused re-push: no push");
    expect_events(result, ev(EV_CORRECTED, EV_REPEAT), "after refused re-push: no refusal");
    check(!result.write, "after refused re-push: no shadow write");
    q_count = 7'd0;
    scrub_pass = 1'b0;
    send_wait(addr, scrub_tag(1'b0), flip(word, 0, 3), result);
    check(result.push, "next pass: re-push taken");
    check(result.write && result.write_word[1] == 1'b1 && result.write_word[2] == 1'b0, "next pass: queued, new pass");
    scrub_pass = 1'b1;

    $display("  last free place taken by the push in flight");
    q_count = 7'd63;
    send(20'h0_0201, live_tag(12'h4), flip(word, 1, 3), start_first);
    send(20'h0_0202, live_tag(12'h5), flip(word, 1, 4), start_second);
    idle(8);
    first = result_of(start_first);
    second = result_of(start_second);
    check(first.push, "63: first push taken");
    check(!second.push, "63: second push refused");
    expect_events(second, ev(EV_CORRECTED, EV_QUEUE_DROP), "63: second");
    q_count = 7'd0;

    $display("  parity error reads as a free way");
    addr = 20'h0_0345;
    send_wait(addr, live_tag(12'h6), flip(word, 0, 3), result);
    check(result.write && result.write_way == 2'd0, "entry in way 0");
    stored = bank_word(0, 7'h45);
    set_bank_word(0, 7'h45, stored ^ 64'h10);
    send_wait(addr, live_tag(12'h7), flip(word, 0, 3), result);
    expect_events(result, ev(EV_CORRECTED, EV_PARITY), "parity: counted");
    check(result.write && result.write_way == 2'd0 && result.push, "parity: fresh entry in way 0, pushed again");
    expect_log(result, 1, expected_log(addr, 4'b0001, col(3), 3'd0), "parity: logged again");
    send_wait(addr, live_tag(12'h8), flip(word, 0, 3), result);
    expect_events(result, ev(EV_CORRECTED, EV_REPEAT), "parity: rewritten entry");
  endtask

  int bank_writes [4];

  always @(posedge clk) begin
    if (u_shadow.g_bank[0].bank_wr_en) bank_writes[0]++;
    if (u_shadow.g_bank[1].bank_wr_en) bank_writes[1]++;
    if (u_shadow.g_bank[2].bank_wr_en) bank_writes[2]++;
    if (u_shadow.g_bank[3].bank_wr_en) bank_writes[3]++;
  end

  // -------------------------------------------------------------------------
  // Test: shadow clear after reset
  // -------------------------------------------------------------------------

  task automatic test_clear();
    logic [255:0] data;
    logic [287:0] word;
    int           release_cycle;
    int           ready_cycle;
    bit           old_epoch;
    int           start;
    result_t      result;
    int           during [$];

    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word = encode_word(data);

    $display("  banks full of random words before reset");
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 128; set++) begin
        set_bank_word(way, set, {$urandom, $urandom});
      end
    end
    old_epoch = epoch;
    @(negedge clk);
    rst_n = 1'b0;
    idle(3);
    check(ready === 1'b0, "not ready in reset");
    check(epoch === old_epoch, "epoch holds in reset");
    rst_n = 1'b1;
    release_cycle = cycle;
    bank_writes = '{default: 0};
    ready_cycle = -1;
    for (int count = 0; count < 140; count++) begin
      if (count == 20) begin
        send(20'h0_0010, live_tag(12'h1), flip(word, 0, 0), start);
        during.push_back(start);
        send(20'h0_0011, internal_tag(SRC_REPAIR, 0, epoch), word, start);
        during.push_back(start);
      end

      // take the read early, so that it returns in the first ready cycle
      if (count == 100) begin
        take(1'b0, 20'h0_0012);
      end
      if (ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
        arrive(20'h0_0012, live_tag(12'h2), flip(word, 0, 1), start);
      end
      @(negedge clk);
    end
    check(ready_cycle - release_cycle == 128, $sformatf("ready after %0d cycles", ready_cycle - release_cycle));
    check(epoch === ~old_epoch, "epoch toggled once");
    for (int way = 0; way < 4; way++) begin
      check(bank_writes[way] == ((way == 0) ? 129 : 128), $sformatf("way %0d written %0d times", way, bank_writes[way]));
    end
    result = result_of(during[0]);
    check(!result.rsp && !result.write && !result.log && !result.drop, "live return during the clear dropped");
    result = result_of(during[1]);
    check(result.drop && !result.fill, "repair return during the clear dropped and counted");
    result = result_of(start);
    expect_rsp(result, data, 1, 0, "first cycle after the clear");
    check(result.write && result.write_way == 2'd0, "first return after the clear takes way 0");
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 128; set++) begin
        if (!(way == 0 && set == 7'h12)) begin
          check(bank_word(way, set) === 64'd0, $sformatf("way %0d set %0d cleared", way, set));
        end
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Test: log FIFO
  // -------------------------------------------------------------------------

  function automatic logic [63:0] log_word(input int index);
    return {28'(index), 1'b0, 3'(index % 6), 8'(index * 7), 4'(index), 20'(index * 13)};
  endfunction

  task automatic read_log(output logic [63:0] entry);
    log_rd_req = 1'b1;
    @(negedge clk);
    log_rd_req = 1'b0;
    while (log_rd_ack !== 1'b1) begin
      @(negedge clk);
    end
    entry = log_rd_data;
    log_rd_advance = 1'b1;
    @(negedge clk);
    log_rd_advance = 1'b0;
  endtask

  task automatic test_logfifo();
    int          lost;
    int          written;
    logic [63:0] entry;
    int          index;

    log_override = 1'b1;

    $display("  FIFO fills while register reads hold the port");
    lost = 0;
    written = 0;
    log_rd_req = 1'b1;
    @(negedge clk);
    for (int count = 0; count < 12; count++) begin
      tb_log_valid = 1'b1;
      tb_log_entry = log_word(count);
      @(negedge clk);
      if (ev_log_lost) begin
        lost++;
      end
    end
    tb_log_valid = 1'b0;
    @(negedge clk);
    if (ev_log_lost) begin
      lost++;
    end
    check(lost == 4, $sformatf("%0d of 12 events lost with the port taken (expected 4)", lost));
    check(log_wr_ptr == 8'd0, "nothing written while the port is taken");

    $display("  queue check events wait in the holding register");
    q_check_error = 1'b1;
    q_check_addr = 20'hABCDE;
    @(negedge clk);
    q_check_addr = 20'h12345;
    check(ev_log_lost === 1'b0, "first queue check event held");
    @(negedge clk);
    q_check_error = 1'b0;
    check(ev_log_lost === 1'b1, "second queue check event lost while the first is held");
    @(negedge clk);
    check(ev_log_lost === 1'b0, "one loss");
    log_rd_req = 1'b0;
    idle(14);
    check(log_wr_ptr == 8'd9, $sformatf("9 entries written after the reads stop (%0d)", log_wr_ptr));
    check(log_unread == 9'd9, "9 unread");

    $display("  entries read back in order");
    for (int count = 0; count < 8; count++) begin
      read_log(entry);
      check(entry === log_word(count), $sformatf("entry %0d read back %h", count, entry));
    end
    read_log(entry);
    check(entry[35:0] === {1'b0, 3'd6, 8'd0, 4'd0, 20'hABCDE}, $sformatf("queue check entry %h", entry));
    check(log_unread == 9'd0 && log_rd_ptr == 8'd9, "all read");

    log_override = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Test: log reads through the register port
  // -------------------------------------------------------------------------

  task automatic test_logread();
    logic [63:0] entry;
    int          request_cycle;
    int          overflows;

    log_override = 1'b1;

    $display("  read answered two cycles after the request");
    tb_log_valid = 1'b1;
    tb_log_entry = log_word(1);
    @(negedge clk);
    tb_log_valid = 1'b0;
    idle(3);
    log_rd_req = 1'b1;
    request_cycle = cycle;
    @(negedge clk);
    log_rd_req = 1'b0;
    check(log_rd_ack === 1'b0, "no answer one cycle after the request");
    @(negedge clk);
    check(log_rd_ack === 1'b1 && cycle == request_cycle + 2, "answer two cycles after the request");
    check(log_rd_data === log_word(1), "answer data");
    @(negedge clk);
    check(log_rd_ack === 1'b0, "answer is one pulse");

    $display("  reads among writes every cycle");
    for (int count = 0; count < 40; count++) begin
      tb_log_valid = 1'b1;
      tb_log_entry = log_word(2 + count);
      log_rd_req = (count % 8 == 0);
      @(negedge clk);
      if (log_rd_ack) begin
        check(log_rd_data === log_word(1), "read during writes returns the entry at the read pointer");
      end
    end
    tb_log_valid = 1'b0;
    log_rd_req = 1'b0;
    idle(12);
    check(log_wr_ptr == 8'd41, $sformatf("41 entries written (%0d)", log_wr_ptr));
    check(log_unread == 9'd41, "41 unread");

    $display("  read pointer and unread count");
    log_rd_advance = 1'b1;
    @(negedge clk);
    log_rd_advance = 1'b0;
    check(log_rd_ptr == 8'd1 && log_unread == 9'd40, "advance");
    read_log(entry);
    check(entry === log_word(2), "entry 1");
    log_rd_ptr_wr = 1'b1;
    log_rd_ptr_wdata = 8'd30;
    @(negedge clk);
    log_rd_ptr_wr = 1'b0;
    check(log_rd_ptr == 8'd30 && log_unread == 9'd39, $sformatf("pointer write: %0d unread", log_unread));
    read_log(entry);
    check(entry === log_word(31), "entry 30");

    $display("  overflow after 256 unread entries");
    reset_and_clear();
    overflows = 0;
    for (int count = 0; count < 266; count++) begin
      tb_log_valid = 1'b1;
      tb_log_entry = log_word(100 + count);
      @(negedge clk);
      if (ev_log_overflow) begin
        overflows++;
      end
    end
    tb_log_valid = 1'b0;
    for (int count = 0; count < 12; count++) begin
      @(negedge clk);
      if (ev_log_overflow) begin
        overflows++;
      end
    end
    check(log_unread == 9'd256, $sformatf("256 unread (%0d)", log_unread));
    check(overflows == 266 - 256, $sformatf("%0d overflows", overflows));
    check(log_rd_ptr == 8'd10 && log_wr_ptr == 8'd10, "read pointer moved past the overwritten entries");
    read_log(entry);
    check(entry === log_word(110), $sformatf("oldest kept entry %h", entry));
    check(log_unread == 9'd255, "255 unread after one read");
    log_rd_advance = 1'b1;
    repeat (300) @(negedge clk);
    log_rd_advance = 1'b0;
    check(log_unread == 9'd0, "count stops at 0");

    log_override = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Test: stale patches after a live update
  // -------------------------------------------------------------------------

  function automatic logic [255:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [287:0] upset(input logic [287:0] word, input int cw, input int first, input int second);
    return flip(flip(word, cw, first), cw, second);
  endfunction

  // Take a live update of a word in this cycle and go on in the next
  task automatic update_word(input logic [19:0] addr);
    take(1'b1, addr);
    @(negedge clk);
  endtask

  // Return a read that was taken before an update of its word
  // The read is taken in the first cycle and returns in cycle 7. The update
  // is taken lead cycles before the return, so a lead of 0 or less takes it
  // in the cycle of the return or later. The inputs show a take one cycle
  // after the controller took it.
  task automatic send_with_update(input logic [19:0] addr, input logic [13:0] tag, input logic [287:0] data,
                                  input int lead, output result_t result);
    int start;
    for (int offset = 0; offset <= 14; offset++) begin
      if (offset == 0) begin
        take_read_of(addr, tag);
      end
      if (offset == 8 - lead) begin
        take(1'b1, addr);
      end
      if (offset == 7) begin
        arrive(addr, tag, data, start);
      end
      @(negedge clk);
    end
    result = result_of(start);
  endtask

  function automatic string cycles_text(input int count);
    if (count == 1) begin
      return "1 cycle";
    end
    return $sformatf("%0d cycles", count);
  endfunction

  function automatic string lead_text(input int lead);
    if (lead > 0) begin
      return {"return ", cycles_text(lead), " after the update"};
    end
    return {"update ", cycles_text(-lead), " after the return"};
  endfunction

  // Expect a second upset corrected through the patch, or poisoned without it
  task automatic expect_patch_used(input result_t result, input logic [255:0] data, input string label);
    expect_rsp(result, data, 1, 0, {label, ", patch used"});
  endtask

  task automatic expect_patch_stale(input result_t result, input logic [287:0] read, input string label);
    expect_rsp(result, data_of(read), 0, 1, {label, ", patch stale"});
  endtask

  // Expect a verify read of a stuck bit to fail it, or to take it as a new patch
  task automatic expect_verify(input result_t result, input bit failed, input string label);
    string outcome;
    outcome = "taken as a new patch";
    if (failed) begin
      outcome = "failed";
    end
    check(result.free, {label, ": verify read not taken"});
    check(result.events[EV_FAILED] === failed && result.events[EV_REPAIRED] === !failed,
          $sformatf("%s: events %b, expected the stuck bit %s", label, result.events, outcome));
  endtask

  // Tell an open record of a word from a closed or ended one
  // While the record is open, a live read stores a patch at r and the next
  // read decides it stale. Otherwise the next read corrects a second upset
  // through it. Codeword 1 carries the probe, and a clean read ends it.
  task automatic expect_record_open(input logic [19:0] addr, input logic [287:0] word, input bit open,
                                    input string label);
    result_t result;
    send_wait(addr, live_tag(12'h3F0), flip(word, 1, 7), result);
    expect_rsp(result, data_of(word), 1, 0, {label, ": probe corrected at r"});
    send_wait(addr, live_tag(12'h3F1), upset(word, 1, 7, 20), result);
    if (open) begin
      expect_patch_stale(result, upset(word, 1, 7, 20), {label, ": record open"});
    end else begin
      expect_patch_used(result, data_of(word), {label, ": record not open"});
    end
    send_wait(addr, live_tag(12'h3F2), word, result);
  endtask

  task automatic stale_settled();
    logic [19:0]     addr;
    logic [255:0]    data;
    logic [287:0]    word;
    logic [287:0]    bad;
    logic [3:0][7:0] patch;
    logic [3:0][1:0] level;
    result_t         result;

    data = random_data();
    word = encode_word(data);
    reset_and_clear();

    // Patch 07 pending, upsets at bits 1 and 2: 0B ^ 0D ^ 07 names check bit 0
    $display("  pending patch after an update of its word");
    addr = 20'h2_3456;
    bad = upset(word, 0, 1, 2);
    send_wait(addr, live_tag(12'h201), flip(word, 0, 0), result);
    expect_rsp(result, data, 1, 0, "patch 07");

    // Hold the port, so that the read finds the patch stale before a settle can
    hold_port();
    update_word(addr);
    send_wait(addr, live_tag(12'h202), bad, result);
    expect_patch_stale(result, bad, "two upsets after the update");
    expect_log(result, 1, expected_log(addr, 4'b0001, col(1) ^ col(2), 3'd2), "two upsets after the update");
    patch = '0;
    level = '0;
    level[0] = 2'd2;
    expect_write(result, 1, make_entry(1, 1, 0, addr, patch, '0, level), "stale patch cleared");
    expect_events(result, ev(EV_UNCORRECTABLE), "two upsets after the update");
    release_port();

    $display("  patch stored after the settling read corrects a second upset");
    send_wait(addr, live_tag(12'h203), flip(word, 0, 5), result);
    expect_rsp(result, data, 1, 0, "patch 5 after the update");
    send_wait(addr, live_tag(12'h204), upset(word, 0, 5, 9), result);
    expect_patch_used(result, data, "second upset after the settling read");
    send_wait(addr, live_tag(12'h205), word, result);
    expect_rsp(result, data, 0, 0, "clean");
  endtask

  task automatic stale_verify();
    logic [19:0]     addr;
    logic [255:0]    data;
    logic [287:0]    word;
    logic [3:0][7:0] patch;
    logic [3:0][1:0] level;
    result_t         result;

    data = random_data();
    word = encode_word(data);
    reset_and_clear();

    $display("  stale patch equal to r fails its verify read");
    addr = 20'h2_3457;
    hz_verify_wait[1] = 1'b1;
    hz_addr[1] = addr;
    send_wait(addr, live_tag(12'h206), flip(word, 1, 7), result);
    hold_port();
    update_word(addr);
    send_wait(addr, internal_tag(SRC_VERIFY, 1, epoch), flip(word, 1, 7), result);
    release_port();
    expect_verify(result, 1, "stale patch equal to r");
    check(!result.push, "stale patch equal to r: no push");
    hz_verify_wait[1] = 1'b0;
    patch = '0;
    patch[1] = col(7);
    level = '0;
    level[1] = 2'd1;
    expect_write(result, 1, make_entry(1, 0, 0, addr, patch, 4'b0010, level), "failed patch kept");
  endtask

  task automatic stale_other_word();
    logic [19:0]  addr;
    logic [19:0]  other;
    logic [255:0] data;
    logic [287:0] word;
    result_t      result;

    data = random_data();
    word = encode_word(data);
    reset_and_clear();

    $display("  update of another word of the set leaves a patch in use");
    addr = 20'h2_3458;
    other = addr + 20'h80;
    send_wait(other, live_tag(12'h207), flip(word, 2, 3), result);
    send_wait(addr, live_tag(12'h208), flip(word, 0, 0), result);
    hold_port();
    update_word(addr);
    send_wait(other, live_tag(12'h209), upset(word, 2, 3, 10), result);
    expect_patch_used(result, data, "second upset of the other word");

    // The record belongs to the word, so the other word's patch does not hold it
    $display("  settling read of the updated word while another word is pending");
    send_wait(addr, live_tag(12'h20A), word, result);
    expect_rsp(result, data, 0, 0, "clean read of the updated word");
    release_port();
    send_wait(addr, live_tag(12'h20B), flip(word, 0, 0), result);
    expect_rsp(result, data, 1, 0, "patch stored while another word is pending");
    send_wait(addr, live_tag(12'h20C), upset(word, 0, 0, 5), result);
    expect_patch_used(result, data, "second upset while another word is pending");
    send_wait(other, live_tag(12'h20D), word, result);
    send_wait(addr, live_tag(12'h20E), word, result);
  endtask

  // A read taken before the update stores a patch that the next read finds stale
  task automatic stale_read_across_update();
    int              leads [8] = '{5, 2, 1, 0, -1, -2, -3, -4};
    logic [19:0]     addr;
    logic [255:0]    data;
    logic [287:0]    word;
    logic [287:0]    bad;
    logic [3:0][7:0] patch;
    logic [3:0][1:0] level;
    result_t         result;
    string           label;

    data = random_data();
    word = encode_word(data);
    bad = upset(word, 0, 1, 2);
    reset_and_clear();

    foreach (leads[index]) begin
      label = lead_text(leads[index]);
      $display("  patch-storing read, %s", label);
      addr = {13'(16 + index), 7'(7'h60 + index)};
      hold_port();
      send_with_update(addr, live_tag(12'h210), flip(word, 0, 0), leads[index], result);
      expect_rsp(result, data, 1, 0, {label, ": corrected at r"});
      patch = '0;
      level = '0;
      patch[0] = col(0);
      level[0] = 2'd1;
      expect_write(result, 1, make_entry(1, 1, 0, addr, patch, '0, level), {label, ": patch 07 stored"});
      send_wait(addr, live_tag(12'h211), bad, result);
      expect_patch_stale(result, bad, {label, ": next read, two upsets"});
      patch = '0;
      level[0] = 2'd2;
      expect_write(result, 1, make_entry(1, 1, 0, addr, patch, '0, level), {label, ": stale patch cleared"});
      release_port();
      send_wait(addr, live_tag(12'h212), word, result);
    end
  endtask

  // A read that returns in the cycle of the update or the cycle before it uses its patch
  task automatic stale_older_return();
    int           leads [6] = '{2, 1, 0, -1, -2, -3};
    logic [19:0]  addr;
    logic [255:0] data;
    logic [287:0] word;
    logic [287:0] bad;
    result_t      result;
    string        label;

    data = random_data();
    word = encode_word(data);
    bad = upset(word, 0, 5, 9);
    reset_and_clear();

    foreach (leads[index]) begin
      label = lead_text(leads[index]);
      $display("  pending patch, second upset, %s", label);
      addr = {13'(32 + index), 7'(7'h68 + index)};
      send_wait(addr, live_tag(12'h220), flip(word, 0, 5), result);
      hold_port();
      send_with_update(addr, live_tag(12'h221), bad, leads[index], result);
      if (leads[index] > 0) begin
        expect_patch_stale(result, bad, {label, ": open record"});
      end else begin
        expect_patch_used(result, data, label);
      end
      send_wait(addr, live_tag(12'h222), bad, result);
      expect_patch_stale(result, bad, {label, ": next read"});
      release_port();
      send_wait(addr, live_tag(12'h223), word, result);
    end
  endtask

  // An older read of a word that was recorded already is decided without its patch
  task automatic stale_older_recorded();
    logic [19:0]  addr;
    logic [255:0] data;
    logic [287:0] word;
    logic [287:0] bad;
    result_t      result;
    string        label;

    data = random_data();
    word = encode_word(data);
    bad = upset(word, 0, 5, 9);
    reset_and_clear();

    for (int lead = 0; lead >= -1; lead--) begin
      label = {lead_text(lead), ", word recorded before"};
      $display("  pending patch, second upset, %s", label);
      addr = {13'(48 - lead), 7'(7'h70 - lead)};
      send_wait(addr, live_tag(12'h230), flip(word, 0, 5), result);
      hold_port();
      update_word(addr);
      send_with_update(addr, live_tag(12'h231), bad, lead, result);
      expect_patch_stale(result, bad, label);
      release_port();

      $display("  verify read of the stuck bit, %s", label);
      addr = addr + 20'h1000;
      hz_verify_wait[2] = 1'b1;
      hz_addr[2] = addr;
      send_wait(addr, live_tag(12'h232), flip(word, 0, 5), result);
      hold_port();
      update_word(addr);
      send_with_update(addr, internal_tag(SRC_VERIFY, 2, epoch), flip(word, 0, 5), lead, result);
      expect_verify(result, 0, label);
      release_port();
      hz_verify_wait[2] = 1'b0;
    end

    // Without an earlier record the patch is used and fails the verify read
    $display("  verify read of the stuck bit, %s, word not recorded before", lead_text(0));
    addr = 20'h3_0072;
    hz_verify_wait[2] = 1'b1;
    hz_addr[2] = addr;
    send_wait(addr, live_tag(12'h233), flip(word, 0, 5), result);
    send_with_update(addr, internal_tag(SRC_VERIFY, 2, epoch), flip(word, 0, 5), 0, result);
    expect_verify(result, 1, "word not recorded before");
    hz_verify_wait[2] = 1'b0;
  endtask

  // An update taken while the settling read is in the read-check covers what it stores
  task automatic stale_update_while_settling();
    logic [19:0]  addr;
    logic [255:0] data;
    logic [287:0] word;
    logic [287:0] bad;
    result_t      result;
    string        label;

    data = random_data();
    word = encode_word(data);
    bad = upset(word, 0, 9, 20);
    reset_and_clear();

    for (int lead = 0; lead >= -4; lead--) begin
      label = {lead_text(lead), ", word recorded before"};
      $display("  settling read stores a new patch, %s", label);
      addr = {13'(64 - lead), 7'(7'h78 - lead)};
      send_wait(addr, live_tag(12'h240), flip(word, 0, 5), result);
      hold_port();
      update_word(addr);
      idle(2);
      send_with_update(addr, live_tag(12'h241), flip(word, 0, 9), lead, result);
      expect_rsp(result, data, 1, 0, {label, ": corrected at r"});
      send_wait(addr, live_tag(12'h242), bad, result);
      expect_patch_stale(result, bad, {label, ": next read"});
      release_port();
      send_wait(addr, live_tag(12'h243), word, result);
    end
  endtask

  // The settling read ends the record, so younger returns use the patch it stores
  task automatic stale_closed_record();
    logic [19:0]  addr;
    logic [19:0]  other;
    logic [255:0] data;
    logic [287:0] word;
    logic [287:0] bad;
    result_t      first;
    result_t      second;
    result_t      result;
    int           start_first;
    int           start_second;

    data = random_data();
    word = encode_word(data);
    bad = upset(word, 3, 5, 9);
    reset_and_clear();

    for (int distance = 1; distance <= 4; distance++) begin
      $display("  second upset %s behind the settling read", cycles_text(distance));
      addr = {13'(80 + distance), 7'(7'h00 + distance)};
      other = addr + 20'h80;
      send_wait(other, live_tag(12'h250), flip(word, 2, 3), result);
      hold_port();
      update_word(addr);
      idle(2);
      send(addr, live_tag(12'h251), flip(word, 3, 5), start_first);
      idle(distance - 1);
      send(addr, live_tag(12'h252), bad, start_second);
      idle(8);
      first = result_of(start_first);
      second = result_of(start_second);
      expect_rsp(first, data, 1, 0, $sformatf("settling read %0d ahead: corrected at r", distance));
      expect_patch_used(second, data, {cycles_text(distance), " behind the settling read"});
      send_wait(addr, live_tag(12'h253), bad, result);
      expect_patch_used(result, data, {cycles_text(distance), " behind, next read"});
      release_port();
    end
  endtask

  task automatic stale_repair_read();
    logic [19:0]  addr;
    logic [255:0] data;
    logic [287:0] word;
    logic [287:0] bad;
    result_t      result;
    int           start;

    data = random_data();
    word = encode_word(data);
    bad = upset(word, 0, 1, 2);
    reset_and_clear();

    $display("  repair read taken before the update and returned after it");
    addr = 20'h2_3470;
    send_wait(addr, live_tag(12'h213), flip(word, 0, 0), result);
    hz_read_wait[2] = 1'b1;
    hz_addr[2] = addr;
    take_read_of(addr, internal_tag(SRC_REPAIR, 2, epoch));
    @(negedge clk);
    update_word(addr);
    arrive(addr, internal_tag(SRC_REPAIR, 2, epoch), flip(word, 0, 0), start);
    idle(6);
    result = result_of(start);
    hz_read_wait[2] = 1'b0;
    check(result.fill && result.fill_data === word, "repair read over the update: corrected fill");
    send_wait(addr, live_tag(12'h214), bad, result);
    expect_patch_stale(result, bad, "live read after the repair read");
  endtask

  // A record stays open while a read of its bucket taken before the update is out
  task automatic stale_open_record();
    logic [19:0]  addr;
    logic [19:0]  other;
    logic [255:0] data;
    logic [287:0] word;
    result_t      result;
    int           start;

    data = random_data();
    word = encode_word(data);
    reset_and_clear();

    $display("  newer read while a read of the bucket is outstanding");
    addr = 20'h4_0113;
    other = addr + 20'h80;
    send_wait(addr, live_tag(12'h260), flip(word, 0, 5), result);
    take(1'b0, other);
    @(negedge clk);
    update_word(addr);
    idle(2);
    expect_record_open(addr, word, 1, "read of the set outstanding");

    $display("  newer read once the outstanding read has returned");
    arrive(other, live_tag(12'h261), word, start);
    idle(6);
    result = result_of(start);
    expect_rsp(result, data, 0, 0, "outstanding read");
    expect_record_open(addr, word, 0, "read of the set returned");

    // Sets 7'h15 and 7'h35 share bucket 21
    $display("  read of another set of the bucket outstanding over the update");
    addr = 20'h4_0115;
    other = 20'h4_0135;
    send_wait(addr, live_tag(12'h262), flip(word, 0, 5), result);
    take(1'b0, other);
    @(negedge clk);
    update_word(addr);
    idle(2);
    expect_record_open(addr, word, 1, "read of another set of the bucket outstanding");

    $display("  newer read once the other set's read has returned");
    arrive(other, live_tag(12'h263), word, start);
    idle(6);
    result = result_of(start);
    expect_rsp(result, data, 0, 0, "other set's read");
    expect_record_open(addr, word, 0, "other set's read returned");

    // Set 7'h16 is in bucket 22, set 7'h37 in bucket 23
    $display("  read of another bucket outstanding over the update");
    addr = 20'h4_0116;
    other = 20'h4_0137;
    send_wait(addr, live_tag(12'h264), flip(word, 0, 5), result);
    take(1'b0, other);
    @(negedge clk);
    update_word(addr);
    idle(2);
    expect_record_open(addr, word, 0, "read of another bucket outstanding");
    arrive(other, live_tag(12'h265), word, start);
    idle(6);
    result = result_of(start);
    expect_rsp(result, data, 0, 0, "other bucket's read");
  endtask

  // Eight records per channel, then the set is marked
  // Closed records are settled in any cycle without a return, so the port is
  // held while the records are to stay.
  task automatic stale_capacity();
    logic [19:0]  patched [10];
    logic [19:0]  updated [9];
    logic [19:0]  second_patched;
    logic [255:0] data;
    logic [287:0] word;
    logic [287:0] bad;
    result_t      result;

    data = random_data();
    word = encode_word(data);
    bad = upset(word, 0, 5, 9);
    reset_and_clear();

    $display("  pending patches in ten sets");
    for (int index = 0; index < 10; index++) begin
      patched[index] = {13'(1), 7'(7'h20 + index)};
      send_wait(patched[index], live_tag(12'(index)), flip(word, 0, 5), result);
    end
    second_patched = {13'(2), 7'h28};
    send_wait(second_patched, live_tag(12'h10), flip(word, 0, 5), result);

    $display("  eight updates take the eight records while a read returns in every cycle");
    for (int index = 0; index < 9; index++) begin
      updated[index] = {13'(3), 7'(7'h20 + index)};
    end
    hold_port();
    for (int index = 0; index < 8; index++) begin
      update_word(updated[index]);
    end

    $display("  ninth update marks its set");
    update_word(updated[8]);
    idle(2);
    send_wait(patched[8], live_tag(12'h11), bad, result);
    expect_patch_stale(result, bad, "marked set, first word");
    send_wait(second_patched, live_tag(12'h12), bad, result);
    expect_patch_stale(result, bad, "marked set, second word");
    release_port();

    $display("  sets with a record or without one keep their patches");
    for (int index = 0; index < 8; index++) begin
      send_wait(patched[index], live_tag(12'(32 + index)), bad, result);
      expect_patch_used(result, data, $sformatf("recorded set %0d", index));
    end
    send_wait(patched[9], live_tag(12'h13), bad, result);
    expect_patch_used(result, data, "set without a record");

    $display("  mark ends once its set holds no pending patch");
    send_wait(patched[8], live_tag(12'h14), flip(word, 0, 5), result);
    send_wait(patched[8], live_tag(12'h15), bad, result);
    expect_patch_used(result, data, "after the mark");

    $display("  clean read of a recorded set frees its record");
    hold_port();
    for (int index = 0; index < 8; index++) begin
      update_word({13'(5), 7'(7'h20 + index)});
    end
    send_wait(patched[0], live_tag(12'h16), word, result);
    expect_rsp(result, data, 0, 0, "clean read");
    update_word({13'(4), 7'h28});
    idle(2);
    send_wait(patched[8], live_tag(12'h17), bad, result);
    expect_patch_used(result, data, "update given the freed record");
    release_port();
  endtask

  // A bucket whose count reaches 31 keeps its records open until the reset
  task automatic stale_full_count();
    logic [19:0]     addr;
    logic [255:0]    data;
    logic [287:0]    word;
    logic [287:0]    bad;
    logic [3:0][7:0] patch;
    logic [3:0][1:0] level;
    result_t         result;
    result_t         verify;
    int              start;

    data = random_data();
    word = encode_word(data);
    bad = upset(word, 0, 5, 9);
    patch = '0;
    patch[0] = col(5);
    level = '0;
    level[0] = 2'd1;

    for (int count = 30; count <= 31; count++) begin
      reset_and_clear();
      $display("  %0d reads of one bucket outstanding over an update", count);
      addr = 20'h0_0177;
      hz_verify_wait[4] = 1'b1;
      hz_addr[4] = addr;
      send_wait(addr, live_tag(12'h280), flip(word, 0, 5), result);

      // Spread the reads over the four sets of bucket 23
      for (int index = 0; index < count; index++) begin
        take(1'b0, {13'(16 + index), 2'(index), 5'h17});
        @(negedge clk);
      end
      update_word(addr);
      hold_port();
      for (int index = 0; index < count; index++) begin
        arrive({13'(16 + index), 2'(index), 5'h17}, live_tag(12'(index)), word, start);
        @(negedge clk);
      end
      idle(6);

      // The verify read is taken after the update, so it is current either way
      send_wait(addr, internal_tag(SRC_VERIFY, 4, epoch), flip(word, 0, 5), verify);
      expect_verify(verify, 1, $sformatf("%0d reads: current verify read", count));
      expect_write(verify, 1, make_entry(1, 0, 0, addr, patch, 4'b0001, level),
                   $sformatf("%0d reads: stuck bit failed", count));
      send_wait(addr, live_tag(12'h281), bad, result);
      expect_patch_used(result, data, $sformatf("%0d reads: failed patch", count));
      if (count == 30) begin
        expect_record_open(addr, word, 0, "30 reads: closed record");
        release_port();
      end else begin
        expect_record_open(addr, word, 1, "31 reads: open record");
        release_port();
        for (int round = 1; round <= 3; round++) begin
          $display("  record still open after %0d more cycles", 100 * round);
          idle(100);
          expect_record_open(addr, word, 1, $sformatf("31 reads, round %0d", round));
        end

        $display("  core reset ends the record");
        reset_and_clear();
        send_wait(addr, live_tag(12'h284), flip(word, 0, 5), result);
        send_wait(addr, live_tag(12'h285), bad, result);
        expect_patch_used(result, data, "after the reset");
        expect_record_open(addr, word, 0, "after the reset");
      end
      hz_verify_wait[4] = 1'b0;
    end
  endtask

  task automatic test_stale();
    scrub_pass = 1'b0;
    q_count = '0;
    stale_settled();
    stale_verify();
    stale_other_word();
    stale_read_across_update();
    stale_older_return();
    stale_older_recorded();
    stale_update_while_settling();
    stale_closed_record();
    stale_repair_read();
    stale_open_record();
    stale_capacity();
    stale_full_count();
  endtask

  // -------------------------------------------------------------------------
  // Test: reads taken before a core reset
  // -------------------------------------------------------------------------

  // Entry of a word in the banks, zero when no way holds it
  function automatic logic [63:0] entry_of(input logic [19:0] addr);
    logic [63:0] word;
    for (int way = 0; way < 4; way++) begin
      word = bank_word(way, addr[6:0]);
      if (word[0] && word[15:3] == addr[19:7]) begin
        return word;
      end
    end
    return '0;
  endfunction

  task automatic test_early();
    logic [19:0]     addr;
    logic [19:0]     other;
    logic [19:0]     early;
    logic [255:0]    data;
    logic [287:0]    word;
    logic [287:0]    read;
    logic [13:0]     old_tag;
    logic [3:0][7:0] patch;
    logic [3:0]      failed;
    logic [3:0][1:0] level;
    logic [63:0]     entry;
    result_t         result;
    int              start;

    data = random_data();
    word = encode_word(data);
    scrub_pass = 1'b0;
    q_count = '0;

    $display("  live read taken before the core reset returns after the clear");
    addr = 20'h5_0142;
    take(1'b0, addr);
    old_tag = live_tag(12'h501);
    @(negedge clk);
    reset_and_clear();
    check(tag_epoch(old_tag) !== epoch, "reset epoch toggled");

    // Load a failed patch in codeword 0 and a pending one in codeword 1
    patch = '0;
    failed = '0;
    level = '0;
    patch[0] = col(5);
    failed[0] = 1'b1;
    level[0] = 2'd1;
    patch[1] = col(7);
    level[1] = 2'd1;
    entry = make_entry(1, 0, 0, addr, patch, failed, level);
    set_bank_word(0, addr[6:0], entry);

    // Stuck bit in codeword 0, second upset in codeword 1, new bit in codeword 2
    read = flip(upset(flip(word, 0, 5), 1, 7, 20), 2, 30);
    arrive(addr, old_tag, read, start);
    idle(6);
    result = result_of(start);
    check(result.rsp && result.rsp_tag === 12'h501, "early live read: answered with its tag");
    expect_rsp(result, data_of(upset(word, 1, 7, 20)), 1, 1, "early live read, failed patch only");
    expect_log(result, 1, expected_log(addr, 4'b0110, col(7) ^ col(20), 3'd2), "early live read");
    expect_events(result, ev(EV_CORRECTED, EV_UNCORRECTABLE), "early live read");
    check(!result.push, "early live read: no push");
    expect_write(result, 0, '0, "early live read");
    check(bank_word(0, addr[6:0]) === entry, "early live read: entry unchanged");

    $display("  same read in the current epoch");
    send_wait(addr, live_tag(12'h502), read, result);
    expect_rsp(result, data, 1, 0, "current live read, pending patch used");
    check(result.push, "current live read: push");
    check(result.write, "current live read: patch stored");

    // Sets 7'h43, 7'h63 and 7'h23 share bucket 3
    $display("  early return while a read of its bucket is outstanding");
    addr = 20'h5_0143;
    other = 20'h5_0163;
    early = 20'h5_0123;
    send_wait(addr, live_tag(12'h503), flip(word, 0, 5), result);
    take(1'b0, other);
    @(negedge clk);
    update_word(addr);
    arrive(early, in_epoch(live_tag(12'h504), ~epoch), word, start);
    idle(6);
    result = result_of(start);
    expect_rsp(result, data, 0, 0, "early return of the bucket");
    expect_write(result, 0, '0, "early return of the bucket");
    idle(4);
    entry = entry_of(addr);
    check(entry[23:16] === col(5), $sformatf("count kept, record open: pending patch %h kept", entry[23:16]));
    expect_record_open(addr, word, 1, "early return not counted");

    $display("  record closes once the counted read returns");
    arrive(other, live_tag(12'h505), word, start);
    idle(6);
    expect_record_open(addr, word, 0, "counted read returned");

    $display("  early return does not mark its set");
    addr = 20'h5_0144;
    other = 20'h6_0144;
    send_wait(other, live_tag(12'h506), flip(word, 0, 5), result);
    arrive(addr, in_epoch(live_tag(12'h507), ~epoch), flip(word, 2, 9), start);
    idle(6);
    result = result_of(start);
    expect_rsp(result, data, 1, 0, "early read of a word without an entry");
    expect_log(result, 1, expected_log(addr, 4'b0100, col(9), 3'd0), "early read of a word without an entry");
    check(!result.push && !result.write, "early read of a word without an entry: no push, no entry");
    send_wait(other, live_tag(12'h508), upset(word, 0, 5, 9), result);
    expect_patch_used(result, data, "other word of the set after the early return");

    $display("  early scrub return");
    arrive(addr, in_epoch(scrub_tag(1'b1), ~epoch), flip(word, 2, 9), start);
    idle(6);
    result = result_of(start);
    check(!result.rsp && !result.push && !result.write, "early scrub return: no response, push or entry");
    expect_events(result, ev(EV_CORRECTED), "early scrub return");

    // Sets 7'h45 and 7'h65 share bucket 5
    $display("  return of the current epoch that finds its bucket at zero");
    addr = 20'h6_0165;
    other = 20'h5_0145;
    send_wait(addr, live_tag(12'h509), flip(word, 0, 5), result);
    send_wait(other + 20'h1000, live_tag(12'h50A), flip(word, 0, 5), result);
    arrive(other, live_tag(12'h50B), word, start);
    idle(6);
    result = result_of(start);
    expect_rsp(result, data, 0, 0, "return without a take");
    update_word(addr);
    idle(6);
    entry = entry_of(addr);
    check(entry[23:16] === 8'd0, $sformatf("count left at zero, closed record settled: patch %h", entry[23:16]));
    expect_record_open(addr, word, 0, "count left at zero");
    send_wait(other + 20'h1000, live_tag(12'h50C), upset(word, 0, 5, 9), result);
    expect_patch_used(result, data, "set of the return without a take not marked");
  endtask

  // -------------------------------------------------------------------------
  // Test: settles of closed records
  // -------------------------------------------------------------------------

  // Expect no response, log, push, event, fill, free or drop in some cycles
  task automatic expect_quiet(input int first, input int last, input string label);
    for (int at = first; at <= last; at++) begin
      check(!record[at].rsp && !record[at].log && !record[at].push && record[at].events == '0
            && !record[at].fill && !record[at].free && !record[at].drop,
            $sformatf("%s: output in cycle %0d", label, at));
    end
  endtask

  function automatic int writes_between(input int first, input int last);
    int count;
    count = 0;
    for (int at = first; at <= last; at++) begin
      count += int'(record[at].write);
    end
    return count;
  endfunction

  task automatic test_settle();
    logic [19:0]     addr;
    logic [19:0]     other;
    logic [19:0]     second;
    logic [255:0]    data;
    logic [287:0]    word;
    logic [287:0]    bad;
    logic [3:0][7:0] patch;
    logic [3:0]      failed;
    logic [3:0][1:0] level;
    logic [63:0]     entry;
    result_t         result;
    int              start;
    int              settle;
    int              hold_start;
    int              first_write;
    int              second_write;

    data = random_data();
    word = encode_word(data);
    bad = upset(word, 0, 5, 9);
    scrub_pass = 1'b1;
    q_count = '0;

    $display("  closed record settled in the first cycle without a return");
    addr = 20'h5_0246;

    // Load a failed patch in codeword 1 and an uncorrectable codeword 2
    patch = '0;
    failed = '0;
    level = '0;
    patch[1] = col(7);
    failed[1] = 1'b1;
    level[1] = 2'd1;
    level[2] = 2'd2;
    set_bank_word(0, addr[6:0], make_entry(1, 1, 1, addr, patch, failed, level));
    send_wait(addr, live_tag(12'h601), flip(flip(upset(word, 2, 3, 40), 0, 5), 1, 7), result);
    patch[0] = col(5);
    level[0] = 2'd1;
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level), "pending patch in codeword 0");
    update_word(addr);
    settle = cycle;
    idle(8);
    result = result_of(settle);
    patch[0] = 8'd0;
    expect_write(result, 1, make_entry(1, 1, 1, addr, patch, failed, level),
                 "settle: pending patch cleared, failed patch, levels, queued and pass kept");
    check(writes_between(settle, settle + 7) == 1, "settle: one write");
    expect_quiet(settle - 1, settle + 7, "settle");
    send_wait(addr, live_tag(12'h602), bad, result);
    expect_patch_stale(result, bad, "read after the settle");
    send_wait(addr, live_tag(12'h603), flip(word, 0, 5), result);
    send_wait(addr, live_tag(12'h604), bad, result);
    expect_patch_used(result, data, "record ended by the settle");

    // Sets 7'h47 and 7'h67 share bucket 7
    for (int offset = 1; offset <= 2; offset++) begin
      $display("  record renewed in cycle C%0d of its settle", offset - 1);
      addr = {13'(16 + offset), 7'h47};
      other = {13'(16 + offset), 7'h67};
      send_wait(addr, live_tag(12'h610), flip(word, 0, 5), result);
      update_word(addr);
      settle = cycle;

      // Take a read of the bucket, so that the renewal opens the record
      take(1'b0, other);
      idle(offset);
      update_word(addr);
      idle(8);
      result = result_of(settle);
      expect_write(result, 0, '0, $sformatf("renewal in C%0d: settle", offset - 1));
      check(writes_between(settle, cycle - 1) == 0, $sformatf("renewal in C%0d: no write", offset - 1));
      entry = entry_of(addr);
      check(entry[23:16] === col(5), $sformatf("renewal in C%0d: pending patch kept", offset - 1));

      $display("  renewed record settled once the read of its bucket returns");
      arrive(other, live_tag(12'h611), word, start);
      idle(8);
      result = result_of(start + 2);
      check(result.write && result.write_word[23:16] === 8'd0,
            $sformatf("renewal in C%0d: patch cleared by the next settle", offset - 1));
      expect_quiet(start + 6, start + 7, "next settle");
    end

    $display("  closed record waits while a read returns in every cycle");
    addr = 20'h5_0248;
    send_wait(addr, live_tag(12'h620), flip(word, 0, 5), result);
    hold_port();
    hold_start = cycle;
    update_word(addr);
    idle(24);
    release_port();
    settle = cycle;
    idle(8);
    for (int at = hold_start; at < settle; at++) begin
      check(returned[at], $sformatf("held port: return in cycle %0d", at));
      check(record[at + 5].rsp && record[at + 5].rsp_tag === 12'hFFF,
            $sformatf("held port: return of cycle %0d answered", at));
    end
    check(writes_between(hold_start, settle + 3) == 0, "held port: no write before the port is free");
    result = result_of(settle);
    check(result.write && result.write_word[23:16] === 8'd0, "first free cycle: settled");

    $display("  two closed records settled one after the other");
    addr = 20'h5_0249;
    second = 20'h5_024A;
    send_wait(addr, live_tag(12'h630), flip(word, 0, 5), result);
    send_wait(second, live_tag(12'h631), flip(word, 0, 5), result);
    start = cycle;
    update_word(addr);
    update_word(second);
    idle(14);
    first_write = -1;
    second_write = -1;
    for (int at = start; at < cycle; at++) begin
      if (record[at].write && record[at].write_set == addr[6:0]) begin
        first_write = at;
      end
      if (record[at].write && record[at].write_set == second[6:0]) begin
        second_write = at;
      end
    end
    check(writes_between(start, cycle - 1) == 2, "two settles: two writes");
    check(first_write >= 0 && second_write >= first_write + 4,
          $sformatf("two settles: written in cycles %0d and %0d, one settle in the pipeline", first_write,
                    second_write));
    check(entry_of(addr)[23:16] === 8'd0 && entry_of(second)[23:16] === 8'd0, "two settles: both patches cleared");
  endtask

  // -------------------------------------------------------------------------
  // Test: current repair and verify reads
  // -------------------------------------------------------------------------

  task automatic test_current();
    logic [19:0]     addr;
    logic [19:0]     other;
    logic [255:0]    data;
    logic [287:0]    word;
    logic [3:0][7:0] patch;
    logic [3:0][1:0] level;
    logic [63:0]     entry;
    result_t         result;
    int              start;

    data = random_data();
    word = encode_word(data);
    scrub_pass = 1'b0;
    q_count = '0;
    patch = '0;
    patch[0] = col(5);
    level = '0;
    level[0] = 2'd1;

    // Sets 7'h53 and 7'h73 share bucket 19
    $display("  verify read taken after the update, read of the bucket outstanding");
    addr = 20'h4_0153;
    other = 20'h4_0173;
    hz_verify_wait[3] = 1'b1;
    hz_addr[3] = addr;
    send_wait(addr, live_tag(12'h700), flip(word, 0, 5), result);
    take(1'b0, other);
    @(negedge clk);
    update_word(addr);
    idle(2);
    check(hz_updated[3], "bench: update of the waiting entry's word noted");
    send_wait(addr, internal_tag(SRC_VERIFY, 3, epoch), flip(word, 0, 5), result);
    expect_verify(result, 1, "current verify read, open record");
    check(!result.push, "current verify read: no push");
    expect_write(result, 1, make_entry(1, 0, 0, addr, patch, 4'b0001, level), "current verify read: stuck bit failed");
    hz_verify_wait[3] = 1'b0;
    expect_record_open(addr, word, 1, "current verify read");

    $display("  record closes once the outstanding read returns");
    arrive(other, live_tag(12'h701), word, start);
    idle(6);
    expect_record_open(addr, word, 0, "outstanding read returned");

    $display("  verify read with an update picked after it");
    addr = 20'h4_0154;
    hz_verify_wait[4] = 1'b1;
    hz_addr[4] = addr;
    send_wait(addr, live_tag(12'h702), flip(word, 0, 5), result);
    take_read_of(addr, internal_tag(SRC_VERIFY, 4, epoch));
    @(negedge clk);
    update_word(addr);
    idle(2);
    arrive(addr, internal_tag(SRC_VERIFY, 4, epoch), flip(word, 0, 5), start);
    idle(6);
    result = result_of(start);
    expect_verify(result, 0, "verify read older than the update, open record");
    check(result.push, "verify read older than the update: stuck bit queued again");
    expect_write(result, 0, '0, "verify read older than the update: patch at r kept pending");
    hz_verify_wait[4] = 1'b0;
    idle(4);
    entry = entry_of(addr);
    check(entry[23:16] === 8'd0 && entry[48] === 1'b0, "record closed by the verify read and settled");

    // Sets 7'h55 and 7'h75 share bucket 21
    $display("  repair read taken after the update, read of the bucket outstanding");
    addr = 20'h4_0155;
    other = 20'h4_0175;
    hz_read_wait[5] = 1'b1;
    hz_addr[5] = addr;
    send_wait(addr, live_tag(12'h703), flip(word, 0, 5), result);
    take(1'b0, other);
    @(negedge clk);
    update_word(addr);
    idle(2);
    send_wait(addr, internal_tag(SRC_REPAIR, 5, epoch), flip(word, 2, 9), result);
    check(result.fill && result.fill_index == 4'd5 && result.fill_data === word, "current repair read: corrected fill");
    hz_read_wait[5] = 1'b0;
    expect_record_open(addr, word, 1, "current repair read");
    arrive(other, live_tag(12'h704), word, start);
    idle(6);
    expect_record_open(addr, word, 0, "outstanding read returned after the repair read");
  endtask

  // -------------------------------------------------------------------------
  // Test selection
  // -------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "choice";
    end
    $display("TEST START %s", test_name);
    reset_and_clear();
    case (test_name)
      "choice":   test_choice();
      "decisions": test_decisions();
      "forward":  test_forward();
      "random":   test_random();
      "latency":  test_latency();
      "hazard":   test_hazard();
      "queue":    test_queue();
      "corrupt":  test_corrupt();
      "clear":    test_clear();
      "logfifo":  test_logfifo();
      "logread":  test_logread();
      "stale":    test_stale();
      "early":    test_early();
      "settle":   test_settle();
      "current":  test_current();
      default: begin
        error_count++;
        $display("  FAIL: unknown test %s", test_name);
      end
    endcase
    finish_test();
  end

endmodule
