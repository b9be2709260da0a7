package llc_model_pkg;

  // a line is 16 words, word k at [32k+31:32k], with one poison bit per word
  typedef bit [511:0] line_data_t;
  typedef bit [15:0]  word_mask_t;
  typedef bit [63:0]  line_enable_t;
  typedef bit [33:0]  line_index_t;

  typedef struct packed {
    line_data_t data;
    word_mask_t poison;
  } line_t;

  // inbound opcodes
  localparam bit [3:0] OP_READ = 4'h1;
  localparam bit [3:0] OP_WRITEBACK = 4'h2;
  localparam bit [3:0] OP_CONFIG_WRITE = 4'h3;
  localparam bit [3:0] OP_CONFIG_READ = 4'h4;
  localparam bit [3:0] OP_FILL = 4'h8;

  // response opcodes
  localparam bit [3:0] RSP_DATA = 4'h1;
  localparam bit [3:0] RSP_WRITEBACK_ACK = 4'h2;
  localparam bit [3:0] RSP_CONFIG_ACK = 4'h3;
  localparam bit [3:0] RSP_CONFIG_DATA = 4'h4;
  localparam bit [3:0] RSP_ERROR = 4'hf;

  // miss channel opcodes
  localparam bit [3:0] MISS_READ = 4'h1;
  localparam bit [3:0] MISS_WRITEBACK = 4'h2;
  localparam bit [3:0] MISS_WRITE_PARTIAL = 4'h3;

  // register offsets
  localparam int REG_CONTROL = 'h000;
  localparam int REG_SLICE = 'h001;
  localparam int REG_EPOCH_LENGTH = 'h002;
  localparam int REG_SAMPLE_OFFSET = 'h003;
  localparam int REG_STATUS = 'h004;
  localparam int REG_EPOCH_COUNT = 'h005;
  localparam int REG_QUOTA = 'h010;
  localparam int REG_COUNTER = 'h100;

  localparam int SETS = 128;
  localparam int WAYS = 16;
  localparam int MSHRS = 16;
  localparam int TARGETS = 4;
  localparam int MAX_PARTITIONS = 8;

  // one class-0 operation as the ring stop sent it
  typedef struct {
    int           serial;
    bit [3:0]     opcode;
    int           partition;
    bit [39:0]    address;
    bit [11:0]    txn;
    line_data_t   data;
    line_enable_t enable;
    bit [1:0]     poison;
    int           sent_cycle;
  } operation_t;

  // what one response must carry
  typedef struct {
    int         serial;
    bit [3:0]   opcode;
    int         partition;
    bit [39:0]  address;
    bit [11:0]  txn;
    line_data_t data;
    word_mask_t data_checked;
    bit [1:0]   poison;
    bit [31:0]  value;
    bit [31:0]  value_checked;
    bit         is_line;
  } response_t;

  // one expected miss-channel flit
  typedef struct {
    bit [3:0]   opcode;
    int         partition;
    bit         beat;
    bit         poison;
    bit [39:0]  address;
    bit [255:0] data;
    bit [7:0]   data_checked;
    bit [31:0]  enable;
  } miss_flit_t;

  function automatic line_index_t line_of(bit [39:0] address);
    return address[39:6];
  endfunction

  function automatic int set_of(bit [39:0] address);
    return int'(address[12:6]);
  endfunction

  function automatic bit [39:0] address_of(line_index_t line);
    return {line, 6'b0};
  endfunction

  // background memory contents
  function automatic line_data_t initial_data(line_index_t line);
    line_data_t data;
    bit [31:0] seed;
    seed = line[31:0] ^ {line[33:32], 30'h0};
    for (int k = 0; k < 16; k++) begin
      seed = seed * 32'h9e3779b1 + 32'h7f4a7c15 + k;
      data[32*k +: 32] = seed ^ (seed >> 15) ^ {line[15:0], 12'h0, 4'(k)};
    end
    return data;
  endfunction

  // beat poison from word poison
  function automatic bit [1:0] beat_poison(word_mask_t poison);
    return {|poison[15:8], |poison[7:0]};
  endfunction

  // words of a poisoned beat, all of them
  function automatic word_mask_t words_of_beats(bit [1:0] beats);
    return {{8{beats[1]}}, {8{beats[0]}}};
  endfunction

  // words with at least one byte enabled
  function automatic word_mask_t enabled_words(line_enable_t enable);
    word_mask_t words;
    for (int k = 0; k < 16; k++) begin
      words[k] = |enable[4*k +: 4];
    end
    return words;
  endfunction

  function automatic line_data_t merge_bytes(line_data_t old_data, line_data_t new_data, line_enable_t enable);
    line_data_t result;
    result = old_data;
    for (int b = 0; b < 64; b++) begin
      if (enable[b]) begin
        result[8*b +: 8] = new_data[8*b +: 8];
      end
    end
    return result;
  endfunction

  // a write into stored data: a word written whole takes the poison of its beat, a merged word keeps its own
  function automatic line_t write_line(line_t old_line, line_data_t data, line_enable_t enable, bit [1:0] poison);
    line_t result;
    word_mask_t touched;
    word_mask_t whole;
    touched = enabled_words(enable);
    for (int k = 0; k < 16; k++) begin
      whole[k] = &enable[4*k +: 4];
    end
    result.data = merge_bytes(old_line.data, data, enable);
    result.poison = (old_line.poison & ~whole) | (touched & words_of_beats(poison));
    return result;
  endfunction

  // rebuilt victim address
  function automatic bit [39:0] victim_address(bit [20:0] tag, bit [5:0] slice, int set);
    bit [39:0] address;
    address = '0;
    address[39:19] = tag;
    address[18:13] = slice;
    address[12:6] = 7'(set);
    return address;
  endfunction

  // memory as seen by the memory side of the miss channel
  class llc_memory;
    line_t lines [line_index_t];

    function line_t read(line_index_t line);
      line_t value;
      if (lines.exists(line)) begin
        value = lines[line];
      end else begin
        value.data = initial_data(line);
        value.poison = '0;
      end
      return value;
    endfunction

    function void write(line_index_t line, line_data_t data, line_enable_t enable, bit [1:0] poison);
      line_t old_line;
      line_t new_line;
      old_line = read(line);
      new_line.data = merge_bytes(old_line.data, data, enable);
      new_line.poison = old_line.poison;
      for (int k = 0; k < 16; k++) begin
        if (|enable[4*k +: 4]) begin
          new_line.poison[k] = poison[k / 8];
        end
      end
      lines[line] = new_line;
    endfunction

    function void poison_beat(line_index_t line, int beat);
      line_t value;
      value = read(line);
      value.poison[8*beat +: 8] = 8'hff;
      lines[line] = value;
    endfunction
  endclass

  // reference model of the slice, applied in arrival order
  class llc_model;
    int partitions;

    // without exact cache state only registers are predicted
    bit loose;

    // configuration registers
    bit         monitored;
    bit [5:0]   slice;
    bit [23:0]  epoch_length;
    bit [2:0]   sample_offset;
    bit [31:0]  status;
    bit [31:0]  status_free;
    int         quota [MAX_PARTITIONS];

    // cache contents
    bit [20:0]  tag [SETS][WAYS];
    bit         valid [SETS][WAYS];
    bit         dirty [SETS][WAYS];
    bit         broken [SETS][WAYS];
    line_t      lines [SETS][WAYS];
    int         rank [SETS][WAYS];

    // outstanding misses
    int         mshr_count;
    int         mshr_targets [line_index_t];
    bit         mshr_poisoned [line_index_t];
    int         mshr_partition [line_index_t];
    operation_t mshr_reads [line_index_t][$];
    operation_t held [$];
    bit         held_on_line;
    line_index_t held_line;

    // utility monitors
    bit [10:0]  shadow_tag [MAX_PARTITIONS][16][16];
    int         shadow_size [MAX_PARTITIONS][16];
    int         counter [MAX_PARTITIONS][16];
    int         last_sampled_cycle;
    bit         sampled_once;

    // memory behind the slice, as the model predicts it
    llc_memory  memory;

    // predictions for the bench
    response_t  responses [$];
    miss_flit_t miss_flits [$];

    // counts
    int         hits;
    int         misses;
    int         victims;

    function new(int partitions_value);
      partitions = partitions_value;
      memory = new();
      reset();
    endfunction

    // reset values; memory contents survive
    function void reset();
      monitored = 0;
      slice = 0;
      epoch_length = 24'd65536;
      sample_offset = 0;
      status = 0;
      status_free = 0;
      for (int p = 0; p < MAX_PARTITIONS; p++) begin
        quota[p] = 16 / partitions;
        for (int s = 0; s < 16; s++) begin
          shadow_size[p][s] = 0;
          counter[p][s] = 0;
        end
      end
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          tag[s][w] = 0;
          valid[s][w] = 0;
          dirty[s][w] = 0;
          broken[s][w] = 0;
          rank[s][w] = w;
          lines[s][w] = '0;
        end
      end
      mshr_count = 0;
      mshr_targets.delete();
      mshr_poisoned.delete();
      mshr_partition.delete();
      mshr_reads.delete();
      held.delete();
      held_on_line = 0;
      sampled_once = 0;
      responses.delete();
      miss_flits.delete();
    endfunction

    function int reduce(int partition);
      return (partition >= partitions) ? partition - partitions : partition;
    endfunction

    function int way_at_rank(int set, int position);
      for (int w = 0; w < WAYS; w++) begin
        if (rank[set][w] == position) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int lookup(int set, bit [20:0] line_tag);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[set][w] && !broken[set][w] && tag[set][w] == line_tag) begin
          return w;
        end
      end
      return -1;
    endfunction

    function bit set_broken(int set);
      for (int w = 0; w < WAYS; w++) begin
        if (broken[set][w]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // a lookup that reads a row with an uncorrectable entry reports it
    function void note_row(int set);
      if (set_broken(set)) begin
        status[0] = 1;
        status[14:8] = 7'(set);
      end
    endfunction

    function void promote(int set, int way);
      int position;
      int other;
      position = rank[set][way];
      if (position < WAYS - 1) begin
        other = way_at_rank(set, position + 1);
        rank[set][other] = position;
        rank[set][way] = position + 1;
      end
    endfunction

    // invalid way of lowest rank, else lowest rank; broken entries last
    function int choose_victim(int set);
      int way;
      for (int r = 0; r < WAYS; r++) begin
        way = way_at_rank(set, r);
        if (!broken[set][way] && !valid[set][way]) begin
          return way;
        end
      end
      for (int r = 0; r < WAYS; r++) begin
        way = way_at_rank(set, r);
        if (!broken[set][way]) begin
          return way;
        end
      end
      return way_at_rank(set, 0);
    endfunction

    function void insert_rank(int set, int way, int partition);
      int victim_rank;
      int target;
      victim_rank = rank[set][way];
      target = quota[partition] - 1;
      for (int w = 0; w < WAYS; w++) begin
        if (w != way) begin
          if (victim_rank < target && rank[set][w] > victim_rank && rank[set][w] <= target) begin
            rank[set][w] = rank[set][w] - 1;
          end else if (victim_rank > target && rank[set][w] >= target && rank[set][w] < victim_rank) begin
            rank[set][w] = rank[set][w] + 1;
          end
        end
      end
      rank[set][way] = target;
    endfunction

    function void expect_line_flits(bit [3:0] opcode, int partition, bit [39:0] address, line_t value,
                                    line_enable_t enable, bit [1:0] poison);
      miss_flit_t flit;
      for (int b = 0; b < 2; b++) begin
        flit.opcode = opcode;
        flit.partition = partition;
        flit.beat = 1'(b);
        flit.poison = poison[b];
        flit.address = address;
        flit.data = value.data[256*b +: 256];
        flit.enable = enable[32*b +: 32];
        for (int j = 0; j < 8; j++) begin
          flit.data_checked[j] = !value.poison[8*b + j] && (|flit.enable[4*j +: 4]);
        end
        miss_flits.push_back(flit);
      end
    endfunction

    // evict and install; returns the way
    function int allocate(int set, bit [20:0] line_tag, int partition, line_t value, bit make_dirty);
      int way;
      line_t old_value;
      way = choose_victim(set);
      if (valid[set][way] && dirty[set][way] && !broken[set][way]) begin
        old_value = lines[set][way];
        expect_line_flits(MISS_WRITEBACK, 0, victim_address(tag[set][way], slice, set), old_value, '1,
                          beat_poison(old_value.poison));
        memory.write(line_of(victim_address(tag[set][way], slice, set)), old_value.data, '1,
                     beat_poison(old_value.poison));
        if (|old_value.poison) begin
          status[1] = 1;
          status_free[1] = 0;
        end
        victims++;
      end
      insert_rank(set, way, partition);
      tag[set][way] = line_tag;
      valid[set][way] = 1;
      dirty[set][way] = make_dirty;
      lines[set][way] = value;
      return way;
    endfunction

    function response_t line_response(operation_t op, line_t value, bit [1:0] extra_poison);
      response_t r;
      r.serial = op.serial;
      r.opcode = RSP_DATA;
      r.partition = reduce(op.partition);
      r.address = {op.address[39:6], 6'b0};
      r.txn = op.txn;
      r.data = value.data;
      r.poison = beat_poison(value.poison) | extra_poison;
      r.data_checked = ~value.poison & ~words_of_beats(extra_poison);
      r.value = 0;
      r.value_checked = 0;
      r.is_line = 1;
      return r;
    endfunction

    function response_t short_response(operation_t op, bit [3:0] opcode, bit [31:0] value, bit [31:0] checked);
      response_t r;
      r.serial = op.serial;
      r.opcode = opcode;
      r.partition = reduce(op.partition);
      r.address = op.address;
      r.txn = op.txn;
      r.data = '0;
      r.data_checked = '1;
      r.poison = 0;
      r.value = value;
      r.value_checked = checked;
      r.is_line = 0;
      return r;
    endfunction

    // class-0 operation, in arrival order
    function void apply(operation_t op);
      if (held.size() > 0) begin
        held.push_back(op);
        return;
      end
      if (!perform(op)) begin
        held.push_back(op);
      end
    endfunction

    // returns 0 when the operation must wait for a fill
    function bit perform(operation_t op);
      case (op.opcode)
        OP_READ: return perform_read(op);
        OP_WRITEBACK: return perform_writeback(op);
        OP_CONFIG_WRITE: begin
          config_write(op);
          return 1;
        end
        OP_CONFIG_READ: begin
          config_read(op);
          return 1;
        end
        default: begin
          responses.push_back(short_response(op, RSP_ERROR, 0, 0));
          return 1;
        end
      endcase
    endfunction

    function bit perform_read(operation_t op);
      int set;
      int way;
      line_index_t line;
      set = set_of(op.address);
      line = line_of(op.address);
      if (mshr_targets.exists(line)) begin
        note_row(set);
        if (mshr_targets[line] >= TARGETS) begin
          held_on_line = 1;
          held_line = line;
          return 0;
        end
        mshr_targets[line]++;
        mshr_reads[line].push_back(op);
        if (set_broken(set)) begin
          mshr_poisoned[line] = 1;
        end
        return 1;
      end
      note_row(set);
      way = lookup(set, op.address[39:19]);
      if (way >= 0) begin
        hits++;
        promote(set, way);
        if (|lines[set][way].poison) begin
          status[1] = 1;
          status_free[1] = 0;
        end
        responses.push_back(line_response(op, lines[set][way], 2'b00));
        return 1;
      end
      if (mshr_count >= MSHRS) begin
        held_on_line = 0;
        return 0;
      end
      misses++;
      mshr_count++;
      mshr_targets[line] = 1;
      mshr_poisoned[line] = set_broken(set);
      mshr_partition[line] = reduce(op.partition);
      mshr_reads[line].push_back(op);
      begin
        miss_flit_t flit;
        flit.opcode = MISS_READ;
        flit.partition = reduce(op.partition);
        flit.beat = 0;
        flit.poison = 0;
        flit.address = {op.address[39:6], 6'b0};
        flit.data = '0;
        flit.data_checked = '1;
        flit.enable = '0;
        miss_flits.push_back(flit);
      end
      return 1;
    endfunction

    function bit perform_writeback(operation_t op);
      int set;
      int way;
      line_index_t line;
      line_t value;
      set = set_of(op.address);
      line = line_of(op.address);
      if (mshr_targets.exists(line)) begin
        held_on_line = 1;
        held_line = line;
        return 0;
      end
      note_row(set);
      way = lookup(set, op.address[39:19]);
      if (way >= 0) begin
        hits++;
        if (|(lines[set][way].poison & enabled_words(op.enable))) begin
          status_free[1] = !status[1];
        end
        lines[set][way] = write_line(lines[set][way], op.data, op.enable, op.poison);
        dirty[set][way] = 1;
        promote(set, way);
      end else if (&op.enable) begin
        misses++;
        value.data = op.data;
        value.poison = words_of_beats(op.poison);
        void'(allocate(set, op.address[39:19], reduce(op.partition), value, 1));
      end else begin
        misses++;
        value.data = op.data;
        value.poison = '0;
        expect_line_flits(MISS_WRITE_PARTIAL, reduce(op.partition), {op.address[39:6], 6'b0}, value, op.enable,
                          op.poison | {2{set_broken(set)}});
        memory.write(line, op.data, op.enable, op.poison | {2{set_broken(set)}});
      end
      responses.push_back(short_response(op, RSP_WRITEBACK_ACK, 0, 0));
      return 1;
    endfunction

    function void config_write(operation_t op);
      int offset;
      bit [31:0] value;
      offset = int'(op.address[11:2]);
      value = op.data[31:0];
      if (offset == REG_CONTROL) begin
        monitored = value[0];
      end else if (offset == REG_SLICE) begin
        slice = value[5:0];
      end else if (offset == REG_EPOCH_LENGTH) begin
        epoch_length = value[23:0];
      end else if (offset == REG_SAMPLE_OFFSET) begin
        sample_offset = value[2:0];
      end else if (offset == REG_STATUS) begin
        status[2:0] = status[2:0] & ~value[2:0];
        status_free[2:0] = status_free[2:0] & ~value[2:0];
      end else if (offset >= REG_QUOTA && offset < REG_QUOTA + partitions) begin
        quota[offset - REG_QUOTA] = (value[4:0] == 0) ? 1 : (value[4:0] > 16) ? 16 : int'(value[4:0]);
      end
      responses.push_back(short_response(op, RSP_CONFIG_ACK, 0, 0));
    endfunction

    // value of a register; checked marks the bits the model knows
    function void register_value(int offset, output bit [31:0] value, output bit [31:0] checked);
      value = 0;
      checked = '1;
      if (offset == REG_CONTROL) begin
        value[0] = monitored;
      end else if (offset == REG_SLICE) begin
        value[5:0] = slice;
      end else if (offset == REG_EPOCH_LENGTH) begin
        value[23:0] = epoch_length;
        if (epoch_length < 64) begin
          checked = 32'hff000000;
        end
      end else if (offset == REG_SAMPLE_OFFSET) begin
        value[2:0] = sample_offset;
      end else if (offset == REG_STATUS) begin
        value = status;
        checked = ~status_free;
      end else if (offset == REG_EPOCH_COUNT) begin
        checked = 32'hffff0000;
      end else if (offset >= REG_QUOTA && offset < REG_QUOTA + partitions) begin
        value = quota[offset - REG_QUOTA];
        if (loose && monitored) begin
          checked = 32'hffffffe0;
        end
      end else if (offset >= REG_COUNTER && offset < REG_COUNTER + 16 * partitions) begin
        value = counter[(offset - REG_COUNTER) / 16][(offset - REG_COUNTER) % 16];
        if (loose) begin
          checked = 32'hffff0000;
        end
      end
    endfunction

    function void config_read(operation_t op);
      bit [31:0] value;
      bit [31:0] checked;
      register_value(int'(op.address[11:2]), value, checked);
      responses.push_back(short_response(op, RSP_CONFIG_DATA, value, checked));
    endfunction

    // fill of a waiting line, when its second beat is sent
    function void fill(line_index_t line, line_t value, bit [1:0] poison);
      int set;
      line_t stored;
      bit [1:0] extra;
      if (!mshr_targets.exists(line)) begin
        status[2] = 1;
        return;
      end
      set = int'(line[6:0]);
      note_row(set);
      extra = {2{mshr_poisoned[line]}};
      stored.data = value.data;
      stored.poison = words_of_beats(poison | extra);
      if ((|poison || mshr_poisoned[line]) && !status[1]) begin
        status_free[1] = 1;
      end
      void'(allocate(set, line[33:13], mshr_partition[line], stored, 0));
      foreach (mshr_reads[line][i]) begin
        responses.push_back(line_response(mshr_reads[line][i], stored, extra));
      end
      mshr_reads.delete(line);
      mshr_targets.delete(line);
      mshr_poisoned.delete(line);
      mshr_partition.delete(line);
      mshr_count--;
      release_held();
    endfunction

    function void release_held();
      operation_t waiting [$];
      waiting = held;
      held.delete();
      while (waiting.size() > 0) begin
        if (held.size() > 0 || !perform(waiting[0])) begin
          held.push_back(waiting[0]);
        end
        void'(waiting.pop_front());
      end
    endfunction

    // one sampled access at its issue cycle
    function void monitor_access(int partition, bit [39:0] address, int cycle);
      int set;
      int index;
      int found;
      int p;
      bit [10:0] partial;
      set = set_of(address);
      if (set[2:0] != sample_offset) begin
        return;
      end
      if (sampled_once && cycle - last_sampled_cycle <= 2) begin
        return;
      end
      sampled_once = 1;
      last_sampled_cycle = cycle;
      p = reduce(partition);
      index = set >> 3;
      partial = address[29:19];
      found = -1;
      for (int k = 0; k < shadow_size[p][index]; k++) begin
        if (found < 0 && shadow_tag[p][index][k] == partial) begin
          found = k;
        end
      end
      if (found >= 0) begin
        if (counter[p][found] < 65535) begin
          counter[p][found]++;
        end
        for (int k = found; k > 0; k--) begin
          shadow_tag[p][index][k] = shadow_tag[p][index][k - 1];
        end
      end else begin
        for (int k = 15; k > 0; k--) begin
          shadow_tag[p][index][k] = shadow_tag[p][index][k - 1];
        end
        if (shadow_size[p][index] < 16) begin
          shadow_size[p][index]++;
        end
      end
      shadow_tag[p][index][0] = partial;
    endfunction

    // quotas from the counters, greedy, ties to the lower partition
    function void allocate_quotas(output int ways [MAX_PARTITIONS]);
      int best;
      int best_count;
      int count;
      for (int p = 0; p < MAX_PARTITIONS; p++) begin
        ways[p] = (p < partitions) ? 1 : 0;
      end
      for (int step = 0; step < WAYS - partitions; step++) begin
        best = -1;
        best_count = -1;
        for (int p = 0; p < partitions; p++) begin
          count = (ways[p] < 16) ? counter[p][ways[p]] : -1;
          if (count > best_count) begin
            best = p;
            best_count = count;
          end
        end
        ways[best]++;
      end
    endfunction

    function void epoch_end();
      int ways [MAX_PARTITIONS];
      if (monitored) begin
        allocate_quotas(ways);
        for (int p = 0; p < partitions; p++) begin
          quota[p] = ways[p];
        end
      end
      for (int p = 0; p < MAX_PARTITIONS; p++) begin
        for (int k = 0; k < 16; k++) begin
          counter[p][k] = counter[p][k] / 2;
        end
      end
    endfunction

    // error injection, as the stored state sees it
    function void break_tag(int set, int way);
      broken[set][way] = 1;
    endfunction

    function void break_word(int set, int way, int word);
      lines[set][way].poison[word] = 1;
    endfunction

    function int way_of(bit [39:0] address);
      return lookup(set_of(address), address[39:19]);
    endfunction

    // ranks of a set as a string, for messages
    function string ranks_text(int set);
      string text;
      text = "";
      for (int w = 0; w < WAYS; w++) begin
        text = {text, $sformatf("%0d ", rank[set][w])};
      end
      return text;
    endfunction
  endclass

endpackage
