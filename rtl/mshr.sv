module mshr
  import llc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // L1 match, with the read at L2 that may allocate standing in as a new entry
  input  logic [TAG_BITS+SET_BITS-1:0] l1_line,
  input  logic                        pending,
  output logic                        match_any,
  output logic [3:0]                  match_index,

  // L1 fill lookup
  input  logic [3:0]                  fill_index,
  output logic                        fill_waiting,
  output logic [2:0]                  fill_partition,

  // L2 target count, allocate or join
  input  logic [TAG_BITS+SET_BITS-1:0] l2_line,
  input  logic [3:0]                  l2_index,
  output logic [2:0]                  l2_count,
  input  logic                        allocate,
  input  logic                        join_target,
  input  logic [TXN_BITS-1:0]         txn,
  input  logic [2:0]                  partition,
  input  logic                        poison,
  output logic [3:0]                  free_index,

  // L3 fill targets and retire
  input  logic                        retire,
  input  logic [3:0]                  retire_index,
  output logic [2:0]                  target_count,
  output logic [TXN_BITS-1:0]         target_txn [MSHR_TARGETS],
  output logic [2:0]                  target_partition [MSHR_TARGETS],
  output logic                        target_poison,

  output logic [MSHRS-1:0]            busy
);

  localparam int LINE_BITS = TAG_BITS + SET_BITS;

  logic [MSHRS-1:0]           valid_q;
  logic [2:0]                 count_q [MSHRS];
  logic [LINE_BITS-1:0]       line_q [MSHRS];
  logic                       poison_q [MSHRS];
  logic [TXN_BITS-1:0]        txn_q [MSHRS][MSHR_TARGETS];
  logic [2:0]                 partition_q [MSHRS][MSHR_TARGETS];
  logic [MSHRS-1:0]           match;
  logic                       pending_match;
  logic [3:0]                 table_index;

  // match at L1
  for (genvar m = 0; m < MSHRS; m++) begin : g_match
    assign match[m] = valid_q[m] & (line_q[m] == l1_line);
  end

  always_comb begin
    table_index = '0;
    for (int m = 0; m < MSHRS; m++) begin
      if (match[m]) begin
        table_index = table_index | 4'(m);
      end
    end
  end

  // an entry allocated at L2 in this cycle is visible to the next lookup
  assign pending_match = pending & (l2_line == l1_line);
  assign match_any = (|match) | pending_match;
  assign match_index = pending_match ? free_index : table_index;

  // fill lookup
  assign fill_waiting = valid_q[fill_index] & (line_q[fill_index] == l1_line);
  assign fill_partition = partition_q[fill_index][0];

  // target count at L2, with every older join already written
  assign l2_count = count_q[l2_index];

  // lowest free entry
  always_comb begin
    free_index = '0;
    for (int m = MSHRS - 1; m >= 0; m--) begin
      if (!valid_q[m]) begin
        free_index = 4'(m);
      end
    end
  end

  // entries
  for (genvar m = 0; m < MSHRS; m++) begin : g_entry
    logic entry_clk;
    logic entry_allocate;
    logic entry_join;

    assign entry_allocate = allocate & (free_index == 4'(m));
    assign entry_join = join_target & (l2_index == 4'(m));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[m] <= 1'b0;
        count_q[m] <= '0;
      end else if (entry_allocate) begin
        valid_q[m] <= 1'b1;
        count_q[m] <= 3'd1;
      end else if (entry_join) begin
        count_q[m] <= count_q[m] + 3'd1;
      end else if (retire && retire_index == 4'(m)) begin
        valid_q[m] <= 1'b0;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_allocate | entry_join),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [LINE_BITS-1:0] entry_line_q;
    logic                 entry_poison_q;
    logic [TXN_BITS-1:0]  entry_txn_q [MSHR_TARGETS];
    logic [2:0]           entry_partition_q [MSHR_TARGETS];

    always_ff @(posedge entry_clk) begin
      if (entry_allocate) begin
        entry_line_q <= l2_line;
        entry_poison_q <= poison;
      end
      for (int t = 0; t < MSHR_TARGETS; t++) begin
        if ((entry_allocate && t == 0) || (!entry_allocate && count_q[m] == 3'(t))) begin
          entry_txn_q[t] <= txn;
          entry_partition_q[t] <= partition;
        end
      end
    end

    assign line_q[m] = entry_line_q;
    assign poison_q[m] = entry_poison_q;
    assign txn_q[m] = entry_txn_q;
    assign partition_q[m] = entry_partition_q;
  end

  // targets of the retiring entry
  assign target_count = count_q[retire_index];
  assign target_poison = poison_q[retire_index];

  for (genvar t = 0; t < MSHR_TARGETS; t++) begin : g_target
    assign target_txn[t] = txn_q[retire_index][t];
    assign target_partition[t] = partition_q[retire_index][t];
  end

  assign busy = valid_q;

`ifndef SYNTHESIS
  // the registers start unknown in simulation, so the checks wait for a reset of this module
  logic reset_seen = 1'b0;

  // one entry per line, and no join into a retiring entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      for (int i = 0; i < MSHRS; i++) begin
        for (int j = i + 1; j < MSHRS; j++) begin
          assert (!(valid_q[i] && valid_q[j] && line_q[i] == line_q[j]))
            else $error("two MSHRs hold one line");
        end
      end
      for (int m = 0; m < MSHRS; m++) begin
        assert (!(allocate && valid_q[m] && line_q[m] == l2_line))
          else $error("MSHR allocated for a line that has one");
      end
      assert (!(allocate && valid_q == '1))
        else $error("MSHR allocated with none free");
      assert (!(join_target && retire && l2_index == retire_index))
        else $error("MSHR joined while it retires");
      assert (!(join_target && l2_count == 3'(MSHR_TARGETS)))
        else $error("MSHR joined beyond its targets");
    end
  end
`endif

endmodule
