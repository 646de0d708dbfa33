// Adrastea-SRE testbench package
package sre_tb_pkg;

  // global registers
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_TIMESTAMP  = 12'h010;

  // channel register offsets
  localparam logic [11:0] CH_CTRL           = 12'h00;
  localparam logic [11:0] CH_SCRUB_INTERVAL = 12'h04;
  localparam logic [11:0] CH_SCRUB_ADDR     = 12'h08;
  localparam logic [11:0] CH_LEVELS         = 12'h0C;
  localparam logic [11:0] CH_LOG_WR_PTR     = 12'h10;
  localparam logic [11:0] CH_LOG_RD_PTR     = 12'h14;
  localparam logic [11:0] CH_LOG_DATA_LO    = 12'h18;
  localparam logic [11:0] CH_LOG_DATA_HI    = 12'h1C;
  localparam logic [11:0] CH_CNT_CORRECTED     = 12'h20;
  localparam logic [11:0] CH_CNT_UNCORRECTABLE = 12'h24;
  localparam logic [11:0] CH_CNT_REPEAT        = 12'h28;
  localparam logic [11:0] CH_CNT_REPAIRED      = 12'h2C;
  localparam logic [11:0] CH_CNT_FAILED        = 12'h30;
  localparam logic [11:0] CH_CNT_CANCELLED     = 12'h34;
  localparam logic [11:0] CH_CNT_QUEUE_DROP    = 12'h38;
  localparam logic [11:0] CH_CNT_SET_DROP      = 12'h3C;
  localparam logic [11:0] CH_CNT_QUEUE_CHECK   = 12'h40;
  localparam logic [11:0] CH_CNT_RETURN_DROP   = 12'h44;
  localparam logic [11:0] CH_CNT_LOG_LOST      = 12'h48;
  localparam logic [11:0] CH_CNT_LOG_OVERFLOW  = 12'h4C;
  localparam logic [11:0] CH_CNT_PARITY        = 12'h50;

  localparam logic [31:0] BLOCK_ID = 32'h5352_4501;

  // controller tag sources
  localparam logic [1:0] SRC_LIVE   = 2'b00;
  localparam logic [1:0] SRC_SCRUB  = 2'b01;
  localparam logic [1:0] SRC_REPAIR = 2'b10;
  localparam logic [1:0] SRC_VERIFY = 2'b11;

  // log entry kinds
  localparam int KIND_CORRECTED     = 0;
  localparam int KIND_SECOND_UPSET  = 1;
  localparam int KIND_UNCORRECTABLE = 2;
  localparam int KIND_VERIFY_FAILED = 3;
  localparam int KIND_QUEUE_FULL    = 4;
  localparam int KIND_SET_FULL      = 5;
  localparam int KIND_QUEUE_CHECK   = 6;

  function automatic logic [11:0] channel_reg(input int channel, input logic [11:0] offset);
    return 12'h100 + 12'h100 * channel[11:0] + offset;
  endfunction

  // H-matrix column of codeword bit pos: weight-3 bytes, then the first
  // eight weight-5 bytes, then the unit columns of the check bits
  function automatic logic [7:0] column(input int pos);
    int count;
    logic [7:0] result;
    result = 8'h00;
    count = 0;
    if (pos >= 64) return 8'h01 << (pos - 64);
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value[7:0]) == weight) begin
          if (count == pos) result = value[7:0];
          count++;
        end
      end
    end
    return result;
  endfunction

  // column table, filled once by init_code
  logic [7:0] column_table [72];

  function automatic void init_code();
    for (int pos = 0; pos < 72; pos++) column_table[pos] = column(pos);
  endfunction

  function automatic logic [7:0] syndrome(input logic [71:0] codeword);
    logic [7:0] result;
    result = 8'h00;
    for (int pos = 0; pos < 72; pos++) begin
      if (codeword[pos]) result ^= column_table[pos];
    end
    return result;
  endfunction

  function automatic logic [71:0] encode(input logic [63:0] data);
    return {syndrome({8'h00, data}), data};
  endfunction

  function automatic logic [287:0] encode_word(input logic [255:0] data);
    logic [287:0] word;
    for (int index = 0; index < 4; index++) begin
      word[72*index +: 72] = encode(data[64*index +: 64]);
    end
    return word;
  endfunction

  function automatic logic [255:0] word_data(input logic [287:0] word);
    logic [255:0] data;
    for (int index = 0; index < 4; index++) begin
      data[64*index +: 64] = word[72*index +: 64];
    end
    return data;
  endfunction

  // bit position named by a syndrome, or -1
  function automatic int column_position(input logic [7:0] value);
    for (int pos = 0; pos < 72; pos++) begin
      if (column_table[pos] == value) return pos;
    end
    return -1;
  endfunction

  function automatic logic [71:0] codeword_of(input logic [287:0] word, input int index);
    return word[72*index +: 72];
  endfunction

  function automatic int wrong_bits(input logic [287:0] raw, input logic [287:0] truth, input int index);
    return $countones(raw[72*index +: 72] ^ truth[72*index +: 72]);
  endfunction

  // Source of a controller tag: bit 13 clear for live, else 10 repair, 10 with bit 11 set scrub, 11 verify
  function automatic logic [1:0] source_of(input logic [13:0] tag);
    if (!tag[13]) return SRC_LIVE;
    if (tag[12]) return SRC_VERIFY;
    if (tag[11]) return SRC_SCRUB;
    return SRC_REPAIR;
  endfunction

  function automatic string source_name(input logic [1:0] source);
    case (source)
      SRC_LIVE:   return "live";
      SRC_SCRUB:  return "scrub";
      SRC_REPAIR: return "repair";
      default:    return "verify";
    endcase
  endfunction

endpackage
