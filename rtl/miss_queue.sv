module miss_queue
  import llc_pkg::*;
#(
  parameter int CREDITS = 8,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // L3 push, with a victim's data at L4
  input  logic                   push_valid,
  input  logic [3:0]             push_opcode,
  input  logic [2:0]             push_partition,
  input  logic [TXN_BITS-1:0]    push_txn,
  input  logic [ADDR_BITS-1:0]   push_address,
  input  logic                   push_two,
  input  logic                   push_with_data,
  input  logic [2*DATA_BITS-1:0] push_data,
  input  logic [2*BE_BITS-1:0]   push_be,
  input  logic [1:0]             push_poison,
  input  logic                   complete_valid,
  input  logic [2*DATA_BITS-1:0] complete_data,
  input  logic [1:0]             complete_poison,

  // miss channel
  output logic                   valid,
  output logic [HEADER_BITS-1:0] header,
  output logic [DATA_BITS-1:0]   data,
  output logic [BE_BITS-1:0]     be,
  input  logic                   credit_return,

  // one entry freed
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
  logic                    second_q;
  logic                    credit_return_q;
  logic [4:0]              credit_q;
  logic                    send_first;
  logic                    send;
  logic                    pop;
  logic                    valid_q;
  logic [HEADER_BITS-1:0]  header_q;
  logic [DATA_BITS-1:0]    data_out_q;
  logic [BE_BITS-1:0]      be_out_q;
  logic                    beat;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic header_clk;
    logic data_clk;
    logic header_write;
    logic data_write;

    assign header_write = push_valid & (tail_q[INDEX_BITS-1:0] == INDEX_BITS'(e));
    assign data_write = (header_write & push_with_data) | (complete_valid & (victim_index_q == INDEX_BITS'(e)));

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_write),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_write),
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
      entry_data_q <= complete_valid ? complete_data : push_data;
      entry_poison_q <= complete_valid ? complete_poison : push_poison;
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
        complete_q[e] <= ~push_two | push_with_data;
      end else if (complete_valid && victim_index_q == INDEX_BITS'(e)) begin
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
      second_q <= 1'b0;
      credit_return_q <= 1'b0;
      credit_q <= 5'(CREDITS);
      valid_q <= 1'b0;
    end else begin
      if (push_valid) begin
        tail_q <= tail_q + 1'b1;
        victim_index_q <= tail_q[INDEX_BITS-1:0];
      end
      if (pop) begin
        head_q <= head_q + 1'b1;
      end
      second_q <= send_first & two_q[head_index];
      credit_return_q <= credit_return;
      credit_q <= credit_q + 5'(credit_return_q) - 5'(send);
      valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      header_q <= {address_q[head_index], txn_q[head_index], 3'b000, two_q[head_index] & poison_q[head_index][beat], beat, partition_q[head_index], opcode_q[head_index]};
      data_out_q <= two_q[head_index] ? (beat ? data_q[head_index][DATA_BITS +: DATA_BITS] : data_q[head_index][0 +: DATA_BITS]) : '0;
      be_out_q <= two_q[head_index] ? (beat ? be_q[head_index][BE_BITS +: BE_BITS] : be_q[head_index][0 +: BE_BITS]) : '0;
    end
  end

  assign valid = valid_q;
  assign header = header_q;
  assign data = data_out_q;
  assign be = be_out_q;
  assign freed = pop;

  // bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push_valid || count < POINTER_BITS'(DEPTH))
        else $error("miss queue overflow");
      assert (!(complete_valid && push_valid && push_with_data))
        else $error("miss queue data written twice in one cycle");
      assert (credit_q <= 5'(CREDITS))
        else $error("miss credits above the receiver depth");
    end
  end

endmodule
