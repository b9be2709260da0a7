module umon #(
  parameter int PARTITIONS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic [6:0]                clear_index,
  input  logic                      lookup_valid,
  input  logic [2:0]                lookup_partition,
  input  logic [6:0]                lookup_set,
  input  logic [10:0]               lookup_tag,
  input  logic                      commit,
  input  logic [2:0]                sample_offset,
  input  logic                      count_enable,
  input  logic                      halve,
  output logic [PARTITIONS*256-1:0] counters
);

  localparam int SHADOWS = (PARTITIONS + 3) / 4;
  localparam int ENTRIES = 16;
  localparam int COUNTERS = PARTITIONS * 16;
  localparam int INDEX_BITS = $clog2(COUNTERS);

  // sampled lookup at L0
  logic                     sample;
  logic [5:0]               lookup_row;
  logic [SHADOWS-1:0]       busy;
  logic [SHADOWS-1:0]       read_select;
  logic [SHADOWS-1:0]       write_select;
  logic                     clear_write;

  // shadow macros
  logic [SHADOWS-1:0]       macro_enable;
  logic [SHADOWS-1:0]       macro_write;
  logic [SHADOWS-1:0][5:0]  macro_address;
  logic [255:0]             macro_write_data;
  logic [SHADOWS-1:0][255:0] macro_read_data;

  // L1
  logic [SHADOWS-1:0]       stage1_shadow;
  logic [2:0]               stage1_partition;
  logic [5:0]               stage1_row;
  logic [10:0]              stage1_tag;
  logic [255:0]             row;
  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       match;
  logic [ENTRIES-1:0]       free;
  logic [ENTRIES-1:0]       first_free;
  logic [ENTRIES-1:0]       oldest;
  logic [ENTRIES-1:0]       replace;
  logic                     hit;
  logic [3:0]               hit_position;
  logic [4:0]               limit;
  logic [255:0]             next_row;

  // L2
  logic [SHADOWS-1:0]       stage2_shadow;
  logic                     stage2_hit;
  logic                     stage2_commit;
  logic [5:0]               stage2_row;
  logic [255:0]             stage2_data;
  logic [INDEX_BITS-1:0]    stage2_index;

  // L3
  logic                     stage3_count;
  logic [INDEX_BITS-1:0]    stage3_index;
  logic [15:0]              stage3_value;
  logic [15:0]              incremented;
  logic [COUNTERS-1:0][15:0] counter_q;

  assign sample = lookup_valid & count_enable & ~clear & (lookup_set[2:0] == sample_offset);
  assign lookup_row = {lookup_partition[1:0], lookup_set[6:3]};
  assign clear_write = clear & ~clear_index[6];

  // macro ports
  for (genvar s = 0; s < SHADOWS; s++) begin : g_shadow
    assign busy[s] = stage1_shadow[s] | stage2_shadow[s];
    assign read_select[s] = sample & ~busy[s] & ((lookup_partition >> 2) == 3'(s));
    assign write_select[s] = stage2_shadow[s] & stage2_commit;
    assign macro_enable[s] = clear_write | read_select[s] | write_select[s];
    assign macro_write[s] = clear_write | write_select[s];
    assign macro_address[s] = clear_write ? clear_index[5:0] : (write_select[s] ? stage2_row : lookup_row);

    sram_64x256 u_ram (
      .clk        (clk),
      .enable     (macro_enable[s]),
      .write      (macro_write[s]),
      .address    (macro_address[s]),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[s])
    );
  end

  assign macro_write_data = clear_write ? '0 : stage2_data;

  // L0 to L1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_shadow <= '0;
    end else begin
      stage1_shadow <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    stage1_partition <= lookup_partition;
    stage1_row <= lookup_row;
    stage1_tag <= lookup_tag;
  end

  // row of the shadow read last cycle; the macro output is unknown in any other cycle
  always_comb begin
    row = '0;
    for (int s = 0; s < SHADOWS; s++) begin
      row = row | (macro_read_data[s] & {256{stage1_shadow[s]}});
    end
  end

  // entry compare
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign valid[e] = row[16*e+11];
    assign match[e] = valid[e] & (row[16*e +: 11] == stage1_tag);
    assign free[e] = ~valid[e];
    assign oldest[e] = valid[e] & (row[16*e+12 +: 4] == 4'd15);
  end

  assign hit = |match;
  assign first_free = free & (~free + 16'd1);

  always_comb begin
    hit_position = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit_position = hit_position | (row[16*e+12 +: 4] & {4{match[e]}});
    end
  end

  // a miss takes the lowest invalid entry, else the one at position 15
  assign replace = hit ? match : ((|free) ? first_free : oldest);
  assign limit = hit ? {1'b0, hit_position} : 5'd16;

  // new lru row: the entry used goes to position 0, valid entries above it move down one
  for (genvar e = 0; e < ENTRIES; e++) begin : g_update
    always_comb begin
      next_row[16*e +: 16] = row[16*e +: 16];
      if (replace[e]) begin
        next_row[16*e +: 16] = {4'd0, 1'b1, stage1_tag};
      end else if (valid[e] && {1'b0, row[16*e+12 +: 4]} < limit) begin
        next_row[16*e+12 +: 4] = row[16*e+12 +: 4] + 4'd1;
      end
    end
  end

  // L1 to L2; the operation commits at L2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_shadow <= '0;
    end else begin
      stage2_shadow <= stage1_shadow;
    end
  end

  assign stage2_commit = (|stage2_shadow) & commit;

  always_ff @(posedge clk) begin
    stage2_hit <= hit;
    stage2_row <= stage1_row;
    stage2_data <= next_row;
    stage2_index <= INDEX_BITS'({stage1_partition, hit_position});
  end

  // L2 to L3: read the counter, written back a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_count <= 1'b0;
    end else begin
      stage3_count <= stage2_commit & stage2_hit & ~halve;
    end
  end

  always_ff @(posedge clk) begin
    stage3_index <= stage2_index;
    stage3_value <= counter_q[stage2_index];
  end

  assign incremented = (stage3_value == 16'hffff) ? stage3_value : stage3_value + 16'd1;

  // counters; an increment still in flight when halve pulses is dropped, so every counter only halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else if (halve) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_q[i] <= counter_q[i] >> 1;
      end
    end else if (stage3_count) begin
      counter_q[stage3_index] <= incremented;
    end
  end

  assign counters = counter_q;

`ifndef SYNTHESIS
  // the registers start unknown in simulation, so the checks wait for a reset of this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the read port and the write-back never meet because the macro stays busy until its write
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (read_select & write_select) == '0);

  // one partition's accesses are at least three cycles apart, so the read of a counter never misses its write
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(stage2_commit && stage2_hit && stage3_count && stage2_index == stage3_index));
`endif

endmodule
