// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 16384;
  localparam int EXTRA_CYCLES = 64;

  logic        clock = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  // Functional inputs held at 0, resets released, test mode and shift on
  adrastea_sre dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .apb_clk       (clock),
    .apb_rst_n     (1'b1),
    .lk0_req_valid (1'b0),
    .lk0_req_write (1'b0),
    .lk0_req_addr  (20'h0),
    .lk0_req_tag   (12'h0),
    .lk0_req_wdata (256'h0),
    .lk1_req_valid (1'b0),
    .lk1_req_write (1'b0),
    .lk1_req_addr  (20'h0),
    .lk1_req_tag   (12'h0),
    .lk1_req_wdata (256'h0),
    .mc0_req_ready (1'b0),
    .mc0_rd_valid  (1'b0),
    .mc0_rd_addr   (20'h0),
    .mc0_rd_tag    (14'h0),
    .mc0_rd_data   (288'h0),
    .mc1_req_ready (1'b0),
    .mc1_rd_valid  (1'b0),
    .mc1_rd_addr   (20'h0),
    .mc1_rd_tag    (14'h0),
    .mc1_rd_data   (288'h0),
    .pt_in_valid   (1'b0),
    .pt_in_data    (512'h0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lk0_req_ready (),
    .lk0_rsp_valid (),
    .lk0_rsp_tag   (),
    .lk0_rsp_data  (),
    .lk0_rsp_corrected (),
    .lk0_rsp_poisoned  (),
    .lk1_req_ready (),
    .lk1_rsp_valid (),
    .lk1_rsp_tag   (),
    .lk1_rsp_data  (),
    .lk1_rsp_corrected (),
    .lk1_rsp_poisoned  (),
    .mc0_req_valid (),
    .mc0_req_write (),
    .mc0_req_addr  (),
    .mc0_req_tag   (),
    .mc0_req_wdata (),
    .mc1_req_valid (),
    .mc1_req_write (),
    .mc1_req_addr  (),
    .mc1_req_tag   (),
    .mc1_req_wdata (),
    .pt_out_valid  (),
    .pt_out_data   (),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .irq           ()
  );

  // Both clocks shift at 100 MHz
  always #5 clock = !clock;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int unsigned state [CHAINS];

  function automatic string polarity_name(bit polarity);
    string name;
    name = polarity ? "inverting" : "not inverting";
    return name;
  endfunction

  // Count the cycles in which a chain's output differs from its input delayed by a given length
  function automatic int mismatches(int chain, int delay, bit polarity, int cycles);
    int count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] != (sent[chain][cycle - delay + 1] ^ polarity)) count++;
    end
    return count;
  endfunction

  initial begin
    string chain_file;
    int handle;
    int longest = 0;
    int cycles;
    int failed = 0;

    // Read the chains traced in the database
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains=FILE given");
      $finish;
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("SCAN FAIL cannot open %s", chain_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      int inversions;
      if ($fscanf(handle, "%d %d %d", index, length[chain], inversions) != 3 || index != chain) begin
        $display("SCAN FAIL line %0d of %s is not chain %0d", chain + 1, chain_file, chain);
        $finish;
      end
      invert[chain] = inversions[0];
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end
    $fclose(handle);

    // Shift a pseudo-random stream through every chain at once, twice the longest chain and a little more
    cycles = 2 * longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("shifting %0d cycles, longest chain %0d flops", cycles, longest);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clock);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle - 1] = scan_out[chain];
      end
      if (cycle < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          state[chain] ^= state[chain] << 13;
          state[chain] ^= state[chain] >> 17;
          state[chain] ^= state[chain] << 5;
          sent[chain][cycle] = state[chain][0];
          scan_in[chain] = state[chain][0];
        end
      end
      if (cycle % 500 == 0) $display("  cycle %0d", cycle);
    end

    // Compare each chain's output with its input, delayed by its length and inverted by its parity
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      if (length[chain] <= 0) begin
        $display("SCAN MISS chain %0d was not traced in the database", chain);
        failed++;
        continue;
      end
      errors = mismatches(chain, length[chain], invert[chain], cycles);
      if (errors == 0) begin
        $display("  chain %2d: %4d flops, %s, %0d bits through unchanged", chain, length[chain],
          polarity_name(invert[chain]), cycles - length[chain] + 1);
      end else begin
        string found = "no length and polarity fits";
        for (int delay = 1; delay <= cycles - EXTRA_CYCLES; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (mismatches(chain, delay, polarity[0], cycles) == 0) begin
              found = $sformatf("shifts as %0d flops, %s", delay, polarity_name(polarity[0]));
            end
          end
        end
        $display("SCAN MISS chain %0d: %0d of %0d bits wrong for %0d flops, %s (%s)", chain, errors,
          cycles - length[chain] + 1, length[chain], polarity_name(invert[chain]), found);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains shift their length and content", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
