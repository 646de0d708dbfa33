// Adrastea-SRE shared definitions
package sre_pkg;

  localparam int ADDR_W   = 20;
  localparam int TAG_W    = 12;
  localparam int MC_TAG_W = 14;
  localparam int DATA_W   = 256;
  localparam int CW_W     = 288;
  localparam int CW_COUNT = 4;

  // request sources
  localparam logic [1:0] SRC_LIVE   = 2'b00;
  localparam logic [1:0] SRC_SCRUB  = 2'b01;
  localparam logic [1:0] SRC_REPAIR = 2'b10;
  localparam logic [1:0] SRC_VERIFY = 2'b11;

  // Source of a controller tag
  // Bit 13 is 0 for a live request, whose reset epoch is bit 12. The block's
  // own requests have 10 for a repair, 10 with bit 11 set for a scrub and 11
  // for a verify, with the reset epoch in bit 4.
  function automatic logic [1:0] tag_source(input logic [13:0] tag);
    if (!tag[13]) begin
      return SRC_LIVE;
    end else if (tag[12]) begin
      return SRC_VERIFY;
    end else if (tag[11]) begin
      return SRC_SCRUB;
    end
    return SRC_REPAIR;
  endfunction

  function automatic logic tag_epoch(input logic [13:0] tag);
    return tag[13] ? tag[4] : tag[12];
  endfunction

  // H-matrix column of codeword bit pos (0 to 63 data, 64 to 71 check).
  // Data columns are the 56 weight-3 bytes in ascending order, then the
  // first 8 weight-5 bytes in ascending order.
  function automatic logic [7:0] h_column(input int pos);
    int count;
    logic [7:0] column;
    column = 8'h00;
    if (pos >= 64) begin
      column = 8'h01 << (pos - 64);
    end else begin
      count = 0;
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == 3) begin
          if (count == pos) column = value[7:0];
          count++;
        end
      end
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == 5) begin
          if (count == pos) column = value[7:0];
          count++;
        end
      end
    end
    return column;
  endfunction

  // data bits that feed check bit row
  function automatic logic [63:0] h_row(input int row);
    logic [63:0] mask;
    for (int pos = 0; pos < 64; pos++) begin
      mask[pos] = h_column(pos)[row];
    end
    return mask;
  endfunction

  // check bits of one 64-bit data word
  function automatic logic [7:0] hsiao_check(input logic [63:0] data);
    logic [7:0] check;
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & h_row(row));
    end
    return check;
  endfunction

  // (72,64) codeword: data in bits 63:0, check bits in 71:64
  function automatic logic [71:0] hsiao_encode(input logic [63:0] data);
    return {hsiao_check(data), data};
  endfunction

  function automatic logic [7:0] hsiao_syndrome(input logic [71:0] codeword);
    return hsiao_check(codeword[63:0]) ^ codeword[71:64];
  endfunction

  // one-hot error position of a syndrome; all zero when it names no bit
  function automatic logic [71:0] hsiao_position(input logic [7:0] syndrome);
    logic [71:0] hit;
    for (int pos = 0; pos < 72; pos++) begin
      hit[pos] = (syndrome == h_column(pos));
    end
    return hit;
  endfunction

endpackage
