// Request stage and pick
module sre_request (
  input  logic         clk,
  input  logic         rst_n,

  // channel state and control
  input  logic         ready,
  input  logic         epoch,
  input  logic         repair_en,

  // lookup request
  input  logic         lk_req_valid,
  output logic         lk_req_ready,
  input  logic         lk_req_write,
  input  logic [19:0]  lk_req_addr,
  input  logic [11:0]  lk_req_tag,
  input  logic [255:0] lk_req_wdata,

  // controller request
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic         mc_req_write,
  output logic [19:0]  mc_req_addr,
  output logic [13:0]  mc_req_tag,
  output logic [287:0] mc_req_wdata,

  // hazard window choices
  input  logic         hz_write_valid,
  input  logic [3:0]   hz_write_index,
  input  logic [19:0]  hz_write_addr,
  input  logic [287:0] hz_write_data,
  input  logic         hz_alloc_valid,
  input  logic [3:0]   hz_alloc_index,
  input  logic         hz_verify_valid,
  input  logic [3:0]   hz_verify_index,
  input  logic [19:0]  hz_verify_addr,

  // repair queue head
  input  logic         q_head_valid,
  input  logic [19:0]  q_head_addr,

  // scrub offer
  input  logic         scrub_due,
  input  logic [19:0]  scrub_read_addr,
  input  logic         scrub_pass,

  // picks
  output logic         pick_live_write,
  output logic [19:0]  pick_live_addr,
  output logic         pick_repair_read,
  output logic         pick_repair_write,
  output logic         pick_verify,
  output logic         pick_scrub,

  // requests that the controller took in the previous cycle
  output logic         take_read,
  output logic         take_update,
  output logic [19:0]  take_addr
);

  import sre_pkg::*;

  // Lookup skid, entry 0 is the head
  logic         skid0_valid;
  logic         skid0_write;
  logic [19:0]  skid0_addr;
  logic [11:0]  skid0_tag;
  logic [255:0] skid0_wdata;
  logic         skid1_valid;
  logic         skid1_write;
  logic [19:0]  skid1_addr;
  logic [11:0]  skid1_tag;
  logic [255:0] skid1_wdata;
  logic         skid_room;
  logic         take;
  logic         skid0_load;
  logic         skid1_load;
  logic         skid0_valid_next;
  logic         skid1_valid_next;

  // Encode stage
  logic         encode_valid;
  logic         encode_write;
  logic [19:0]  encode_addr;
  logic [11:0]  encode_tag;
  logic [287:0] encode_wdata;
  logic [31:0]  skid0_check;
  logic [287:0] skid0_codewords;
  logic         encode_take;

  // Pick
  logic         issue;
  logic         want_read;
  logic         select_live;
  logic         select_write;
  logic         select_read;
  logic         select_verify;
  logic         select_scrub;
  logic         pick_valid;
  logic         pick_write;
  logic [19:0]  pick_addr;
  logic [13:0]  pick_tag;
  logic [287:0] pick_wdata;

  // Output register and its spare entry
  logic         out_valid;
  logic         out_write;
  logic [19:0]  out_addr;
  logic [13:0]  out_tag;
  logic [287:0] out_wdata;
  logic         spare_valid;
  logic         spare_write;
  logic [19:0]  spare_addr;
  logic [13:0]  spare_tag;
  logic [287:0] spare_wdata;
  logic         out_load;
  logic         out_fill;
  logic         out_wdata_load;
  (* keep *) logic [19:0]  out_addr_next;
  (* keep *) logic [13:0]  out_tag_next;
  (* keep *) logic [287:0] out_wdata_next;
  logic         spare_load;
  logic         spare_fill;

  // Take a request while the skid has room and the channel is up
  assign lk_req_ready = skid_room & ready & rst_n;
  assign take = lk_req_valid & lk_req_ready;

  // Move the skid when the encode stage takes its head
  // The data registers load whenever their entry is free, and only the skid
  // flags look at lk_req_valid, so the port valid drives three flops rather
  // than every data enable.
  assign encode_take = !encode_valid | (select_live & issue);
  assign skid0_load = !skid0_valid | encode_take;
  assign skid1_load = !skid1_valid & !skid0_load;
  assign skid0_valid_next = skid0_load ? (skid1_valid | take) : 1'b1;
  assign skid1_valid_next = skid0_load ? (skid1_valid & take) : (skid1_valid | take);

  // Update skid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
      skid_room <= 1'b1;
    end else begin
      skid0_valid <= skid0_valid_next;
      skid1_valid <= skid1_valid_next;
      skid_room <= !skid1_valid_next;
    end
  end

  // Load skid entries
  always_ff @(posedge clk) begin
    if (skid0_load) begin
      if (skid1_valid) begin
        skid0_write <= skid1_write;
        skid0_addr <= skid1_addr;
        skid0_tag <= skid1_tag;
        skid0_wdata <= skid1_wdata;
      end else begin
        skid0_write <= lk_req_write;
        skid0_addr <= lk_req_addr;
        skid0_tag <= lk_req_tag;
        skid0_wdata <= lk_req_wdata;
      end
    end
    if (skid1_load) begin
      skid1_write <= lk_req_write;
      skid1_addr <= lk_req_addr;
      skid1_tag <= lk_req_tag;
      skid1_wdata <= lk_req_wdata;
    end
  end

  // Encode the skid head
  // The rows are built at elaboration, because the package functions loop
  // over the whole H-matrix on every call.
  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [63:0] ROW_MASK = h_row(row);
    for (genvar word = 0; word < CW_COUNT; word++) begin : g_word
      assign skid0_check[8*word+row] = ^(skid0_wdata[64*word +: 64] & ROW_MASK);
    end
  end

  for (genvar word = 0; word < CW_COUNT; word++) begin : g_codeword
    assign skid0_codewords[72*word +: 72] = {skid0_check[8*word +: 8], skid0_wdata[64*word +: 64]};
  end

  // Update the encode stage flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_valid <= 1'b0;
    end else if (encode_take) begin
      encode_valid <= skid0_valid;
    end
  end

  // Load the encode stage
  always_ff @(posedge clk) begin
    if (encode_take & skid0_valid) begin
      encode_write <= skid0_write;
      encode_addr <= skid0_addr;
      encode_tag <= skid0_tag;
    end
    if (encode_take & skid0_valid & skid0_write) begin
      encode_wdata <= skid0_codewords;
    end
  end

  // Choose the source from registered state only
  assign issue = !spare_valid & ready;
  assign want_read = hz_alloc_valid & q_head_valid & repair_en;
  assign select_live = encode_valid;
  assign select_write = !encode_valid & hz_write_valid;
  assign select_read = !encode_valid & !hz_write_valid & want_read;
  assign select_verify = !encode_valid & !hz_write_valid & !want_read & hz_verify_valid;
  assign select_scrub = !encode_valid & !hz_write_valid & !want_read & !hz_verify_valid & scrub_due;
  assign pick_valid = issue & (encode_valid | hz_write_valid | want_read | hz_verify_valid | scrub_due);

  // Issue to the units
  assign pick_live_write = issue & select_live & encode_write;
  assign pick_live_addr = encode_addr;
  assign pick_repair_write = issue & select_write;
  assign pick_repair_read = issue & select_read;
  assign pick_verify = issue & select_verify;
  assign pick_scrub = issue & select_scrub;

  // Build the picked request
  assign pick_write = select_live ? encode_write : select_write;
  assign pick_wdata = encode_valid ? encode_wdata : hz_write_data;

  always_comb begin
    pick_addr = ({20{select_live}} & encode_addr)
              | ({20{select_write}} & hz_write_addr)
              | ({20{select_read}} & q_head_addr)
              | ({20{select_verify}} & hz_verify_addr)
              | ({20{select_scrub}} & scrub_read_addr);
  end

  always_comb begin
    pick_tag = ({14{select_live}} & {1'b0, epoch, encode_tag})
             | ({14{select_write}} & {2'b10, 7'd0, epoch, hz_write_index})
             | ({14{select_read}} & {2'b10, 7'd0, epoch, hz_alloc_index})
             | ({14{select_verify}} & {2'b11, 7'd0, epoch, hz_verify_index})
             | ({14{select_scrub}} & {3'b101, 6'd0, epoch, 3'd0, scrub_pass});
  end

  // Advance the output register
  // The spare entry takes a pick that arrives while the controller stalls.
  // The pick only looks at the spare flag, so nothing runs from
  // mc_req_ready into it.
  assign out_load = !out_valid | mc_req_ready;
  assign out_fill = out_load & (spare_valid | pick_valid);
  assign out_wdata_load = out_load & (spare_valid ? spare_write : (pick_valid & pick_write));
  assign spare_load = pick_valid & !out_load;
  assign spare_fill = pick_valid & !spare_valid;

  // Reset the write flag with the valid, so that mc_req_write is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_write <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= spare_valid | pick_valid;
      end
      if (out_fill) begin
        out_write <= spare_valid ? spare_write : pick_write;
      end
      spare_valid <= spare_valid ? !out_load : spare_load;
    end
  end

  // Choose the output register's next request
  // The next-request nets are kept through synthesis, so that the data mux is mapped apart from the register
  // enables and mc_req_ready reaches only the last gate in front of each register, which the flow places beside it.
  assign out_addr_next = spare_valid ? spare_addr : pick_addr;
  assign out_tag_next = spare_valid ? spare_tag : pick_tag;
  assign out_wdata_next = spare_valid ? spare_wdata : pick_wdata;

  // Load the output register from the spare or the pick
  always_ff @(posedge clk) begin
    if (out_fill) begin
      out_addr <= out_addr_next;
      out_tag <= out_tag_next;
    end
    if (out_wdata_load) begin
      out_wdata <= out_wdata_next;
    end
  end

  // Park a stalled pick in the spare entry
  // The spare's data follows every pick while the spare is free, and only
  // spare_valid waits for mc_req_ready, so the port ready reaches the output
  // register's enables alone.
  always_ff @(posedge clk) begin
    if (spare_fill) begin
      spare_write <= pick_write;
      spare_addr <= pick_addr;
      spare_tag <= pick_tag;
    end
    if (spare_fill & pick_write) begin
      spare_wdata <= pick_wdata;
    end
  end

  // Note each request that the controller takes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_read <= 1'b0;
      take_update <= 1'b0;
    end else begin
      take_read <= out_valid & mc_req_ready & !out_write;
      take_update <= out_valid & mc_req_ready & out_write & ~out_tag[13];
    end
  end

  always_ff @(posedge clk) begin
    take_addr <= out_addr;
  end

  assign mc_req_valid = out_valid;
  assign mc_req_write = out_write;
  assign mc_req_addr = out_addr;
  assign mc_req_tag = out_tag;
  assign mc_req_wdata = out_wdata;

endmodule
