// Hazard window
module sre_hazard #(
  parameter int HAZARD_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // picks from the request stage
  input  logic                          pick_live_write,
  input  logic [19:0]                   pick_live_addr,
  input  logic                          pick_repair_read,
  input  logic [19:0]                   q_head_addr,
  input  logic                          pick_repair_write,
  input  logic                          pick_verify,

  // choices for the next pick
  output logic                          hz_write_valid,
  output logic [3:0]                    hz_write_index,
  output logic [19:0]                   hz_write_addr,
  output logic [287:0]                  hz_write_data,
  output logic                          hz_alloc_valid,
  output logic [3:0]                    hz_alloc_index,
  output logic                          hz_verify_valid,
  output logic [3:0]                    hz_verify_index,
  output logic [19:0]                   hz_verify_addr,

  // return side
  output logic [HAZARD_DEPTH-1:0]       hz_read_wait,
  output logic [HAZARD_DEPTH-1:0]       hz_verify_wait,
  output logic [HAZARD_DEPTH-1:0][19:0] hz_addr,
  output logic [HAZARD_DEPTH-1:0]       hz_updated,
  input  logic                          hz_fill_valid,
  input  logic [3:0]                    hz_fill_index,
  input  logic [287:0]                  hz_fill_data,
  input  logic                          hz_free_valid,
  input  logic [3:0]                    hz_free_index,

  // status
  output logic [4:0]                    hazard_busy,
  output logic                          ev_cancelled
);

  localparam int D = HAZARD_DEPTH;

  // Entry state, one flag per state besides free
  logic [D-1:0]         read_wait;
  logic [D-1:0]         data_ready;
  logic [D-1:0]         verify_due;
  logic [D-1:0]         verify_wait;
  logic [D-1:0]         cancel;
  logic [D-1:0]         updated;
  logic [D-1:0][19:0]   entry_addr;
  logic [D-1:0][287:0]  entry_data;

  // Events of this cycle
  logic [D-1:0]         alloc_hit;
  logic [D-1:0]         fill_hit;
  logic [D-1:0]         write_hit;
  logic [D-1:0]         verify_hit;
  logic [D-1:0]         free_hit;
  logic [D-1:0]         addr_match;
  logic [D-1:0]         cancel_hit;

  // Next state
  logic [D-1:0]         read_wait_next;
  logic [D-1:0]         data_ready_next;
  logic [D-1:0]         verify_due_next;
  logic [D-1:0]         verify_wait_next;
  logic [D-1:0]         cancel_next;
  logic [D-1:0]         updated_next;
  logic [D-1:0]         write_candidates;
  logic [D-1:0]         free_candidates;
  logic [4:0]           busy_next;

  // Registered choices, lowest index first
  logic [D-1:0]         write_select;
  logic [D-1:0]         verify_select;
  logic [D-1:1]         verify_select_high;
  logic [D-1:0]         verify_lowest;
  logic [D-1:0]         alloc_select;

  // Lowest set bit
  function automatic logic [D-1:0] lowest(input logic [D-1:0] request);
    logic [D-1:0] result;
    for (int entry = 0; entry < D; entry++) begin
      result[entry] = request[entry] & ((request & D'((1 << entry) - 1)) == '0);
    end
    return result;
  endfunction

  // Index of a one-hot vector
  function automatic logic [3:0] index_of(input logic [D-1:0] select);
    logic [3:0] result;
    result = 4'd0;
    for (int entry = 0; entry < D; entry++) begin
      result = result | ({4{select[entry]}} & 4'(entry));
    end
    return result;
  endfunction

  // Decode the events of this cycle
  always_comb begin
    for (int entry = 0; entry < D; entry++) begin
      alloc_hit[entry] = pick_repair_read & alloc_select[entry];
      write_hit[entry] = pick_repair_write & write_select[entry];
      verify_hit[entry] = pick_verify & verify_select[entry];
      fill_hit[entry] = hz_fill_valid & (hz_fill_index == 4'(entry)) & read_wait[entry];
      free_hit[entry] = hz_free_valid & (hz_free_index == 4'(entry)) & verify_wait[entry];
      addr_match[entry] = entry_addr[entry] == pick_live_addr;
    end
  end

  // Cancel an entry whose repair write is still to come
  assign cancel_hit = {D{pick_live_write}} & addr_match & (read_wait | data_ready);

  // Step the entries
  // A cancelled entry in data ready moves on to verify due one cycle after the
  // cancel or the fill, so the cancel bit and the state have one writer each.
  assign read_wait_next = alloc_hit | (read_wait & ~fill_hit);
  assign data_ready_next = fill_hit | (data_ready & ~write_hit & ~cancel);
  assign verify_due_next = write_hit | (data_ready & cancel) | (verify_due & ~verify_hit);
  assign verify_wait_next = verify_hit | (verify_wait & ~free_hit);
  assign cancel_next = ~alloc_hit & (cancel | cancel_hit);

  // Note a live update picked after the entry's repair or verify read
  assign updated_next = ~alloc_hit & ~verify_hit
                      & (updated | ({D{pick_live_write}} & addr_match & (read_wait | verify_wait)));

  // Choose from the next state, so the next pick sees every change of this cycle
  assign write_candidates = data_ready_next & ~cancel_next;
  assign free_candidates = ~(read_wait_next | data_ready_next | verify_due_next | verify_wait_next);

  assign verify_lowest = lowest(verify_due_next);

  // Count entries in use
  // An allocation always takes a free entry and a free always leaves one.
  assign busy_next = hazard_busy + 5'(pick_repair_read) - 5'(|free_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= '0;
      data_ready <= '0;
      verify_due <= '0;
      verify_wait <= '0;
      cancel <= '0;
      updated <= '0;
      write_select <= '0;
      verify_select_high <= '0;
      alloc_select <= D'(1);
      hz_write_valid <= 1'b0;
      hz_verify_valid <= 1'b0;
      hz_alloc_valid <= 1'b1;
      hazard_busy <= 5'd0;
      ev_cancelled <= 1'b0;
    end else begin
      read_wait <= read_wait_next;
      data_ready <= data_ready_next;
      verify_due <= verify_due_next;
      verify_wait <= verify_wait_next;
      cancel <= cancel_next;
      updated <= updated_next;
      write_select <= lowest(write_candidates);
      verify_select_high <= verify_lowest[D-1:1];
      alloc_select <= lowest(free_candidates);
      hz_write_valid <= |write_candidates;
      hz_verify_valid <= |verify_due_next;
      hz_alloc_valid <= |free_candidates;
      hazard_busy <= busy_next;
      ev_cancelled <= |(cancel_hit & ~cancel);
    end
  end

  // Store entry addresses at allocation
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < D; entry++) begin
      if (alloc_hit[entry]) begin
        entry_addr[entry] <= q_head_addr;
      end
    end
  end

  // Store the returned codewords, one clock gate per entry
  for (genvar entry = 0; entry < D; entry++) begin : g_entry
    logic         entry_clk;
    logic [287:0] codewords;

    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_hit[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      codewords <= hz_fill_data;
    end

    assign entry_data[entry] = codewords;
  end

  // Entry 0 is the lowest, so its verify select is verify_due[0] itself.
  assign verify_select = {verify_select_high, verify_due[0]};

  // Select the next repair write and verify read
  always_comb begin
    hz_write_addr = '0;
    hz_write_data = '0;
    hz_verify_addr = '0;
    for (int entry = 0; entry < D; entry++) begin
      hz_write_addr = hz_write_addr | ({20{write_select[entry]}} & entry_addr[entry]);
      hz_write_data = hz_write_data | ({288{write_select[entry]}} & entry_data[entry]);
      hz_verify_addr = hz_verify_addr | ({20{verify_select[entry]}} & entry_addr[entry]);
    end
  end

  assign hz_write_index = index_of(write_select);
  assign hz_verify_index = index_of(verify_select);
  assign hz_alloc_index = index_of(alloc_select);

  assign hz_read_wait = read_wait;
  assign hz_verify_wait = verify_wait;
  assign hz_addr = entry_addr;
  assign hz_updated = updated;

endmodule
