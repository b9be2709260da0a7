module data_array
  import llc_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,

  // write data of the operation at L2
  input  logic                         write_data_load,
  input  logic [DATA_BITS-1:0]         head_data [2],
  input  logic [BE_BITS-1:0]           head_be [2],
  input  logic [1:0]                   head_poison,
  output logic [2*BE_BITS-1:0]         write_be,
  output logic [1:0]                   write_poison,
  output logic [2*DATA_BITS-1:0]       write_line,

  // L2 line read
  input  logic                         l2_read,
  input  logic [SET_BITS-1:0]          l2_set,
  input  logic [WAY_BITS-1:0]          l2_way,

  // L3 victim read, write line and write word registers, merge terms
  input  logic                         l3_read,
  input  logic [SET_BITS-1:0]          l3_set,
  input  logic [WAY_BITS-1:0]          l3_way,
  input  logic                         l3_line_load,
  input  logic                         l3_merge,
  input  logic                         l3_poison_all,

  // L4 line write
  input  logic                         l4_write,
  input  logic [SET_BITS-1:0]          l4_set,
  input  logic [WAY_BITS-1:0]          l4_way,

  // line register, holding the decoded line in the cycle after the read data
  output logic [WORDS*WORD_BITS-1:0]   decoded,
  output logic [WORDS-1:0]             word_uncorrectable
);

  // write data register
  logic                        write_data_clk;
  logic [2*DATA_BITS-1:0]      write_data_q;
  logic [2*BE_BITS-1:0]        write_be_q;
  logic [1:0]                  write_poison_q;

  // write line register, a copy of the write data beside the macros
  logic                        write_line_clk;
  logic [2*DATA_BITS-1:0]      write_line_q;

  // line register
  logic                        line_load_q;
  logic                        line_clk;
  logic [WORDS*WORD_BITS-1:0]  line_next;
  logic [WORDS-1:0]            uncorrectable_next;
  logic [WORDS*WORD_BITS-1:0]  line_q;
  logic [WORDS-1:0]            line_uncorrectable_q;

  // write word registers beside the macros, merged at L3 and encoded at L4
  logic                        write_word_clk;
  logic [WORDS*4-1:0]          keep;
  logic [WORDS-1:0]            partial;

  // macro access
  logic                        enable;
  logic [SET_BITS+WAY_BITS-1:0] address;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= {head_data[1], head_data[0]};
    write_be_q <= {head_be[1], head_be[0]};
    write_poison_q <= head_poison;
  end

  clock_gate u_write_line_gate (
    .clk         (clk),
    .enable      (l3_line_load),
    .test_enable (scan_en),
    .gated_clk   (write_line_clk)
  );

  always_ff @(posedge write_line_clk) begin
    write_line_q <= write_data_q;
  end

  assign write_line = write_line_q;
  assign write_be = write_be_q;
  assign write_poison = write_poison_q;

  // one access a cycle, kept apart by the issue reservations
  assign enable = l2_read | l3_read | l4_write;

  always_comb begin
    if (l4_write) begin
      address = {l4_set, l4_way};
    end else if (l3_read) begin
      address = {l3_set, l3_way};
    end else begin
      address = {l2_set, l2_way};
    end
  end

  // read data is at the macro outputs in the cycle after the access
  always_ff @(posedge clk) begin
    line_load_q <= l2_read | l3_read;
  end

  // bytes kept from the old line by a merge, and words that stay uncorrectable
  assign keep = {(WORDS*4){l3_merge}} & ~write_be_q;
  for (genvar k = 0; k < WORDS; k++) begin : g_partial
    assign partial[k] = l3_merge & ~(&write_be_q[k*4 +: 4]);
  end

  // the merge reads the decoded line of the L2 read in the cycle that the line register loads it, so
  // that only the encoder lies between the write word registers and the macro pins
  clock_gate u_write_word_gate (
    .clk         (clk),
    .enable      (l3_line_load),
    .test_enable (scan_en),
    .gated_clk   (write_word_clk)
  );

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic [CODE_BITS-1:0]       read_code;
    logic [WORD_BITS-1:0]       corrected;
    logic                       correctable;
    logic                       uncorrectable;
    logic [WORD_BITS-1:0]       merged;
    logic                       poison;
    logic [WORD_BITS-1:0]       word_q;
    logic                       poison_q;
    logic [WORD_CHECK_BITS-1:0] check;
    logic [WORD_CHECK_BITS-1:0] stored_check;

    // merge at L3 from the decoded read data and the write data
    for (genvar b = 0; b < 4; b++) begin : g_byte
      assign merged[b*8 +: 8] = keep[k*4+b] ? line_next[k*WORD_BITS+b*8 +: 8] : write_data_q[k*WORD_BITS+b*8 +: 8];
    end

    assign poison = write_poison_q[k / BEAT_WORDS] | l3_poison_all | (partial[k] & uncorrectable_next[k]);

    always_ff @(posedge write_word_clk) begin
      word_q <= merged;
      poison_q <= poison;
    end

    // poisoned words are stored with two check bits inverted
    ecc_encode #(
      .DATA_BITS  (WORD_BITS),
      .CHECK_BITS (WORD_CHECK_BITS)
    ) u_encode (
      .data  (word_q),
      .check (check)
    );

    assign stored_check = check ^ {5'b00000, {2{poison_q}}};

    sram_2048x39 u_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (l4_write),
      .address    (address),
      .write_data ({stored_check, word_q}),
      .read_data  (read_code)
    );

    ecc_decode #(
      .DATA_BITS  (WORD_BITS),
      .CHECK_BITS (WORD_CHECK_BITS)
    ) u_decode (
      .data          (read_code[WORD_BITS-1:0]),
      .check         (read_code[CODE_BITS-1:WORD_BITS]),
      .corrected     (corrected),
      .correctable   (correctable),
      .uncorrectable (uncorrectable)
    );

    assign line_next[k*WORD_BITS +: WORD_BITS] = corrected;
    assign uncorrectable_next[k] = uncorrectable;
  end

  // line register in the south band
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load_q),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= line_next;
    line_uncorrectable_q <= uncorrectable_next;
  end

  assign decoded = line_q;
  assign word_uncorrectable = line_uncorrectable_q;

endmodule
