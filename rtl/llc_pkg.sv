package llc_pkg;

  // address and line
  localparam int ADDR_BITS = 40;
  localparam int SET_BITS = 7;
  localparam int SETS = 128;
  localparam int WAYS = 16;
  localparam int WAY_BITS = 4;
  localparam int TAG_BITS = 21;
  localparam int SLICE_BITS = 6;
  localparam int WORDS = 16;
  localparam int BEAT_WORDS = 8;

  // flit
  localparam int HEADER_BITS = 64;
  localparam int DATA_BITS = 256;
  localparam int BE_BITS = 32;
  localparam int TXN_BITS = 12;

  // header fields
  localparam int H_OPCODE_LO = 0;
  localparam int H_PART_LO = 4;
  localparam int H_BEAT = 7;
  localparam int H_POISON = 8;
  localparam int H_TXN_LO = 12;
  localparam int H_ADDR_LO = 24;

  // inbound opcodes
  localparam logic [3:0] OP_READ = 4'h1;
  localparam logic [3:0] OP_WRITEBACK = 4'h2;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'h3;
  localparam logic [3:0] OP_CONFIG_READ = 4'h4;
  localparam logic [3:0] OP_FILL = 4'h8;

  // response opcodes
  localparam logic [3:0] RSP_DATA = 4'h1;
  localparam logic [3:0] RSP_WRITEBACK_ACK = 4'h2;
  localparam logic [3:0] RSP_CONFIG_ACK = 4'h3;
  localparam logic [3:0] RSP_CONFIG_DATA = 4'h4;
  localparam logic [3:0] RSP_ERROR = 4'hf;

  // miss channel opcodes
  localparam logic [3:0] MISS_READ = 4'h1;
  localparam logic [3:0] MISS_WRITEBACK = 4'h2;
  localparam logic [3:0] MISS_WRITE_PARTIAL = 4'h3;

  // tag entry: {check[5:0], zero[2:0], dirty, valid, tag[20:0]}
  localparam int ENTRY_BITS = 32;
  localparam int ENTRY_DATA_BITS = 26;
  localparam int ENTRY_CHECK_BITS = 6;

  // data word
  localparam int WORD_BITS = 32;
  localparam int WORD_CHECK_BITS = 7;
  localparam int CODE_BITS = 39;

  // shadow entry: {lru[3:0], valid, partial tag[10:0]}
  localparam int SHADOW_TAG_BITS = 11;
  localparam int SHADOW_ENTRY_BITS = 16;

  // queues and credits
  localparam int MSHRS = 16;
  localparam int MSHR_TARGETS = 4;
  localparam int CLASS0_DEPTH = 8;
  localparam int CLASS1_DEPTH = 8;

  // configuration registers, by word offset (header address bits [11:2])
  localparam logic [9:0] REG_CONTROL = 10'h000;
  localparam logic [9:0] REG_SLICE = 10'h001;
  localparam logic [9:0] REG_EPOCH_LENGTH = 10'h002;
  localparam logic [9:0] REG_SAMPLE_OFFSET = 10'h003;
  localparam logic [9:0] REG_STATUS = 10'h004;
  localparam logic [9:0] REG_EPOCH_COUNT = 10'h005;
  localparam logic [9:0] REG_QUOTA_BASE = 10'h010;
  localparam logic [9:0] REG_COUNTER_BASE = 10'h100;

endpackage
