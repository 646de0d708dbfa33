`timescale 1ns/1ps

// Adrastea-SRE top-level testbench
module adrastea_sre_tb;
  import sre_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  logic         pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  wire          pt_out_valid;
  wire  [511:0] pt_out_data;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;

  // lookup and controller ports, one element per channel
  logic [1:0]   lk_req_valid = '0;
  wire  [1:0]   lk_req_ready;
  logic [1:0]   lk_req_write = '0;
  logic [19:0]  lk_req_addr  [2] = '{default: '0};
  logic [11:0]  lk_req_tag   [2] = '{default: '0};
  logic [255:0] lk_req_wdata [2] = '{default: '0};
  wire  [1:0]   lk_rsp_valid;
  wire  [11:0]  lk_rsp_tag   [2];
  wire  [255:0] lk_rsp_data  [2];
  wire  [1:0]   lk_rsp_corrected;
  wire  [1:0]   lk_rsp_poisoned;

  wire  [1:0]   mc_req_valid;
  logic [1:0]   mc_req_ready = '0;
  wire  [1:0]   mc_req_write;
  wire  [19:0]  mc_req_addr  [2];
  wire  [13:0]  mc_req_tag   [2];
  wire  [287:0] mc_req_wdata [2];
  logic [1:0]   mc_rd_valid = '0;
  logic [19:0]  mc_rd_addr [2] = '{default: '0};
  logic [13:0]  mc_rd_tag  [2] = '{default: '0};
  logic [287:0] mc_rd_data [2] = '{default: '0};

  adrastea_sre dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lk0_req_valid     (lk_req_valid[0]),
    .lk0_req_ready     (lk_req_ready[0]),
    .lk0_req_write     (lk_req_write[0]),
    .lk0_req_addr      (lk_req_addr[0]),
    .lk0_req_tag       (lk_req_tag[0]),
    .lk0_req_wdata     (lk_req_wdata[0]),
    .lk0_rsp_valid     (lk_rsp_valid[0]),
    .lk0_rsp_tag       (lk_rsp_tag[0]),
    .lk0_rsp_data      (lk_rsp_data[0]),
    .lk0_rsp_corrected (lk_rsp_corrected[0]),
    .lk0_rsp_poisoned  (lk_rsp_poisoned[0]),
    .lk1_req_valid     (lk_req_valid[1]),
    .lk1_req_ready     (lk_req_ready[1]),
    .lk1_req_write     (lk_req_write[1]),
    .lk1_req_addr      (lk_req_addr[1]),
    .lk1_req_tag       (lk_req_tag[1]),
    .lk1_req_wdata     (lk_req_wdata[1]),
    .lk1_rsp_valid     (lk_rsp_valid[1]),
    .lk1_rsp_tag       (lk_rsp_tag[1]),
    .lk1_rsp_data      (lk_rsp_data[1]),
    .lk1_rsp_corrected (lk_rsp_corrected[1]),
    .lk1_rsp_poisoned  (lk_rsp_poisoned[1]),
    .mc0_req_valid     (mc_req_valid[0]),
    .mc0_req_ready     (mc_req_ready[0]),
    .mc0_req_write     (mc_req_write[0]),
    .mc0_req_addr      (mc_req_addr[0]),
    .mc0_req_tag       (mc_req_tag[0]),
    .mc0_req_wdata     (mc_req_wdata[0]),
    .mc0_rd_valid      (mc_rd_valid[0]),
    .mc0_rd_addr       (mc_rd_addr[0]),
    .mc0_rd_tag        (mc_rd_tag[0]),
    .mc0_rd_data       (mc_rd_data[0]),
    .mc1_req_valid     (mc_req_valid[1]),
    .mc1_req_ready     (mc_req_ready[1]),
    .mc1_req_write     (mc_req_write[1]),
    .mc1_req_addr      (mc_req_addr[1]),
    .mc1_req_tag       (mc_req_tag[1]),
    .mc1_req_wdata     (mc_req_wdata[1]),
    .mc1_rd_valid      (mc_rd_valid[1]),
    .mc1_rd_addr       (mc_rd_addr[1]),
    .mc1_rd_tag        (mc_rd_tag[1]),
    .mc1_rd_data       (mc_rd_data[1]),
    .pt_in_valid       (pt_in_valid),
    .pt_in_data        (pt_in_data),
    .pt_out_valid      (pt_out_valid),
    .pt_out_data       (pt_out_data),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  typedef struct {
    bit           write;
    logic [19:0]  addr;
    logic [11:0]  tag;
    logic [255:0] data;
  } lookup_t;

  typedef struct {
    bit           write;
    logic [19:0]  addr;
    logic [11:0]  tag;
    logic [255:0] data;
    longint       cycle;
  } taken_t;

  // read executed by the device, waiting for its return
  typedef struct {
    logic [19:0]  addr;
    logic [13:0]  tag;
    logic [287:0] raw;
    logic [287:0] truth;
    longint       due;
    longint       release_at;
    bit           held;
  } pending_t;

  // return presented to the block
  typedef struct {
    longint       cycle;
    logic [19:0]  addr;
    logic [13:0]  tag;
    logic [287:0] raw;
    logic [287:0] truth;
    bit           internal_drop;
  } returned_t;

  typedef struct {
    bit           seen;
    longint       cycle;
    logic [255:0] data;
    bit           corrected;
    bit           poisoned;
    logic [287:0] raw;
    logic [287:0] truth;
  } response_t;

  // hazard entry as seen from the controller side
  typedef struct {
    bit           active;
    bit           stale;
    logic [19:0]  addr;
    longint       read_cycle;
    bit           read_returned;
    longint       read_return_cycle;
    logic [287:0] read_raw;
    logic [287:0] read_truth;
    bit           cancelled;
    bit           written;
    bit           verify_issued;
    longint       verify_return_cycle;
  } entry_t;

  typedef struct {
    longint live_corrected;
    longint live_poisoned;
    longint corrected_min;
    longint corrected_max;
    longint uncorrectable_max;
    longint verify_total;
    longint verify_clean;
    longint cancel_min;
    longint cancel_max;
    longint drop_min;
    longint drop_max;
  } tally_t;

  string  test_name;
  int     seed;
  real    core_period;
  real    core_high;
  real    core_low;
  longint cycle_limit;
  int     error_count;
  bit     finishing;
  bit     trace;

  // core cycle: while cyc is k, the block sees the values of cycle k
  longint cyc;
  longint apb_cyc;
  realtime core_edge_time;
  realtime apb_edge_time;

  // reset tracking
  longint   reset_assert_cycle;
  longint   reset_release_cycle;
  longint   apb_reset_assert_cycle;
  longint   apb_reset_release_cycle;
  bit       apb_reset_seen;
  bit       reset_seen;
  bit       core_quiet;
  bit [1:0] channel_up;
  bit [1:0] ever_up;
  longint   ready_cycle [2];
  longint   clear_latency;
  longint   first_taken_cycle [2];
  int       epoch_seen [2];
  int       epoch_before [2];

  // lookup side
  lookup_t   lk_pending [2][$];
  taken_t    taken [2][$];
  bit [1:0]  lk_offer;
  int        outstanding [2][4096];
  int        outstanding_total [2];
  logic [11:0] tag_next [2];
  response_t responses [2][4096];
  returned_t returned [2][$];
  tally_t    tally [2];
  longint    taken_count [2];
  longint    last_taken_cycle [2];
  longint    response_count [2];

  // controller side
  logic [287:0] memory      [2][logic [19:0]];
  logic [287:0] truth       [2][logic [19:0]];
  logic [287:0] stuck_mask  [2][logic [19:0]];
  logic [287:0] stuck_value [2][logic [19:0]];
  bit           ever_upset  [2][logic [19:0]];
  longint       live_write_cycle [2][logic [19:0]];
  logic [287:0] repair_data [2][logic [19:0]];
  logic [19:0]  addr_list [2][$];
  pending_t     pending [2][$];
  entry_t       entries [2][2][16];
  int           ready_mode [2];
  int           ready_percent [2];
  int           latency_min [2];
  int           latency_max [2];
  bit           reorder [2];
  bit [3:0]     hold_sources [2];
  bit           return_pause [2];
  int           upset_rate [2];
  int           double_rate [2];
  longint       present_cycle [2];
  bit           last_valid [2];
  bit           last_transfer [2];
  longint       idle_count [2];
  longint       internal_count [2][4];
  int           entries_busy [2];
  int           entries_busy_max [2];

  // scrub tracking
  bit          scrub_enabled [2];
  bit          scrub_known [2];
  logic [19:0] scrub_next [2];
  bit          scrub_pass [2];
  bit          scrub_redirect [2];
  logic [19:0] scrub_target [2];
  longint      scrub_last_cycle [2];
  longint      scrub_stop_cycle [2];
  int          scrub_interval [2];
  bit          scrub_spacing_check [2];
  longint      scrub_count [2];
  longint      scrub_wraps [2];

  // workload window
  bit     measuring;
  longint window_taken [2];
  longint window_returns [2];
  longint window_responses [2];

  // vector replay
  bit           vector_mode;
  logic [271:0] vector_expect [2][$];

  // pass-through history, indexed by cycle modulo 4
  logic         pt_valid_history [4];
  logic [511:0] pt_data_history [4];

  // APB master
  bit apb_busy;
  longint apb_done_cycle;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL: [cycle %0d] %s", cyc, message);
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cyc, message);
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    $display("FIGURE cycles %0d", cyc);
    $display("run %s: %0d core cycles, %0.1f ns simulated, %0d errors", test_name, cyc, $realtime, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and cycle counters
  // ---------------------------------------------------------------------------

  task automatic start_clocks();
    int period_ps;
    period_ps = int'(core_period * 1000.0);
    core_high = (period_ps / 2) / 1000.0;
    core_low = (period_ps - period_ps / 2) / 1000.0;
    fork
      forever begin
        #(core_low) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      // APB clock at 10 ns, started off a core edge so that the phase drifts
      begin
        #(3.217);
        forever begin
          apb_clk = 1'b1;
          #5.0 apb_clk = 1'b0;
          #5.0;
        end
      end
    join_none
  endtask

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    cyc <= cyc + 1;
  end

  always @(posedge apb_clk) begin
    apb_edge_time = $realtime;
    apb_cyc <= apb_cyc + 1;
  end

  // watchdog and error limit
  always @(posedge core_clk) begin
    if (!finishing && (cyc > cycle_limit)) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (!finishing && (error_count > 40)) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  function automatic void note_core_reset_assert();
    reset_assert_cycle = cyc;
    reset_seen = 1'b1;
    core_quiet = 1'b1;
    channel_up = 2'b00;
    for (int c = 0; c < 2; c++) begin
      epoch_before[c] = epoch_seen[c];
    end
  endfunction

  // Assert core_rst_n a few ps before a rising edge, so that a block
  // which used it without synchronizing would cut a transfer in half.
  task automatic pulse_core_reset(int low_cycles);
    @(posedge core_clk);
    #(core_period - 0.003);
    core_rst_n = 1'b0;
    note_core_reset_assert();
    note($sformatf("core_rst_n asserted 3 ps before the edge ending cycle %0d", cyc));
    repeat (low_cycles) @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    reset_release_cycle = cyc;
    note("core_rst_n released");
  endtask

  task automatic pulse_apb_reset(int low_cycles, real phase_ns);
    @(posedge apb_clk);
    #(phase_ns);
    apb_rst_n = 1'b0;
    apb_reset_assert_cycle = apb_cyc;
    apb_reset_seen = 1'b1;
    repeat (low_cycles) @(posedge apb_clk);
    #(3.1);
    apb_rst_n = 1'b1;
    apb_reset_release_cycle = apb_cyc;
  endtask

  // the cycles in which the channel must take, issue and answer nothing
  function automatic bit deep_reset(int c);
    return reset_seen && (cyc >= reset_assert_cycle + 4) && !channel_up[c];
  endfunction

  // A return in the cycles around the internal reset may or may not be
  // answered: the reset reaches the core 2 or 3 cycles after core_rst_n.
  localparam int RETURN_MANDATORY = 0;
  localparam int RETURN_OPTIONAL  = 1;
  localparam int RETURN_DROPPED   = 2;

  function automatic int classify_return(int c, longint cycle);
    if (!reset_seen) return RETURN_DROPPED;
    if ((cycle >= reset_assert_cycle - 5) && (cycle <= reset_assert_cycle + 3)) return RETURN_OPTIONAL;
    if (cycle < reset_assert_cycle - 5) return RETURN_MANDATORY;
    if (channel_up[c] && (cycle >= ready_cycle[c])) return RETURN_MANDATORY;
    return RETURN_DROPPED;
  endfunction

  // ---------------------------------------------------------------------------
  // Device model: storage, faults and the truth copy
  // ---------------------------------------------------------------------------

  function automatic void ensure_word(int c, logic [19:0] addr);
    logic [255:0] data;
    if (memory[c].exists(addr)) return;
    for (int index = 0; index < 8; index++) data[32*index +: 32] = $urandom;
    memory[c][addr] = encode_word(data);
    truth[c][addr] = encode_word(data);
    stuck_mask[c][addr] = '0;
    stuck_value[c][addr] = '0;
    ever_upset[c][addr] = 1'b0;
    addr_list[c].push_back(addr);
  endfunction

  function automatic logic [287:0] device_read(int c, logic [19:0] addr);
    ensure_word(c, addr);
    return (memory[c][addr] & ~stuck_mask[c][addr]) | (stuck_value[c][addr] & stuck_mask[c][addr]);
  endfunction

  // Words of the associative arrays are changed as a whole, since a bit
  // select written into an element is not built correctly by the simulator.
  function automatic void flip_bit(int c, logic [19:0] addr, int position);
    logic [287:0] word;
    ensure_word(c, addr);
    word = memory[c][addr];
    word[position] = ~word[position];
    memory[c][addr] = word;
    ever_upset[c][addr] = 1'b1;
  endfunction

  function automatic void stick_bit(int c, logic [19:0] addr, int position, bit value);
    logic [287:0] mask;
    logic [287:0] level;
    ensure_word(c, addr);
    mask = stuck_mask[c][addr];
    level = stuck_value[c][addr];
    mask[position] = 1'b1;
    level[position] = value;
    stuck_mask[c][addr] = mask;
    stuck_value[c][addr] = level;
    ever_upset[c][addr] = 1'b1;
  endfunction

  function automatic void release_bit(int c, logic [19:0] addr, int position);
    logic [287:0] mask;
    ensure_word(c, addr);
    mask = stuck_mask[c][addr];
    mask[position] = 1'b0;
    stuck_mask[c][addr] = mask;
  endfunction

  // stored word equal to the truth, stuck bits aside
  function automatic bit word_clean(int c, logic [19:0] addr);
    ensure_word(c, addr);
    return memory[c][addr] == truth[c][addr];
  endfunction

  function automatic bit codeword_clean(int c, logic [19:0] addr, int index);
    ensure_word(c, addr);
    return memory[c][addr][72*index +: 72] == truth[c][addr][72*index +: 72];
  endfunction

  function automatic void clear_device(int c);
    memory[c].delete();
    truth[c].delete();
    stuck_mask[c].delete();
    stuck_value[c].delete();
    ever_upset[c].delete();
    live_write_cycle[c].delete();
    repair_data[c].delete();
    addr_list[c].delete();
  endfunction

  // random single upset in a word that is clean, and a double in a word
  // that never had an error, so that no stale patch can meet two new upsets
  function automatic void random_upset(int c, bit as_double);
    logic [19:0] addr;
    int first;
    int second;
    int index;
    if (addr_list[c].size() == 0) return;
    addr = addr_list[c][$urandom_range(addr_list[c].size() - 1)];
    if (!word_clean(c, addr) || (stuck_mask[c][addr] != '0)) return;
    if (as_double && ever_upset[c][addr]) return;
    index = $urandom_range(3);
    first = 72 * index + $urandom_range(71);
    flip_bit(c, addr, first);
    if (as_double) begin
      second = 72 * index + $urandom_range(71);
      if (second == first) second = 72 * index + ((first - 72 * index + 1) % 72);
      flip_bit(c, addr, second);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Device model: requests from the block
  // ---------------------------------------------------------------------------

  function automatic void note_epoch(int c, bit epoch);
    if (epoch_seen[c] < 0) begin
      epoch_seen[c] = epoch;
      if ((epoch_before[c] >= 0) && (epoch_before[c] == epoch)) begin
        fail($sformatf("ch%0d: reset epoch in tag[4] did not toggle at the core reset", c));
      end
    end else if (epoch_seen[c] != epoch) begin
      fail($sformatf("ch%0d: reset epoch changed from %0d to %0d without a core reset", c, epoch_seen[c], epoch));
    end
  endfunction

  function automatic void schedule_read(int c, logic [19:0] addr, logic [13:0] tag, logic [287:0] raw,
                                        logic [287:0] word_truth);
    pending_t item;
    if (!memory[c].exists(addr)) fail($sformatf("bench: read of %05h scheduled before the word exists", addr));
    item.addr = addr;
    item.tag = tag;
    item.raw = raw;
    item.truth = word_truth;
    item.due = cyc + 1 + $urandom_range(latency_max[c], latency_min[c]);
    item.release_at = -1;
    item.held = hold_sources[c][source_of(tag)];
    pending[c].push_back(item);
  endfunction

  function automatic void live_request(int c, bit write, logic [19:0] addr, logic [13:0] tag, logic [287:0] wdata);
    taken_t item;
    bit any_entry;
    bit fresh_entry;
    note_epoch(c, tag[12]);
    if (taken[c].size() == 0) begin
      fail($sformatf("ch%0d: live %s of %05h at the controller was never taken from the lookup port",
                     c, write ? "write" : "read", addr));
      return;
    end
    item = taken[c].pop_front();
    if ((item.write != write) || (item.addr != addr) || (!write && (item.tag != tag[11:0]))) begin
      fail($sformatf("ch%0d: live request out of order: expected %s %05h tag %03h, seen %s %05h tag %03h",
                     c, item.write ? "write" : "read", item.addr, item.tag, write ? "write" : "read", addr, tag[11:0]));
    end
    if (present_cycle[c] < item.cycle + 3) begin
      fail($sformatf("ch%0d: request taken in cycle %0d presented in cycle %0d, before k+3",
                     c, item.cycle, present_cycle[c]));
    end
    if (write) begin
      if (wdata != encode_word(item.data)) begin
        fail($sformatf("ch%0d: write of %05h encoded wrongly: %072h, expected %072h",
                       c, addr, wdata, encode_word(item.data)));
      end

      // cancel every hazard entry of the word that has not been written back
      any_entry = 1'b0;
      fresh_entry = 1'b0;
      for (int epoch = 0; epoch < 2; epoch++) begin
        for (int index = 0; index < 16; index++) begin
          if (entries[c][epoch][index].active && !entries[c][epoch][index].stale &&
              (entries[c][epoch][index].addr == addr) && !entries[c][epoch][index].written &&
              !entries[c][epoch][index].verify_issued) begin
            any_entry = 1'b1;
            if (!entries[c][epoch][index].cancelled) fresh_entry = 1'b1;
            entries[c][epoch][index].cancelled = 1'b1;
          end
        end
      end
      if (any_entry) tally[c].cancel_max++;
      if (fresh_entry) tally[c].cancel_min++;

      ensure_word(c, addr);
      memory[c][addr] = wdata;
      truth[c][addr] = encode_word(item.data);
      live_write_cycle[c][addr] = cyc;
    end else begin
      schedule_read(c, addr, tag, device_read(c, addr), truth[c][addr]);
    end
  endfunction

  function automatic void scrub_request(int c, bit write, logic [19:0] addr, logic [13:0] tag);
    internal_count[c][1]++;
    if (write) fail($sformatf("ch%0d: scrub write to %05h", c, addr));
    if ((tag[10:5] != 0) || (tag[3:1] != 0)) fail($sformatf("ch%0d: scrub tag %04h has bits 10:5 or 3:1 set", c, tag));
    note_epoch(c, tag[4]);
    if (!scrub_enabled[c] && (ready_mode[c] == 0) && (cyc > scrub_stop_cycle[c] + 8)) begin
      fail($sformatf("ch%0d: scrub read of %05h while SCRUB_EN is clear", c, addr));
    end
    if (scrub_known[c]) begin
      if (scrub_redirect[c] && (addr == scrub_target[c])) begin
        scrub_redirect[c] = 1'b0;
      end else if (addr != scrub_next[c]) begin
        fail($sformatf("ch%0d: scrub read of %05h, expected %05h", c, addr, scrub_next[c]));
      end else if (scrub_redirect[c]) begin
        // the read that was waiting when SCRUB_ADDR was written
        scrub_next[c] = scrub_target[c];
        scrub_redirect[c] = 1'b0;
        if (tag[0] != scrub_pass[c]) fail($sformatf("ch%0d: scrub pass bit %0d, expected %0d", c, tag[0], scrub_pass[c]));
        if (addr == 20'hFFFFF) scrub_pass[c] = ~scrub_pass[c];
        schedule_read(c, addr, tag, device_read(c, addr), truth[c][addr]);
        scrub_last_cycle[c] = cyc;
        scrub_count[c]++;
        return;
      end
      if (tag[0] != scrub_pass[c]) fail($sformatf("ch%0d: scrub pass bit %0d at %05h, expected %0d", c, tag[0], addr, scrub_pass[c]));
      if (scrub_spacing_check[c] && (scrub_last_cycle[c] >= 0)) begin
        if (cyc - scrub_last_cycle[c] < ((scrub_interval[c] < 2) ? 1 : scrub_interval[c])) begin
          fail($sformatf("ch%0d: scrub reads %0d cycles apart, interval %0d", c, cyc - scrub_last_cycle[c], scrub_interval[c]));
        end
      end
    end
    scrub_next[c] = addr + 20'd1;
    if (addr == 20'hFFFFF) begin
      scrub_pass[c] = ~scrub_pass[c];
      scrub_wraps[c]++;
    end
    scrub_last_cycle[c] = cyc;
    scrub_count[c]++;
    schedule_read(c, addr, tag, device_read(c, addr), truth[c][addr]);
  endfunction

  function automatic void repair_request(int c, bit write, logic [19:0] addr, logic [13:0] tag, logic [287:0] wdata);
    int index;
    bit epoch;
    int wrong;
    logic [71:0] written;
    index = tag[3:0];
    epoch = tag[4];
    if (tag[11:5] != 0) fail($sformatf("ch%0d: repair tag %04h has bits 11:5 set", c, tag));
    note_epoch(c, epoch);
    if (!write) begin
      internal_count[c][2]++;
      if (entries[c][epoch][index].active && !entries[c][epoch][index].stale) begin
        fail($sformatf("ch%0d: repair read of %05h for entry %0d, still busy with %05h",
                       c, addr, index, entries[c][epoch][index].addr));
      end
      if ((entries[c][epoch][index].verify_return_cycle >= 0) &&
          (cyc < entries[c][epoch][index].verify_return_cycle + 5)) begin
        fail($sformatf("ch%0d: entry %0d reused %0d cycles after its verify return",
                       c, index, cyc - entries[c][epoch][index].verify_return_cycle));
      end
      entries[c][epoch][index] = '{active: 1'b1, stale: 1'b0, addr: addr, read_cycle: cyc, read_returned: 1'b0,
                                   read_return_cycle: -1, read_raw: device_read(c, addr), read_truth: truth[c][addr],
                                   cancelled: 1'b0, written: 1'b0, verify_issued: 1'b0, verify_return_cycle: -1};
      entries_busy[c]++;
      if (entries_busy[c] > entries_busy_max[c]) entries_busy_max[c] = entries_busy[c];
      schedule_read(c, addr, tag, entries[c][epoch][index].read_raw, truth[c][addr]);
      return;
    end

    // repair write
    internal_count[c][0]++;
    if (!entries[c][epoch][index].active || entries[c][epoch][index].stale) begin
      fail($sformatf("ch%0d: repair write of %05h for free entry %0d", c, addr, index));
      return;
    end
    if (entries[c][epoch][index].addr != addr) begin
      fail($sformatf("ch%0d: repair write to %05h for entry %0d, which holds %05h",
                     c, addr, index, entries[c][epoch][index].addr));
    end
    if (!entries[c][epoch][index].read_returned || (cyc < entries[c][epoch][index].read_return_cycle + 5)) begin
      fail($sformatf("ch%0d: repair write of %05h before its read returned", c, addr));
    end
    if (entries[c][epoch][index].cancelled) begin
      fail($sformatf("ch%0d: repair write of %05h (entry %0d) after a live update in cycle %0d: the update is overwritten",
                     c, addr, index, live_write_cycle[c][addr]));
    end
    if (entries[c][epoch][index].written || entries[c][epoch][index].verify_issued) begin
      fail($sformatf("ch%0d: second repair write for entry %0d", c, index));
    end
    for (int word = 0; word < 4; word++) begin
      written = wdata[72*word +: 72];
      wrong = wrong_bits(entries[c][epoch][index].read_raw, entries[c][epoch][index].read_truth, word);
      if (written == entries[c][epoch][index].read_truth[72*word +: 72]) continue;
      if ((wrong >= 2) && (written == entries[c][epoch][index].read_raw[72*word +: 72])) continue;
      if (wrong >= 3) continue;
      fail($sformatf("ch%0d: repair write of %05h codeword %0d is %018h, read %018h (%0d wrong bits), truth %018h",
                     c, addr, word, written, entries[c][epoch][index].read_raw[72*word +: 72], wrong,
                     entries[c][epoch][index].read_truth[72*word +: 72]));
    end
    entries[c][epoch][index].written = 1'b1;
    ensure_word(c, addr);
    memory[c][addr] = wdata;
    repair_data[c][addr] = wdata;
  endfunction

  function automatic void verify_request(int c, bit write, logic [19:0] addr, logic [13:0] tag);
    int index;
    bit epoch;
    index = tag[3:0];
    epoch = tag[4];
    internal_count[c][3]++;
    if (write) fail($sformatf("ch%0d: verify source on a write to %05h", c, addr));
    if (tag[11:5] != 0) fail($sformatf("ch%0d: verify tag %04h has bits 11:5 set", c, tag));
    note_epoch(c, epoch);
    if (!entries[c][epoch][index].active || entries[c][epoch][index].stale) begin
      fail($sformatf("ch%0d: verify read of %05h for free entry %0d", c, addr, index));
    end else begin
      if (entries[c][epoch][index].addr != addr) begin
        fail($sformatf("ch%0d: verify read of %05h for entry %0d, which repairs %05h",
                       c, addr, index, entries[c][epoch][index].addr));
      end
      if (!entries[c][epoch][index].read_returned) begin
        fail($sformatf("ch%0d: verify read of %05h before its repair read returned", c, addr));
      end
      if (!entries[c][epoch][index].written && !entries[c][epoch][index].cancelled) begin
        fail($sformatf("ch%0d: verify read of %05h with neither a repair write nor a live update before it", c, addr));
      end
      if (entries[c][epoch][index].verify_issued) begin
        fail($sformatf("ch%0d: second verify read for entry %0d", c, index));
      end
      entries[c][epoch][index].verify_issued = 1'b1;
    end
    schedule_read(c, addr, tag, device_read(c, addr), truth[c][addr]);
  endfunction

  function automatic void controller_request(int c, bit write, logic [19:0] addr, logic [13:0] tag, logic [287:0] wdata);
    ensure_word(c, addr);
    if (trace) note($sformatf("ch%0d request %s %s %05h tag %04h", c, source_name(source_of(tag)), write ? "write" : "read",
                              addr, tag));
    case (source_of(tag))
      SRC_LIVE:   live_request(c, write, addr, tag, wdata);
      SRC_SCRUB:  scrub_request(c, write, addr, tag);
      SRC_REPAIR: repair_request(c, write, addr, tag, wdata);
      default:    verify_request(c, write, addr, tag);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Device model: returns
  // ---------------------------------------------------------------------------

  // pick the read to return in cycle cyc + 1, or -1
  function automatic int pick_return(int c);
    int eligible [$];
    longint next = cyc + 1;
    foreach (pending[c][index]) begin
      if (pending[c][index].release_at == next) return index;
    end
    if (return_pause[c]) return -1;
    foreach (pending[c][index]) begin
      if (!pending[c][index].held && (pending[c][index].release_at < 0) && (pending[c][index].due <= next)) begin
        if (!reorder[c]) return index;
        eligible.push_back(index);
      end
    end
    if (eligible.size() == 0) return -1;
    return eligible[$urandom_range(eligible.size() - 1)];
  endfunction

  function automatic void note_return(int c, pending_t item);
    returned_t entry;
    int index;
    bit epoch;
    if (trace) note($sformatf("ch%0d return %s %05h tag %04h in cycle %0d", c, source_name(source_of(item.tag)), item.addr,
                              item.tag, cyc + 1));
    entry.cycle = cyc + 1;
    entry.addr = item.addr;
    entry.tag = item.tag;
    entry.raw = item.raw;
    entry.truth = item.truth;
    entry.internal_drop = 1'b0;
    index = item.tag[3:0];
    epoch = item.tag[4];
    if (source_of(item.tag) == SRC_REPAIR) begin
      if (entries[c][epoch][index].active && !entries[c][epoch][index].stale &&
          !entries[c][epoch][index].read_returned && (entries[c][epoch][index].addr == item.addr)) begin
        entries[c][epoch][index].read_returned = 1'b1;
        entries[c][epoch][index].read_return_cycle = entry.cycle;
      end else begin
        entry.internal_drop = 1'b1;
      end
    end else if (source_of(item.tag) == SRC_VERIFY) begin
      if (entries[c][epoch][index].active && !entries[c][epoch][index].stale &&
          entries[c][epoch][index].verify_issued && (entries[c][epoch][index].addr == item.addr)) begin
        entries[c][epoch][index].active = 1'b0;
        entries[c][epoch][index].verify_return_cycle = entry.cycle;
        entries_busy[c]--;
      end else begin
        entry.internal_drop = 1'b1;
      end
    end
    returned[c].push_back(entry);
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  function automatic void check_response(int c, returned_t entry);
    logic [11:0]  tag;
    logic [255:0] data;
    logic [63:0]  got;
    logic [63:0]  want;
    logic [63:0]  as_read;
    bit corrected;
    bit poisoned;
    bit must_corrected;
    bit must_poisoned;
    bit matched;
    int ambiguous [$];
    int wrong;
    string where;

    tag = lk_rsp_tag[c];
    data = lk_rsp_data[c];
    corrected = lk_rsp_corrected[c];
    poisoned = lk_rsp_poisoned[c];
    where = $sformatf("ch%0d response tag %03h (%05h, returned in cycle %0d)", c, entry.tag[11:0], entry.addr, entry.cycle);
    response_count[c]++;

    if (tag != entry.tag[11:0]) fail($sformatf("%s: tag %03h", where, tag));
    if (outstanding[c][entry.tag[11:0]] == 0) begin
      fail($sformatf("%s: no lookup with this tag is outstanding", where));
    end else begin
      outstanding[c][entry.tag[11:0]]--;
      outstanding_total[c]--;
    end

    // Each codeword gives clean or corrected data, or its data as read
    // when it is uncorrectable. A codeword with two wrong bits may go
    // either way, depending on the patch the block holds for it.
    must_corrected = 1'b0;
    must_poisoned = 1'b0;
    for (int index = 0; index < 4; index++) begin
      got = data[64*index +: 64];
      want = entry.truth[72*index +: 64];
      as_read = entry.raw[72*index +: 64];
      wrong = wrong_bits(entry.raw, entry.truth, index);
      if (wrong <= 1) begin
        if (got != want) fail($sformatf("%s: codeword %0d data %016h, expected %016h (%0d wrong bits stored)",
                                        where, index, got, want, wrong));
        if (wrong == 1) must_corrected = 1'b1;
      end else if (wrong == 2) begin
        if ((got == want) && (got == as_read)) ambiguous.push_back(index);
        else if (got == want) must_corrected = 1'b1;
        else if (got == as_read) must_poisoned = 1'b1;
        else fail($sformatf("%s: codeword %0d with two wrong bits gives %016h: neither the truth %016h nor as read %016h",
                            where, index, got, want, as_read));
      end else begin
        if (got == as_read) ambiguous.push_back(index);
        else must_corrected = 1'b1;
      end
    end

    matched = 1'b0;
    for (int choice = 0; choice < (1 << ambiguous.size()); choice++) begin
      bit option_corrected = must_corrected;
      bit option_poisoned = must_poisoned;
      for (int bit_index = 0; bit_index < ambiguous.size(); bit_index++) begin
        if (choice[bit_index]) option_poisoned = 1'b1;
        else option_corrected = 1'b1;
      end
      if ((option_corrected == corrected) && (option_poisoned == poisoned)) matched = 1'b1;
    end
    if (!matched) begin
      fail($sformatf("%s: corrected %0d poisoned %0d do not fit the stored errors (%0d %0d %0d %0d wrong bits)",
                     where, corrected, poisoned, wrong_bits(entry.raw, entry.truth, 0), wrong_bits(entry.raw, entry.truth, 1),
                     wrong_bits(entry.raw, entry.truth, 2), wrong_bits(entry.raw, entry.truth, 3)));
    end

    responses[c][entry.tag[11:0]] = '{seen: 1'b1, cycle: cyc, data: data, corrected: corrected, poisoned: poisoned,
                                      raw: entry.raw, truth: entry.truth};
    tally[c].live_corrected += corrected;
    tally[c].live_poisoned += poisoned;
    if (measuring) window_responses[c]++;

    if (vector_mode) check_vector_response(c, tag, data, corrected, poisoned);
  endfunction

  function automatic void check_vector_response(int c, logic [11:0] tag, logic [255:0] data, bit corrected, bit poisoned);
    logic [271:0] line;
    if (vector_expect[c].size() == 0) begin
      fail($sformatf("vectors: ch%0d response tag %03h beyond the expected list", c, tag));
      return;
    end
    line = vector_expect[c].pop_front();
    if ((line[270] != poisoned) || (line[269] != corrected) || (line[267:256] != tag) || (line[255:0] != data)) begin
      fail($sformatf("vectors: ch%0d response tag %03h corrected %0d poisoned %0d data %064h, expected tag %03h corrected %0d poisoned %0d data %064h",
                     c, tag, corrected, poisoned, data, line[267:256], line[269], line[270], line[255:0]));
    end
  endfunction

  // count an internal return that the block handles
  function automatic void tally_internal(int c, returned_t entry);
    bit any_single;
    bit any_multiple;
    any_single = 1'b0;
    any_multiple = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (wrong_bits(entry.raw, entry.truth, index) == 1) any_single = 1'b1;
      if (wrong_bits(entry.raw, entry.truth, index) >= 2) any_multiple = 1'b1;
    end
    if (entry.internal_drop) begin
      tally[c].drop_min++;
      tally[c].drop_max++;
      tally[c].corrected_max += (any_single || any_multiple);
      tally[c].uncorrectable_max += any_multiple;
      return;
    end
    tally[c].corrected_min += any_single;
    tally[c].corrected_max += (any_single || any_multiple);
    tally[c].uncorrectable_max += any_multiple;
    if (source_of(entry.tag) == SRC_VERIFY) begin
      tally[c].verify_total++;
      if (!any_single && !any_multiple) tally[c].verify_clean++;
    end
  endfunction

  function automatic void clear_tally(int c);
    tally[c] = '{default: 0};
  endfunction

  // ---------------------------------------------------------------------------
  // Per-channel cycle: sample the ports, then drive the next cycle
  // ---------------------------------------------------------------------------

  task automatic channel_cycle(int c);
    lookup_t item;
    returned_t entry;
    int pick;
    int kind;
    bit transfer;

    // Sample the lookup handshake
    if (reset_seen && (cyc >= reset_assert_cycle + 4) && !channel_up[c] && lk_req_ready[c]) begin
      channel_up[c] = 1'b1;
      ever_up[c] = 1'b1;
      ready_cycle[c] = cyc;
      core_quiet = !(channel_up == 2'b11);
      note($sformatf("ch%0d ready after the shadow clear, %0d cycles after core_rst_n rose",
                     c, cyc - reset_release_cycle));
      if ((cyc - reset_release_cycle < 129) || (cyc - reset_release_cycle > 136)) begin
        fail($sformatf("ch%0d: lk_req_ready rose %0d cycles after core_rst_n, expected 3 plus 128 clear cycles",
                       c, cyc - reset_release_cycle));
      end

      // requests still waiting inside the block were discarded by the reset
      foreach (taken[c][index]) begin
        if (!taken[c][index].write) begin
          outstanding[c][taken[c][index].tag]--;
          outstanding_total[c]--;
        end
      end
      taken[c].delete();
      for (int epoch = 0; epoch < 2; epoch++) begin
        for (int index = 0; index < 16; index++) begin
          if (entries[c][epoch][index].active) entries[c][epoch][index].stale = 1'b1;
          entries[c][epoch][index].verify_return_cycle = -1;
        end
      end
      entries_busy[c] = 0;
      epoch_seen[c] = -1;
      clear_tally(c);
      scrub_known[c] = 1'b1;
      scrub_next[c] = 20'h00000;
      scrub_pass[c] = 1'b0;
      scrub_redirect[c] = 1'b0;
      scrub_enabled[c] = 1'b0;
      scrub_interval[c] = 256;
      scrub_last_cycle[c] = -1;
      first_taken_cycle[c] = -1;
    end

    if (deep_reset(c)) begin
      if (mc_req_valid[c]) fail($sformatf("ch%0d: mc_req_valid high during the core reset or shadow clear", c));
      if (lk_rsp_valid[c]) fail($sformatf("ch%0d: lk_rsp_valid high during the core reset or shadow clear", c));
    end

    // A request taken in the cycles before the internal reset is kept
    // until the clear ends, since it may still be issued or discarded
    if (lk_req_valid[c] && lk_req_ready[c] && (channel_up[c] || (ever_up[c] && (cyc <= reset_assert_cycle + 3)))) begin
      item = lk_pending[c].pop_front();
      taken[c].push_back('{write: item.write, addr: item.addr, tag: item.tag, data: item.data, cycle: cyc});
      if (channel_up[c]) begin
        taken_count[c]++;
        last_taken_cycle[c] = cyc;
        if (measuring) window_taken[c]++;
        if (first_taken_cycle[c] < 0) first_taken_cycle[c] = cyc;
      end
    end

    // Sample the controller request
    transfer = 1'b0;
    if (channel_up[c] || (ever_up[c] && (cyc <= reset_assert_cycle + 3))) begin
      if (mc_req_valid[c] && !(last_valid[c] && !last_transfer[c])) present_cycle[c] = cyc;
      if (mc_req_valid[c] && mc_req_ready[c]) begin
        transfer = 1'b1;
        controller_request(c, mc_req_write[c], mc_req_addr[c], mc_req_tag[c], mc_req_wdata[c]);
      end
      if (mc_req_valid[c] && (source_of(mc_req_tag[c]) != SRC_SCRUB)) idle_count[c] = 0;
      else idle_count[c]++;
      last_valid[c] = mc_req_valid[c];
      last_transfer[c] = transfer;
    end

    // Check the response to the return of five cycles ago
    while ((returned[c].size() > 0) && (returned[c][0].cycle + 5 < cyc)) void'(returned[c].pop_front());
    if ((returned[c].size() > 0) && (returned[c][0].cycle + 5 == cyc)) begin
      entry = returned[c].pop_front();
      kind = classify_return(c, entry.cycle);
      if (source_of(entry.tag) == SRC_LIVE) begin
        if (lk_rsp_valid[c]) begin
          if (kind == RETURN_DROPPED) begin
            fail($sformatf("ch%0d: response to a return in cycle %0d, during the core reset or shadow clear",
                           c, entry.cycle));
          end else begin
            check_response(c, entry);
          end
        end else if (kind == RETURN_MANDATORY) begin
          fail($sformatf("ch%0d: no response in cycle %0d to the live return of tag %03h (%05h) in cycle %0d",
                         c, cyc, entry.tag[11:0], entry.addr, entry.cycle));
        end else if (outstanding[c][entry.tag[11:0]] > 0) begin
          // lost in the reset, so the lookup pipeline times it out
          outstanding[c][entry.tag[11:0]]--;
          outstanding_total[c]--;
        end
      end else begin
        if (lk_rsp_valid[c]) begin
          fail($sformatf("ch%0d: response to a %s return in cycle %0d", c, source_name(source_of(entry.tag)), entry.cycle));
        end
        if (kind == RETURN_MANDATORY) tally_internal(c, entry);
        else if (kind == RETURN_OPTIONAL) begin
          tally[c].corrected_max++;
          tally[c].uncorrectable_max++;
          tally[c].drop_max++;
        end
      end
    end else if (lk_rsp_valid[c] && (channel_up[c] || (ever_up[c] && (cyc <= reset_assert_cycle + 3)))) begin
      fail($sformatf("ch%0d: response in cycle %0d without a live return five cycles earlier (tag %03h)",
                     c, cyc, lk_rsp_tag[c]));
    end

    // Random upsets in the device
    if ((upset_rate[c] > 0) && ($urandom_range(9999) < upset_rate[c])) random_upset(c, 1'b0);
    if ((double_rate[c] > 0) && ($urandom_range(9999) < double_rate[c])) random_upset(c, 1'b1);

    // Drive the lookup request
    if (lk_offer[c] && (lk_pending[c].size() > 0)) begin
      item = lk_pending[c][0];
      lk_req_valid[c] <= 1'b1;
      lk_req_write[c] <= item.write;
      lk_req_addr[c] <= item.addr;
      lk_req_tag[c] <= item.tag;
      lk_req_wdata[c] <= item.data;
    end else begin
      lk_req_valid[c] <= 1'b0;
      lk_req_write[c] <= $urandom_range(1);
      lk_req_addr[c] <= $urandom;
      lk_req_tag[c] <= $urandom;
      lk_req_wdata[c] <= {8{$urandom}};
    end

    // Drive the controller ready
    case (ready_mode[c])
      0: mc_req_ready[c] <= 1'b1;
      1: mc_req_ready[c] <= ($urandom_range(99) < ready_percent[c]);
      2: mc_req_ready[c] <= ((cyc % 24) < 16);
      default: mc_req_ready[c] <= 1'b0;
    endcase

    // Drive a return
    pick = reset_seen ? pick_return(c) : -1;
    if (pick >= 0) begin
      mc_rd_valid[c] <= 1'b1;
      mc_rd_addr[c] <= pending[c][pick].addr;
      mc_rd_tag[c] <= pending[c][pick].tag;
      mc_rd_data[c] <= pending[c][pick].raw;
      note_return(c, pending[c][pick]);
      if (source_of(pending[c][pick].tag) != SRC_SCRUB) idle_count[c] = 0;
      pending[c].delete(pick);
      if (measuring) window_returns[c]++;
    end else begin
      mc_rd_valid[c] <= 1'b0;
      mc_rd_addr[c] <= $urandom;
      mc_rd_tag[c] <= $urandom;
      mc_rd_data[c] <= {9{$urandom}};
    end
  endtask

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    always @(posedge core_clk) begin
      if (!finishing) channel_cycle(channel);
    end
  end

  // ---------------------------------------------------------------------------
  // Pass-through bus
  // ---------------------------------------------------------------------------

  bit pt_random;

  always @(posedge core_clk) begin
    longint sampled;
    sampled = cyc;
    if (reset_seen && !finishing) begin
      if ((sampled >= reset_assert_cycle + 4) && (sampled <= reset_release_cycle + 2) &&
          (reset_release_cycle >= reset_assert_cycle) && pt_out_valid) begin
        fail("pt_out_valid high during the core reset");
      end
      if ((sampled >= reset_assert_cycle + 4) && (reset_release_cycle < reset_assert_cycle) && pt_out_valid) begin
        fail("pt_out_valid high during the core reset");
      end
      if ((reset_release_cycle >= reset_assert_cycle) && (sampled >= reset_release_cycle + 6)) begin
        if ((pt_out_valid !== pt_valid_history[(sampled - 2) % 4]) ||
            (pt_out_data !== pt_data_history[(sampled - 2) % 4])) begin
          fail($sformatf("pass-through: cycle %0d shows valid %0d, cycle %0d had valid %0d (data %s)",
                         sampled, pt_out_valid, sampled - 2, pt_valid_history[(sampled - 2) % 4],
                         (pt_out_data === pt_data_history[(sampled - 2) % 4]) ? "equal" : "differs"));
        end
      end
    end

    // Drive the next cycle
    pt_valid_history[(sampled + 1) % 4] = pt_random ? 1'(($urandom_range(3)) != 0) : 1'b0;
    pt_data_history[(sampled + 1) % 4] = pt_random ? {16{$urandom}} : pt_data_history[sampled % 4];
    pt_in_valid <= pt_valid_history[(sampled + 1) % 4];
    pt_in_data <= pt_data_history[(sampled + 1) % 4];
  end

  // ---------------------------------------------------------------------------
  // Ports change only at clock edges
  // ---------------------------------------------------------------------------

  always @(lk_req_ready or mc_req_valid or lk_rsp_valid or pt_out_valid) begin
    if (reset_seen && !finishing && (cyc > reset_assert_cycle + 4 || channel_up != 0) && ($realtime != core_edge_time)) begin
      fail($sformatf("a registered core output changed at %0t, away from a core_clk edge", $realtime));
    end
  end

  always @(apb_pready or apb_pslverr or apb_prdata or irq) begin
    if (apb_reset_seen && !finishing && (apb_cyc > apb_reset_assert_cycle + 4) && ($realtime != apb_edge_time)) begin
      fail($sformatf("an APB output changed at %0t, away from an apb_clk edge", $realtime));
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  bit [1:0] checks_on;
  assign checks_on = channel_up;

  for (genvar channel = 0; channel < 2; channel++) begin : g_assert
    // controller request held while stalled
    mc_request_held: assert property (@(posedge core_clk) disable iff (!checks_on[channel] || core_quiet)
        mc_req_valid[channel] && !mc_req_ready[channel] |=>
          mc_req_valid[channel] && $stable(mc_req_write[channel]) && $stable(mc_req_addr[channel]) &&
          $stable(mc_req_tag[channel]) && $stable(mc_req_wdata[channel]))
      else fail($sformatf("ch%0d: controller request changed while stalled", channel));

    // write data changes only with a write
    mc_wdata_held: assert property (@(posedge core_clk) disable iff (!checks_on[channel] || core_quiet)
        !$stable(mc_req_wdata[channel]) |-> mc_req_valid[channel] && mc_req_write[channel])
      else fail($sformatf("ch%0d: mc_req_wdata changed without a write request", channel));

    // response fields hold between responses
    response_held: assert property (@(posedge core_clk) disable iff (!checks_on[channel] || core_quiet)
        !lk_rsp_valid[channel] |-> $stable(lk_rsp_tag[channel]) && $stable(lk_rsp_data[channel]) &&
          $stable(lk_rsp_corrected[channel]) && $stable(lk_rsp_poisoned[channel]))
      else fail($sformatf("ch%0d: response fields changed without lk_rsp_valid", channel));

    // fixed latency of five cycles, both ways
    response_latency: assert property (@(posedge core_clk) disable iff (!checks_on[channel] || core_quiet)
        $past(mc_rd_valid[channel] && (source_of(mc_rd_tag[channel]) == SRC_LIVE), 5) |->
          lk_rsp_valid[channel] && (lk_rsp_tag[channel] == $past(mc_rd_tag[channel][11:0], 5)))
      else fail($sformatf("ch%0d: live return not answered exactly 5 cycles later", channel));

    response_source: assert property (@(posedge core_clk) disable iff (!checks_on[channel] || core_quiet)
        lk_rsp_valid[channel] |-> $past(mc_rd_valid[channel] && (source_of(mc_rd_tag[channel]) == SRC_LIVE), 5))
      else fail($sformatf("ch%0d: response without a live return 5 cycles before", channel));
  end

  // APB read data only in the last cycle of a read
  apb_prdata_zero: assert property (@(posedge apb_clk)
      disable iff (!apb_reset_seen || !apb_rst_n || (apb_cyc < apb_reset_release_cycle + 2))
      !(apb_psel && apb_penable && apb_pready && !apb_pwrite) |-> (apb_prdata == 32'h0))
    else fail($sformatf("apb_prdata %08h outside the last cycle of a read", apb_prdata));

  // interrupt low in the APB reset
  always @(posedge apb_clk) begin
    if (apb_reset_seen && !apb_rst_n && (apb_cyc >= apb_reset_assert_cycle + 4) && irq) begin
      fail("irq high during the APB reset");
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    while (apb_busy) @(posedge apb_clk);
    apb_busy = 1'b1;
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    // Drive 1 ns after the edge, so that the slave samples the new values at the next edge
    @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 40) begin
        fail($sformatf("APB %s of %03h not answered in 40 cycles", write ? "write" : "read", addr));
        aborted = 1'b1;
        break;
      end
    end
    apb_done_cycle = apb_cyc;
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1'b1, addr, data, rdata, error, aborted);
    if (error || aborted) fail($sformatf("APB write of %08h to %03h: pslverr %0d aborted %0d", data, addr, error, aborted));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, addr, 32'h0, data, error, aborted);
    if (error || aborted) fail($sformatf("APB read of %03h: pslverr %0d aborted %0d", addr, error, aborted));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) != (want & mask)) fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                                                        what, addr, data, want, mask));
  endtask

  task automatic reg_read(int c, logic [11:0] offset, output logic [31:0] data);
    apb_read(channel_reg(c, offset), data);
  endtask

  task automatic reg_write(int c, logic [11:0] offset, logic [31:0] data);
    note_register_write(channel_reg(c, offset), data);
    apb_write(channel_reg(c, offset), data);
    note_register_written(channel_reg(c, offset), data);
  endtask

  // keep the scrub expectations in step with register writes
  function automatic void note_register_write(logic [11:0] addr, logic [31:0] data);
    int c;
    if ((addr < 12'h100) || (addr >= 12'h300)) return;
    c = (addr >= 12'h200) ? 1 : 0;
    case (addr & 12'h0FF)
      CH_SCRUB_ADDR: begin
        scrub_redirect[c] = 1'b1;
        scrub_target[c] = data[19:0];
      end
      CH_SCRUB_INTERVAL: begin
        scrub_interval[c] = data[15:0];
        scrub_last_cycle[c] = -1;
      end
      CH_CTRL: begin
        if (data[1] && !scrub_enabled[c]) scrub_last_cycle[c] = -1;
        scrub_enabled[c] = scrub_enabled[c] | data[1];
      end
      default: ;
    endcase
  endfunction

  function automatic void note_register_written(logic [11:0] addr, logic [31:0] data);
    int c;
    if ((addr < 12'h100) || (addr >= 12'h300)) return;
    c = (addr >= 12'h200) ? 1 : 0;
    if ((addr & 12'h0FF) == CH_CTRL) begin
      if (!data[1] && scrub_enabled[c]) scrub_stop_cycle[c] = cyc;
      scrub_enabled[c] = data[1];
    end
    if ((addr & 12'h0FF) == CH_SCRUB_ADDR) scrub_last_cycle[c] = -1;
  endfunction

  // read one log entry at LOG_RD_PTR and advance
  task automatic read_log_entry(int c, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(c, CH_LOG_DATA_LO, low);
    reg_read(c, CH_LOG_DATA_HI, high);
    entry = {high, low};
  endtask

  function automatic string entry_text(logic [63:0] entry);
    return $sformatf("addr %05h mask %04b syndrome %02h kind %0d time %0d", entry[19:0], entry[23:20], entry[31:24],
                     entry[34:32], entry[63:36]);
  endfunction

  // ---------------------------------------------------------------------------
  // Lookup helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic logic [11:0] allocate_tag(int c);
    for (int tries = 0; tries < 4096; tries++) begin
      logic [11:0] tag = tag_next[c];
      tag_next[c] = tag_next[c] + 12'd1;
      if (outstanding[c][tag] == 0) return tag;
    end
    fail($sformatf("ch%0d: no free lookup tag", c));
    return 12'h000;
  endfunction

  function automatic void enqueue(int c, bit write, logic [19:0] addr, logic [11:0] tag, logic [255:0] data);
    lk_pending[c].push_back('{write: write, addr: addr, tag: tag, data: data});
    if (!write) begin
      outstanding[c][tag]++;
      outstanding_total[c]++;
      responses[c][tag].seen = 1'b0;
    end
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int index = 0; index < 8; index++) data[32*index +: 32] = $urandom;
    return data;
  endfunction

  function automatic void enqueue_write(int c, logic [19:0] addr, logic [255:0] data);
    enqueue(c, 1'b1, addr, 12'h000, data);
  endfunction

  function automatic logic [11:0] enqueue_read(int c, logic [19:0] addr);
    logic [11:0] tag = allocate_tag(c);
    enqueue(c, 1'b0, addr, tag, '0);
    return tag;
  endfunction

  // wait until every request offered on the channel has reached the device
  task automatic wait_issued(int c);
    int waited = 0;
    while ((lk_pending[c].size() > 0) || (taken[c].size() > 0)) begin
      @(negedge core_clk);
      if (++waited > 3000) begin
        fail($sformatf("ch%0d: requests not issued within 3000 cycles", c));
        return;
      end
    end
  endtask

  task automatic wait_response(int c, logic [11:0] tag, output response_t response);
    int waited = 0;
    while (!responses[c][tag].seen) begin
      @(negedge core_clk);
      if (++waited > 3000) begin
        fail($sformatf("ch%0d: no response for tag %03h within 3000 cycles", c, tag));
        response = responses[c][tag];
        return;
      end
    end
    response = responses[c][tag];
  endtask

  task automatic read_word(int c, logic [19:0] addr, output response_t response);
    logic [11:0] tag = enqueue_read(c, addr);
    wait_response(c, tag, response);
  endtask

  // read a word and check the flags, -1 meaning either
  task automatic expect_read(int c, logic [19:0] addr, int want_corrected, int want_poisoned, string what);
    response_t response;
    read_word(c, addr, response);
    if (((want_corrected >= 0) && (response.corrected != want_corrected)) ||
        ((want_poisoned >= 0) && (response.poisoned != want_poisoned))) begin
      fail($sformatf("%s: ch%0d read of %05h gave corrected %0d poisoned %0d, expected %0d %0d",
                     what, c, addr, response.corrected, response.poisoned, want_corrected, want_poisoned));
    end
  endtask

  task automatic write_word(int c, logic [19:0] addr, logic [255:0] data);
    enqueue_write(c, addr, data);
    wait_issued(c);
  endtask

  // hazard entries of the current epoch that the device has seen allocated
  // and not yet freed by their verify return
  function automatic int repairs_open(int c);
    int count = 0;
    for (int epoch = 0; epoch < 2; epoch++) begin
      for (int index = 0; index < 16; index++) begin
        if (entries[c][epoch][index].active && !entries[c][epoch][index].stale) count++;
      end
    end
    return count;
  endfunction

  // Wait until the channel is answered, the device is empty, every repair
  // has been verified, and neither a request nor a return other than a
  // scrub read has passed for 64 cycles. A repair read that returns after
  // a long hold is written back only after the return, so the quiet time
  // counts from returns as well.
  task automatic drain(int c);
    int waited = 0;
    while ((lk_pending[c].size() > 0) || (taken[c].size() > 0) || (outstanding_total[c] > 0) ||
           (pending[c].size() > 0) || (repairs_open(c) > 0) || (idle_count[c] < 64)) begin
      @(negedge core_clk);
      if (++waited > 6000) begin
        fail($sformatf("ch%0d: drain not reached within 6000 cycles (%0d queued, %0d taken, %0d outstanding, %0d in device, %0d repairs open)",
                       c, lk_pending[c].size(), taken[c].size(), outstanding_total[c], pending[c].size(), repairs_open(c)));
        return;
      end
    end
  endtask

  task automatic drain_both();
    fork
      drain(0);
      drain(1);
    join
  endtask

  // addresses of directed scenarios, each new one in a chosen set
  logic [12:0] fresh_tag [2];

  function automatic logic [19:0] fresh_address(int c, int set);
    fresh_tag[c] = fresh_tag[c] + 13'd1;
    return {4'h1, fresh_tag[c][8:0], set[6:0]};
  endfunction

  // Random traffic on a pool of addresses: reads, writes and idle cycles
  bit [1:0] traffic_stop;

  task automatic traffic(int c, int cycles, int read_percent, int idle_percent, logic [19:0] base, int pool);
    logic [19:0] addr;
    for (int count = 0; (count < cycles) && !traffic_stop[c]; count++) begin
      @(negedge core_clk);
      if ((lk_pending[c].size() < 3) && ($urandom_range(99) >= idle_percent)) begin
        addr = base + 20'($urandom_range(pool - 1));
        if ($urandom_range(99) < read_percent) void'(enqueue_read(c, addr));
        else enqueue_write(c, addr, random_data());
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Counters against the bench's own count
  // ---------------------------------------------------------------------------

  task automatic check_counters(int c, string what);
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] repaired;
    logic [31:0] failed;
    logic [31:0] cancelled;
    logic [31:0] dropped;
    logic [31:0] parity;
    longint low;
    longint high;
    reg_read(c, CH_CNT_CORRECTED, corrected);
    reg_read(c, CH_CNT_UNCORRECTABLE, uncorrectable);
    reg_read(c, CH_CNT_REPAIRED, repaired);
    reg_read(c, CH_CNT_FAILED, failed);
    reg_read(c, CH_CNT_CANCELLED, cancelled);
    reg_read(c, CH_CNT_RETURN_DROP, dropped);
    reg_read(c, CH_CNT_PARITY, parity);

    low = tally[c].live_corrected + tally[c].corrected_min;
    high = tally[c].live_corrected + tally[c].corrected_max;
    if ((corrected < low) || (corrected > high)) begin
      fail($sformatf("%s: ch%0d CNT_CORRECTED %0d, expected %0d to %0d", what, c, corrected, low, high));
    end
    low = tally[c].live_poisoned;
    high = tally[c].live_poisoned + tally[c].uncorrectable_max;
    if ((uncorrectable < low) || (uncorrectable > high)) begin
      fail($sformatf("%s: ch%0d CNT_UNCORRECTABLE %0d, expected %0d to %0d", what, c, uncorrectable, low, high));
    end
    if ((repaired + failed != tally[c].verify_total) || (repaired < tally[c].verify_clean)) begin
      fail($sformatf("%s: ch%0d CNT_REPAIRED %0d and CNT_FAILED %0d for %0d verify reads, %0d of them clean",
                     what, c, repaired, failed, tally[c].verify_total, tally[c].verify_clean));
    end
    if ((cancelled < tally[c].cancel_min) || (cancelled > tally[c].cancel_max)) begin
      fail($sformatf("%s: ch%0d CNT_CANCELLED %0d, expected %0d to %0d", what, c, cancelled,
                     tally[c].cancel_min, tally[c].cancel_max));
    end
    if ((dropped < tally[c].drop_min) || (dropped > tally[c].drop_max)) begin
      fail($sformatf("%s: ch%0d CNT_RETURN_DROP %0d, expected %0d to %0d", what, c, dropped,
                     tally[c].drop_min, tally[c].drop_max));
    end
    if (parity != 0) fail($sformatf("%s: ch%0d CNT_PARITY %0d", what, c, parity));
    note($sformatf("ch%0d counters: corrected %0d uncorrectable %0d repaired %0d failed %0d cancelled %0d return drops %0d",
                   c, corrected, uncorrectable, repaired, failed, cancelled, dropped));
  endtask

  // every word the device holds reads back as its truth
  task automatic check_storage(int c, string what);
    int bad = 0;
    foreach (addr_list[c][index]) begin
      logic [19:0] addr = addr_list[c][index];
      if (!word_clean(c, addr) && (stuck_mask[c][addr] == '0)) begin
        bad++;
        if (bad <= 4) note($sformatf("%s: ch%0d word %05h differs from its truth", what, c, addr));
      end
    end
    if (bad > 0) note($sformatf("%s: ch%0d %0d stored words differ from their truth", what, c, bad));
  endtask

  // ---------------------------------------------------------------------------
  // Set-up
  // ---------------------------------------------------------------------------

  task automatic init_state();
    error_count = 0;
    finishing = 1'b0;
    cyc = 0;
    apb_cyc = 0;
    core_edge_time = 0;
    apb_edge_time = 0;
    reset_assert_cycle = 0;
    reset_release_cycle = -1;
    apb_reset_assert_cycle = 0;
    apb_reset_release_cycle = 0;
    apb_reset_seen = 1'b0;
    reset_seen = 1'b0;
    core_quiet = 1'b1;
    channel_up = 2'b00;
    ever_up = 2'b00;
    clear_latency = -1;
    lk_offer = 2'b11;
    measuring = 1'b0;
    vector_mode = 1'b0;
    apb_busy = 1'b0;
    pt_random = 1'b1;
    traffic_stop = 2'b00;
    for (int index = 0; index < 4; index++) begin
      pt_valid_history[index] = 1'b0;
      pt_data_history[index] = '0;
    end
    for (int c = 0; c < 2; c++) begin
      ready_cycle[c] = -1;
      first_taken_cycle[c] = -1;
      last_taken_cycle[c] = -1;
      epoch_seen[c] = -1;
      epoch_before[c] = -1;
      outstanding_total[c] = 0;
      for (int tag = 0; tag < 4096; tag++) begin
        outstanding[c][tag] = 0;
        responses[c][tag].seen = 1'b0;
      end
      tag_next[c] = 12'h000;
      fresh_tag[c] = 13'h0000;
      clear_tally(c);
      taken_count[c] = 0;
      response_count[c] = 0;
      ready_mode[c] = 0;
      ready_percent[c] = 100;
      latency_min[c] = 4;
      latency_max[c] = 4;
      reorder[c] = 1'b0;
      hold_sources[c] = 4'b0000;
      return_pause[c] = 1'b0;
      upset_rate[c] = 0;
      double_rate[c] = 0;
      present_cycle[c] = 0;
      last_valid[c] = 1'b0;
      last_transfer[c] = 1'b0;
      idle_count[c] = 0;
      entries_busy[c] = 0;
      entries_busy_max[c] = 0;
      for (int source = 0; source < 4; source++) internal_count[c][source] = 0;
      for (int epoch = 0; epoch < 2; epoch++) begin
        for (int index = 0; index < 16; index++) begin
          entries[c][epoch][index] = '{active: 1'b0, stale: 1'b0, addr: '0, read_cycle: -1, read_returned: 1'b0,
                                       read_return_cycle: -1, read_raw: '0, read_truth: '0, cancelled: 1'b0,
                                       written: 1'b0, verify_issued: 1'b0, verify_return_cycle: -1};
        end
      end
      scrub_enabled[c] = 1'b0;
      scrub_known[c] = 1'b0;
      scrub_next[c] = '0;
      scrub_pass[c] = 1'b0;
      scrub_redirect[c] = 1'b0;
      scrub_target[c] = '0;
      scrub_last_cycle[c] = -1;
      scrub_stop_cycle[c] = 0;
      scrub_interval[c] = 256;
      scrub_spacing_check[c] = 1'b0;
      scrub_count[c] = 0;
      scrub_wraps[c] = 0;
      window_taken[c] = 0;
      window_returns[c] = 0;
      window_responses[c] = 0;
    end
  endtask

  // Reset both domains from the start, with real falling edges so that the
  // asynchronous clears act whatever the power-up state.
  task automatic initial_reset();
    fork
      begin
        #(1.1);
        core_rst_n = 1'b0;
        note_core_reset_assert();
        repeat (16) @(posedge core_clk);
        #(core_period * 0.37);
        core_rst_n = 1'b1;
        reset_release_cycle = cyc;
      end
      begin
        #(1.7);
        apb_rst_n = 1'b0;
        apb_reset_assert_cycle = apb_cyc;
        apb_reset_seen = 1'b1;
        repeat (6) @(posedge apb_clk);
        #(3.1);
        apb_rst_n = 1'b1;
        apb_reset_release_cycle = apb_cyc;
      end
    join
    wait_ready("initial reset");
    clear_latency = ready_cycle[0] - reset_release_cycle;
    apb_expect(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS after the shadow clear");
  endtask

  task automatic wait_ready(string what);
    int waited = 0;
    while (channel_up != 2'b11) begin
      @(negedge core_clk);
      if (++waited > 1000) begin
        fail($sformatf("%s: lk_req_ready not high within 1000 cycles", what));
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  `include "adrastea_sre_tests.svh"

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : main
    init_code();
    init_state();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.938;
    void'($urandom(seed));
    cycle_limit = 20000;
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);
    start_clocks();
    initial_reset();
    note($sformatf("both channels ready, shadow clear took %0d cycles after core_rst_n rose", clear_latency));

    case (test_name)
      "workload":   test_workload();
      "errors":     test_errors();
      "cancel":     test_cancel();
      "full":       test_full();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "log":        test_log();
      "vectors":    test_vectors();
      "random":     test_random();
      "scrub":      test_scrub();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // Every lookup answered
    for (int c = 0; c < 2; c++) begin
      if ((outstanding_total[c] != 0) || (lk_pending[c].size() != 0) || (taken[c].size() != 0)) begin
        fail($sformatf("ch%0d: %0d lookups unanswered, %0d requests not taken, %0d not issued at the end",
                       c, outstanding_total[c], lk_pending[c].size(), taken[c].size()));
      end
      note($sformatf("ch%0d: %0d requests taken, %0d responses, internal requests: %0d repair writes, %0d scrub, %0d repair reads, %0d verify, at most %0d hazard entries busy",
                     c, taken_count[c], response_count[c], internal_count[c][0], internal_count[c][1],
                     internal_count[c][2], internal_count[c][3], entries_busy_max[c]));
    end
    finish_run();
  end

endmodule
