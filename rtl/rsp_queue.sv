module rsp_queue
  import llc_pkg::*;
#(
  parameter int CREDITS = 8,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // L3 push of one response, or of the targets of a fill
  input  logic                   push_valid,
  input  logic [2:0]             push_count,
  input  logic                   push_line,
  input  logic [3:0]             push_opcode,
  input  logic [ADDR_BITS-1:0]   push_address,
  input  logic [TXN_BITS-1:0]    push_txn [MSHR_TARGETS],
  input  logic [2:0]             push_partition [MSHR_TARGETS],
  input  logic [2*DATA_BITS-1:0] push_data,
  input  logic [1:0]             push_poison,

  // response channel
  output logic                   valid,
  output logic [HEADER_BITS-1:0] header,
  output logic [DATA_BITS-1:0]   data,
  input  logic                   credit_return,

  // one slot freed
  output logic                   freed
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // entries
  logic [3:0]             opcode_q [DEPTH];
  logic [2:0]             partition_q [DEPTH];
  logic [TXN_BITS-1:0]    txn_q [DEPTH];
  logic [ADDR_BITS-1:0]   address_q [DEPTH];
  logic                   line_q [DEPTH];
  logic [1:0]             poison_q [DEPTH];
  logic [2*DATA_BITS-1:0] data_q [DEPTH];

  // pointers and channel state
  logic [INDEX_BITS-1:0]   tail_q;
  logic [INDEX_BITS-1:0]   head_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [INDEX_BITS:0]     tail_sum;
  logic [INDEX_BITS-1:0]   head_index;
  logic                    second_q;
  logic                    credit_return_q;
  logic [4:0]              credit_q;
  logic                    send_first;
  logic                    send;
  logic                    pop;
  logic                    valid_q;
  logic [HEADER_BITS-1:0]  header_q;
  logic [DATA_BITS-1:0]    data_out_q;
  logic                    beat;

  // entries, written by slot order from the tail
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [INDEX_BITS-1:0] slot;
    logic                  entry_write;

    // slot of this entry counted from the tail, modulo the depth
    assign slot = (INDEX_BITS'(e) >= tail_q) ? INDEX_BITS'(e) - tail_q : INDEX_BITS'(e + DEPTH) - tail_q;
    assign entry_write = push_valid & (32'(slot) < 32'(push_count));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [3:0]             entry_opcode_q;
    logic [2:0]             entry_partition_q;
    logic [TXN_BITS-1:0]    entry_txn_q;
    logic [ADDR_BITS-1:0]   entry_address_q;
    logic                   entry_line_q;
    logic [1:0]             entry_poison_q;
    logic [2*DATA_BITS-1:0] entry_data_q;

    always_ff @(posedge entry_clk) begin
      entry_opcode_q <= push_opcode;
      entry_partition_q <= push_partition[slot[1:0]];
      entry_txn_q <= push_txn[slot[1:0]];
      entry_address_q <= push_address;
      entry_line_q <= push_line;
      entry_poison_q <= push_poison;
      entry_data_q <= push_data;
    end

    assign opcode_q[e] = entry_opcode_q;
    assign partition_q[e] = entry_partition_q;
    assign txn_q[e] = entry_txn_q;
    assign address_q[e] = entry_address_q;
    assign line_q[e] = entry_line_q;
    assign poison_q[e] = entry_poison_q;
    assign data_q[e] = entry_data_q;
  end

  // a line needs two credits so that its beats go back to back
  assign head_index = head_q;
  assign tail_sum = {1'b0, tail_q} + (INDEX_BITS+1)'(push_count);
  assign send_first = !second_q && count_q != '0 && credit_q >= (line_q[head_index] ? 5'd2 : 5'd1);
  assign send = second_q | send_first;
  assign beat = second_q;
  assign pop = second_q | (send_first & ~line_q[head_index]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      head_q <= '0;
      count_q <= '0;
      second_q <= 1'b0;
      credit_return_q <= 1'b0;
      credit_q <= 5'(CREDITS);
      valid_q <= 1'b0;
    end else begin
      if (push_valid) begin
        tail_q <= (tail_sum >= (INDEX_BITS+1)'(DEPTH)) ? INDEX_BITS'(tail_sum - (INDEX_BITS+1)'(DEPTH)) : INDEX_BITS'(tail_sum);
      end
      if (pop) begin
        head_q <= (head_q == INDEX_BITS'(DEPTH - 1)) ? '0 : head_q + 1'b1;
      end
      count_q <= count_q + (push_valid ? COUNT_BITS'(push_count) : '0) - COUNT_BITS'(pop);
      second_q <= send_first & line_q[head_index];
      credit_return_q <= credit_return;
      credit_q <= credit_q + 5'(credit_return_q) - 5'(send);
      valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      header_q <= {address_q[head_index], txn_q[head_index], 3'b000, poison_q[head_index][beat], beat, partition_q[head_index], opcode_q[head_index]};
      data_out_q <= beat ? data_q[head_index][DATA_BITS +: DATA_BITS] : data_q[head_index][0 +: DATA_BITS];
    end
  end

  assign valid = valid_q;
  assign header = header_q;
  assign data = data_out_q;
  assign freed = pop;

  // bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push_valid || 32'(count_q) + 32'(push_count) <= DEPTH)
        else $error("response queue overflow");
      assert (credit_q <= 5'(CREDITS))
        else $error("response credits above the receiver depth");
    end
  end

endmodule
