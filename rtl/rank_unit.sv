module rank_unit
  import llc_pkg::*;
#(
  parameter int PARTITIONS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // clearing after reset
  input  logic                    clear,
  input  logic [SET_BITS-1:0]     clear_index,

  // L0 read
  input  logic                    read_valid,
  input  logic [SET_BITS-1:0]     read_set,

  // L1 row into the L2 register
  input  logic                    l2_load,
  input  logic [SET_BITS-1:0]     l1_set,

  // L2 update
  input  logic                    l2_valid,
  input  logic [SET_BITS-1:0]     l2_set,
  input  logic                    l2_promote,
  input  logic                    l2_insert,
  input  logic [WAYS-1:0]         l2_hit,
  input  logic [WAYS-1:0]         l2_candidate,
  input  logic [2:0]              l2_partition,
  input  logic [PARTITIONS*5-1:0] quotas,
  output logic [WAYS-1:0]         l2_victim
);

  localparam int ROW_BITS = WAYS * WAY_BITS;

  // macro
  logic                  macro_read;
  logic [ROW_BITS-1:0]   macro_row;
  logic [ROW_BITS-1:0]   identity;
  logic [ROW_BITS-1:0]   repaired;
  logic [WAYS-1:0]       present;

  // L1 bypass and L2 row
  logic [ROW_BITS-1:0]   l1_row;
  logic                  row_clk;
  logic [ROW_BITS-1:0]   row_q;
  logic [ROW_BITS-1:0]   next_row;

  // write register, then the row last written
  logic                  write_load;
  logic                  write_q;
  logic [SET_BITS-1:0]   write_set_q;
  logic [ROW_BITS-1:0]   write_row_q;
  logic                  last_q;
  logic [SET_BITS-1:0]   last_set_q;
  logic [ROW_BITS-1:0]   last_row_q;

  // update terms
  logic [WAY_BITS-1:0]   rank [WAYS];
  logic [WAYS-1:0]       decoded [WAYS];
  logic [WAYS-1:0]       hit_rank;
  logic [WAYS-1:0]       partner;
  logic                  partner_any;
  logic [WAYS-1:0]       ranked_below [WAYS];
  logic [WAYS-1:0]       candidate_below;
  logic [WAYS-1:0]       candidate_under;
  logic [WAYS-1:0]       candidate_at_or_under;
  logic [ROW_BITS-1:0]   promoted_row;
  logic [WAY_BITS-1:0]   insert_rank;
  logic [4:0]            quota;
  logic                  victim_below;
  logic                  victim_above;

  for (genvar w = 0; w < WAYS; w++) begin : g_identity
    assign identity[w*WAY_BITS +: WAY_BITS] = WAY_BITS'(w);
  end

  // a read that meets the write of its row is dropped, and the row last written stands in for it
  assign macro_read = read_valid & ~(write_q & (write_set_q == read_set));

  regfile_128x64 u_ram (
    .clk           (clk),
    .read_enable   (macro_read),
    .read_address  (read_set),
    .read_data     (macro_row),
    .write_enable  (clear | write_q),
    .write_address (clear ? clear_index : write_set_q),
    .write_data    (clear ? identity : write_row_q),
    .write_mask    ('1)
  );

  // a row that is no permutation, after a flipped bit, restarts from the reset order
  always_comb begin
    present = '0;
    for (int w = 0; w < WAYS; w++) begin
      present[macro_row[w*WAY_BITS +: WAY_BITS]] = 1'b1;
    end
  end

  assign repaired = (&present) ? macro_row : identity;

  // bypass, newest first
  always_comb begin
    if (l2_valid && l2_set == l1_set) begin
      l1_row = promoted_row;
    end else if (write_q && write_set_q == l1_set) begin
      l1_row = write_row_q;
    end else if (last_q && last_set_q == l1_set) begin
      l1_row = last_row_q;
    end else begin
      l1_row = repaired;
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (l2_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= l1_row;
  end

  // decoded ranks
  for (genvar w = 0; w < WAYS; w++) begin : g_decode
    assign rank[w] = row_q[w*WAY_BITS +: WAY_BITS];
    for (genvar k = 0; k < WAYS; k++) begin : g_rank
      assign decoded[w][k] = rank[w] == WAY_BITS'(k);
    end
  end

  // hit swaps with the way one rank above
  always_comb begin
    hit_rank = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_rank = hit_rank | (decoded[w] & {WAYS{l2_hit[w]}});
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_partner
    assign partner[w] = |(decoded[w][WAYS-1:1] & hit_rank[WAYS-2:0]);
  end

  assign partner_any = ~hit_rank[WAYS-1];

  // pairwise order of the ranks, from which the insert needs no priority encoder
  for (genvar u = 0; u < WAYS; u++) begin : g_order
    for (genvar w = 0; w < WAYS; w++) begin : g_pair
      if (u < w) begin : g_compare
        assign ranked_below[u][w] = rank[u] < rank[w];
      end else if (u > w) begin : g_mirror
        assign ranked_below[u][w] = ~(rank[w] < rank[u]);
      end else begin : g_self
        assign ranked_below[u][w] = 1'b0;
      end
    end
  end

  // insert victim, the candidate of lowest rank
  for (genvar w = 0; w < WAYS; w++) begin : g_victim
    logic [WAYS-1:0] below_terms;

    for (genvar u = 0; u < WAYS; u++) begin : g_term
      assign below_terms[u] = l2_candidate[u] & ranked_below[u][w];
    end

    assign candidate_below[w] = |below_terms;
    assign l2_victim[w] = l2_candidate[w] & ~candidate_below[w];
  end

  // insert position from the partition's quota
  assign quota = quotas[l2_partition*5 +: 5];
  assign insert_rank = (quota == 5'd0) ? 4'd0 : ((quota > 5'd16) ? 4'd15 : 4'(quota - 5'd1));

  for (genvar w = 0; w < WAYS; w++) begin : g_position
    assign candidate_under[w] = l2_candidate[w] & (rank[w] < insert_rank);
    assign candidate_at_or_under[w] = l2_candidate[w] & (rank[w] <= insert_rank);
  end

  assign victim_below = |candidate_under;
  assign victim_above = ~(|candidate_at_or_under);

  // promoted row, which alone feeds the bypass: an insert holds younger operations on its set
  for (genvar w = 0; w < WAYS; w++) begin : g_promote
    always_comb begin
      promoted_row[w*WAY_BITS +: WAY_BITS] = rank[w];
      if (l2_promote) begin
        if (partner[w]) begin
          promoted_row[w*WAY_BITS +: WAY_BITS] = rank[w] - 4'd1;
        end else if (l2_hit[w] && partner_any) begin
          promoted_row[w*WAY_BITS +: WAY_BITS] = rank[w] + 4'd1;
        end
      end
    end
  end

  // next row
  for (genvar w = 0; w < WAYS; w++) begin : g_next
    logic up_to_insert;
    logic from_insert;

    assign up_to_insert = rank[w] <= insert_rank;
    assign from_insert = rank[w] >= insert_rank;

    always_comb begin
      next_row[w*WAY_BITS +: WAY_BITS] = promoted_row[w*WAY_BITS +: WAY_BITS];
      if (l2_insert) begin
        if (l2_victim[w]) begin
          next_row[w*WAY_BITS +: WAY_BITS] = insert_rank;
        end else if (victim_below && candidate_below[w] && up_to_insert) begin
          next_row[w*WAY_BITS +: WAY_BITS] = rank[w] - 4'd1;
        end else if (victim_above && !candidate_below[w] && from_insert) begin
          next_row[w*WAY_BITS +: WAY_BITS] = rank[w] + 4'd1;
        end
      end
    end
  end

  // write register
  assign write_load = l2_valid & (l2_promote | l2_insert);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      write_q <= write_load;
      last_q <= write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_set_q <= l2_set;
      write_row_q <= next_row;
    end
    if (write_q) begin
      last_set_q <= write_set_q;
      last_row_q <= write_row_q;
    end
  end

  // invariants
  logic [WAYS-1:0] written;

  always_comb begin
    written = '0;
    for (int w = 0; w < WAYS; w++) begin
      written[write_row_q[w*WAY_BITS +: WAY_BITS]] = 1'b1;
    end
  end

`ifndef SYNTHESIS
  // the registers start unknown in simulation, so the checks wait for a reset of this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!write_q || &written)
        else $error("rank row written is not a permutation");
      assert (!(l2_valid && l2_insert && l2_load && l2_set == l1_set))
        else $error("operation on the set of an insert one stage behind it");
      assert (!(macro_read && (clear || write_q) && read_set == (clear ? clear_index : write_set_q)))
        else $error("rank row read and written in one cycle");
    end
  end
`endif

endmodule
