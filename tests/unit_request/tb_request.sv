// Request side unit testbench
`timescale 1ns/1ps
module tb_request #(
  parameter int HAZARD_DEPTH = 8
);

  localparam int D = HAZARD_DEPTH;

  localparam logic [1:0] SRC_LIVE   = 2'b00;
  localparam logic [1:0] SRC_SCRUB  = 2'b01;
  localparam logic [1:0] SRC_REPAIR = 2'b10;
  localparam logic [1:0] SRC_VERIFY = 2'b11;

  typedef enum int {KIND_NONE, KIND_LIVE, KIND_WRITE, KIND_READ, KIND_VERIFY, KIND_SCRUB} kind_t;
  typedef enum int {ST_FREE, ST_READ, ST_READY, ST_VDUE, ST_VWAIT} state_t;

  typedef struct {
    logic         write;
    logic [19:0]  addr;
    logic [11:0]  tag;
    logic [255:0] data;
    int           cycle;
  } live_t;

  typedef struct {
    kind_t        kind;
    int           index;
    logic         write;
    logic [19:0]  addr;
    logic [13:0]  tag;
    logic [287:0] wdata;
    int           cycle;
  } request_t;

  typedef struct {
    int           cycle;
    int           index;
    logic [287:0] data;
  } return_t;

  typedef struct {
    int           cycle;
    logic [19:0]  addr;
    int           flip;
  } push_t;

  typedef struct {
    logic [19:0]  addr;
    int           flip;
  } queued_t;

  // Clock and cycle count
  logic clk = 1'b0;
  int   cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Channel inputs
  logic         rst_n = 1'b0;
  logic         ready = 1'b0;
  logic         epoch = 1'b0;
  logic         repair_en = 1'b0;
  logic         scrub_en = 1'b0;
  logic [15:0]  scrub_interval = 16'd256;
  logic         scrub_addr_wr = 1'b0;
  logic [19:0]  scrub_addr_wdata = '0;
  logic         lk_req_valid = 1'b0;
  logic         lk_req_write = 1'b0;
  logic [19:0]  lk_req_addr = '0;
  logic [11:0]  lk_req_tag = '0;
  logic [255:0] lk_req_wdata = '0;
  logic         mc_req_ready = 1'b0;
  logic         hz_fill_valid = 1'b0;
  logic [3:0]   hz_fill_index = '0;
  logic [287:0] hz_fill_data = '0;
  logic         hz_free_valid = 1'b0;
  logic [3:0]   hz_free_index = '0;
  logic         q_push_valid = 1'b0;
  logic [19:0]  q_push_addr = '0;

  // Channel outputs
  logic                  lk_req_ready;
  logic                  mc_req_valid;
  logic                  mc_req_write;
  logic [19:0]           mc_req_addr;
  logic [13:0]           mc_req_tag;
  logic [287:0]          mc_req_wdata;
  logic [D-1:0]          hz_read_wait;
  logic [D-1:0]          hz_verify_wait;
  logic [D-1:0][19:0]    hz_addr;
  logic [4:0]            hazard_busy;
  logic                  ev_cancelled;
  logic [6:0]            q_count;
  logic [6:0]            queue_level;
  logic                  q_check_error;
  logic [19:0]           q_check_addr;
  logic                  ev_queue_check;
  logic [19:0]           scrub_addr;
  logic                  scrub_pass;

  // Request side wiring
  logic         hz_write_valid;
  logic [3:0]   hz_write_index;
  logic [19:0]  hz_write_addr;
  logic [287:0] hz_write_data;
  logic         hz_alloc_valid;
  logic [3:0]   hz_alloc_index;
  logic         hz_verify_valid;
  logic [3:0]   hz_verify_index;
  logic [19:0]  hz_verify_addr;
  logic         q_head_valid;
  logic [19:0]  q_head_addr;
  logic         scrub_due;
  logic [19:0]  scrub_read_addr;
  logic         pick_live_write;
  logic [19:0]  pick_live_addr;
  logic         pick_repair_read;
  logic         pick_repair_write;
  logic         pick_verify;
  logic         pick_scrub;
  logic         take_read;
  logic         take_update;
  logic [19:0]  take_addr;

  sre_request u_request (
    .clk               (clk),
    .rst_n             (rst_n),
    .ready             (ready),
    .epoch             (epoch),
    .repair_en         (repair_en),
    .lk_req_valid      (lk_req_valid),
    .lk_req_ready      (lk_req_ready),
    .lk_req_write      (lk_req_write),
    .lk_req_addr       (lk_req_addr),
    .lk_req_tag        (lk_req_tag),
    .lk_req_wdata      (lk_req_wdata),
    .mc_req_valid      (mc_req_valid),
    .mc_req_ready      (mc_req_ready),
    .mc_req_write      (mc_req_write),
    .mc_req_addr       (mc_req_addr),
    .mc_req_tag        (mc_req_tag),
    .mc_req_wdata      (mc_req_wdata),
    .hz_write_valid    (hz_write_valid),
    .hz_write_index    (hz_write_index),
    .hz_write_addr     (hz_write_addr),
    .hz_write_data     (hz_write_data),
    .hz_alloc_valid    (hz_alloc_valid),
    .hz_alloc_index    (hz_alloc_index),
    .hz_verify_valid   (hz_verify_valid),
    .hz_verify_index   (hz_verify_index),
    .hz_verify_addr    (hz_verify_addr),
    .q_head_valid      (q_head_valid),
    .q_head_addr       (q_head_addr),
    .scrub_due         (scrub_due),
    .scrub_read_addr   (scrub_read_addr),
    .scrub_pass        (scrub_pass),
    .pick_live_write   (pick_live_write),
    .pick_live_addr    (pick_live_addr),
    .pick_repair_read  (pick_repair_read),
    .pick_repair_write (pick_repair_write),
    .pick_verify       (pick_verify),
    .pick_scrub        (pick_scrub),
    .take_read         (take_read),
    .take_update       (take_update),
    .take_addr         (take_addr)
  );

  sre_hazard #(
    .HAZARD_DEPTH (D)
  ) u_hazard (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .pick_live_write   (pick_live_write),
    .pick_live_addr    (pick_live_addr),
    .pick_repair_read  (pick_repair_read),
    .q_head_addr       (q_head_addr),
    .pick_repair_write (pick_repair_write),
    .pick_verify       (pick_verify),
    .hz_write_valid    (hz_write_valid),
    .hz_write_index    (hz_write_index),
    .hz_write_addr     (hz_write_addr),
    .hz_write_data     (hz_write_data),
    .hz_alloc_valid    (hz_alloc_valid),
    .hz_alloc_index    (hz_alloc_index),
    .hz_verify_valid   (hz_verify_valid),
    .hz_verify_index   (hz_verify_index),
    .hz_verify_addr    (hz_verify_addr),
    .hz_read_wait      (hz_read_wait),
    .hz_verify_wait    (hz_verify_wait),
    .hz_addr           (hz_addr),
    .hz_fill_valid     (hz_fill_valid),
    .hz_fill_index     (hz_fill_index),
    .hz_fill_data      (hz_fill_data),
    .hz_free_valid     (hz_free_valid),
    .hz_free_index     (hz_free_index),
    .hazard_busy       (hazard_busy),
    .ev_cancelled      (ev_cancelled)
  );

  sre_repair_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .q_push_valid   (q_push_valid),
    .q_push_addr    (q_push_addr),
    .q_count        (q_count),
    .q_head_valid   (q_head_valid),
    .q_head_addr    (q_head_addr),
    .q_pop          (pick_repair_read),
    .q_check_error  (q_check_error),
    .q_check_addr   (q_check_addr),
    .ev_queue_check (ev_queue_check),
    .queue_level    (queue_level)
  );

  sre_scrub u_scrub (
    .clk              (clk),
    .rst_n            (rst_n),
    .scrub_en         (scrub_en),
    .scrub_interval   (scrub_interval),
    .scrub_addr_wr    (scrub_addr_wr),
    .scrub_addr_wdata (scrub_addr_wdata),
    .scrub_due        (scrub_due),
    .scrub_read_addr  (scrub_read_addr),
    .pick_scrub       (pick_scrub),
    .scrub_addr       (scrub_addr),
    .scrub_pass       (scrub_pass)
  );

  // Error reporting
  int    errors = 0;
  string test_name = "throughput";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("  error at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Reference encoder from the code definition
  logic [7:0] column [64];

  initial begin
    int count;
    count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 3) begin
        column[count] = value[7:0];
        count++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value[7:0]) == 5 && count < 64) begin
        column[count] = value[7:0];
        count++;
      end
    end
  end

  function automatic logic [287:0] encode(input logic [255:0] data);
    logic [287:0] result;
    for (int word = 0; word < 4; word++) begin
      logic [7:0] check;
      check = 8'd0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (data[64*word+bit_index]) begin
          check = check ^ column[bit_index];
        end
      end
      result[72*word +: 72] = {check, data[64*word +: 64]};
    end
    return result;
  endfunction

  function automatic logic [287:0] random_288();
    logic [287:0] value;
    for (int part = 0; part < 9; part++) begin
      value[32*part +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [255:0] random_256();
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[32*part +: 32] = $urandom;
    end
    return value;
  endfunction

  // Stimulus queues
  live_t   lk_send [$];
  int      lk_gap = 0;
  int      mc_ready_percent = 100;
  return_t fill_plan [$];
  return_t free_plan [$];
  push_t   push_plan [$];
  bit      auto_return = 1'b0;
  int      return_min = 4;
  int      return_max = 4;
  bit      flip_arm = 1'b0;
  int      flip_arm_bit = 0;

  // Observed history
  live_t    live_taken [$];
  int       take_log [$];
  request_t expected_out [$];
  request_t mc_log [$];
  request_t pick_log [$];
  queued_t  ref_queue [$];
  int       check_errors_expected = 0;
  int       check_errors_seen = 0;
  logic [19:0] check_addr_expected [$];

  // Drive the lookup request
  always @(posedge clk) begin
    if (lk_req_valid && lk_req_ready) begin
      live_t taken;
      taken = lk_send.pop_front();
      taken.cycle = cycle;
      live_taken.push_back(taken);
      take_log.push_back(cycle);
    end
    if (lk_send.size() > 0 && (lk_gap == 0 || $urandom_range(99) >= lk_gap)) begin
      lk_req_valid <= 1'b1;
      lk_req_write <= lk_send[0].write;
      lk_req_addr <= lk_send[0].addr;
      lk_req_tag <= lk_send[0].tag;
      lk_req_wdata <= lk_send[0].data;
    end else begin
      lk_req_valid <= 1'b0;
      lk_req_addr <= 20'($urandom);
      lk_req_wdata <= random_256();
    end
  end

  // Drive the controller ready
  always @(posedge clk) begin
    mc_req_ready <= ($urandom_range(99) < mc_ready_percent);
  end

  // Drive fills, frees and pushes as the read-check would, from registers
  always @(posedge clk) begin
    if (fill_plan.size() > 0 && fill_plan[0].cycle <= cycle + 1) begin
      return_t item;
      item = fill_plan.pop_front();
      hz_fill_valid <= 1'b1;
      hz_fill_index <= 4'(item.index);
      hz_fill_data <= item.data;
    end else begin
      hz_fill_valid <= 1'b0;
      hz_fill_index <= 4'($urandom);
      hz_fill_data <= random_288();
    end
    if (free_plan.size() > 0 && free_plan[0].cycle <= cycle + 1) begin
      return_t item;
      item = free_plan.pop_front();
      hz_free_valid <= 1'b1;
      hz_free_index <= 4'(item.index);
    end else begin
      hz_free_valid <= 1'b0;
      hz_free_index <= 4'($urandom);
    end
    if (push_plan.size() > 0 && push_plan[0].cycle <= cycle + 1 && (int'(q_count) + int'(q_push_valid)) < 64) begin
      push_t item;
      item = push_plan.pop_front();
      q_push_valid <= 1'b1;
      q_push_addr <= item.addr;
      ref_queue.push_back('{item.addr, item.flip});
      if (item.flip >= 0) begin
        flip_arm <= 1'b1;
        flip_arm_bit <= item.flip;
      end
    end else begin
      q_push_valid <= 1'b0;
      q_push_addr <= 20'($urandom);
    end
  end

  // Arm the macro fault hook away from the clock edge
  always @(negedge clk) begin
    if (flip_arm) begin
      sre_macro_hooks_pkg::queue_flip_bit = flip_arm_bit;
      sre_macro_hooks_pkg::queue_flip_pending = 1'b1;
      flip_arm = 1'b0;
    end
  end

  // Reference model of the hazard window, queue, scrub and output register
  state_t       ref_state [D];
  bit           ref_cancel [D];
  logic [19:0]  ref_addr [D];
  logic [287:0] ref_data [D];
  logic [19:0]  ref_scrub_addr;
  logic [19:0]  ref_scrub_written;
  bit           ref_scrub_held;
  logic         ref_scrub_pass;
  int           ref_occupancy;
  int           ref_q_count;
  bit           ref_ev_cancelled;
  bit           check_reference = 1'b1;
  int           max_busy = 0;
  int           picks_total = 0;

  function automatic int lowest_in(state_t state, bit need_no_cancel);
    for (int entry = 0; entry < D; entry++) begin
      if (ref_state[entry] == state && !(need_no_cancel && ref_cancel[entry])) begin
        return entry;
      end
    end
    return -1;
  endfunction

  function automatic logic [13:0] internal_tag(logic [1:0] source, int index);
    return {source, 7'd0, epoch, 4'(index)};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < D; entry++) begin
        ref_state[entry] = ST_FREE;
        ref_cancel[entry] = 1'b0;
      end
      ref_scrub_addr = '0;
      ref_scrub_held = 1'b0;
      ref_scrub_pass = 1'b0;
      ref_occupancy = 0;
      ref_q_count = 0;
      ref_ev_cancelled = 1'b0;
      expected_out.delete();
      live_taken.delete();
      ref_queue.delete();
    end else begin
      int     write_entry;
      int     free_entry;
      int     verify_entry;
      bit     want_read;
      bit     expect_issue;
      kind_t  expected_kind;
      kind_t  picked_kind;
      int     pick_count;
      int     busy;
      bit     live_pick;
      request_t request;
      state_t next_state [D];
      bit     next_cancel [D];
      bit     next_ev;

      write_entry = lowest_in(ST_READY, 1'b1);
      free_entry = lowest_in(ST_FREE, 1'b0);
      verify_entry = lowest_in(ST_VDUE, 1'b0);
      want_read = free_entry >= 0 && q_head_valid && repair_en;
      expect_issue = ref_occupancy <= 1 && ready;
      live_pick = u_request.issue && u_request.encode_valid;

      busy = 0;
      for (int entry = 0; entry < D; entry++) begin
        busy += (ref_state[entry] != ST_FREE);
      end
      if (busy > max_busy) begin
        max_busy = busy;
      end

      if (check_reference) begin
        // Compare entry state
        for (int entry = 0; entry < D; entry++) begin
          if (u_hazard.read_wait[entry] != (ref_state[entry] == ST_READ)
              || u_hazard.data_ready[entry] != (ref_state[entry] == ST_READY)
              || u_hazard.verify_due[entry] != (ref_state[entry] == ST_VDUE)
              || u_hazard.verify_wait[entry] != (ref_state[entry] == ST_VWAIT)
              || u_hazard.cancel[entry] != ref_cancel[entry]) begin
            fail($sformatf("entry %0d state differs from the reference (%0d cancel %0d)", entry, ref_state[entry], ref_cancel[entry]));
          end
        end
        if (int'(hazard_busy) != busy) begin
          fail($sformatf("hazard_busy %0d, expected %0d", hazard_busy, busy));
        end
        if (ev_cancelled != ref_ev_cancelled) begin
          fail($sformatf("ev_cancelled %0d, expected %0d", ev_cancelled, ref_ev_cancelled));
        end
        if (int'(q_count) != ref_q_count || queue_level != q_count) begin
          fail($sformatf("q_count %0d level %0d, expected %0d", q_count, queue_level, ref_q_count));
        end
        if (u_request.issue != expect_issue) begin
          fail($sformatf("issue %0d with %0d output entries taken", u_request.issue, ref_occupancy));
        end
        if (scrub_read_addr != ref_scrub_addr || scrub_pass != ref_scrub_pass
            || scrub_addr != (ref_scrub_held ? ref_scrub_written : ref_scrub_addr)) begin
          fail($sformatf("scrub address %05h pass %0d, expected %05h pass %0d", scrub_read_addr, scrub_pass, ref_scrub_addr, ref_scrub_pass));
        end
      end

      // Work out the expected pick
      expected_kind = KIND_NONE;
      if (expect_issue) begin
        if (u_request.encode_valid) begin
          expected_kind = KIND_LIVE;
        end else if (write_entry >= 0) begin
          expected_kind = KIND_WRITE;
        end else if (want_read) begin
          expected_kind = KIND_READ;
        end else if (verify_entry >= 0) begin
          expected_kind = KIND_VERIFY;
        end else if (scrub_due) begin
          expected_kind = KIND_SCRUB;
        end
      end

      pick_count = int'(live_pick) + int'(pick_repair_write) + int'(pick_repair_read) + int'(pick_verify) + int'(pick_scrub);
      picked_kind = live_pick ? KIND_LIVE
                  : pick_repair_write ? KIND_WRITE
                  : pick_repair_read ? KIND_READ
                  : pick_verify ? KIND_VERIFY
                  : pick_scrub ? KIND_SCRUB
                  : KIND_NONE;
      if (pick_count > 1) begin
        fail($sformatf("%0d picks in one cycle", pick_count));
      end
      if (check_reference && picked_kind != expected_kind) begin
        fail($sformatf("picked %s, expected %s", picked_kind.name(), expected_kind.name()));
      end

      // Build the expected request of the pick
      request.kind = picked_kind;
      request.index = -1;
      request.cycle = cycle;
      request.wdata = 'x;
      case (picked_kind)
        KIND_LIVE: begin
          live_t live;
          if (live_taken.size() == 0) begin
            fail("live pick with no request taken");
          end else begin
            live = live_taken.pop_front();
            request.write = live.write;
            request.addr = live.addr;
            request.tag = {1'b0, epoch, live.tag};
            request.wdata = live.write ? encode(live.data) : 'x;
            if (cycle - live.cycle < 2) begin
              fail($sformatf("live request taken in cycle %0d picked in cycle %0d", live.cycle, cycle));
            end
            if (pick_live_write != live.write || (live.write && pick_live_addr != live.addr)) begin
              fail("pick_live_write or pick_live_addr wrong");
            end
          end
        end
        KIND_WRITE: begin
          request.index = int'(hz_write_index);
          if (check_reference && request.index != write_entry) begin
            fail($sformatf("repair write of entry %0d, expected %0d", request.index, write_entry));
          end
          request.write = 1'b1;
          request.addr = ref_addr[request.index];
          request.tag = internal_tag(SRC_REPAIR, request.index);
          request.wdata = ref_data[request.index];
        end
        KIND_READ: begin
          request.index = int'(hz_alloc_index);
          if (check_reference && request.index != free_entry) begin
            fail($sformatf("repair read into entry %0d, expected %0d", request.index, free_entry));
          end
          while (ref_queue.size() > 0 && ref_queue[0].flip >= 0) begin
            void'(ref_queue.pop_front());
          end
          if (ref_queue.size() == 0) begin
            fail("repair read with the reference queue empty");
            request.addr = 'x;
          end else begin
            request.addr = ref_queue.pop_front().addr;
          end
          if (q_head_addr != request.addr) begin
            fail($sformatf("queue head %05h, expected %05h", q_head_addr, request.addr));
          end
          request.write = 1'b0;
          request.tag = internal_tag(SRC_REPAIR, request.index);
        end
        KIND_VERIFY: begin
          request.index = int'(hz_verify_index);
          if (check_reference && request.index != verify_entry) begin
            fail($sformatf("verify read of entry %0d, expected %0d", request.index, verify_entry));
          end
          request.write = 1'b0;
          request.addr = ref_addr[request.index];
          request.tag = internal_tag(SRC_VERIFY, request.index);
        end
        KIND_SCRUB: begin
          request.write = 1'b0;
          request.addr = ref_scrub_addr;
          request.tag = {3'b101, 6'd0, epoch, 3'd0, ref_scrub_pass};
        end
        default: begin
        end
      endcase
      if (picked_kind != KIND_NONE) begin
        expected_out.push_back(request);
        pick_log.push_back(request);
        picks_total++;
      end

      // Step the reference entries
      for (int entry = 0; entry < D; entry++) begin
        next_state[entry] = ref_state[entry];
        next_cancel[entry] = ref_cancel[entry];
      end
      next_ev = 1'b0;
      if (picked_kind == KIND_LIVE && request.write) begin
        for (int entry = 0; entry < D; entry++) begin
          if ((ref_state[entry] == ST_READ || ref_state[entry] == ST_READY) && ref_addr[entry] == request.addr) begin
            if (!ref_cancel[entry]) begin
              next_ev = 1'b1;
            end
            next_cancel[entry] = 1'b1;
          end
        end
      end
      for (int entry = 0; entry < D; entry++) begin
        if (ref_state[entry] == ST_READY && ref_cancel[entry]) begin
          next_state[entry] = ST_VDUE;
        end
      end
      if (picked_kind == KIND_READ) begin
        next_state[request.index] = ST_READ;
        next_cancel[request.index] = 1'b0;
        ref_addr[request.index] = request.addr;
      end
      if (picked_kind == KIND_WRITE) begin
        next_state[request.index] = ST_VDUE;
      end
      if (picked_kind == KIND_VERIFY) begin
        next_state[request.index] = ST_VWAIT;
      end
      if (hz_fill_valid && int'(hz_fill_index) < D && ref_state[hz_fill_index] == ST_READ) begin
        next_state[hz_fill_index] = ST_READY;
        ref_data[hz_fill_index] = hz_fill_data;
      end
      if (hz_free_valid && int'(hz_free_index) < D && ref_state[hz_free_index] == ST_VWAIT) begin
        next_state[hz_free_index] = ST_FREE;
      end
      for (int entry = 0; entry < D; entry++) begin
        ref_state[entry] = next_state[entry];
        ref_cancel[entry] = next_cancel[entry];
      end
      ref_ev_cancelled = next_ev;

      // Step the scrub address, holding a write that meets a waiting read
      if (picked_kind == KIND_SCRUB && ref_scrub_addr == 20'hFFFFF) begin
        ref_scrub_pass = !ref_scrub_pass;
      end
      if (scrub_addr_wr && !(scrub_due && picked_kind != KIND_SCRUB)) begin
        ref_scrub_addr = scrub_addr_wdata;
        ref_scrub_held = 1'b0;
      end else if (scrub_addr_wr) begin
        ref_scrub_written = scrub_addr_wdata;
        ref_scrub_held = 1'b1;
      end else if (picked_kind == KIND_SCRUB || (ref_scrub_held && !scrub_due)) begin
        ref_scrub_addr = ref_scrub_held ? ref_scrub_written : ref_scrub_addr + 20'd1;
        ref_scrub_held = 1'b0;
      end

      // Step the output occupancy and the queue count
      ref_occupancy = ref_occupancy + int'(picked_kind != KIND_NONE) - int'(mc_req_valid && mc_req_ready);
      ref_q_count = ref_q_count + int'(q_push_valid) - int'(pick_repair_read) - int'(q_check_error);
    end
  end

  // Check requests toward the controller
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic         last_write;
  logic [19:0]  last_addr;
  logic [13:0]  last_tag;
  logic [287:0] last_wdata;
  bit           last_reset = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      last_reset = 1'b1;
    end else begin
      if (last_reset && mc_req_valid) begin
        fail("mc_req_valid high in the first cycle after reset");
      end
      if (last_valid && !last_ready) begin
        if (!mc_req_valid || mc_req_write != last_write || mc_req_addr != last_addr || mc_req_tag != last_tag) begin
          fail("request changed while stalled");
        end
      end
      if (!last_reset && mc_req_wdata != last_wdata && !(mc_req_valid && mc_req_write)) begin
        fail("mc_req_wdata changed without a write");
      end
      if (mc_req_valid && mc_req_ready) begin
        request_t seen;
        seen.kind = KIND_NONE;
        seen.cycle = cycle;
        seen.write = mc_req_write;
        seen.addr = mc_req_addr;
        seen.tag = mc_req_tag;
        seen.wdata = mc_req_wdata;
        seen.index = int'(mc_req_tag[3:0]);
        if (expected_out.size() == 0) begin
          fail("request issued with none picked");
        end else begin
          request_t expected;
          expected = expected_out.pop_front();
          seen.kind = expected.kind;
          if (expected.write !== mc_req_write || expected.addr !== mc_req_addr || expected.tag !== mc_req_tag
              || (mc_req_write && expected.wdata !== mc_req_wdata)) begin
            fail($sformatf("%s request: write %0d addr %05h tag %04h, expected write %0d addr %05h tag %04h%s",
                           expected.kind.name(), mc_req_write, mc_req_addr, mc_req_tag, expected.write,
                           expected.addr, expected.tag,
                           (mc_req_write && expected.wdata !== mc_req_wdata) ? " (data differs)" : ""));
          end
        end
        mc_log.push_back(seen);
        if (auto_return && !mc_req_write && mc_req_tag[13:11] == 3'b100) begin
          fill_plan.push_back('{cycle + $urandom_range(return_max, return_min), int'(mc_req_tag[3:0]), random_288()});
        end
        if (auto_return && !mc_req_write && mc_req_tag[13:12] == 2'b11) begin
          free_plan.push_back('{cycle + $urandom_range(return_max, return_min), int'(mc_req_tag[3:0]), '0});
        end
      end
      last_reset = 1'b0;
    end
    last_valid = mc_req_valid;
    last_ready = mc_req_ready;
    last_write = mc_req_write;
    last_addr = mc_req_addr;
    last_tag = mc_req_tag;
    last_wdata = mc_req_wdata;
  end

  // Check the takes reported to the read-check, one cycle after the controller took them
  logic        took_read = 1'b0;
  logic        took_update = 1'b0;
  logic [19:0] took_addr = '0;
  int          reads_reported = 0;
  int          updates_reported = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      took_read = 1'b0;
      took_update = 1'b0;
    end else begin
      if (take_read !== took_read || take_update !== took_update) begin
        fail($sformatf("take_read %0b take_update %0b, expected %0b %0b", take_read, take_update, took_read,
                       took_update));
      end else if ((took_read || took_update) && take_addr !== took_addr) begin
        fail($sformatf("take_addr %05h, expected %05h", take_addr, took_addr));
      end
      reads_reported += int'(take_read === 1'b1);
      updates_reported += int'(take_update === 1'b1);
      took_read = mc_req_valid && mc_req_ready && !mc_req_write;
      took_update = mc_req_valid && mc_req_ready && mc_req_write && !mc_req_tag[13];
      took_addr = mc_req_addr;
    end
  end

  // Check the queue check-bit report and the macro ports
  always @(posedge clk) begin
    if (rst_n) begin
      if (q_check_error != ev_queue_check) begin
        fail("ev_queue_check differs from q_check_error");
      end
      if (q_check_error) begin
        check_errors_seen++;
        if (check_addr_expected.size() == 0) begin
          fail($sformatf("unexpected check-bit drop of %05h", q_check_addr));
        end else if (q_check_addr != check_addr_expected.pop_front()) begin
          fail($sformatf("check-bit drop reports %05h", q_check_addr));
        end
      end
      if (u_queue.fetch && q_push_valid && u_queue.read_ptr == u_queue.write_ptr) begin
        fail("queue reads the word that is being written");
      end
      if (q_count > 7'd64) begin
        fail("queue count above 64");
      end
    end
  end

  // Lookup ready is low in reset and while the channel is not ready
  always @(posedge clk) begin
    if ((!rst_n || !ready) && lk_req_ready) begin
      fail("lk_req_ready high in reset or before the channel is ready");
    end
  end

  // Test helpers
  task automatic next_cycle(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_channel(int clear_cycles = 6);
    rst_n = 1'b0;
    ready = 1'b0;
    lk_send.delete();
    fill_plan.delete();
    free_plan.delete();
    push_plan.delete();
    check_addr_expected.delete();
    next_cycle(4);
    rst_n = 1'b1;
    next_cycle(clear_cycles);
    ready = 1'b1;
    mc_log.delete();
    pick_log.delete();
    take_log.delete();
    reads_reported = 0;
    updates_reported = 0;
  endtask

  function automatic void offer(logic write, logic [19:0] addr, logic [11:0] tag = 12'($urandom), logic [255:0] data = random_256());
    lk_send.push_back('{write, addr, tag, data, 0});
  endfunction

  function automatic void push_now(logic [19:0] addr, int flip = -1);
    push_plan.push_back('{0, addr, flip});
  endfunction

  function automatic void fill_at(int at, int index, logic [287:0] data = random_288());
    fill_plan.push_back('{at, index, data});
  endfunction

  function automatic void free_at(int at, int index);
    free_plan.push_back('{at, index, '0});
  endfunction

  task automatic wait_until(int at);
    while (cycle < at) begin
      next_cycle();
    end
  endtask

  task automatic wait_idle(int limit = 2000);
    int quiet;
    quiet = 0;
    for (int step = 0; step < limit && quiet < 40; step++) begin
      next_cycle();
      if (mc_req_valid || lk_send.size() > 0 || fill_plan.size() > 0 || free_plan.size() > 0 || push_plan.size() > 0
          || hazard_busy != 0 || q_count != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (quiet < 40) begin
      fail("channel did not go idle");
    end
  endtask

  function automatic int count_log(kind_t kind, int index = -1, int addr = -1, int write = -1);
    int count;
    count = 0;
    foreach (mc_log[item]) begin
      if (mc_log[item].kind == kind && (index < 0 || mc_log[item].index == index)
          && (addr < 0 || mc_log[item].addr == 20'(addr)) && (write < 0 || mc_log[item].write == write[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Position in the controller log of the first match, -1 if none
  function automatic int find_log(kind_t kind, logic [19:0] addr, int write = -1);
    foreach (mc_log[item]) begin
      if (mc_log[item].kind == kind && mc_log[item].addr == addr && (write < 0 || mc_log[item].write == write[0])) begin
        return item;
      end
    end
    return -1;
  endfunction

  function automatic string log_text(int first = 0);
    string text;
    text = "";
    for (int item = first; item < mc_log.size(); item++) begin
      text = {text, $sformatf(" %s%0s", mc_log[item].kind.name().substr(5, 5),
                              (mc_log[item].kind == KIND_LIVE || mc_log[item].kind == KIND_SCRUB) ? "" :
                              $sformatf("%0d", mc_log[item].index))};
    end
    return text;
  endfunction

  // Tests
  `include "tests_request.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("tb_request: test %s, HAZARD_DEPTH %0d", test_name, D);
    if (column[0] != 8'h07 || column[1] != 8'h0B || column[2] != 8'h0D || column[56] != 8'h1F) begin
      fail("reference H-matrix columns wrong");
    end
    run_test(test_name);
    next_cycle(10);
    if (errors == 0) begin
      $display("TEST %s PASS", test_name);
    end else begin
      $display("TEST %s FAIL (%0d errors)", test_name, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("  error: watchdog expired in test %s", test_name);
    $display("TEST %s FAIL (watchdog)", test_name);
    $finish;
  end

endmodule
