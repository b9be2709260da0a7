module rsp_queue
  import llc_pkg::*;
#(
  parameter int CREDITS = 8,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // response formed at L3, pushed at L4 as one entry or the targets of a fill
  input  logic                   push_valid,
  input  logic [2:0]             push_count,
  input  logic                   push_line,
  input  logic [3:0]             push_opcode,
  input  logic [ADDR_BITS-1:0]   push_address,
  input  logic [TXN_BITS-1:0]    push_txn [MSHR_TARGETS],
  input  logic [2:0]             push_partition [MSHR_TARGETS],
  input  logic [1:0]             push_poison,
  input  logic                   push_from_line,
  input  logic                   push_from_fill,
  input  logic [31:0]            push_value,

  // L4 data: the line register with its beat poison, or the fill line
  input  logic [2*DATA_BITS-1:0] line_data,
  input  logic [1:0]             line_poison,
  input  logic [2*DATA_BITS-1:0] fill_data,

  // response channel
  output logic                   valid,
  output logic [HEADER_BITS-1:0] header,
  output logic [DATA_BITS-1:0]   data,
  input  logic                   credit_return,

  // one slot freed, a cycle after its last beat was sent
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

  // push register
  logic                    push_valid_q;
  logic [2:0]              push_count_q;
  logic                    push_line_q;
  logic [3:0]              push_opcode_q;
  logic [ADDR_BITS-1:0]    push_address_q;
  logic [TXN_BITS-1:0]     push_txn_q [MSHR_TARGETS];
  logic [2:0]              push_partition_q [MSHR_TARGETS];
  logic [1:0]              push_data_poison;
  logic [2*DATA_BITS-1:0]  push_data;
  logic [1:0]              push_poison_q;
  logic                    push_from_line_q;
  logic                    push_from_fill_q;
  logic [31:0]             push_value_q;

  // pointers and channel state
  logic [INDEX_BITS-1:0]   tail_q;
  logic [INDEX_BITS-1:0]   head_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    empty_q;
  logic [INDEX_BITS-1:0]   head_next;
  logic [INDEX_BITS-1:0]   control_head_n_q;
  logic [INDEX_BITS-1:0]   control_head;
  logic [INDEX_BITS:0]     tail_sum;
  logic [INDEX_BITS-1:0]   head_index;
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
  logic                    beat;
  logic                    through;
  logic                    first_line;
  logic [HEADER_BITS-1:0]  header_next;
  logic [DATA_BITS-1:0]    data_next;

  // push register in the south band
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid_q <= 1'b0;
    end else begin
      push_valid_q <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      push_count_q <= push_count;
      push_line_q <= push_line;
      push_opcode_q <= push_opcode;
      push_address_q <= push_address;
      push_txn_q <= push_txn;
      push_partition_q <= push_partition;
      push_poison_q <= push_poison;
      push_from_line_q <= push_from_line;
      push_from_fill_q <= push_from_fill;
      push_value_q <= push_value;
    end
  end

  always_comb begin
    if (push_from_line_q) begin
      push_data = line_data;
    end else if (push_from_fill_q) begin
      push_data = fill_data;
    end else begin
      push_data = {{(2*DATA_BITS-32){1'b0}}, push_value_q};
    end
  end

  assign push_data_poison = push_from_line_q ? line_poison : push_poison_q;

  // entries, written by slot order from the tail
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [INDEX_BITS-1:0] slot;
    logic                  entry_write;

    // slot of this entry counted from the tail, modulo the depth
    assign slot = (INDEX_BITS'(e) >= tail_q) ? INDEX_BITS'(e) - tail_q : INDEX_BITS'(e + DEPTH) - tail_q;
    assign entry_write = push_valid_q & (32'(slot) < 32'(push_count_q));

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
      entry_opcode_q <= push_opcode_q;
      entry_partition_q <= push_partition_q[slot[1:0]];
      entry_txn_q <= push_txn_q[slot[1:0]];
      entry_address_q <= push_address_q;
      entry_line_q <= push_line_q;
      entry_poison_q <= push_data_poison;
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

  // a line needs two credits so that its beats go back to back. A push into an empty queue is sent in
  // the same cycle from the push inputs, and its second beat comes from the entry.
  assign head_index = head_q;
  assign tail_sum = {1'b0, tail_q} + (INDEX_BITS+1)'(push_count_q);
  assign through = empty_q;
  assign first_line = through ? push_line_q : line_q[control_head];
  assign send_first = !second_q && (!through || push_valid_q) && credit_q >= (first_line ? 5'd2 : 5'd1);
  assign send = second_q | send_first;
  assign beat = second_q;
  assign pop = second_q | (send_first & ~first_line);

  assign head_next = !pop ? head_q : ((head_q == INDEX_BITS'(DEPTH - 1)) ? '0 : head_q + 1'b1);
  assign count_next = count_q + (push_valid_q ? COUNT_BITS'(push_count_q) : '0) - COUNT_BITS'(pop);

  // the head pointer of the send decision is a separate, inverted copy, which synthesis keeps apart from the
  // pointer that selects the wide entry data
  assign control_head = ~control_head_n_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      head_q <= '0;
      count_q <= '0;
      empty_q <= 1'b1;
      control_head_n_q <= '1;
      second_q <= 1'b0;
      credit_return_q <= 1'b0;
      credit_q <= 5'(CREDITS);
      valid_q <= 1'b0;
      freed_q <= 1'b0;
    end else begin
      if (push_valid_q) begin
        tail_q <= (tail_sum >= (INDEX_BITS+1)'(DEPTH)) ? INDEX_BITS'(tail_sum - (INDEX_BITS+1)'(DEPTH)) : INDEX_BITS'(tail_sum);
      end
      head_q <= head_next;
      control_head_n_q <= ~head_next;
      count_q <= count_next;
      empty_q <= count_next == '0;
      second_q <= send_first & first_line;
      credit_return_q <= credit_return;
      credit_q <= credit_q + 5'(credit_return_q) - 5'(send);
      valid_q <= send;
      freed_q <= pop;
    end
  end

  // output flops behind a clock gate
  always_comb begin
    if (through) begin
      header_next = {push_address_q, push_txn_q[0], 3'b000, push_data_poison[0], 1'b0, push_partition_q[0], push_opcode_q};
      data_next = push_data[0 +: DATA_BITS];
    end else begin
      header_next = {address_q[head_index], txn_q[head_index], 3'b000, poison_q[head_index][beat], beat, partition_q[head_index], opcode_q[head_index]};
      data_next = beat ? data_q[head_index][DATA_BITS +: DATA_BITS] : data_q[head_index][0 +: DATA_BITS];
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    header_q <= header_next;
    data_out_q <= data_next;
  end

  assign valid = valid_q;
  assign header = header_q;
  assign data = data_out_q;
  // the freed slot reaches the issue logic a cycle later, so that the send decision stays beside the
  // output registers in the south band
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
      assert (!push_valid_q || 32'(count_q) + 32'(push_count_q) <= DEPTH)
        else $error("response queue overflow");
      assert (credit_q <= 5'(CREDITS))
        else $error("response credits above the receiver depth");
    end
  end
`endif

endmodule
