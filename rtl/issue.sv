module issue
  import llc_pkg::*;
#(
  parameter int RSP_SLOTS = 8,
  parameter int MISS_SLOTS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // clearing after reset
  output logic                         clear,
  output logic [SET_BITS-1:0]          clear_index,
  output logic                         credit_start,

  // class queues
  input  logic [1:0]                   first_valid,
  input  logic [1:0]                   second_valid,
  input  logic [HEADER_BITS-1:0]       first_header [2],
  output logic                         issue_valid,
  output logic                         issue_class,
  output logic                         issue_two,
  output logic                         pop_valid,
  output logic                         pop_class,
  output logic                         pop_two,
  output logic                         cancel,
  input  logic                         first_full,
  output logic [1:0]                   head_class,
  input  logic [DATA_BITS-1:0]         head_data [2],

  // L0 reads
  output logic                         tag_read,
  output logic                         rank_read,
  output logic [SET_BITS-1:0]          read_set,
  input  logic                         tag_write_busy,
  input  logic [SET_BITS-1:0]          tag_write_set,

  // monitors
  output logic                         lookup_valid,
  output logic [2:0]                   lookup_partition,
  output logic [SET_BITS-1:0]          lookup_set,
  output logic [SHADOW_TAG_BITS-1:0]   lookup_tag,
  output logic                         commit,

  // L1 lookup
  output logic [SET_BITS-1:0]          l1_set,
  output logic [TAG_BITS-1:0]          l1_tag,
  input  logic                         hit_any,
  input  logic [WAYS-1:0]              hit,
  input  logic                         correctable_any,
  input  logic                         uncorrectable_any,
  output logic                         l2_load,
  output logic                         rank_load,
  output logic                         write_data_load,

  // MSHRs
  input  logic                         match_any,
  input  logic [3:0]                   match_index,
  input  logic                         fill_waiting,
  input  logic [2:0]                   fill_partition,
  input  logic [3:0]                   free_index,
  input  logic [MSHRS-1:0]             mshr_busy,
  output logic [3:0]                   fill_index,
  output logic                         mshr_pending,
  output logic [TAG_BITS+SET_BITS-1:0] l2_line,
  output logic [3:0]                   l2_mshr_index,
  input  logic [2:0]                   mshr_count,
  output logic                         mshr_allocate,
  output logic                         mshr_join,
  output logic [TXN_BITS-1:0]          mshr_txn,
  output logic [2:0]                   mshr_partition,
  output logic                         mshr_poison,
  output logic                         mshr_retire,
  output logic [3:0]                   mshr_retire_index,
  input  logic [2:0]                   target_count,
  input  logic [TXN_BITS-1:0]          target_txn [MSHR_TARGETS],
  input  logic [2:0]                   target_partition [MSHR_TARGETS],
  input  logic                         target_poison,

  // L2 tag row write and rank update
  output logic                         l2_rank_valid,
  output logic [SET_BITS-1:0]          l2_set,
  output logic [TAG_BITS-1:0]          l2_tag,
  output logic                         l2_tag_write,
  output logic                         l2_correction,
  output logic                         l2_mark_dirty,
  output logic                         l2_allocate,
  output logic                         l2_new_dirty,
  output logic                         l2_promote,
  output logic                         l2_insert,
  output logic [2:0]                   l2_partition,

  // data array
  output logic                         l2_read,
  output logic [WAY_BITS-1:0]          l2_way,
  output logic                         l3_read,
  output logic [SET_BITS-1:0]          l3_set,
  input  logic [WAY_BITS-1:0]          l3_victim_way,
  input  logic [TAG_BITS-1:0]          l3_victim_tag,
  input  logic                         l3_victim_dirty,
  output logic                         l3_line_load,
  output logic                         l3_merge,
  output logic                         l3_poison_all,
  output logic                         l4_write,
  output logic [SET_BITS-1:0]          l4_set,
  output logic [WAY_BITS-1:0]          l4_way,
  input  logic [WORDS-1:0]             word_uncorrectable,
  input  logic [1:0]                   write_poison,

  // configuration
  output logic                         config_write,
  output logic [9:0]                   config_offset,
  output logic [31:0]                  config_write_data,
  input  logic [31:0]                  config_read_data,
  input  logic [SLICE_BITS-1:0]        slice_id,
  output logic                         tag_uncorrectable,
  output logic [SET_BITS-1:0]          tag_uncorrectable_set,
  output logic                         data_uncorrectable,
  output logic                         fill_dropped,

  // response queue, formed at L3
  output logic                         rsp_push,
  output logic [2:0]                   rsp_push_count,
  output logic                         rsp_push_line,
  output logic [3:0]                   rsp_push_opcode,
  output logic [ADDR_BITS-1:0]         rsp_push_address,
  output logic [TXN_BITS-1:0]          rsp_push_txn [MSHR_TARGETS],
  output logic [2:0]                   rsp_push_partition [MSHR_TARGETS],
  output logic [1:0]                   rsp_push_poison,
  output logic                         rsp_push_from_line,
  output logic                         rsp_push_from_fill,
  output logic [31:0]                  rsp_push_value,
  input  logic                         rsp_freed,

  // miss queue
  output logic                         miss_push,
  output logic [3:0]                   miss_push_opcode,
  output logic [2:0]                   miss_push_partition,
  output logic [TXN_BITS-1:0]          miss_push_txn,
  output logic [ADDR_BITS-1:0]         miss_push_address,
  output logic                         miss_push_two,
  output logic                         miss_push_full_be,
  output logic [1:0]                   miss_push_poison,
  output logic                         miss_complete,
  output logic [1:0]                   miss_complete_poison,
  input  logic                         miss_freed
);

  // clearing
  logic                clear_q;
  logic [SET_BITS-1:0] clear_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b1;
      clear_index_q <= '0;
    end else if (clear_q) begin
      clear_index_q <= clear_index_q + 1'b1;
      if (clear_index_q == SET_BITS'(SETS - 1)) begin
        clear_q <= 1'b0;
      end
    end
  end

  assign clear = clear_q;
  assign clear_index = clear_index_q;
  assign credit_start = clear_q & (clear_index_q == SET_BITS'(SETS - 1));

  // pipeline state
  logic                   l1_valid_q;
  logic                   l1_class_q;
  logic                   l1_read_q;
  logic                   l1_writeback_q;
  logic                   l1_config_write_q;
  logic                   l1_config_read_q;
  logic                   l1_error_q;
  logic                   l1_fill_q;
  logic                   l1_full_q;
  logic [HEADER_BITS-1:0] l1_header_q;

  logic                   l2_valid_q;
  logic                   l2_rank_q;
  logic                   l2_class_q;
  logic                   l2_class_n_q;
  logic                   l2_read_q;
  logic                   l2_writeback_q;
  logic                   l2_config_write_q;
  logic                   l2_config_read_q;
  logic                   l2_error_q;
  logic                   l2_fill_q;
  logic                   l2_fill_ok_q;
  logic                   l2_full_q;
  logic                   l2_hit_q;
  logic                   l2_correctable_q;
  logic                   l2_uncorrectable_q;
  logic                   l2_match_q;
  logic [3:0]             l2_index_q;
  logic [HEADER_BITS-1:0] l2_header_q;
  logic [WAY_BITS-1:0]    l2_way_q;
  logic [2:0]             l2_partition_q;

  logic                   l3_valid_q;
  logic                   l3_read_hit_q;
  logic                   l3_read_allocate_q;
  logic                   l3_writeback_q;
  logic                   l3_writeback_hit_q;
  logic                   l3_writeback_full_q;
  logic                   l3_writeback_allocate_q;
  logic                   l3_writeback_forward_q;
  logic                   l3_fill_q;
  logic                   l3_config_write_q;
  logic                   l3_config_read_q;
  logic                   l3_error_q;
  logic                   l3_correction_q;
  logic [HEADER_BITS-1:0] l3_header_q;
  logic [WAY_BITS-1:0]    l3_way_q;
  logic [3:0]             l3_mshr_q;
  logic                   l3_poison_q;
  logic [31:0]            l3_value_q;

  logic                   l4_write_q;
  logic                   l4_victim_q;
  logic                   l4_read_hit_q;
  logic                   l4_merge_q;
  logic [SET_BITS-1:0]    l4_set_q;
  logic [WAY_BITS-1:0]    l4_way_q;
  logic                   l5_victim_q;
  logic                   l4_forward_q;
  logic                   l5_forward_q;
  logic [1:0]             l4_forward_poison_q;
  logic [1:0]             l5_forward_poison_q;

  // L0
  logic [3:0]             opcode [2];
  logic [SET_BITS-1:0]    set [2];
  logic                   candidate_read [2];
  logic                   candidate_writeback [2];
  logic                   candidate_fill [2];
  logic                   uses_tags [2];
  logic                   uses_data2 [2];
  logic                   uses_data3 [2];
  logic                   hazard [2];
  logic                   l1_writer;
  logic                   l2_writer;
  logic                   l3_writer;
  logic                   l1_data3;
  logic                   l1_data4;
  logic                   l2_data4;
  logic                   l1_write_data;
  logic                   config_ahead;
  logic                   wait_q;
  logic [3:0]             wait_index_q;
  logic                   wait_block;
  logic [3:0]             rsp_available_q;
  logic [2:0]             miss_available_q;
  logic [4:0]             mshr_available_q;
  logic                   ready [2];
  logic                   fill_short_rsp;
  logic                   fill_short_miss;
  logic                   go [2];
  logic                   read_class;

  // reservations held by the operations in flight; at L2 every writeback, fill and tag correction counts
  assign l1_writer = l1_valid_q & (l1_writeback_q | l1_fill_q);
  assign l2_writer = l2_valid_q & (l2_writeback_q | l2_fill_q | l2_correctable_q);
  assign l3_writer = l3_valid_q & (l3_writeback_hit_q | l3_writeback_allocate_q | l3_fill_q | l3_correction_q);
  assign l1_data3 = l1_valid_q & (l1_writeback_q | l1_fill_q);
  assign l1_data4 = l1_valid_q & (l1_writeback_q | l1_fill_q);
  assign l2_data4 = l2_valid_q & (l2_writeback_q | l2_fill_q);
  assign l1_write_data = l1_valid_q & (l1_writeback_q | l1_fill_q);

  // lookups wait until a configuration write ahead of them has taken effect
  assign config_ahead = (l1_valid_q & l1_config_write_q) | (l2_valid_q & l2_config_write_q);

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic same_set_writer;
    logic tag_port;
    logic data_port;

    assign opcode[c] = first_header[c][H_OPCODE_LO +: 4];
    assign set[c] = first_header[c][H_ADDR_LO+6 +: SET_BITS];
    assign candidate_fill[c] = c == 1;
    assign candidate_read[c] = (c == 0) && opcode[c] == OP_READ;
    assign candidate_writeback[c] = (c == 0) && opcode[c] == OP_WRITEBACK;
    assign uses_tags[c] = candidate_read[c] | candidate_writeback[c] | candidate_fill[c];
    assign uses_data2[c] = candidate_read[c] | candidate_writeback[c];
    assign uses_data3[c] = candidate_writeback[c] | candidate_fill[c];

    // an operation that writes a set holds younger ones on that set until its write is done
    assign same_set_writer = (l1_writer & (l1_header_q[H_ADDR_LO+6 +: SET_BITS] == set[c]))
                           | (l2_writer & (l2_header_q[H_ADDR_LO+6 +: SET_BITS] == set[c]))
                           | (l3_writer & (l3_header_q[H_ADDR_LO+6 +: SET_BITS] == set[c]));

    // the tag pair is written at L3 of an older operation
    assign tag_port = tag_write_busy & (tag_write_set[SET_BITS-1] == set[c][SET_BITS-1]);

    // data array cycles, with reads at L2, victim reads at L3 and writes at L4
    assign data_port = (uses_data2[c] & (l1_data3 | l2_data4)) | (uses_data3[c] & l1_data4);

    assign hazard[c] = (uses_tags[c] & (same_set_writer | tag_port)) | data_port | ((candidate_writeback[c] | candidate_fill[c]) & l1_write_data)
                     | ((candidate_read[c] | candidate_writeback[c]) & config_ahead);
  end

  assign wait_block = wait_q & mshr_busy[wait_index_q];

  assign ready[1] = first_valid[1] & second_valid[1];
  assign ready[0] = first_valid[0] & (~candidate_writeback[0] | second_valid[0]);

  // a fill with both flits present goes first, and class 0 waits behind it while it lacks room
  assign fill_short_rsp = rsp_available_q < 4'd4;
  assign fill_short_miss = miss_available_q == 3'd0;

  assign go[1] = ready[1] & ~clear_q & ~hazard[1] & ~fill_short_rsp & ~fill_short_miss;
  assign go[0] = ready[0] & ~ready[1] & ~clear_q & ~hazard[0] & ~wait_block
               & (rsp_available_q != 4'd0)
               & (~candidate_read[0] | (mshr_available_q != 5'd0))
               & (~(candidate_read[0] | candidate_writeback[0]) | (miss_available_q != 3'd0));

  assign issue_valid = go[0] | go[1];
  assign issue_class = go[1];
  assign issue_two = go[1] | candidate_writeback[0];

  // the read address and enable follow the candidate, not the issue decision, to keep them shallow
  assign read_class = ready[1];
  assign read_set = read_class ? set[1] : set[0];
  assign tag_read = ~clear_q & (ready[1] | (ready[0] & uses_tags[0])) & ~(tag_write_busy & (tag_write_set[SET_BITS-1] == read_set[SET_BITS-1]));
  assign rank_read = tag_read;

  assign lookup_valid = go[0] & (candidate_read[0] | candidate_writeback[0]);
  assign lookup_partition = first_header[0][H_PART_LO +: 3];
  assign lookup_set = set[0];
  assign lookup_tag = first_header[0][H_ADDR_LO+19 +: SHADOW_TAG_BITS];

  // L1: lookup results are registered and decided at L2
  logic [ADDR_BITS-1:0]   l1_address;
  logic                   l1_fill_ok;
  logic                   l1_move;
  logic [WAY_BITS-1:0]    hit_way;

  assign l1_address = l1_header_q[H_ADDR_LO +: ADDR_BITS];
  assign l1_set = l1_address[6 +: SET_BITS];
  assign l1_tag = l1_address[19 +: TAG_BITS];
  assign fill_index = l1_header_q[H_TXN_LO +: 4];
  assign l1_fill_ok = l1_fill_q & (l1_header_q[H_OPCODE_LO +: 4] == OP_FILL) & fill_waiting;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit[w]) begin
        hit_way = hit_way | WAY_BITS'(w);
      end
    end
  end

  // the L1 operation moves on unless the L2 operation cancels
  assign l1_move = l1_valid_q & ~cancel;
  assign l2_load = l1_move;
  assign rank_load = l1_move & (l1_read_q | l1_writeback_q | l1_fill_q);

  // a read at L2 that may allocate is matched by the L1 operation as if its MSHR were written
  assign mshr_pending = l2_valid_q & l2_read_q & ~l2_hit_q & ~l2_match_q;

  // L2 decision
  logic [ADDR_BITS-1:0]   l2_address;
  logic                   uses_tags_l2;
  logic                   tag_error;
  logic                   match_full;
  logic                   mshr_conflict;
  logic                   pass;
  logic                   correction;
  logic                   move;
  logic                   read_hit;
  logic                   read_join;
  logic                   read_allocate;
  logic                   writeback_hit;
  logic                   writeback_allocate;
  logic                   writeback_forward;
  logic                   fill_go;
  logic                   fill_drop;

  assign l2_address = l2_header_q[H_ADDR_LO +: ADDR_BITS];
  assign l2_set = l2_address[6 +: SET_BITS];
  assign l2_tag = l2_address[19 +: TAG_BITS];
  assign l2_line = {l2_tag, l2_set};
  assign l2_mshr_index = l2_index_q;
  // each flit of the head has its own class select, the second from an inverted copy that synthesis keeps
  // apart, so that each select drives half of the write data
  assign head_class = {~l2_class_n_q, l2_class_q};

  assign uses_tags_l2 = l2_read_q | l2_writeback_q | l2_fill_ok_q;

  // cancel on a correctable tag error or an MSHR that cannot be joined
  assign tag_error = uses_tags_l2 & l2_correctable_q;
  assign match_full = mshr_count == 3'(MSHR_TARGETS);
  assign mshr_conflict = l2_match_q & (l2_writeback_q | (l2_read_q & match_full));
  assign cancel = l2_valid_q & (tag_error | mshr_conflict);
  assign pass = l2_valid_q & ~cancel;

  // a cancelled operation with a tag error moves on alone to write the corrected row
  assign correction = l2_valid_q & tag_error;
  assign move = pass | correction;

  // the same terms as pass, written out so that a read that matches no MSHR skips the join checks
  assign read_hit = l2_valid_q & l2_read_q & ~tag_error & ~l2_match_q & l2_hit_q;
  assign read_join = l2_valid_q & l2_read_q & ~tag_error & l2_match_q & ~match_full;
  assign read_allocate = l2_valid_q & l2_read_q & ~tag_error & ~l2_match_q & ~l2_hit_q;
  assign writeback_hit = pass & l2_writeback_q & l2_hit_q;
  assign writeback_allocate = pass & l2_writeback_q & ~l2_hit_q & l2_full_q;
  assign writeback_forward = pass & l2_writeback_q & ~l2_hit_q & ~l2_full_q;
  assign fill_go = pass & l2_fill_ok_q;
  assign fill_drop = pass & l2_fill_q & ~l2_fill_ok_q;

  assign write_data_load = pass & (l2_writeback_q | l2_fill_ok_q);

  assign pop_valid = pass;
  assign pop_class = l2_class_q;
  assign pop_two = l2_writeback_q | l2_fill_q;

  assign mshr_allocate = read_allocate;
  assign mshr_join = read_join;
  assign mshr_txn = l2_header_q[H_TXN_LO +: TXN_BITS];
  assign mshr_partition = l2_header_q[H_PART_LO +: 3];
  assign mshr_poison = l2_uncorrectable_q;

  assign commit = pass & (l2_read_q | l2_writeback_q);
  assign tag_uncorrectable = l2_valid_q & uses_tags_l2 & l2_uncorrectable_q;
  assign tag_uncorrectable_set = l2_set;
  assign fill_dropped = fill_drop;

  // the queue head waits for the MSHR it could not join
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= 1'b0;
      wait_index_q <= '0;
    end else if (l2_valid_q && mshr_conflict) begin
      wait_q <= 1'b1;
      wait_index_q <= l2_index_q;
    end else if (!wait_block) begin
      wait_q <= 1'b0;
    end
  end

  // reservations
  logic [3:0] rsp_take;
  logic [3:0] rsp_give;
  logic       miss_take;
  logic [1:0] miss_give_l2;
  logic       miss_give_l3;
  logic       mshr_take;
  logic [1:0] mshr_give;
  logic [3:0] rsp_give_q;
  logic [1:0] miss_give_q;
  logic [1:0] mshr_give_q;
  logic       l1_killed;
  logic       l2_miss_back;
  logic       l1_miss_back;
  logic       miss_back;

  // a cancel at L2 also drops the L1 operation, which gives back what it took at L0
  assign l1_killed = cancel & l1_valid_q;

  // returns decided at L2 are counted a cycle later, which only delays them
  assign rsp_take = (issue_valid && !cancel) ? (go[1] ? 4'd4 : 4'd1) : 4'd0;
  always_comb begin
    rsp_give = 4'd0;
    if (cancel) begin
      rsp_give = (l2_fill_q ? 4'd4 : 4'd1) + (l1_killed ? (l1_fill_q ? 4'd4 : 4'd1) : 4'd0);
    end else if (pass && l2_fill_q) begin
      rsp_give = l2_fill_ok_q ? 4'd4 - {1'b0, mshr_count} : 4'd4;
    end else if (read_join || read_allocate) begin
      rsp_give = 4'd1;
    end
  end

  assign miss_take = issue_valid & ~cancel & (go[1] | candidate_read[0] | candidate_writeback[0]);
  assign l2_miss_back = cancel & (l2_read_q | l2_writeback_q | l2_fill_q);
  assign l1_miss_back = l1_killed & (l1_read_q | l1_writeback_q | l1_fill_q);
  assign miss_back = read_hit | read_join | writeback_hit | fill_drop;
  assign miss_give_l2 = 2'(l2_miss_back) + 2'(l1_miss_back) + 2'(miss_back);
  assign miss_give_l3 = l3_valid_q & (l3_writeback_allocate_q | l3_fill_q) & ~l3_victim_dirty;

  assign mshr_take = issue_valid & ~cancel & ~go[1] & candidate_read[0];
  assign mshr_give = 2'(cancel & l2_read_q) + 2'(l1_killed & l1_read_q) + 2'(read_hit | read_join);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_available_q <= 4'(RSP_SLOTS);
      miss_available_q <= 3'(MISS_SLOTS);
      mshr_available_q <= 5'(MSHRS);
      rsp_give_q <= '0;
      miss_give_q <= '0;
      mshr_give_q <= '0;
    end else begin
      rsp_give_q <= rsp_give;
      miss_give_q <= miss_give_l2;
      mshr_give_q <= mshr_give;
      rsp_available_q <= rsp_available_q - rsp_take + rsp_give_q + 4'(rsp_freed);
      miss_available_q <= miss_available_q - 3'(miss_take) + 3'(miss_give_q) + 3'(miss_give_l3) + 3'(miss_freed);
      mshr_available_q <= mshr_available_q - 5'(mshr_take) + 5'(mshr_give_q) + 5'(mshr_retire);
    end
  end

  // pipeline registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid_q <= 1'b0;
      l2_valid_q <= 1'b0;
      l2_rank_q <= 1'b0;
      l3_valid_q <= 1'b0;
      l4_write_q <= 1'b0;
      l4_victim_q <= 1'b0;
      l4_read_hit_q <= 1'b0;
      l4_merge_q <= 1'b0;
      l5_victim_q <= 1'b0;
      l4_forward_q <= 1'b0;
      l5_forward_q <= 1'b0;
    end else begin
      l1_valid_q <= issue_valid & ~cancel;
      l2_valid_q <= l1_move;
      l2_rank_q <= rank_load;
      l3_valid_q <= move;
      l4_write_q <= l3_valid_q & (l3_writeback_hit_q | l3_writeback_allocate_q | l3_fill_q);
      l4_victim_q <= l3_read;
      l4_read_hit_q <= l3_valid_q & l3_read_hit_q;
      l4_merge_q <= l3_valid_q & l3_merge;
      l5_victim_q <= l4_victim_q;
      l4_forward_q <= l3_valid_q & l3_writeback_forward_q;
      l5_forward_q <= l4_forward_q;
    end
  end

  always_ff @(posedge clk) begin
    l4_forward_poison_q <= miss_push_poison;
    l5_forward_poison_q <= l4_forward_poison_q;
  end

  // L1 operation
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      l1_class_q <= go[1];
      l1_read_q <= ~go[1] & candidate_read[0];
      l1_writeback_q <= ~go[1] & candidate_writeback[0];
      l1_config_write_q <= ~go[1] & (opcode[0] == OP_CONFIG_WRITE);
      l1_config_read_q <= ~go[1] & (opcode[0] == OP_CONFIG_READ);
      l1_error_q <= ~go[1] & ~(opcode[0] inside {OP_READ, OP_WRITEBACK, OP_CONFIG_WRITE, OP_CONFIG_READ});
      l1_fill_q <= go[1];
      l1_full_q <= first_full;
      l1_header_q <= go[1] ? first_header[1] : first_header[0];
    end
  end

  // L2 operation and its lookup results
  always_ff @(posedge clk) begin
    if (l1_valid_q) begin
      l2_class_q <= l1_class_q;
      l2_class_n_q <= ~l1_class_q;
      l2_read_q <= l1_read_q;
      l2_writeback_q <= l1_writeback_q;
      l2_config_write_q <= l1_config_write_q;
      l2_config_read_q <= l1_config_read_q;
      l2_error_q <= l1_error_q;
      l2_fill_q <= l1_fill_q;
      l2_fill_ok_q <= l1_fill_ok;
      l2_full_q <= l1_full_q;
      l2_hit_q <= hit_any;
      l2_correctable_q <= correctable_any;
      l2_uncorrectable_q <= uncorrectable_any;
      l2_match_q <= match_any;
      l2_index_q <= l1_fill_q ? fill_index : match_index;
      l2_header_q <= l1_header_q;
      l2_way_q <= hit_way;
      l2_partition_q <= l1_fill_q ? fill_partition : l1_header_q[H_PART_LO +: 3];
    end
  end

  // L2
  assign l2_rank_valid = l2_rank_q;
  assign l2_tag_write = writeback_hit | writeback_allocate | fill_go | correction;
  assign l2_correction = correction;
  assign l2_mark_dirty = writeback_hit;
  assign l2_allocate = writeback_allocate | fill_go;
  assign l2_new_dirty = writeback_hit | writeback_allocate;
  assign l2_promote = read_hit | writeback_hit;
  assign l2_insert = writeback_allocate | fill_go;
  assign l2_partition = l2_partition_q;
  assign l2_read = read_hit | (writeback_hit & ~l2_full_q);
  assign l2_way = l2_way_q;

  // a configuration write takes effect for every operation behind it; its flit is the class-0 head
  assign config_write = pass & l2_config_write_q;
  assign config_offset = l2_header_q[H_ADDR_LO+2 +: 10];
  assign config_write_data = head_data[0][31:0];

  always_ff @(posedge clk) begin
    if (l2_valid_q) begin
      l3_read_hit_q <= read_hit;
      l3_read_allocate_q <= read_allocate;
      l3_writeback_q <= pass & l2_writeback_q;
      l3_writeback_hit_q <= writeback_hit;
      l3_writeback_full_q <= l2_full_q;
      l3_writeback_allocate_q <= writeback_allocate;
      l3_writeback_forward_q <= writeback_forward;
      l3_fill_q <= fill_go;
      l3_config_write_q <= pass & l2_config_write_q;
      l3_config_read_q <= pass & l2_config_read_q;
      l3_error_q <= pass & l2_error_q;
      l3_correction_q <= correction;
      l3_header_q <= l2_header_q;
      l3_way_q <= l2_way_q;
      l3_mshr_q <= read_allocate ? free_index : l2_index_q;
      l3_poison_q <= l2_uncorrectable_q;
      l3_value_q <= l2_config_read_q ? config_read_data : 32'd0;
    end
  end

  // L3
  logic [ADDR_BITS-1:0] l3_address;
  logic [ADDR_BITS-1:0] l3_line_address;
  logic                 victim_writeback;
  logic [1:0]           beat_uncorrectable;

  assign l3_address = l3_header_q[H_ADDR_LO +: ADDR_BITS];
  assign l3_line_address = {l3_address[ADDR_BITS-1:6], 6'b000000};
  assign l3_set = l3_address[6 +: SET_BITS];

  assign victim_writeback = l3_valid_q & (l3_writeback_allocate_q | l3_fill_q) & l3_victim_dirty;
  assign l3_read = victim_writeback;
  assign l3_line_load = l3_valid_q & (l3_writeback_q | l3_fill_q);
  assign l3_merge = l3_writeback_hit_q & ~l3_writeback_full_q;
  assign l3_poison_all = l3_fill_q & target_poison;

  assign mshr_retire = l3_valid_q & l3_fill_q;
  assign mshr_retire_index = l3_mshr_q;

  // responses, pushed at L4 from the response queue's own register
  assign rsp_push = l3_valid_q & (l3_read_hit_q | l3_writeback_q | l3_config_write_q | l3_config_read_q | l3_error_q | l3_fill_q);
  assign rsp_push_count = l3_fill_q ? target_count : 3'd1;
  assign rsp_push_line = l3_read_hit_q | l3_fill_q;
  assign rsp_push_address = (l3_read_hit_q | l3_fill_q | l3_writeback_q) ? l3_line_address : l3_address;

  always_comb begin
    if (l3_read_hit_q || l3_fill_q) begin
      rsp_push_opcode = RSP_DATA;
    end else if (l3_writeback_q) begin
      rsp_push_opcode = RSP_WRITEBACK_ACK;
    end else if (l3_config_write_q) begin
      rsp_push_opcode = RSP_CONFIG_ACK;
    end else if (l3_config_read_q) begin
      rsp_push_opcode = RSP_CONFIG_DATA;
    end else begin
      rsp_push_opcode = RSP_ERROR;
    end
  end

  for (genvar t = 0; t < MSHR_TARGETS; t++) begin : g_target
    assign rsp_push_txn[t] = l3_fill_q ? target_txn[t] : l3_header_q[H_TXN_LO +: TXN_BITS];
    assign rsp_push_partition[t] = l3_fill_q ? target_partition[t] : l3_header_q[H_PART_LO +: 3];
  end

  assign rsp_push_poison = l3_fill_q ? (write_poison | {2{target_poison}}) : 2'b00;
  assign rsp_push_from_line = l3_read_hit_q;
  assign rsp_push_from_fill = l3_fill_q;
  assign rsp_push_value = l3_value_q;

  // misses, forwarded writes and victims, in operation order
  assign miss_push = (l3_valid_q & (l3_read_allocate_q | l3_writeback_forward_q)) | victim_writeback;
  assign miss_push_two = ~l3_read_allocate_q;
  assign miss_push_full_be = ~l3_writeback_forward_q;
  assign miss_push_poison = write_poison | {2{l3_poison_q}};

  always_comb begin
    if (l3_read_allocate_q) begin
      miss_push_opcode = MISS_READ;
      miss_push_partition = l3_header_q[H_PART_LO +: 3];
      miss_push_txn = TXN_BITS'(l3_mshr_q);
      miss_push_address = l3_line_address;
    end else if (l3_writeback_forward_q) begin
      miss_push_opcode = MISS_WRITE_PARTIAL;
      miss_push_partition = l3_header_q[H_PART_LO +: 3];
      miss_push_txn = '0;
      miss_push_address = l3_line_address;
    end else begin
      miss_push_opcode = MISS_WRITEBACK;
      miss_push_partition = '0;
      miss_push_txn = '0;
      miss_push_address = {l3_victim_tag, slice_id, l3_set, 6'b000000};
    end
  end

  always_ff @(posedge clk) begin
    if (l3_valid_q) begin
      l4_set_q <= l3_set;
      l4_way_q <= l3_writeback_hit_q ? l3_way_q : l3_victim_way;
    end
  end

  // L4: line write, the hit's response from the line register
  assign beat_uncorrectable = {|word_uncorrectable[WORDS-1:BEAT_WORDS], |word_uncorrectable[BEAT_WORDS-1:0]};

  assign l4_write = l4_write_q;
  assign l4_set = l4_set_q;
  assign l4_way = l4_way_q;

  // L5: the victim from the line register, or the forwarded write from the write line register, completes its
  // miss-queue entry
  assign miss_complete = l5_victim_q | l5_forward_q;
  assign miss_complete_poison = l5_victim_q ? beat_uncorrectable : l5_forward_poison_q;

  assign data_uncorrectable = (l4_read_hit_q | l4_merge_q | l5_victim_q) & (|word_uncorrectable);

`ifndef SYNTHESIS
  // the registers start unknown in simulation, so the checks wait for a reset of this module
  logic reset_seen = 1'b0;

  // reservation bounds, and one data array access a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (rsp_available_q <= 4'(RSP_SLOTS))
        else $error("response reservations out of range");
      assert (miss_available_q <= 3'(MISS_SLOTS))
        else $error("miss queue reservations out of range");
      assert (mshr_available_q <= 5'(MSHRS))
        else $error("MSHR reservations out of range");
      assert (!(issue_valid && !cancel && go[1] && rsp_available_q < 4'd4))
        else $error("fill issued without four response slots");
      assert (!(issue_valid && !cancel && !go[1] && rsp_available_q == 4'd0))
        else $error("response slot underflow");
      assert (!(miss_take && miss_available_q == 3'd0))
        else $error("miss queue reservation underflow");
      assert (!(mshr_take && mshr_available_q == 5'd0))
        else $error("MSHR reservation underflow");
      assert (32'(l2_read) + 32'(l3_read) + 32'(l4_write) <= 1)
        else $error("data array accessed twice in one cycle");
    end
  end
`endif

endmodule
