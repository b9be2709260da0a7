module miss_queue
  import llc_pkg::*;
#(
  parameter int CREDITS = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // L3 push, with the data of a victim or a forwarded write at L5
  input  logic                   push_valid,
  input  logic [3:0]             push_opcode,
  input  logic [2:0]             push_partition,
  input  logic [TXN_BITS-1:0]    push_txn,
  input  logic [ADDR_BITS-1:0]   push_address,
  input  logic                   push_two,
  input  logic [2*BE_BITS-1:0]   push_be,
  input  logic [1:0]             push_poison,
  input  logic                   complete_valid,
  input  logic [2*DATA_BITS-1:0] victim_data,
  input  logic [2*DATA_BITS-1:0] write_data,
  input  logic [1:0]             complete_poison,

  // miss channel
  output logic                   valid,
  output logic [HEADER_BITS-1:0] header,
  output logic [DATA_BITS-1:0]   data,
  output logic [BE_BITS-1:0]     be,
  input  logic                   credit_return,

  // one entry freed, a cycle after it was sent
  output logic                   freed
);

  localparam int POINTER_BITS = $clog2(DEPTH) + 1;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // entries
  logic [3:0]             opcode_q [DEPTH];
  logic [2:0]             partition_q [DEPTH];
  logic [TXN_BITS-1:0]    txn_q [DEPTH];
  logic [ADDR_BITS-1:0]   address_q [DEPTH];
  logic                   two_q [DEPTH];
  logic [1:0]             poison_q [DEPTH];
  logic [2*DATA_BITS-1:0] data_q [DEPTH];
  logic [2*BE_BITS-1:0]   be_q [DEPTH];
  logic [DEPTH-1:0]       complete_q;

  // pointers and channel state
  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] count;
  logic [INDEX_BITS-1:0]   head_index;
  logic [INDEX_BITS-1:0]   victim_index_q;
  logic [INDEX_BITS-1:0]   complete_index_q;
  logic                    push_victim_q;
  logic                    complete_victim_q;
  logic [2*DATA_BITS-1:0]  complete_data;
  logic                    second_q;
  logic                    credit_return_q;
  logic [4:0]              credit_q;
  logic                    send_first;
  logic                    send;
  logic                    pop;
  logic                    valid_q;
  logic                    freed_q;
  logic                    out_clk;
  logic [HEADER_BITS-1:0]  header_q;
  logic [DATA_BITS-1:0]    data_out_q;
  logic [BE_BITS-1:0]      be_out_q;
  logic                    beat;
  logic [HEADER_BITS-1:0]  header_next;
  logic [DATA_BITS-1:0]    data_next;
  logic [BE_BITS-1:0]      be_next;

  // a victim completes from the line register, a forwarded write from the write line register
  assign complete_data = complete_victim_q ? victim_data : write_data;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic header_clk;
    logic data_clk;
    logic header_write;
    logic complete_write;

    assign header_write = push_valid & (tail_q[INDEX_BITS-1:0] == INDEX_BITS'(e));
    assign complete_write = complete_valid & (complete_index_q == INDEX_BITS'(e));

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_write),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (complete_write),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [3:0]             entry_opcode_q;
    logic [2:0]             entry_partition_q;
    logic [TXN_BITS-1:0]    entry_txn_q;
    logic [ADDR_BITS-1:0]   entry_address_q;
    logic                   entry_two_q;
    logic [2*BE_BITS-1:0]   entry_be_q;
    logic [2*DATA_BITS-1:0] entry_data_q;
    logic [1:0]             entry_poison_q;

    always_ff @(posedge header_clk) begin
      entry_opcode_q <= push_opcode;
      entry_partition_q <= push_partition;
      entry_txn_q <= push_txn;
      entry_address_q <= push_address;
      entry_two_q <= push_two;
      entry_be_q <= push_be;
    end

    always_ff @(posedge data_clk) begin
      entry_data_q <= complete_data;
    end

    always_ff @(posedge clk) begin
      if (header_write) begin
        entry_poison_q <= push_poison;
      end else if (complete_write) begin
        entry_poison_q <= complete_poison;
      end
    end

    assign opcode_q[e] = entry_opcode_q;
    assign partition_q[e] = entry_partition_q;
    assign txn_q[e] = entry_txn_q;
    assign address_q[e] = entry_address_q;
    assign two_q[e] = entry_two_q;
    assign be_q[e] = entry_be_q;
    assign data_q[e] = entry_data_q;
    assign poison_q[e] = entry_poison_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete_q[e] <= 1'b0;
      end else if (header_write) begin
        complete_q[e] <= ~push_two;
      end else if (complete_write) begin
        complete_q[e] <= 1'b1;
      end
    end
  end

  // the beats of a write go back to back
  assign count = tail_q - head_q;
  assign head_index = head_q[INDEX_BITS-1:0];
  assign send_first = !second_q && count != '0 && complete_q[head_index] && credit_q >= (two_q[head_index] ? 5'd2 : 5'd1);
  assign send = second_q | send_first;
  assign beat = second_q;
  assign pop = second_q | (send_first & ~two_q[head_index]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      head_q <= '0;
      victim_index_q <= '0;
      complete_index_q <= '0;
      push_victim_q <= 1'b0;
      complete_victim_q <= 1'b0;
      second_q <= 1'b0;
      credit_return_q <= 1'b0;
      credit_q <= 5'(CREDITS);
      valid_q <= 1'b0;
      freed_q <= 1'b0;
    end else begin
      if (push_valid) begin
        tail_q <= tail_q + 1'b1;
        victim_index_q <= tail_q[INDEX_BITS-1:0];
        push_victim_q <= push_opcode == MISS_WRITEBACK;
      end
      if (pop) begin
        head_q <= head_q + 1'b1;
      end

      // the data of a two-flit entry arrives two cycles after its push
      complete_index_q <= victim_index_q;
      complete_victim_q <= push_victim_q;
      second_q <= send_first & two_q[head_index];
      credit_return_q <= credit_return;
      credit_q <= credit_q + 5'(credit_return_q) - 5'(send);
      valid_q <= send;
      freed_q <= pop;
    end
  end

  // output flops behind a clock gate; a read carries no data
  assign header_next = {address_q[head_index], txn_q[head_index], 3'b000, two_q[head_index] & poison_q[head_index][beat], beat, partition_q[head_index], opcode_q[head_index]};
  assign data_next = two_q[head_index] ? (beat ? data_q[head_index][DATA_BITS +: DATA_BITS] : data_q[head_index][0 +: DATA_BITS]) : '0;
  assign be_next = two_q[head_index] ? (beat ? be_q[head_index][BE_BITS +: BE_BITS] : be_q[head_index][0 +: BE_BITS]) : '0;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    header_q <= header_next;
    data_out_q <= data_next;
    be_out_q <= be_next;
  end

  assign valid = valid_q;
  assign header = header_q;
  assign data = data_out_q;
  assign be = be_out_q;
  assign freed = freed_q;

`ifndef SYNTHESIS
  // the registers start unknown in simulation, so the checks wait for a reset of this module
  logic reset_seen = 1'b0;

  // bounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!push_valid || count < POINTER_BITS'(DEPTH))
        else $error("miss queue overflow");
      assert (!(complete_valid && push_valid && complete_index_q == tail_q[INDEX_BITS-1:0]))
        else $error("miss queue entry written twice in one cycle");
      assert (credit_q <= 5'(CREDITS))
        else $error("miss credits above the receiver depth");
    end
  end
`endif

endmodule
