module llc_slice #(
  parameter int PARTITIONS = 4,
  parameter int RSP_CREDITS = 8,
  parameter int MISS_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // inbound, north
  input  logic         in_valid,
  input  logic         in_vc,
  input  logic [63:0]  in_header,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_be,
  output logic [1:0]   in_credit,

  // response, south
  output logic         rsp_valid,
  output logic [63:0]  rsp_header,
  output logic [255:0] rsp_data,
  input  logic         rsp_credit,

  // miss, south
  output logic         miss_valid,
  output logic [63:0]  miss_header,
  output logic [255:0] miss_data,
  output logic [31:0]  miss_be,
  input  logic         miss_credit,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import llc_pkg::*;

  localparam int RSP_SLOTS = 6;
  localparam int MISS_SLOTS = 4;

  // reset synchronizer and distribution
  logic sync_rst_n;
  logic south_rst_n;
  logic reset_stage1_q;
  logic reset_stage2_q;
  logic reset_n;

  // class queues
  logic                   credit_start;
  logic [1:0]             credit;
  logic [1:0]             first_valid;
  logic [1:0]             second_valid;
  logic [HEADER_BITS-1:0] first_header [2];
  logic                   first_full;
  logic                   issue_valid;
  logic                   issue_class;
  logic                   issue_two;
  logic                   pop_valid;
  logic                   pop_class;
  logic                   pop_two;
  logic                   cancel;
  logic [1:0]             head_class;
  logic [HEADER_BITS-1:0] head_header [2];
  logic [DATA_BITS-1:0]   head_data [2];
  logic [BE_BITS-1:0]     head_be [2];

  // clearing and L0
  logic                   clear;
  logic [SET_BITS-1:0]    clear_index;
  logic                   tag_read;
  logic                   rank_read;
  logic [SET_BITS-1:0]    read_set;
  logic                   tag_write_busy;
  logic [SET_BITS-1:0]    tag_write_set;
  logic                   lookup_valid;
  logic [2:0]             lookup_partition;
  logic [SET_BITS-1:0]    lookup_set;
  logic [SHADOW_TAG_BITS-1:0] lookup_tag;
  logic                   commit;

  // L1
  logic [SET_BITS-1:0]             l1_set;
  logic [TAG_BITS-1:0]             l1_tag;
  logic [WAYS*ENTRY_BITS-1:0]      l1_row;
  logic [WAYS-1:0]                 hit;
  logic [WAYS-1:0]                 uncorrectable;
  logic [WAYS-1:0]                 candidate;
  logic                            hit_any;
  logic                            correctable_any;
  logic                            uncorrectable_any;
  logic [WAYS*ENTRY_DATA_BITS-1:0] clean;
  logic                            l2_load;
  logic                            rank_load;
  logic                            write_data_load;

  // MSHRs
  logic                   match_any;
  logic [3:0]             match_index;
  logic                   fill_waiting;
  logic [2:0]             fill_partition;
  logic                   mshr_pending;
  logic [TAG_BITS+SET_BITS-1:0] l2_line;
  logic [3:0]             l2_mshr_index;
  logic [2:0]             mshr_count;
  logic [3:0]             free_index;
  logic [MSHRS-1:0]       mshr_busy;
  logic [3:0]             fill_index;
  logic                   mshr_allocate;
  logic                   mshr_join;
  logic [TXN_BITS-1:0]    mshr_txn;
  logic [2:0]             mshr_partition;
  logic                   mshr_poison;
  logic                   mshr_retire;
  logic [3:0]             mshr_retire_index;
  logic [2:0]             target_count;
  logic [TXN_BITS-1:0]    target_txn [MSHR_TARGETS];
  logic [2:0]             target_partition [MSHR_TARGETS];
  logic                   target_poison;

  // L2
  logic                   l2_rank_valid;
  logic [SET_BITS-1:0]    l2_set;
  logic [TAG_BITS-1:0]    l2_tag;
  logic                   l2_tag_write;
  logic                   l2_correction;
  logic                   l2_mark_dirty;
  logic                   l2_allocate;
  logic                   l2_new_dirty;
  logic                   l2_promote;
  logic                   l2_insert;
  logic [2:0]             l2_partition;
  logic [WAYS-1:0]        l2_hit;
  logic [WAYS-1:0]        l2_candidate;
  logic [WAYS-1:0]        l2_victim;

  // data array
  logic                   l2_read;
  logic [WAY_BITS-1:0]    l2_way;
  logic                   l3_read;
  logic [SET_BITS-1:0]    l3_set;
  logic [WAY_BITS-1:0]    l3_victim_way;
  logic [TAG_BITS-1:0]    l3_victim_tag;
  logic                   l3_victim_dirty;
  logic                   l3_line_load;
  logic                   l3_merge;
  logic                   l3_poison_all;
  logic                   l4_write;
  logic [SET_BITS-1:0]    l4_set;
  logic [WAY_BITS-1:0]    l4_way;
  logic [WORDS*WORD_BITS-1:0] decoded;
  logic [WORDS-1:0]       word_uncorrectable;
  logic [2*BE_BITS-1:0]   write_be;
  logic [1:0]             write_poison;
  logic [2*DATA_BITS-1:0] write_line;
  logic [1:0]             line_poison;
  logic [1:0]             head_poison;

  // configuration and monitors
  logic                      config_write;
  logic [9:0]                config_offset;
  logic [31:0]               config_write_data;
  logic [31:0]               config_read_data;
  logic                      monitored;
  logic [SLICE_BITS-1:0]     slice_id;
  logic [23:0]               epoch_length;
  logic [2:0]                sample_offset;
  logic [PARTITIONS*5-1:0]   quotas;
  logic                      quota_update;
  logic [PARTITIONS*5-1:0]   quota_next;
  logic                      epoch_done;
  logic                      tag_uncorrectable;
  logic [SET_BITS-1:0]       tag_uncorrectable_set;
  logic                      data_uncorrectable;
  logic                      fill_dropped;
  logic [PARTITIONS*256-1:0] counters;
  logic                      count_enable;
  logic                      halve;

  // response queue
  logic                   rsp_push;
  logic [2:0]             rsp_push_count;
  logic                   rsp_push_line;
  logic [3:0]             rsp_push_opcode;
  logic [ADDR_BITS-1:0]   rsp_push_address;
  logic [TXN_BITS-1:0]    rsp_push_txn [MSHR_TARGETS];
  logic [2:0]             rsp_push_partition [MSHR_TARGETS];
  logic [1:0]             rsp_push_poison;
  logic                   rsp_push_from_line;
  logic                   rsp_push_from_fill;
  logic [31:0]            rsp_push_value;
  logic                   rsp_freed;
  logic                   rsp_valid_q;

  // miss queue
  logic                   miss_push;
  logic [3:0]             miss_push_opcode;
  logic [2:0]             miss_push_partition;
  logic [TXN_BITS-1:0]    miss_push_txn;
  logic [ADDR_BITS-1:0]   miss_push_address;
  logic                   miss_push_two;
  logic                   miss_push_full_be;
  logic [1:0]             miss_push_poison;
  logic                   miss_complete;
  logic [1:0]             miss_complete_poison;
  logic                   miss_freed;
  logic                   miss_valid_q;

  // reset
  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_stage1_q <= sync_rst_n;
    reset_stage2_q <= reset_stage1_q;
  end

  // in test no scan flop drives a reset
  assign reset_n = scan_mode ? rst_n : reset_stage2_q;

  // inbound port and class queues
  in_port #(
    .PARTITIONS (PARTITIONS)
  ) u_in_port (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_vc        (in_vc),
    .in_header    (in_header),
    .in_data      (in_data),
    .in_be        (in_be),
    .credit       (credit),
    .credit_start (credit_start),
    .first_valid  (first_valid),
    .second_valid (second_valid),
    .first_header (first_header),
    .first_full   (first_full),
    .issue_valid  (issue_valid),
    .issue_class  (issue_class),
    .issue_two    (issue_two),
    .pop_valid    (pop_valid),
    .pop_class    (pop_class),
    .pop_two      (pop_two),
    .cancel       (cancel),
    .head_class   (head_class),
    .head_header  (head_header),
    .head_data    (head_data),
    .head_be      (head_be)
  );

  // issue and pipeline control
  issue #(
    .RSP_SLOTS  (RSP_SLOTS),
    .MISS_SLOTS (MISS_SLOTS)
  ) u_issue (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .clear                 (clear),
    .clear_index           (clear_index),
    .credit_start          (credit_start),
    .first_valid           (first_valid),
    .second_valid          (second_valid),
    .first_header          (first_header),
    .issue_valid           (issue_valid),
    .issue_class           (issue_class),
    .issue_two             (issue_two),
    .pop_valid             (pop_valid),
    .pop_class             (pop_class),
    .pop_two               (pop_two),
    .cancel                (cancel),
    .first_full            (first_full),
    .head_class            (head_class),
    .head_data             (head_data),
    .tag_read              (tag_read),
    .rank_read             (rank_read),
    .read_set              (read_set),
    .tag_write_busy        (tag_write_busy),
    .tag_write_set         (tag_write_set),
    .lookup_valid          (lookup_valid),
    .lookup_partition      (lookup_partition),
    .lookup_set            (lookup_set),
    .lookup_tag            (lookup_tag),
    .commit                (commit),
    .l1_set                (l1_set),
    .l1_tag                (l1_tag),
    .hit_any               (hit_any),
    .hit                   (hit),
    .correctable_any       (correctable_any),
    .uncorrectable_any     (uncorrectable_any),
    .l2_load               (l2_load),
    .rank_load             (rank_load),
    .write_data_load       (write_data_load),
    .match_any             (match_any),
    .match_index           (match_index),
    .fill_waiting          (fill_waiting),
    .fill_partition        (fill_partition),
    .free_index            (free_index),
    .mshr_busy             (mshr_busy),
    .fill_index            (fill_index),
    .mshr_pending          (mshr_pending),
    .l2_line               (l2_line),
    .l2_mshr_index         (l2_mshr_index),
    .mshr_count            (mshr_count),
    .mshr_allocate         (mshr_allocate),
    .mshr_join             (mshr_join),
    .mshr_txn              (mshr_txn),
    .mshr_partition        (mshr_partition),
    .mshr_poison           (mshr_poison),
    .mshr_retire           (mshr_retire),
    .mshr_retire_index     (mshr_retire_index),
    .target_count          (target_count),
    .target_txn            (target_txn),
    .target_partition      (target_partition),
    .target_poison         (target_poison),
    .l2_rank_valid         (l2_rank_valid),
    .l2_set                (l2_set),
    .l2_tag                (l2_tag),
    .l2_tag_write          (l2_tag_write),
    .l2_correction         (l2_correction),
    .l2_mark_dirty         (l2_mark_dirty),
    .l2_allocate           (l2_allocate),
    .l2_new_dirty          (l2_new_dirty),
    .l2_promote            (l2_promote),
    .l2_insert             (l2_insert),
    .l2_partition          (l2_partition),
    .l2_read               (l2_read),
    .l2_way                (l2_way),
    .l3_read               (l3_read),
    .l3_set                (l3_set),
    .l3_victim_way         (l3_victim_way),
    .l3_victim_tag         (l3_victim_tag),
    .l3_victim_dirty       (l3_victim_dirty),
    .l3_line_load          (l3_line_load),
    .l3_merge              (l3_merge),
    .l3_poison_all         (l3_poison_all),
    .l4_write              (l4_write),
    .l4_set                (l4_set),
    .l4_way                (l4_way),
    .word_uncorrectable    (word_uncorrectable),
    .write_poison          (write_poison),
    .config_write          (config_write),
    .config_offset         (config_offset),
    .config_write_data     (config_write_data),
    .config_read_data      (config_read_data),
    .slice_id              (slice_id),
    .tag_uncorrectable     (tag_uncorrectable),
    .tag_uncorrectable_set (tag_uncorrectable_set),
    .data_uncorrectable    (data_uncorrectable),
    .fill_dropped          (fill_dropped),
    .rsp_push              (rsp_push),
    .rsp_push_count        (rsp_push_count),
    .rsp_push_line         (rsp_push_line),
    .rsp_push_opcode       (rsp_push_opcode),
    .rsp_push_address      (rsp_push_address),
    .rsp_push_txn          (rsp_push_txn),
    .rsp_push_partition    (rsp_push_partition),
    .rsp_push_poison       (rsp_push_poison),
    .rsp_push_from_line    (rsp_push_from_line),
    .rsp_push_from_fill    (rsp_push_from_fill),
    .rsp_push_value        (rsp_push_value),
    .rsp_freed             (rsp_freed),
    .miss_push             (miss_push),
    .miss_push_opcode      (miss_push_opcode),
    .miss_push_partition   (miss_push_partition),
    .miss_push_txn         (miss_push_txn),
    .miss_push_address     (miss_push_address),
    .miss_push_two         (miss_push_two),
    .miss_push_full_be     (miss_push_full_be),
    .miss_push_poison      (miss_push_poison),
    .miss_complete         (miss_complete),
    .miss_complete_poison  (miss_complete_poison),
    .miss_freed            (miss_freed)
  );

  // tag macros, row register and row write
  tag_array u_tags (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .clear_index      (clear_index),
    .read_valid       (tag_read),
    .read_set         (read_set),
    .l1_set           (l1_set),
    .l1_row           (l1_row),
    .l2_load          (l2_load),
    .l1_clean         (clean),
    .l1_hit           (hit),
    .l1_uncorrectable (uncorrectable),
    .l1_candidate     (candidate),
    .l2_hit           (l2_hit),
    .l2_candidate     (l2_candidate),
    .l2_write         (l2_tag_write),
    .l2_correction    (l2_correction),
    .l2_mark_dirty    (l2_mark_dirty),
    .l2_allocate      (l2_allocate),
    .l2_new_dirty     (l2_new_dirty),
    .l2_set           (l2_set),
    .l2_tag           (l2_tag),
    .l2_victim        (l2_victim),
    .write_busy       (tag_write_busy),
    .write_set        (tag_write_set),
    .l3_victim_way    (l3_victim_way),
    .l3_victim_tag    (l3_victim_tag),
    .l3_victim_dirty  (l3_victim_dirty)
  );

  // syndrome and compare
  tag_compare u_compare (
    .row               (l1_row),
    .tag               (l1_tag),
    .hit               (hit),
    .uncorrectable     (uncorrectable),
    .candidate         (candidate),
    .hit_any           (hit_any),
    .correctable_any   (correctable_any),
    .uncorrectable_any (uncorrectable_any),
    .clean             (clean)
  );

  // ranks
  rank_unit #(
    .PARTITIONS (PARTITIONS)
  ) u_rank (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .clear_index  (clear_index),
    .read_valid   (rank_read),
    .read_set     (read_set),
    .l2_load      (rank_load),
    .l1_set       (l1_set),
    .l2_valid     (l2_rank_valid),
    .l2_set       (l2_set),
    .l2_promote   (l2_promote),
    .l2_insert    (l2_insert),
    .l2_hit       (l2_hit),
    .l2_candidate (l2_candidate),
    .l2_partition (l2_partition),
    .quotas       (quotas),
    .l2_victim    (l2_victim)
  );

  // data macros, write data and line register
  assign head_poison = {head_header[1][H_POISON], head_header[0][H_POISON]};

  data_array u_data (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_data_load    (write_data_load),
    .head_data          (head_data),
    .head_be            (head_be),
    .head_poison        (head_poison),
    .write_be           (write_be),
    .write_poison       (write_poison),
    .write_line         (write_line),
    .l2_read            (l2_read),
    .l2_set             (l2_set),
    .l2_way             (l2_way),
    .l3_read            (l3_read),
    .l3_set             (l3_set),
    .l3_way             (l3_victim_way),
    .l3_line_load       (l3_line_load),
    .l3_merge           (l3_merge),
    .l3_poison_all      (l3_poison_all),
    .l4_write           (l4_write),
    .l4_set             (l4_set),
    .l4_way             (l4_way),
    .decoded            (decoded),
    .word_uncorrectable (word_uncorrectable)
  );

  // miss status holding registers
  mshr u_mshr (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .l1_line          ({l1_tag, l1_set}),
    .pending          (mshr_pending),
    .match_any        (match_any),
    .match_index      (match_index),
    .fill_index       (fill_index),
    .fill_waiting     (fill_waiting),
    .fill_partition   (fill_partition),
    .l2_line          (l2_line),
    .l2_index         (l2_mshr_index),
    .l2_count         (mshr_count),
    .allocate         (mshr_allocate),
    .join_target      (mshr_join),
    .txn              (mshr_txn),
    .partition        (mshr_partition),
    .poison           (mshr_poison),
    .free_index       (free_index),
    .retire           (mshr_retire),
    .retire_index     (mshr_retire_index),
    .target_count     (target_count),
    .target_txn       (target_txn),
    .target_partition (target_partition),
    .target_poison    (target_poison),
    .busy             (mshr_busy)
  );

  // poison of each beat of the line register
  assign line_poison = {|word_uncorrectable[WORDS-1:BEAT_WORDS], |word_uncorrectable[BEAT_WORDS-1:0]};

  rsp_queue #(
    .CREDITS (RSP_CREDITS),
    .DEPTH   (RSP_SLOTS)
  ) u_rsp_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .push_valid     (rsp_push),
    .push_count     (rsp_push_count),
    .push_line      (rsp_push_line),
    .push_opcode    (rsp_push_opcode),
    .push_address   (rsp_push_address),
    .push_txn       (rsp_push_txn),
    .push_partition (rsp_push_partition),
    .push_poison    (rsp_push_poison),
    .push_from_line (rsp_push_from_line),
    .push_from_fill (rsp_push_from_fill),
    .push_value     (rsp_push_value),
    .line_data      (decoded),
    .line_poison    (line_poison),
    .fill_data      (write_line),
    .valid          (rsp_valid_q),
    .header         (rsp_header),
    .data           (rsp_data),
    .credit_return  (rsp_credit),
    .freed          (rsp_freed)
  );

  miss_queue #(
    .CREDITS (MISS_CREDITS),
    .DEPTH   (MISS_SLOTS)
  ) u_miss_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .push_valid      (miss_push),
    .push_opcode     (miss_push_opcode),
    .push_partition  (miss_push_partition),
    .push_txn        (miss_push_txn),
    .push_address    (miss_push_address),
    .push_two        (miss_push_two),
    .push_be         (miss_push_full_be ? '1 : write_be),
    .push_poison     (miss_push_poison),
    .complete_valid  (miss_complete),
    .victim_data     (decoded),
    .write_data      (write_line),
    .complete_poison (miss_complete_poison),
    .valid           (miss_valid_q),
    .header          (miss_header),
    .data            (miss_data),
    .be              (miss_be),
    .credit_return   (miss_credit),
    .freed           (miss_freed)
  );

  // utility monitors, allocator and registers
  umon #(
    .PARTITIONS (PARTITIONS)
  ) u_umon (
    .clk              (clk),
    .rst_n            (reset_n),
    .clear            (clear),
    .clear_index      (clear_index),
    .lookup_valid     (lookup_valid),
    .lookup_partition (lookup_partition),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .commit           (commit),
    .sample_offset    (sample_offset),
    .count_enable     (count_enable),
    .halve            (halve),
    .counters         (counters)
  );

  way_allocator #(
    .PARTITIONS (PARTITIONS)
  ) u_allocator (
    .clk          (clk),
    .rst_n        (reset_n),
    .run          (~clear),
    .monitored    (monitored),
    .epoch_length (epoch_length),
    .counters     (counters),
    .count_enable (count_enable),
    .quota_update (quota_update),
    .quota_next   (quota_next),
    .halve        (halve),
    .epoch_done   (epoch_done)
  );

  cfg_regs #(
    .PARTITIONS (PARTITIONS)
  ) u_cfg (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .write_valid           (config_write),
    .offset                (config_offset),
    .write_data            (config_write_data),
    .read_data             (config_read_data),
    .monitored             (monitored),
    .slice_id              (slice_id),
    .epoch_length          (epoch_length),
    .sample_offset         (sample_offset),
    .quotas                (quotas),
    .quota_update          (quota_update),
    .quota_next            (quota_next),
    .epoch_done            (epoch_done),
    .tag_uncorrectable     (tag_uncorrectable),
    .tag_uncorrectable_set (tag_uncorrectable_set),
    .data_uncorrectable    (data_uncorrectable),
    .fill_dropped          (fill_dropped),
    .counters              (counters)
  );

  // outputs drop as soon as rst_n falls; the south outputs take their own synchronizer beside them
  reset_sync u_south_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (south_rst_n)
  );

  assign in_credit = credit & {2{sync_rst_n}};
  assign rsp_valid = rsp_valid_q & south_rst_n;
  assign miss_valid = miss_valid_q & south_rst_n;

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
