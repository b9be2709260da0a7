module tag_array
  import llc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // clearing after reset
  input  logic                            clear,
  input  logic [SET_BITS-1:0]             clear_index,

  // L0 read
  input  logic                            read_valid,
  input  logic [SET_BITS-1:0]             read_set,

  // L1 row, from the macros or the corrected row
  input  logic [SET_BITS-1:0]             l1_set,
  output logic [WAYS*ENTRY_BITS-1:0]      l1_row,

  // L1 results, registered for L2
  input  logic                            l2_load,
  input  logic [WAYS*ENTRY_DATA_BITS-1:0] l1_clean,
  input  logic [WAYS-1:0]                 l1_hit,
  input  logic [WAYS-1:0]                 l1_uncorrectable,
  input  logic [WAYS-1:0]                 l1_candidate,
  output logic [WAYS-1:0]                 l2_hit,
  output logic [WAYS-1:0]                 l2_candidate,

  // L2 row write, done at L3 from the write register
  input  logic                            l2_write,
  input  logic                            l2_correction,
  input  logic                            l2_mark_dirty,
  input  logic                            l2_allocate,
  input  logic                            l2_new_dirty,
  input  logic [SET_BITS-1:0]             l2_set,
  input  logic [TAG_BITS-1:0]             l2_tag,
  input  logic [WAYS-1:0]                 l2_victim,
  output logic                            write_busy,
  output logic [SET_BITS-1:0]             write_set,

  // victim at L3
  output logic [WAY_BITS-1:0]             l3_victim_way,
  output logic [TAG_BITS-1:0]             l3_victim_tag,
  output logic                            l3_victim_dirty
);

  localparam int HALF_BITS = WAYS / 2 * ENTRY_BITS;

  // macros
  logic [3:0]                        bank_read;
  logic [3:0]                        bank_write;
  logic [HALF_BITS-1:0]              bank_read_data [4];
  logic [WAYS*ENTRY_BITS-1:0]        macro_row;

  // L2 row
  logic                              row_clk;
  logic [WAYS*ENTRY_DATA_BITS-1:0]   row_clean_q;
  logic [WAYS*ENTRY_CHECK_BITS-1:0]  row_check_q;
  logic [WAYS-1:0]                   row_uncorrectable_q;
  logic [WAYS-1:0]                   row_hit_q;
  logic [WAYS-1:0]                   row_candidate_q;

  // row write
  logic [WAYS-1:0]                   select;
  logic [ENTRY_DATA_BITS-1:0]        new_entry;
  logic [ENTRY_CHECK_BITS-1:0]       new_check;
  logic [WAYS*ENTRY_BITS-1:0]        next_row;
  logic [WAYS*ENTRY_BITS-1:0]        clear_row;
  logic [ENTRY_CHECK_BITS-1:0]       zero_check;
  logic                              write_clk;
  logic                              write_q;
  logic [SET_BITS-1:0]               write_set_q;
  logic [WAYS*ENTRY_BITS-1:0]        write_row_q;

  // corrected row
  logic                              corrected_load;
  logic                              corrected_clk;
  logic                              corrected_valid_q;
  logic [SET_BITS-1:0]               corrected_set_q;
  logic [WAYS*ENTRY_BITS-1:0]        corrected_row_q;
  logic                              corrected_use;
  logic                              corrected_use_q;

  // victim
  logic                              victim_clk;
  logic [WAY_BITS-1:0]               victim_way;
  logic [TAG_BITS-1:0]               victim_tag;
  logic                              victim_dirty;

  // macros, bank {set[6], way half}
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_read[b] = read_valid & (read_set[6] == b[1]);
    assign bank_write[b] = clear | (write_q & (write_set_q[6] == b[1]));

    sram_64x256 u_ram (
      .clk        (clk),
      .enable     (bank_read[b] | bank_write[b]),
      .write      (bank_write[b]),
      .address    (bank_write[b] ? (clear ? clear_index[5:0] : write_set_q[5:0]) : read_set[5:0]),
      .write_data (clear ? clear_row[b[0]*HALF_BITS +: HALF_BITS] : write_row_q[b[0]*HALF_BITS +: HALF_BITS]),
      .read_data  (bank_read_data[b])
    );
  end

  assign macro_row = l1_set[6] ? {bank_read_data[3], bank_read_data[2]} : {bank_read_data[1], bank_read_data[0]};

  // a reissued operation takes the corrected row in place of the macro output, chosen at L0
  assign corrected_use = corrected_load ? (l2_set == read_set) : (corrected_valid_q & (corrected_set_q == read_set));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_use_q <= 1'b0;
    end else begin
      corrected_use_q <= corrected_use;
    end
  end

  assign l1_row = corrected_use_q ? corrected_row_q : macro_row;

  // L2 row register
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (l2_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_clean_q <= l1_clean;
    row_uncorrectable_q <= l1_uncorrectable;
    row_hit_q <= l1_hit;
    row_candidate_q <= l1_candidate;
    for (int w = 0; w < WAYS; w++) begin
      row_check_q[w*ENTRY_CHECK_BITS +: ENTRY_CHECK_BITS] <= l1_row[w*ENTRY_BITS+ENTRY_DATA_BITS +: ENTRY_CHECK_BITS];
    end
  end

  assign l2_hit = row_hit_q;
  assign l2_candidate = row_candidate_q;

  // new entry
  assign new_entry = {3'b000, l2_new_dirty, 1'b1, l2_tag};

  ecc_encode #(
    .DATA_BITS  (ENTRY_DATA_BITS),
    .CHECK_BITS (ENTRY_CHECK_BITS)
  ) u_new_encode (
    .data  (new_entry),
    .check (new_check)
  );

  assign select = l2_allocate ? l2_victim : (l2_mark_dirty ? row_hit_q : '0);

  // a correction re-encodes every entry but the uncorrectable ones, which stay as read
  for (genvar w = 0; w < WAYS; w++) begin : g_entry
    logic [ENTRY_DATA_BITS-1:0]  clean;
    logic [ENTRY_CHECK_BITS-1:0] clean_check;

    assign clean = row_clean_q[w*ENTRY_DATA_BITS +: ENTRY_DATA_BITS];

    ecc_encode #(
      .DATA_BITS  (ENTRY_DATA_BITS),
      .CHECK_BITS (ENTRY_CHECK_BITS)
    ) u_encode (
      .data  (clean),
      .check (clean_check)
    );

    always_comb begin
      if (select[w]) begin
        next_row[w*ENTRY_BITS +: ENTRY_BITS] = {new_check, new_entry};
      end else if (l2_correction && !row_uncorrectable_q[w]) begin
        next_row[w*ENTRY_BITS +: ENTRY_BITS] = {clean_check, clean};
      end else begin
        next_row[w*ENTRY_BITS +: ENTRY_BITS] = {row_check_q[w*ENTRY_CHECK_BITS +: ENTRY_CHECK_BITS], clean};
      end
    end
  end

  // clearing writes invalid entries with their check bits
  ecc_encode #(
    .DATA_BITS  (ENTRY_DATA_BITS),
    .CHECK_BITS (ENTRY_CHECK_BITS)
  ) u_zero_encode (
    .data  ('0),
    .check (zero_check)
  );

  assign clear_row = {WAYS{zero_check, {ENTRY_DATA_BITS{1'b0}}}};

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= l2_write;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (l2_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set_q <= l2_set;
    write_row_q <= next_row;
  end

  assign write_busy = write_q;
  assign write_set = write_set_q;

  // corrected row follows every later write of its set
  assign corrected_load = l2_write & (l2_correction | (corrected_valid_q & (corrected_set_q == l2_set)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_valid_q <= 1'b0;
    end else if (corrected_load) begin
      corrected_valid_q <= 1'b1;
    end
  end

  clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (corrected_load),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    corrected_set_q <= l2_set;
    corrected_row_q <= next_row;
  end

  // victim entry
  always_comb begin
    victim_way = '0;
    victim_tag = '0;
    victim_dirty = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (l2_victim[w]) begin
        victim_way = victim_way | WAY_BITS'(w);
        victim_tag = victim_tag | row_clean_q[w*ENTRY_DATA_BITS +: TAG_BITS];
        victim_dirty = victim_dirty | (row_clean_q[w*ENTRY_DATA_BITS+TAG_BITS+1] & row_clean_q[w*ENTRY_DATA_BITS+TAG_BITS] & ~row_uncorrectable_q[w]);
      end
    end
  end

  clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (l2_allocate),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    l3_victim_way <= victim_way;
    l3_victim_tag <= victim_tag;
    l3_victim_dirty <= victim_dirty;
  end

`ifndef SYNTHESIS
  // the registers start unknown in simulation, so the checks wait for a reset of this module
  logic reset_seen = 1'b0;

  // port sharing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert ((bank_read & bank_write) == 4'b0000)
        else $error("tag bank read and written in one cycle");
    end
  end
`endif

endmodule
