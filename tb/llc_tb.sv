`timescale 1ns/1ps

`ifndef LLC_TB_DUT_PARAMETERS
`define LLC_TB_DUT_PARAMETERS
`endif

module llc_tb #(
  parameter int PARTITIONS = 4
);

  import llc_model_pkg::*;

  localparam int CLASS_DEPTH = 8;
  localparam int RSP_CREDITS = 8;
  localparam int MISS_CREDITS = 8;
  localparam int CLEAR_CYCLES = 128;
  localparam int PROGRESS_LIMIT = 20000;

  // ports
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_vc;
  logic [63:0]  in_header;
  logic [255:0] in_data;
  logic [31:0]  in_be;
  logic [1:0]   in_credit;
  logic         rsp_valid;
  logic [63:0]  rsp_header;
  logic [255:0] rsp_data;
  logic         rsp_credit;
  logic         miss_valid;
  logic [63:0]  miss_header;
  logic [255:0] miss_data;
  logic [31:0]  miss_be;
  logic         miss_credit;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  llc_slice `LLC_TB_DUT_PARAMETERS dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_vc       (in_vc),
    .in_header   (in_header),
    .in_data     (in_data),
    .in_be       (in_be),
    .in_credit   (in_credit),
    .rsp_valid   (rsp_valid),
    .rsp_header  (rsp_header),
    .rsp_data    (rsp_data),
    .rsp_credit  (rsp_credit),
    .miss_valid  (miss_valid),
    .miss_header (miss_header),
    .miss_data   (miss_data),
    .miss_be     (miss_be),
    .miss_credit (miss_credit),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // one flit waiting at the ring stop
  typedef struct {
    bit         vc;
    bit [63:0]  header;
    bit [255:0] data;
    bit [31:0]  be;
    int         serial;
    bit         last;
    int         fill;
  } flit_t;

  // one fill that memory owes
  typedef struct {
    int          mshr;
    line_index_t line;
    int          partition;
    line_t       value;
    int          ready;
  } fill_t;

  // loose scoreboard: every version of a line in arrival order
  class line_history;
    line_data_t versions [$];
    int         floor;
  endclass

  // a partial writeback that may be forwarded
  typedef struct {
    line_data_t   data;
    line_enable_t enable;
  } partial_t;

  // run settings
  string  test;
  int     seed;
  real    period_ns;
  int     cycle;
  bit     exact;
  bit     done;
  bit     failed;
  bit     trace;

  // reference model and memory
  llc_model  model;
  llc_memory memory;

  // ring stop
  int     in_credits [2];
  flit_t  queue0 [$];
  flit_t  queue1 [$];
  bit     prefer_fills;
  int     class_mix;
  bit     send_junk;
  int     returned_since_reset [2];
  int     first_credit_cycle;
  int     credit_window;
  int     reset_release_cycle;
  bit     clearing;

  // operations
  int         serial_next;
  int         txn_next;
  operation_t sent [int];
  response_t  expected [int];
  int         txn_owner [int];
  int         line_order [line_index_t][$];
  bit [31:0]  observed_value [int];
  int         answered_cycle [int];
  int         sent_cycles [int];
  int         outstanding;

  // loose scoreboard
  line_history      history [line_index_t];
  partial_t         partials [line_index_t][$];

  // response receiver
  bit         rsp_open;
  bit [63:0]  rsp_first_header;
  bit [255:0] rsp_first_data;
  int         rsp_owed;
  int         rsp_in_flight;
  bit         rsp_hold;
  int         rsp_rate;

  // memory side of the miss channel
  bit         miss_open;
  bit [63:0]  miss_first_header;
  bit [255:0] miss_first_data;
  bit [31:0]  miss_first_be;
  int         miss_owed;
  int         miss_in_flight;
  bit         miss_hold;
  int         miss_rate;
  fill_t      fills [$];
  fill_t      fill_table [int];
  int         fill_next;
  bit         mshr_busy [16];
  bit         line_waiting [line_index_t];
  int         mshrs_busy_now;
  int         mshrs_busy_peak;
  int         latency;
  int         latency_jitter;
  int         last_ready;
  int         first_fill_sent_cycle;

  // reset trigger
  int         reset_trigger;
  bit         reset_fired;

  // counts
  int         operations;
  int         responses_seen;
  int         lines_answered;
  int         miss_reads_seen;
  int         victims_seen;
  int         partials_seen;
  int         fills_sent;
  int         checks;
  int         last_progress;
  int         resets_done;
  int         hit_latency_peak;

  // workload window
  int         line_times [$];

  // common tasks

  function automatic void fail(string message);
    if (done) begin
      return;
    end
    done = 1;
    failed = 1;
    $display("BENCH FAIL: test=%s cycle=%0d: %s", test, cycle, message);
    print_summary();
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition && !done) begin
      fail(message);
    end
  endfunction

  function automatic void print_summary();
    $display("SUMMARY test=%s seed=%0d cycles=%0d operations=%0d responses=%0d lines=%0d miss_reads=%0d fills=%0d victims=%0d partials=%0d resets=%0d peak_mshrs=%0d checks=%0d",
             test, seed, cycle, operations, responses_seen, lines_answered, miss_reads_seen, fills_sent, victims_seen,
             partials_seen, resets_done, mshrs_busy_peak, checks);
  endfunction

  function automatic bit [63:0] make_header(bit [3:0] opcode, int partition, bit beat, bit poison, bit [11:0] txn,
                                            bit [39:0] address);
    bit [63:0] header;
    header = '0;
    header[3:0] = opcode;
    header[6:4] = 3'(partition);
    header[7] = beat;
    header[8] = poison;
    header[23:12] = txn;
    header[63:24] = address;
    return header;
  endfunction

  function automatic bit [39:0] make_address(bit [20:0] line_tag, int set);
    bit [39:0] address;
    address = '0;
    address[39:19] = line_tag;
    address[18:13] = model.slice;
    address[12:6] = 7'(set);
    return address;
  endfunction

  function automatic line_data_t random_line();
    line_data_t data;
    for (int k = 0; k < 16; k++) begin
      data[32*k +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic bit [11:0] free_txn();
    while (txn_owner.exists(int'(txn_next))) begin
      txn_next = (txn_next + 1) % 3840;
    end
    free_txn = 12'(txn_next);
    txn_next = (txn_next + 1) % 3840;
  endfunction

  function automatic line_history history_of(line_index_t line);
    line_history h;
    if (!history.exists(line)) begin
      h = new();
      h.versions.push_back(memory.read(line).data);
      h.floor = 0;
      history[line] = h;
    end
    return history[line];
  endfunction

  // operations are queued by the test and sent by the ring stop

  function automatic operation_t queue_op(bit [3:0] opcode, int partition, bit [39:0] address, line_data_t data,
                                          line_enable_t enable, bit [1:0] poison);
    operation_t op;
    flit_t flit;
    op.serial = serial_next++;
    op.opcode = opcode;
    op.partition = partition;
    op.address = address;
    op.txn = free_txn();
    op.data = data;
    op.enable = enable;
    op.poison = poison;
    op.sent_cycle = -1;
    sent[op.serial] = op;
    txn_owner[int'(op.txn)] = op.serial;
    for (int b = 0; b < ((opcode == OP_WRITEBACK) ? 2 : 1); b++) begin
      flit.vc = 0;
      flit.header = make_header(opcode, partition, 1'(b), poison[b], op.txn, address);
      flit.data = data[256*b +: 256];
      flit.be = (opcode == OP_WRITEBACK) ? enable[32*b +: 32] : '0;
      flit.serial = op.serial;
      flit.last = (opcode != OP_WRITEBACK) || (b == 1);
      flit.fill = -1;
      queue0.push_back(flit);
    end
    return op;
  endfunction

  function automatic int read(int partition, bit [39:0] address);
    operation_t op;
    op = queue_op(OP_READ, partition, address, '0, '0, 2'b00);
    return op.serial;
  endfunction

  function automatic int writeback(int partition, bit [39:0] address, line_data_t data, line_enable_t enable,
                                   bit [1:0] poison);
    operation_t op;
    op = queue_op(OP_WRITEBACK, partition, address, data, enable, poison);
    return op.serial;
  endfunction

  function automatic int config_write(int offset, bit [31:0] value);
    operation_t op;
    bit [39:0] address;
    address = '0;
    address[11:2] = 10'(offset);
    op = queue_op(OP_CONFIG_WRITE, $urandom_range(0, 7), address, line_data_t'(value), '0, 2'b00);
    return op.serial;
  endfunction

  function automatic int config_read(int offset);
    operation_t op;
    bit [39:0] address;
    address = '0;
    address[11:2] = 10'(offset);
    op = queue_op(OP_CONFIG_READ, $urandom_range(0, 7), address, '0, '0, 2'b00);
    return op.serial;
  endfunction

  // the ring stop has sent the last flit of an operation
  function automatic void operation_sent(int serial);
    operation_t op;
    line_index_t line;
    line_history h;
    op = sent[serial];
    if (trace) begin
      $display("TRACE %0d send %0d op %0h p%0d txn %03h address %010h enable %016h", cycle, serial, op.opcode,
               op.partition, op.txn, op.address, op.enable);
    end
    op.sent_cycle = cycle;
    sent[serial] = op;
    sent_cycles[serial] = cycle;
    operations++;
    outstanding++;
    line = line_of(op.address);
    if (op.opcode == OP_READ || op.opcode == OP_WRITEBACK) begin
      line_order[line].push_back(serial);
    end
    if (exact) begin
      if (op.opcode == OP_READ || op.opcode == OP_WRITEBACK) begin
        model.monitor_access(op.partition, op.address, cycle);
      end
      model.apply(op);
    end else if (op.opcode == OP_READ) begin
      h = history_of(line);
      begin
        line_t value;
        value.data = h.versions[h.versions.size() - 1];
        value.poison = '0;
        expected[serial] = model.line_response(op, value, 2'b00);
      end
    end else if (op.opcode == OP_WRITEBACK) begin
      h = history_of(line);
      h.versions.push_back(merge_bytes(h.versions[h.versions.size() - 1], op.data, op.enable));
      if (!(&op.enable)) begin
        partials[line].push_back('{op.data, op.enable});
      end
      expected[serial] = model.short_response(op, RSP_WRITEBACK_ACK, 0, 0);
    end else begin
      void'(model.perform(op));
    end
    collect_predictions();
  endfunction

  function automatic void collect_predictions();
    response_t r;
    while (model.responses.size() > 0) begin
      r = model.responses.pop_front();
      expected[r.serial] = r;
    end
    if (!exact) begin
      model.miss_flits.delete();
    end
  endfunction

  // response channel

  function automatic void response_arrived(bit [63:0] header, bit [255:0] beat0, bit [255:0] beat1, bit two_beats);
    int serial;
    response_t e;
    operation_t op;
    line_index_t line;
    bit [39:0] address;
    bit [511:0] data;
    bit [1:0] poison;
    serial = -1;
    address = header[63:24];
    if (trace) begin
      $display("TRACE %0d response %0h p%0d txn %03h address %010h poison %0d%0d data %h %h", cycle, header[3:0],
               header[6:4], header[23:12], address, rsp_header[8], header[8], beat1[31:0], beat0[31:0]);
    end
    if (txn_owner.exists(int'(header[23:12]))) begin
      serial = txn_owner[int'(header[23:12])];
    end
    check(serial >= 0 && sent.exists(serial) && sent[serial].sent_cycle >= 0,
          $sformatf("response for transaction %03h that has no operation outstanding", header[23:12]));
    op = sent[serial];
    check(expected.exists(serial),
          $sformatf("response for transaction %03h (opcode %0h) before the model can answer it; the slice did not hold it",
                    header[23:12], op.opcode));
    e = expected[serial];
    check(header[3:0] == e.opcode, $sformatf("transaction %03h answered with opcode %0h, expected %0h", header[23:12],
                                             header[3:0], e.opcode));
    check(int'(header[6:4]) == e.partition, $sformatf("transaction %03h returned partition %0d, expected %0d",
                                                       header[23:12], header[6:4], e.partition));
    check(header[11:9] == 0, "response header reserved bits are not zero");
    check(header[7] == 0, "first response flit has beat 1");
    if (e.is_line) begin
      check(address == e.address, $sformatf("transaction %03h returned address %010h, expected %010h",
                                            header[23:12], address, e.address));
    end else begin
      check(address[39:6] == e.address[39:6] && (address[5:0] == e.address[5:0] || address[5:0] == 0),
            $sformatf("transaction %03h returned address %010h, expected %010h", header[23:12], address, e.address));
    end
    check(two_beats == e.is_line, $sformatf("transaction %03h: wrong number of response beats", header[23:12]));
    if (e.is_line) begin
      data = {beat1, beat0};
      poison = {rsp_header[8], header[8]};
      for (int k = 0; k < 16; k++) begin
        if (e.data_checked[k]) begin
          check(data[32*k +: 32] == e.data[32*k +: 32],
                $sformatf("read %03h of line %010h: word %0d is %08h, expected %08h", header[23:12], address, k,
                          data[32*k +: 32], e.data[32*k +: 32]));
        end
      end
      check(poison == e.poison, $sformatf("read %03h of line %010h: poison %02b, expected %02b", header[23:12],
                                          address, poison, e.poison));
      lines_answered++;
      line_times.push_back(cycle);
    end else begin
      check(header[8] == 0, "poison set on a one-flit response");
      check(beat0[255:32] == 0, "one-flit response carries data above bit 31");
      if (e.opcode == RSP_CONFIG_DATA) begin
        check((beat0[31:0] & e.value_checked) == (e.value & e.value_checked),
              $sformatf("register %03h reads %08h, expected %08h (mask %08h)", op.address[11:2], beat0[31:0],
                        e.value, e.value_checked));
      end else begin
        check(beat0[31:0] == 0, "acknowledgement carries data");
      end
      observed_value[serial] = beat0[31:0];
    end
    if (op.opcode == OP_READ || op.opcode == OP_WRITEBACK) begin
      line = line_of(op.address);
      check(line_order[line].size() > 0 && line_order[line][0] == serial,
            $sformatf("responses of line %010h out of arrival order", address));
      void'(line_order[line].pop_front());
      if (line_order[line].size() == 0) begin
        line_order.delete(line);
      end
    end
    answered_cycle[serial] = cycle;
    expected.delete(serial);
    txn_owner.delete(int'(op.txn));
    sent.delete(serial);
    outstanding--;
    responses_seen++;
  endfunction

  function automatic void watch_responses();
    if (rsp_open) begin
      check(rsp_valid === 1'b1, "RSP_DATA beat 1 does not follow beat 0 in the next cycle");
      check(rsp_header[7] == 1 && rsp_header[3:0] == rsp_first_header[3:0] && rsp_header[63:9] == rsp_first_header[63:9]
            && rsp_header[6:4] == rsp_first_header[6:4], "RSP_DATA beat 1 header does not match beat 0");
      rsp_in_flight++;
      check(rsp_in_flight <= RSP_CREDITS, "response flit sent without a credit");
      rsp_owed++;
      rsp_open = 0;
      response_arrived(rsp_first_header, rsp_first_data, rsp_data, 1);
      last_progress = cycle;
    end else if (rsp_valid === 1'b1) begin
      rsp_in_flight++;
      check(rsp_in_flight <= RSP_CREDITS, "response flit sent without a credit");
      rsp_owed++;
      last_progress = cycle;
      if (rsp_header[3:0] == RSP_DATA) begin
        rsp_open = 1;
        rsp_first_header = rsp_header;
        rsp_first_data = rsp_data;
      end else begin
        response_arrived(rsp_header, rsp_data, '0, 0);
      end
    end else begin
      check(rsp_valid === 1'b0, "rsp_valid is unknown");
    end
  endfunction

  // miss channel and memory

  function automatic void compare_miss_flit(bit [63:0] header, bit [255:0] data, bit [31:0] be);
    miss_flit_t e;
    check(model.miss_flits.size() > 0, $sformatf("miss flit opcode %0h address %010h not predicted", header[3:0],
                                                 header[63:24]));
    e = model.miss_flits.pop_front();
    check(header[3:0] == e.opcode && header[7] == e.beat && header[63:24] == e.address,
          $sformatf("miss flit opcode %0h beat %0d address %010h, expected opcode %0h beat %0d address %010h",
                    header[3:0], header[7], header[63:24], e.opcode, e.beat, e.address));
    check(int'(header[6:4]) == e.partition, $sformatf("miss flit partition %0d, expected %0d", header[6:4], e.partition));
    check(header[8] == e.poison, $sformatf("miss flit %010h beat %0d poison %0d, expected %0d", header[63:24],
                                           header[7], header[8], e.poison));
    check(be == e.enable, $sformatf("miss flit %010h byte enables %08h, expected %08h", header[63:24], be, e.enable));
    for (int j = 0; j < 8; j++) begin
      for (int b = 0; b < 4; b++) begin
        if (e.data_checked[j] && e.enable[4*j + b]) begin
          check(data[32*j + 8*b +: 8] == e.data[32*j + 8*b +: 8],
                $sformatf("miss flit %010h beat %0d word %0d is %08h, expected %08h", header[63:24], header[7], j,
                          data[32*j +: 32], e.data[32*j +: 32]));
        end
      end
    end
  endfunction

  function automatic void miss_read_arrived(bit [63:0] header);
    fill_t f;
    line_index_t line;
    int ready;
    line = line_of(header[63:24]);
    check(!mshr_busy[header[15:12]], $sformatf("MISS_READ names MSHR %0d, which is still waiting for its fill",
                                               header[15:12]));
    check(!line_waiting.exists(line), $sformatf("second MISS_READ of line %010h while its fill is outstanding",
                                                header[63:24]));
    mshr_busy[header[15:12]] = 1;
    line_waiting[line] = 1;
    mshrs_busy_now++;
    if (mshrs_busy_now > mshrs_busy_peak) begin
      mshrs_busy_peak = mshrs_busy_now;
    end
    f.mshr = int'(header[15:12]);
    f.line = line;
    f.partition = int'(header[6:4]);
    f.value = memory.read(line);
    ready = cycle + latency + ((latency_jitter > 0) ? $urandom_range(0, latency_jitter) : 0);
    if (ready < last_ready + 2) begin
      ready = last_ready + 2;
    end
    last_ready = ready;
    f.ready = ready;
    fills.push_back(f);
    miss_reads_seen++;
  endfunction

  function automatic void miss_line_arrived(bit [63:0] header, bit [255:0] beat0, bit [255:0] beat1, bit [31:0] be0,
                                            bit [31:0] be1, bit [1:0] poison);
    line_index_t line;
    line_data_t data;
    line_enable_t enable;
    line_history h;
    int found;
    line = line_of(header[63:24]);
    data = {beat1, beat0};
    enable = {be1, be0};
    if (header[3:0] == MISS_WRITEBACK) begin
      victims_seen++;
      check(header[42:37] == model.slice, $sformatf("victim %010h does not carry the slice number %0d",
                                                    header[63:24], model.slice));
      if (!exact) begin
        check(poison == 0, $sformatf("victim %010h poisoned without an error", header[63:24]));
        check(history.exists(line), $sformatf("victim %010h of a line never accessed", header[63:24]));
        h = history[line];
        found = -1;
        for (int i = h.floor; i < h.versions.size(); i++) begin
          if (found < 0 && h.versions[i] == data) begin
            found = i;
          end
        end
        check(found >= 0, $sformatf("victim %010h carries data of no current version of the line", header[63:24]));
        h.floor = found;
      end
    end else begin
      partials_seen++;
      if (!exact) begin
        check(poison == 0, $sformatf("partial write %010h poisoned without an error", header[63:24]));
        found = -1;
        if (partials.exists(line)) begin
          foreach (partials[line][i]) begin
            if (found < 0 && partials[line][i].enable == enable &&
                merge_bytes('0, partials[line][i].data, enable) == merge_bytes('0, data, enable)) begin
              found = i;
            end
          end
        end
        check(found >= 0, $sformatf("MISS_WRITE_PARTIAL %010h matches no partial writeback", header[63:24]));
        for (int i = 0; i <= found; i++) begin
          void'(partials[line].pop_front());
        end
      end
    end
    memory.write(line, data, enable, poison);
  endfunction

  function automatic void watch_misses();
    bit [63:0] h;
    h = miss_header;
    if (miss_open) begin
      check(miss_valid === 1'b1, "second beat of a miss-channel line does not follow in the next cycle");
      check(h[7] == 1 && h[3:0] == miss_first_header[3:0] && h[63:24] == miss_first_header[63:24]
            && h[6:4] == miss_first_header[6:4], "miss-channel beat 1 header does not match beat 0");
      miss_in_flight++;
      check(miss_in_flight <= MISS_CREDITS, "miss flit sent without a credit");
      miss_owed++;
      if (exact) begin
        compare_miss_flit(h, miss_data, miss_be);
      end
      miss_open = 0;
      miss_line_arrived(miss_first_header, miss_first_data, miss_data, miss_first_be, miss_be,
                        {h[8], miss_first_header[8]});
      last_progress = cycle;
    end else if (miss_valid === 1'b1) begin
      if (trace) begin
        $display("TRACE %0d miss %0h p%0d txn %03h address %010h", cycle, h[3:0], h[6:4], h[23:12], h[63:24]);
      end
      miss_in_flight++;
      check(miss_in_flight <= MISS_CREDITS, "miss flit sent without a credit");
      miss_owed++;
      last_progress = cycle;
      check(h[11:9] == 0 && h[23:16] == 0 && h[29:24] == 0, $sformatf("miss header %016h has bits that must be zero", h));
      check(h[7] == 0, "miss-channel message starts with beat 1");
      if (exact) begin
        compare_miss_flit(h, miss_data, miss_be);
      end
      case (h[3:0])
        MISS_READ: begin
          check(miss_data == 0 && miss_be == 0 && h[8] == 0, "MISS_READ carries data, enables or poison");
          miss_read_arrived(h);
        end
        MISS_WRITEBACK: begin
          check(h[6:4] == 0 && h[23:12] == 0, "victim carries a partition or transaction ID");
          check(miss_be == '1, "victim beat without all byte enables");
          miss_open = 1;
        end
        MISS_WRITE_PARTIAL: begin
          miss_open = 1;
        end
        default: fail($sformatf("miss-channel opcode %0h", h[3:0]));
      endcase
      if (miss_open) begin
        miss_first_header = h;
        miss_first_data = miss_data;
        miss_first_be = miss_be;
      end
    end else begin
      check(miss_valid === 1'b0, "miss_valid is unknown");
    end
  endfunction

  // fills due are handed to the ring stop's class-1 queue
  function automatic void serve_fills();
    fill_t f;
    flit_t flit;
    bit [1:0] poison;
    if (fills.size() > 0 && fills[0].ready <= cycle && queue1.size() == 0) begin
      f = fills.pop_front();
      fill_table[fill_next] = f;
      poison = beat_poison(f.value.poison);
      for (int b = 0; b < 2; b++) begin
        flit.vc = 1;
        flit.header = make_header(OP_FILL, f.partition, 1'(b), poison[b], {8'h0, 4'(f.mshr)},
                                  address_of(f.line));
        flit.data = f.value.data[256*b +: 256];
        flit.be = '0;
        flit.serial = -1;
        flit.last = (b == 1);
        flit.fill = fill_next;
        queue1.push_back(flit);
      end
      fill_next++;
    end
  endfunction

  function automatic void fill_sent(int index);
    fill_t f;
    f = fill_table[index];
    fill_table.delete(index);
    if (trace) begin
      $display("TRACE %0d fill mshr %0d address %010h", cycle, f.mshr, address_of(f.line));
    end
    if (f.mshr >= 0) begin
      mshr_busy[f.mshr] = 0;
      mshrs_busy_now--;
      line_waiting.delete(f.line);
    end
    fills_sent++;
    if (first_fill_sent_cycle < 0) begin
      first_fill_sent_cycle = cycle;
    end
    if (exact) begin
      model.fill(f.line, f.value, beat_poison(f.value.poison));
      collect_predictions();
    end
  endfunction

  // ring stop: one flit a cycle with a credit in hand
  function automatic void drive_inbound();
    flit_t flit;
    bit use1;
    bit can0;
    bit can1;
    in_valid = 0;
    in_vc = 0;
    in_header = '0;
    in_data = '0;
    in_be = '0;
    can0 = queue0.size() > 0 && in_credits[0] > 0;
    can1 = queue1.size() > 0 && in_credits[1] > 0;
    if (!can0 && !can1) begin
      return;
    end
    if (can0 && can1) begin
      use1 = (class_mix == 0) ? prefer_fills : ($urandom_range(0, 99) < class_mix);
    end else begin
      use1 = can1;
    end
    if (use1) begin
      flit = queue1.pop_front();
    end else begin
      flit = queue0.pop_front();
    end
    in_credits[flit.vc]--;
    in_valid = 1;
    in_vc = flit.vc;
    in_header = flit.header;
    in_data = flit.data;
    in_be = flit.be;
    last_progress = cycle;
    if (flit.last && flit.serial >= 0) begin
      operation_sent(flit.serial);
    end
    if (flit.last && flit.fill >= 0) begin
      fill_sent(flit.fill);
    end
  endfunction

  // flits that the slice must ignore: in reset, and before its first credit
  function automatic void drive_junk();
    in_valid = $urandom_range(0, 1);
    in_vc = $urandom_range(0, 1);
    in_header = make_header(in_vc ? OP_FILL : OP_READ, $urandom_range(0, 7), 0, 0, 12'hf00 | 12'($urandom_range(0, 255)),
                            {$urandom, $urandom} & 40'hff_ffff_ffc0);
    in_data = {8{$urandom}};
    in_be = $urandom;
    if (trace && in_valid) begin
      $display("TRACE %0d junk class %0d header %016h", cycle, in_vc, in_header);
    end
  endfunction

  function automatic void return_credits();
    rsp_credit = 0;
    miss_credit = 0;
    if (rsp_owed > 0 && !rsp_hold && $urandom_range(0, 99) < rsp_rate) begin
      rsp_credit = 1;
      rsp_owed--;
      rsp_in_flight--;
    end
    if (miss_owed > 0 && !miss_hold && $urandom_range(0, 99) < miss_rate) begin
      miss_credit = 1;
      miss_owed--;
      miss_in_flight--;
    end
  endfunction

  // everything the far ends forget at a reset
  function automatic void bench_reset();
    in_credits[0] = 0;
    in_credits[1] = 0;
    returned_since_reset[0] = 0;
    returned_since_reset[1] = 0;
    queue0.delete();
    queue1.delete();
    sent.delete();
    expected.delete();
    txn_owner.delete();
    line_order.delete();
    outstanding = 0;
    history.delete();
    partials.delete();
    rsp_open = 0;
    rsp_owed = 0;
    rsp_in_flight = 0;
    miss_open = 0;
    miss_owed = 0;
    miss_in_flight = 0;
    fills.delete();
    fill_table.delete();
    line_waiting.delete();
    for (int m = 0; m < 16; m++) begin
      mshr_busy[m] = 0;
    end
    mshrs_busy_now = 0;
    last_ready = 0;
    model.reset();
    model.memory = new();
    foreach (memory.lines[line]) begin
      model.memory.lines[line] = memory.lines[line];
    end
    first_credit_cycle = -1;
    credit_window = 0;
    clearing = 1;
    in_valid = 0;
    rsp_credit = 0;
    miss_credit = 0;
  endfunction

  // per cycle, at the falling edge: outputs are stable, inputs change for the next rising edge
  always @(negedge clk) begin
    // skip the falling edge at time zero, which a gate-level run has when it starts with the clock high. Reset
    // has not acted then, and every later falling edge follows a rising edge with rst_n low.
    if (!done && $realtime > 0) begin
      if (!rst_n) begin
        check(in_credit === 2'b00 && rsp_valid === 1'b0 && miss_valid === 1'b0,
              "in_credit, rsp_valid or miss_valid not low while rst_n is low");
        bench_reset();
        reset_release_cycle = -1;
        if (send_junk) begin
          drive_junk();
        end
      end else begin
        if (reset_release_cycle < 0) begin
          reset_release_cycle = cycle;
        end
        check(^in_credit !== 1'bx, "in_credit is unknown");
        if (clearing) begin
          check(rsp_valid === 1'b0 && miss_valid === 1'b0, "response or miss flit before the slice returned credits");
          if (in_credit != 0) begin
            first_credit_cycle = cycle;
            check(cycle - reset_release_cycle >= CLEAR_CYCLES,
                  $sformatf("first credit %0d cycles after rst_n rose, the clearing takes %0d",
                            cycle - reset_release_cycle, CLEAR_CYCLES));
            $display("INFO first credit %0d cycles after rst_n rose", cycle - reset_release_cycle);
            clearing = 0;
            credit_window = CLASS_DEPTH;
          end else begin
            check(cycle - reset_release_cycle < CLEAR_CYCLES + 200, "no credit returned after reset");
          end
        end
        if (trace && in_credit != 0) begin
          $display("TRACE %0d in_credit %02b", cycle, in_credit);
        end
        for (int c = 0; c < 2; c++) begin
          if (in_credit[c]) begin
            returned_since_reset[c]++;
          end
        end
        if (credit_window > 0) begin
          check(in_credit == 2'b11, $sformatf("in_credit is %02b in cycle %0d of the eight after the clearing",
                                              in_credit, CLASS_DEPTH - credit_window));
          credit_window--;
          if (credit_window == 0) begin
            check(returned_since_reset[0] == CLASS_DEPTH && returned_since_reset[1] == CLASS_DEPTH,
                  $sformatf("%0d and %0d credits returned after the clearing, the queue depths are %0d",
                            returned_since_reset[0], returned_since_reset[1], CLASS_DEPTH));
          end
        end
        watch_responses();
        watch_misses();
        serve_fills();
        if (clearing && send_junk) begin
          drive_junk();
        end else if (!clearing) begin
          drive_inbound();
        end else begin
          in_valid = 0;
        end
        // a registered sender uses a credit from the cycle after its pulse
        for (int c = 0; c < 2; c++) begin
          if (in_credit[c]) begin
            in_credits[c]++;
            check(in_credits[c] <= CLASS_DEPTH, $sformatf("class %0d credits exceed the queue depth", c));
          end
        end
        return_credits();
        if ((outstanding > 0 || queue0.size() > 0 || fills.size() > 0) && cycle - last_progress > PROGRESS_LIMIT) begin
          fail($sformatf("no progress for %0d cycles: %0d operations outstanding, %0d flits queued, %0d fills due",
                         PROGRESS_LIMIT, outstanding, queue0.size(), fills.size()));
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a reset of exactly four cycles, asserted between clock edges
  always @(negedge clk) begin
    bit fire;
    fire = 0;
    if (rst_n && !reset_fired && reset_trigger != 0) begin
      if (reset_trigger == 1) begin
        fire = 1;
      end else if (reset_trigger == 2) begin
        fire = rsp_valid === 1'b1 && rsp_header[3:0] == RSP_DATA && rsp_header[7] == 0;
      end else if (reset_trigger == 3) begin
        fire = miss_valid === 1'b1 && miss_header[3:0] == MISS_WRITEBACK && miss_header[7] == 0;
      end
    end
    if (fire) begin
      reset_fired = 1;
      #(period_ns * $urandom_range(5, 40) / 100.0);
      rst_n = 0;
      #(period_ns / 20.0);
      check(in_credit === 2'b00 && rsp_valid === 1'b0 && miss_valid === 1'b0,
            "reset assertion did not take effect at once");
      repeat (4) @(posedge clk);
      @(negedge clk);
      rst_n = 1;
      resets_done++;
    end
  end

  // test steps, all taken at the rising edge

  task automatic tick(int n = 1);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit idle();
    return queue0.size() == 0 && queue1.size() == 0 && outstanding == 0 && fills.size() == 0 && fill_table.size() == 0
           && in_credits[0] == CLASS_DEPTH && in_credits[1] == CLASS_DEPTH && rsp_owed == 0 && miss_owed == 0
           && !rsp_open && !miss_open && rsp_valid === 1'b0 && miss_valid === 1'b0 && !clearing;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 24) begin
      tick();
      waited++;
      quiet = idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d outstanding, queued %0d/%0d, fills %0d, credits %0d/%0d",
                       limit, outstanding, queue0.size(), queue1.size(), fills.size(), in_credits[0], in_credits[1]));
      end
    end
    if (exact) begin
      check(model.miss_flits.size() == 0, $sformatf("%0d predicted miss flits never came, first opcode %0h address %010h",
                                                   model.miss_flits.size(), model.miss_flits[0].opcode,
                                                   model.miss_flits[0].address));
      check(model.held.size() == 0, "model still holds operations at idle");
    end
  endtask

  task automatic wait_answered(int serial, int limit = 20000);
    int waited;
    waited = 0;
    while (!answered_cycle.exists(serial)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("operation %0d not answered after %0d cycles", serial, limit));
      end
    end
  endtask

  task automatic read_register(int offset, output bit [31:0] value);
    int serial;
    serial = config_read(offset);
    wait_answered(serial);
    value = observed_value[serial];
  endtask

  task automatic write_register(int offset, bit [31:0] value);
    int serial;
    serial = config_write(offset, value);
    wait_answered(serial);
  endtask

  task automatic wait_clearing();
    int waited;
    waited = 0;
    while (clearing || credit_window > 0 || !rst_n) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail("slice did not finish its clearing");
      end
    end
  endtask

  task automatic apply_reset(int cycles_low);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    repeat (cycles_low) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    resets_done++;
    wait_clearing();
  endtask

  task automatic settle_faults();
    int waited;
    waited = 0;
    while (llc_fault_pkg::flips_pending()) begin
      tick();
      waited++;
      if (waited > 20) begin
        fail("an injected flip was not taken by its macro within 20 cycles (macro clock stopped?)");
      end
    end
    tick(2);
  endtask

  // a full writeback of fresh data
  function automatic int write_full(int partition, bit [39:0] address, bit [1:0] poison = 2'b00);
    return writeback(partition, address, random_line(), '1, poison);
  endfunction

  function automatic line_enable_t random_enable();
    line_enable_t enable;
    enable = {$urandom, $urandom};
    case ($urandom_range(0, 3))
      0: enable = enable & {$urandom, $urandom};
      1: enable = 64'hf << (4 * $urandom_range(0, 15));
      2: enable = enable | {$urandom, $urandom};
      default: ;
    endcase
    if (enable == 0) begin
      enable[0] = 1;
    end
    if (&enable) begin
      enable[63] = 0;
    end
    return enable;
  endfunction

  task automatic set_quota(int partition, int value);
    write_register(REG_QUOTA + partition, value);
  endtask

  task automatic check_reset_registers();
    bit [31:0] value;
    int serial;
    for (int offset = 0; offset <= REG_EPOCH_COUNT; offset++) begin
      serial = config_read(offset);
    end
    for (int p = 0; p < 8; p++) begin
      serial = config_read(REG_QUOTA + p);
      serial = config_read(REG_COUNTER + 16 * p + p);
    end
    wait_idle();
    read_register(REG_EPOCH_LENGTH, value);
    check(value == 65536, $sformatf("EPOCH_LENGTH after reset is %0d", value));
    read_register(REG_QUOTA, value);
    check(value == 16 / PARTITIONS, $sformatf("QUOTA 0 after reset is %0d", value));
  endtask

  // random traffic over a pool of lines; stops early when rst_n falls
  bit [39:0] pool [$];

  function automatic void build_pool(int hot_sets, int lines_per_set, int spread);
    int set;
    pool.delete();
    for (int s = 0; s < hot_sets; s++) begin
      set = $urandom_range(0, 127);
      for (int i = 0; i < lines_per_set; i++) begin
        pool.push_back(make_address(21'($urandom), set));
      end
    end
    for (int i = 0; i < spread; i++) begin
      pool.push_back(make_address(21'($urandom), $urandom_range(0, 127)));
    end
  endfunction

  function automatic void random_operation(bit with_config, bit with_control);
    bit [39:0] address;
    int choice;
    int serial;
    int offset;
    address = pool[$urandom_range(0, pool.size() - 1)] | 40'($urandom_range(0, 63));
    choice = $urandom_range(0, 99);
    if (choice < 48) begin
      serial = read($urandom_range(0, 7), address);
    end else if (choice < 64) begin
      serial = writeback($urandom_range(0, 7), address, random_line(), '1, 2'b00);
    end else if (choice < 84) begin
      serial = writeback($urandom_range(0, 7), address, random_line(), random_enable(), 2'b00);
    end else if (choice < 90 && with_config) begin
      case ($urandom_range(0, 6))
        0: serial = config_write(REG_QUOTA + $urandom_range(0, 7), $urandom_range(0, 20));
        1: serial = config_write(REG_EPOCH_LENGTH, $urandom_range(64, 400));
        2: serial = config_write(REG_SAMPLE_OFFSET, $urandom_range(0, 7));
        3: serial = config_write(REG_STATUS, 7);
        4: serial = config_write(with_control ? REG_CONTROL : REG_STATUS, $urandom_range(0, 1));
        5: serial = config_write(REG_COUNTER + $urandom_range(0, 127), $urandom);
        default: serial = config_write($urandom_range(6, 15), $urandom);
      endcase
    end else if (choice < 98 && with_config) begin
      case ($urandom_range(0, 4))
        0: offset = $urandom_range(0, 15);
        1: offset = REG_QUOTA + $urandom_range(0, 15);
        2: offset = REG_COUNTER + $urandom_range(0, 127);
        3: offset = $urandom_range(0, 1023);
        default: offset = REG_STATUS;
      endcase
      serial = config_read(offset);
    end else if (with_config) begin
      void'(queue_op(4'($urandom_range(0, 1) ? 0 : $urandom_range(5, 15)), $urandom_range(0, 7), address, '0, '0, 2'b00));
    end else begin
      serial = read($urandom_range(0, 7), address);
    end
  endfunction

  task automatic traffic(int cycles, int rate, bit with_config, bit with_control);
    for (int i = 0; i < cycles && rst_n && !reset_fired; i++) begin
      if (queue0.size() < 6 && $urandom_range(0, 99) < rate) begin
        random_operation(with_config, with_control);
      end
      if ($urandom_range(0, 1999) == 0) begin
        rsp_hold = 1;
      end else if (rsp_hold && $urandom_range(0, 99) == 0) begin
        rsp_hold = 0;
      end
      if ($urandom_range(0, 2999) == 0) begin
        miss_hold = 1;
      end else if (miss_hold && $urandom_range(0, 99) == 0) begin
        miss_hold = 0;
      end
      tick();
    end
    rsp_hold = 0;
    miss_hold = 0;
  endtask

  // every line touched reads back its latest data
  task automatic final_sweep();
    line_index_t lines [$];
    int serial;
    foreach (history[line]) begin
      lines.push_back(line);
    end
    lines.shuffle();
    foreach (lines[i]) begin
      serial = read($urandom_range(0, 7), address_of(lines[i]));
      if (exact) begin
        wait_idle();
      end else begin
        while (queue0.size() > 4) begin
          tick();
        end
      end
    end
    wait_idle();
  endtask

  task automatic finish_run();
    wait_idle();
    check(in_credits[0] == CLASS_DEPTH && in_credits[1] == CLASS_DEPTH,
          $sformatf("credits at the end are %0d and %0d, the queue depths are %0d", in_credits[0], in_credits[1],
                    CLASS_DEPTH));
    check(rsp_in_flight == 0 && miss_in_flight == 0, "receiver credits not all returned at the end");
    if (exact) begin
      foreach (memory.lines[line]) begin
        line_t held;
        line_t predicted;
        held = memory.lines[line];
        predicted = model.memory.read(line);
        check(held.poison == predicted.poison, $sformatf("memory holds line %010h with poison %04h, the model %04h",
                                                         address_of(line), held.poison, predicted.poison));
        for (int k = 0; k < 16; k++) begin
          check(held.poison[k] || held.data[32*k +: 32] == predicted.data[32*k +: 32],
                $sformatf("memory holds word %0d of line %010h differently from the model", k, address_of(line)));
        end
      end
    end
    if (failed) begin
      $finish;
    end
    print_summary();
    done = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  // tests

  task automatic test_workload();
    bit [39:0] lines [64];
    int serial;
    int total;
    int first;
    int last;
    real rate;
    latency = 30;
    for (int i = 0; i < 64; i++) begin
      lines[i] = make_address(21'($urandom), 2 * i);
      serial = read(i % 8, lines[i]);
    end
    wait_idle();
    line_times.delete();
    total = 12000;
    for (int i = 0; i < total; i++) begin
      while (queue0.size() > 3) begin
        tick();
      end
      serial = read(i % 8, lines[$urandom_range(0, 63)] | 40'($urandom_range(0, 63)));
    end
    wait_idle();
    check(line_times.size() == total, "workload lines missing");
    first = 1000;
    last = total - 1000;
    rate = 1000.0 * (last - first) / (line_times[last] - line_times[first]);
    check(miss_reads_seen == 64, $sformatf("workload stream missed: %0d MISS_READ", miss_reads_seen));
    $display("FIGURE hit_lines_per_kcycle %0.1f", rate);
  endtask

  task automatic test_latency();
    bit [39:0] lines [8];
    int serial;
    int measured;
    latency = 20;
    for (int i = 0; i < 8; i++) begin
      lines[i] = make_address(21'($urandom), $urandom_range(0, 127));
      serial = read(i, lines[i]);
      wait_idle();
    end
    hit_latency_peak = 0;
    for (int i = 0; i < 16; i++) begin
      serial = read(i % 8, lines[i % 8]);
      wait_answered(serial);
      measured = answered_cycle[serial] - 1 - sent_cycles[serial] - 1;
      if (measured > hit_latency_peak) begin
        hit_latency_peak = measured;
      end
      check(measured == 5, $sformatf("hit answered %0d cycles after capture, the specification gives 5", measured));
      wait_idle();
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency_peak);
  endtask

  task automatic test_reset();
    int serial;
    int resets_before;
    bit [31:0] value;
    exact = 0;
    model.loose = 1;
    latency = 40;
    latency_jitter = 20;
    rsp_rate = 80;
    miss_rate = 80;
    class_mix = 50;
    for (int round = 0; round < 4; round++) begin
      build_pool(4, 24, 48);
      write_register(REG_CONTROL, 1);
      write_register(REG_EPOCH_LENGTH, 100);
      for (int p = 0; p < 8; p++) begin
        set_quota(p, $urandom_range(1, 16));
      end
      write_register(REG_SAMPLE_OFFSET, 5);
      reset_fired = 0;
      resets_before = resets_done;
      send_junk = !$test$plusargs("no_junk");
      if (round == 0 || round == 3) begin
        traffic($urandom_range(500, 3000), 90, 1, 0);
        reset_trigger = 1;
      end else begin
        reset_trigger = round + 1;
        traffic(20000, 90, 1, 0);
        check(reset_fired, $sformatf("reset trigger %0d never fired in 20000 cycles of traffic", reset_trigger));
      end
      while (rst_n == 1 && !reset_fired) begin
        tick();
      end
      while (rst_n == 0 || resets_done == resets_before) begin
        tick();
      end
      reset_trigger = 0;
      // the first access goes in the first cycle that holds a credit
      serial = read(0, pool[0]);
      serial = config_read(REG_CONTROL);
      while (clearing) begin
        tick();
      end
      tick(2);
      check(sent_cycles.exists(serial - 1) && sent_cycles[serial - 1] == first_credit_cycle + 1,
            "first access not sent in the first cycle with a credit");
      send_junk = 0;
      wait_clearing();
      check_reset_registers();
      traffic(300, 60, 0, 0);
      wait_idle();
    end
    final_sweep();
  endtask

  // lines to hit in two sets
  bit [39:0] hit_order [2][$];

  // a way sinks to rank 0 when each way below it is hit once, from the nearest down
  function automatic void sink_order(int s, int set, int way);
    for (int r = model.rank[set][way] - 1; r >= 0; r--) begin
      hit_order[s].push_back(make_address(model.tag[set][model.way_at_rank(set, r)], set));
    end
  endfunction

  // hits of two sets sent alternately, one a cycle where credits allow
  task automatic alternate_hits();
    int serial;
    for (int i = 0; i < hit_order[0].size() || i < hit_order[1].size(); i++) begin
      for (int s = 0; s < 2; s++) begin
        if (i < hit_order[s].size()) begin
          if ((i + s) % 5 == 4) begin
            serial = writeback(3, hit_order[s][i], random_line(), random_enable(), 2'b00);
          end else begin
            serial = read(3, hit_order[s][i]);
          end
        end
      end
      while (queue0.size() > 6) begin
        tick();
      end
    end
    while (queue0.size() > 0) begin
      tick();
    end
    hit_order[0].delete();
    hit_order[1].delete();
  endtask

  // each way of two sets sinks to rank 0, rises to rank 15 and sinks again, so it is hit at every rank and is
  // the partner of a hit at every rank. every two ways, both sets are emptied in rank order and refilled
  task automatic rank_sweeps(int first_set, int second_set);
    int sets [2];
    int serial;
    int way;
    sets = '{first_set, second_set};
    set_quota(3, 16);
    wait_idle();
    for (int i = 0; i < 16; i++) begin
      for (int s = 0; s < 2; s++) begin
        serial = write_full(3, make_address(21'($urandom), sets[s]));
      end
      wait_idle();
    end
    for (int pair = 0; pair < 8; pair++) begin
      for (int w = 2 * pair; w < 2 * pair + 2; w++) begin
        for (int s = 0; s < 2; s++) begin
          sink_order(s, sets[s], (w + 5 * s) % 16);
        end
        alternate_hits();
        for (int s = 0; s < 2; s++) begin
          way = (w + 5 * s) % 16;
          for (int r = 0; r < 15; r++) begin
            hit_order[s].push_back(make_address(model.tag[sets[s]][way], sets[s]));
          end
        end
        alternate_hits();
        for (int s = 0; s < 2; s++) begin
          sink_order(s, sets[s], (w + 5 * s) % 16);
        end
        alternate_hits();
      end

      // inserts at rank 15 evict every line from rank 0 up, each a predicted victim
      for (int i = 0; i < 16; i++) begin
        for (int s = 0; s < 2; s++) begin
          serial = write_full(3, make_address(21'($urandom), sets[s]));
        end
        while (queue0.size() > 6) begin
          tick();
        end
      end
      wait_idle();
    end
  endtask

  task automatic test_replacement();
    int quotas [3] = '{2, 9, 16};
    int parts [3] = '{1, 2, 3};
    int sets [3] = '{5, 37, 100};
    bit [39:0] held [$];
    bit [39:0] address;
    int serial;
    latency = 12;
    write_register(REG_SLICE, 42);
    for (int t = 0; t < 3; t++) begin
      set_quota(parts[t], quotas[t]);
      wait_idle();
      held.delete();
      // dirty lines fill the cleared set, then evict
      for (int i = 0; i < 24; i++) begin
        address = make_address(21'($urandom), sets[t]);
        held.push_back(address);
        serial = write_full(parts[t], address);
        wait_idle();
        if (i % 3 == 2) begin
          serial = read(parts[t], held[$urandom_range(0, held.size() - 1)]);
          wait_idle();
        end
        if (i % 4 == 1) begin
          serial = writeback(parts[t], held[$urandom_range(0, held.size() - 1)], random_line(), random_enable(), 2'b00);
          wait_idle();
        end
      end
      // read misses, clean fills, then probes of every line
      for (int i = 0; i < 6; i++) begin
        address = make_address(21'($urandom), sets[t]);
        held.push_back(address);
        serial = read(parts[t], address);
        wait_idle();
      end
      for (int i = 0; i < 8; i++) begin
        serial = read((i % 2) ? parts[t] : 0, held[$urandom_range(0, held.size() - 1)]);
        wait_idle();
      end
      for (int i = 0; i < 6; i++) begin
        serial = write_full(0, make_address(21'($urandom), sets[t]));
        wait_idle();
      end
    end
    // partitions of different quotas share one set
    for (int p = 0; p < 8; p++) begin
      set_quota(p, 2 * p + 1);
    end
    for (int i = 0; i < 40; i++) begin
      serial = write_full(i % 8, make_address(21'($urandom), 77));
      wait_idle();
      if (i % 4 == 3) begin
        serial = read(i % 8, make_address(21'($urandom), 77));
        wait_idle();
      end
    end
    rank_sweeps(45, 41);
    $display("INFO replacement hits=%0d misses=%0d victims=%0d", model.hits, model.misses, model.victims);
    final_sweep();
  endtask

  // a fill that reaches L0 while a writeback that hit in its set is at L1 to L3 must wait for the writeback's tag
  // write; a fill that read the row before that write would write it back without the dirty bit, and the line
  // would later leave without its victim. The fill is swept from 0 to 7 cycles behind the writeback.
  task automatic fill_behind_writeback();
    bit [39:0] written;
    bit [39:0] missing;
    int serial;
    int victims;
    set_quota(2, 16);
    wait_idle();
    for (int offset = 0; offset < 8; offset++) begin
      latency = 40;
      written = make_address(21'($urandom), 80 + offset);
      missing = make_address(21'($urandom), 80 + offset);
      serial = read(2, written);
      wait_idle();
      serial = read(2, missing);
      while (fills.size() == 0) begin
        tick();
      end
      while (cycle < fills[0].ready - offset) begin
        tick();
      end
      serial = writeback(2, written, random_line(), '1, 2'b00);
      wait_idle();
      // inserts at rank 15 push the written line down to rank 0 and out, as a predicted victim
      latency = 12;
      victims = victims_seen;
      for (int i = 0; i < 16; i++) begin
        serial = read(2, make_address(21'($urandom), 80 + offset));
        wait_idle();
      end
      check(victims_seen == victims + 1, $sformatf("fill %0d cycles behind a writeback: %0d victims, expected 1",
                                                   offset, victims_seen - victims));
    end
  endtask

  task automatic test_mshr();
    bit [39:0] warm [8];
    bit [39:0] address;
    bit [39:0] other;
    int serial;
    int first;
    int second;
    int hits [$];
    int fill_cycle;
    latency = 200;
    for (int i = 0; i < 8; i++) begin
      warm[i] = make_address(21'($urandom), 100 + i);
      serial = read(i, warm[i]);
    end
    wait_idle();

    // two reads of one line in consecutive cycles
    address = make_address(21'($urandom), 3);
    first = read(1, address);
    second = read(2, address);
    wait_idle();
    check(sent_cycles[second] == sent_cycles[first] + 1, "the two reads were not sent in consecutive cycles");
    check(answered_cycle[second] > answered_cycle[first], "second read answered before the first");

    // a read, then a partial writeback of that line
    address = make_address(21'($urandom), 4);
    first = read(3, address);
    second = writeback(3, address, random_line(), 64'h0000_ffff_0000_00f0, 2'b00);
    wait_idle();
    serial = read(3, address);
    wait_idle();

    // a read and a full writeback, and a partial writeback that misses
    address = make_address(21'($urandom), 6);
    first = read(4, address);
    second = writeback(4, address, random_line(), '1, 2'b00);
    serial = writeback(5, make_address(21'($urandom), 7), random_line(), 64'h00ff_0000_0000_0f0f, 2'b00);
    wait_idle();
    serial = read(4, address);
    wait_idle();

    // twenty distinct misses, then a hit behind them
    first_fill_sent_cycle = -1;
    mshrs_busy_peak = 0;
    for (int i = 0; i < 20; i++) begin
      serial = read(i % 8, make_address(21'($urandom), 10 + i));
    end
    second = read(0, warm[0]);
    wait_idle(5000);
    check(mshrs_busy_peak == 16, $sformatf("%0d MSHRs were busy at most, expected all 16", mshrs_busy_peak));
    check(answered_cycle[second] > first_fill_sent_cycle, "a hit behind a read waiting for an MSHR was answered early");

    // four reads of a missing line while hits to other lines go on, then a fifth
    latency = 300;
    address = make_address(21'($urandom), 40);
    hits.delete();
    first_fill_sent_cycle = -1;
    for (int i = 0; i < 4; i++) begin
      serial = read(i, address);
      for (int j = 0; j < 6; j++) begin
        hits.push_back(read(j, warm[(i + j) % 8]));
      end
      tick(10);
    end
    tick(60);
    foreach (hits[i]) begin
      check(answered_cycle.exists(hits[i]), "a hit waited behind reads that joined an MSHR");
    end
    serial = read(5, address);
    second = read(6, warm[1]);
    wait_idle();
    check(answered_cycle[second] > first_fill_sent_cycle, "a hit behind a fifth read of a missing line was answered early");

    // a fill with four waiting reads while the receiver withholds credits
    latency = 150;
    address = make_address(21'($urandom), 41);
    for (int i = 0; i < 4; i++) begin
      serial = read(i, address);
    end
    tick(20);
    rsp_hold = 1;
    for (int i = 0; i < 24; i++) begin
      serial = read(i % 8, warm[i % 8]);
    end
    tick(400);
    check(fills.size() == 0, "the fill was not sent while responses were held");
    rsp_hold = 0;
    wait_idle();

    // the same with a configuration packet behind a fifth read
    address = make_address(21'($urandom), 42);
    for (int i = 0; i < 5; i++) begin
      serial = read(i, address);
    end
    serial = config_read(REG_CONTROL);
    other = make_address(21'($urandom), 43);
    serial = writeback(2, other, random_line(), '1, 2'b00);
    wait_idle();

    fill_behind_writeback();
    final_sweep();
  endtask

  task automatic test_errors();
    bit [39:0] address;
    bit [39:0] broken;
    bit [31:0] value;
    int serial;
    int set;
    int way;
    latency = 16;
    write_register(REG_SLICE, 9);

    // merge into a bad word, then read
    address = make_address(21'($urandom), 11);
    serial = write_full(1, address);
    wait_idle();
    way = model.way_of(address);
    llc_fault_pkg::flip_data_word(11, way, 3, 39'h21);
    model.break_word(11, way, 3);
    llc_fault_pkg::flip_data_word(11, way, 13, 39'h1 << 30);
    settle_faults();
    serial = writeback(1, address, random_line(), 64'h0f00_0000_0000_60f0, 2'b00);
    wait_idle();
    serial = read(2, address);
    wait_idle();
    read_register(REG_STATUS, value);
    check(value[1] == 1, "STATUS bit 1 not set after a poisoned read");
    write_register(REG_STATUS, 32'h2);
    read_register(REG_STATUS, value);
    check(value[2:0] == 0, $sformatf("STATUS is %08h after clearing", value));

    // eviction of a line with a bad word and a correctable word
    set = 12;
    address = make_address(21'($urandom), set);
    serial = write_full(1, address);
    wait_idle();
    way = model.way_of(address);
    llc_fault_pkg::flip_data_word(set, way, 10, 39'h3 << 7);
    model.break_word(set, way, 10);
    llc_fault_pkg::flip_data_word(set, way, 2, 39'h1 << 37);
    settle_faults();
    for (int i = 0; i < 17; i++) begin
      serial = write_full(1, make_address(21'($urandom), set));
      wait_idle();
    end
    check(model.way_of(address) < 0, "the bad line was not evicted");
    serial = read(1, address);
    wait_idle();
    serial = read(1, address);
    wait_idle();

    // poison on a fill and on a core writeback is kept while stored
    address = make_address(21'($urandom), 13);
    memory.poison_beat(line_of(address), 1);
    model.memory.poison_beat(line_of(address), 1);
    serial = read(3, address);
    wait_idle();
    serial = read(3, address);
    wait_idle();
    address = make_address(21'($urandom), 15);
    memory.poison_beat(line_of(address), 0);
    model.memory.poison_beat(line_of(address), 0);
    serial = read(3, address);
    wait_idle();
    serial = read(3, address);
    wait_idle();

    // clean fills right after four poisoned writebacks have passed through the class-0 queue
    for (int i = 0; i < 4; i++) begin
      serial = write_full(3, make_address(21'($urandom), 17), 2'b11);
    end
    wait_idle();
    begin
      bit [39:0] clean [2];
      clean[0] = make_address(21'($urandom), 18);
      clean[1] = make_address(21'($urandom), 19);
      serial = read(3, clean[0]);
      serial = read(3, clean[1]);
      wait_idle();
      serial = read(4, clean[0]);
      serial = read(4, clean[1]);
      wait_idle();
    end
    address = make_address(21'($urandom), 14);
    serial = write_full(3, address, 2'b01);
    wait_idle();
    serial = read(4, address);
    wait_idle();
    for (int i = 0; i < 17; i++) begin
      serial = write_full(3, make_address(21'($urandom), 14));
      wait_idle();
    end
    serial = read(4, address);
    wait_idle();

    // a fill into a row that holds a bad tag entry
    set = 70;
    for (int i = 0; i < 5; i++) begin
      serial = read(2, make_address(21'($urandom), set));
      wait_idle();
    end
    broken = make_address(21'($urandom), set);
    serial = read(2, broken);
    wait_idle();
    way = model.way_of(broken);
    llc_fault_pkg::flip_tag_entry(set, way, 32'h0000_0011);
    model.break_tag(set, way);
    settle_faults();
    write_register(REG_STATUS, 32'h7);
    address = make_address(21'($urandom), set);
    serial = read(2, address);
    wait_idle();
    read_register(REG_STATUS, value);
    check(value[0] == 1 && value[14:8] == set, $sformatf("STATUS %08h after a bad tag entry in set %0d", value, set));
    serial = read(2, address);
    wait_idle();
    serial = read(2, broken);
    wait_idle();
    write_register(REG_STATUS, 32'h1);
    read_register(REG_STATUS, value);
    check(value[0] == 0, "STATUS bit 0 not cleared by writing 1");

    // a dirty line whose tag entry gets two flipped bits
    set = 90;
    address = make_address(21'($urandom), set);
    serial = write_full(5, address);
    wait_idle();
    way = model.way_of(address);
    llc_fault_pkg::flip_tag_entry(set, way, 32'h0010_0400);
    model.break_tag(set, way);
    settle_faults();
    for (int i = 0; i < 20; i++) begin
      serial = write_full(5, make_address(21'($urandom), set));
      wait_idle();
    end
    read_register(REG_STATUS, value);
    check(value[0] == 1 && value[14:8] == set, $sformatf("STATUS %08h after a dirty line lost its tag", value));
    serial = read(5, address);
    wait_idle();

    // a tag bit stuck at the wrong value in a set that is read and filled
    set = 100;
    write_register(REG_STATUS, 32'h7);
    for (int i = 0; i < 4; i++) begin
      serial = read(6, make_address(21'($urandom), set));
      wait_idle();
    end
    llc_fault_pkg::stick_tag_bit(set, 7, 3, 1'b1);
    llc_fault_pkg::stick_tag_bit(set, 2, 5, 1'b1);
    for (int i = 0; i < 12; i++) begin
      serial = read(6, make_address(21'($urandom), set));
      wait_idle(4000);
    end
    for (int i = 0; i < 4; i++) begin
      serial = writeback(6, make_address(21'($urandom), set), random_line(), random_enable(), 2'b00);
      serial = read(6, make_address(21'($urandom), set));
      wait_idle(4000);
    end
    llc_fault_pkg::clear_faults();
    read_register(REG_STATUS, value);
    check(value[0] == 0, "STATUS bit 0 set by a correctable tag error");

    // a fill that nobody waits for is dropped
    begin
      fill_t f;
      f.mshr = -1;
      f.line = line_of(make_address(21'($urandom), 5));
      f.partition = 0;
      f.value = memory.read(f.line);
      f.ready = cycle;
      fills.push_back(f);
    end
    wait_idle();
    read_register(REG_STATUS, value);
    check(value[2] == 1, "STATUS bit 2 not set by an unexpected fill");
    write_register(REG_STATUS, 32'h4);

    // a correctable flip in every word, then merges that keep every byte once
    write_register(REG_STATUS, 32'h7);
    set = 16;
    address = make_address(21'($urandom), set);
    serial = write_full(2, address);
    wait_idle();
    way = model.way_of(address);
    for (int k = 0; k < 16; k++) begin
      llc_fault_pkg::flip_data_word(set, way, k, 39'h1 << ((7 * k + 3) % 39));
    end
    settle_faults();
    serial = read(2, address);
    wait_idle();
    serial = writeback(2, address, random_line(), 64'h5555_5555_5555_5555, 2'b00);
    wait_idle();
    serial = read(2, address);
    wait_idle();
    serial = writeback(2, address, random_line(), 64'haaaa_aaaa_aaaa_aaaa, 2'b00);
    wait_idle();
    for (int k = 0; k < 16; k++) begin
      llc_fault_pkg::flip_data_word(set, way, k, 39'h1 << ((11 * k + 20) % 39));
    end
    settle_faults();
    serial = read(2, address);
    wait_idle();

    // a word of zeros has clear check bits, so a check bit stored as 1 would make one data flip uncorrectable
    set = 20;
    address = make_address(21'($urandom), set);
    serial = writeback(2, address, '0, '1, 2'b00);
    wait_idle();
    way = model.way_of(address);
    for (int k = 0; k < 16; k++) begin
      llc_fault_pkg::flip_data_word(set, way, k, 39'h1 << ((5 * k + 1) % 32));
    end
    settle_faults();
    serial = read(2, address);
    wait_idle();
    read_register(REG_STATUS, value);
    check(value[1] == 0, "STATUS bit 1 set by correctable data words");
    final_sweep();
  endtask

  task automatic test_partitions();
    bit [31:0] value;
    int serial;
    int q;
    latency = 10;
    write_register(REG_SLICE, 63);
    for (int p = 0; p < 16; p++) begin
      read_register(REG_QUOTA + p, value);
      check(value == ((p < PARTITIONS) ? 16 / PARTITIONS : 0), $sformatf("QUOTA %0d after reset is %0d", p, value));
    end
    // every register, unused offsets and bad opcodes
    write_register(REG_CONTROL, 32'hffff_fffe);
    write_register(REG_EPOCH_LENGTH, 32'h0100_1000);
    write_register(REG_SAMPLE_OFFSET, 32'hffff_fffd);
    write_register(REG_EPOCH_COUNT, 32'h1234);
    write_register(REG_COUNTER + 5, 32'h77);
    write_register(REG_QUOTA + 12, 5);
    write_register(32'h3ff, 32'hffff_ffff);
    for (int offset = 0; offset < 24; offset++) begin
      serial = config_read(offset);
    end
    serial = config_read(32'h3ff);
    serial = config_read(32'h200);
    serial = config_read(REG_COUNTER + 16 * 7 + 15);
    for (int code = 0; code < 16; code++) begin
      if (code < 1 || code > 4) begin
        void'(queue_op(4'(code), code % 8, make_address(21'($urandom), code), '0, '0, 2'b00));
      end
    end
    wait_idle();
    // quota limits
    set_quota(0, 0);
    set_quota(1, 17);
    set_quota(2, 31);
    wait_idle();
    // each partition ID with its own quota in one set
    for (int p = 0; p < 8; p++) begin
      q = (p < 3) ? ((p == 0) ? 1 : 16) : 2 * p - 1;
      if (p >= 3) begin
        set_quota(p, q);
      end
    end
    for (int i = 0; i < 48; i++) begin
      serial = write_full(i % 8, make_address(21'($urandom), 21));
      wait_idle();
      serial = read((i + 3) % 8, make_address(21'($urandom), 21));
      wait_idle();
    end
    // a partial writeback that misses goes to memory with the requester's partition
    for (int p = 0; p < 8; p++) begin
      serial = writeback(p, make_address(21'($urandom), 30 + p), random_line(), random_enable(), 2'b00);
      wait_idle();
    end
    final_sweep();
  endtask

  task automatic poll_epoch(int start, int limit);
    bit [31:0] value;
    int waited;
    waited = 0;
    do begin
      tick(50);
      waited += 50;
      read_register(REG_EPOCH_COUNT, value);
      check(waited < limit, $sformatf("EPOCH_COUNT stayed at %0d for %0d cycles", start, limit));
    end while (int'(value[15:0]) == start);
  endtask

  task automatic check_counters(int partition);
    int serial;
    for (int k = 0; k < 16; k++) begin
      serial = config_read(REG_COUNTER + 16 * partition + k);
    end
    wait_idle();
  endtask

  task automatic sampled_reads(int partition, bit [39:0] lines [$], int spacing);
    int serial;
    foreach (lines[i]) begin
      serial = read(partition, lines[i]);
      tick(spacing);
    end
  endtask

  // five partitions compete for ways, and partitions 1 and 5 share a shadow row index
  task automatic allocation_epoch();
    int group_partition [8] = '{2, 2, 2, 3, 5, 5, 1, 0};
    int group_position [8] = '{1, 2, 3, 1, 1, 2, 1, 1};
    int group_hits [8] = '{40, 33, 12, 30, 20, 15, 8, 10};
    int group_row [8] = '{1, 2, 3, 4, 5, 6, 5, 7};
    bit [39:0] lines [8][$];
    bit [31:0] value;
    int serial;
    int epoch;
    write_register(REG_SAMPLE_OFFSET, 5);
    write_register(REG_EPOCH_LENGTH, 5000);
    read_register(REG_EPOCH_COUNT, value);
    poll_epoch(value[15:0], 400);
    read_register(REG_EPOCH_COUNT, value);
    epoch = value[15:0];

    // position k of a group is hit by k+1 lines taken in turn
    for (int g = 0; g < 8; g++) begin
      for (int i = 0; i <= group_position[g]; i++) begin
        lines[g].push_back(make_address(21'($urandom), 8 * group_row[g] + 5));
        serial = read(group_partition[g], lines[g][i]);
        wait_idle();
      end
    end
    for (int g = 0; g < 8; g++) begin
      for (int h = 0; h < group_hits[g]; h++) begin
        serial = read(group_partition[g], lines[g][h % (group_position[g] + 1)]);
        tick(3);
      end
    end
    wait_idle();
    foreach (group_partition[g]) begin
      if (group_position[g] == 1) begin
        check_counters(group_partition[g]);
      end
    end
    read_register(REG_EPOCH_COUNT, value);
    check(int'(value[15:0]) == epoch, "the allocation epoch ended before its traffic was done");

    // the allocation, the quotas read back and the halved counters
    poll_epoch(epoch, 5400);
    model.epoch_end();
    for (int p = 0; p < 8; p++) begin
      serial = config_read(REG_QUOTA + p);
    end
    foreach (group_partition[g]) begin
      if (group_position[g] == 1) begin
        check_counters(group_partition[g]);
      end
    end
    $display("INFO allocation among five partitions: %0d %0d %0d %0d %0d %0d %0d %0d", model.quota[0],
             model.quota[1], model.quota[2], model.quota[3], model.quota[4], model.quota[5], model.quota[6],
             model.quota[7]);
    write_register(REG_SAMPLE_OFFSET, 0);
    write_register(REG_EPOCH_LENGTH, 10);
    read_register(REG_EPOCH_COUNT, value);
    poll_epoch(value[15:0], 5400);
  endtask

  // hit curves of partitions 0 to 3 under which every partition wins a step with each lower partition as the
  // runner-up, so a lower partition that wins beside a higher one gets a way too many
  task automatic ranked_allocation_epoch();
    int group_partition [11] = '{3, 3, 3, 2, 2, 1, 1, 1, 0, 0, 0};
    int group_position [11] = '{1, 2, 3, 1, 2, 1, 2, 3, 1, 2, 3};
    int group_hits [11] = '{60, 30, 16, 50, 12, 40, 25, 4, 20, 14, 8};
    int planned [4] = '{5, 4, 3, 4};
    // fixed rows, because Verilator 5.046 lets the queues of an array of 11 queues share one storage
    bit [39:0] lines [11][4];
    bit [31:0] value;
    int serial;
    int epoch;

    // counters halve to zero in epochs of 64 cycles, and the allocation from zero counters gives partition 0 the
    // spare ways
    tick(640);
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 16; k++) begin
        model.counter[p][k] = 0;
      end
    end
    model.epoch_end();
    write_register(REG_SAMPLE_OFFSET, 6);
    write_register(REG_EPOCH_LENGTH, 4000);
    read_register(REG_EPOCH_COUNT, value);
    poll_epoch(value[15:0], 400);
    for (int p = 0; p < 8; p++) begin
      serial = config_read(REG_QUOTA + p);
    end
    wait_idle();
    read_register(REG_EPOCH_COUNT, value);
    epoch = value[15:0];

    // group g owns sampled set 8 * (8 + g % 8) + 6, and its lines have distinct partial tags
    for (int g = 0; g < 11; g++) begin
      for (int i = 0; i <= group_position[g]; i++) begin
        lines[g][i] = make_address({10'($urandom), 11'(16 * g + i)}, 8 * (8 + g % 8) + 6);
      end
    end

    // misses of one set wait for the fill before them
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 4; i++) begin
        for (int g = 8 * half; g < 8 * half + 8 && g < 11; g++) begin
          if (i <= group_position[g]) begin
            serial = read(group_partition[g], lines[g][i]);
            tick(3);
          end
        end
        wait_idle();
      end
    end
    for (int g = 0; g < 11; g++) begin
      for (int h = 0; h < group_hits[g]; h++) begin
        serial = read(group_partition[g], lines[g][h % (group_position[g] + 1)]);
        tick(3);
      end
    end
    wait_idle();
    for (int p = 0; p < 4; p++) begin
      check_counters(p);
    end
    read_register(REG_EPOCH_COUNT, value);
    check(int'(value[15:0]) == epoch, "the ranked allocation epoch ended before its traffic was done");

    poll_epoch(epoch, 4400);
    model.epoch_end();
    for (int p = 0; p < 8; p++) begin
      serial = config_read(REG_QUOTA + p);
    end
    for (int p = 0; p < 4; p++) begin
      check_counters(p);
    end
    $display("INFO ranked allocation: %0d %0d %0d %0d", model.quota[0], model.quota[1], model.quota[2],
             model.quota[3]);
    if (PARTITIONS == 4) begin
      for (int p = 0; p < 4; p++) begin
        check(model.quota[p] == planned[p], $sformatf("model quota %0d is %0d, the ranked allocation plans %0d", p,
                                                      model.quota[p], planned[p]));
      end
    end
    write_register(REG_SAMPLE_OFFSET, 0);
    write_register(REG_EPOCH_LENGTH, 10);
    read_register(REG_EPOCH_COUNT, value);
    poll_epoch(value[15:0], 4400);
  endtask

  task automatic test_monitor();
    bit [39:0] a [$];
    bit [39:0] b [$];
    bit [39:0] line_list [$];
    bit [31:0] value;
    int serial;
    int epoch;
    int gaps [6] = '{1, 2, 3, 1, 4, 2};
    latency = 16;

    // back-to-back sampled accesses against the busy shadow macro
    write_register(REG_SAMPLE_OFFSET, 3);
    for (int i = 0; i < 6; i++) begin
      a.push_back(make_address(21'($urandom), 3 + 8 * i));
    end
    foreach (a[i]) begin
      serial = read(5, a[i]);
      wait_idle();
    end
    for (int round = 0; round < 12; round++) begin
      foreach (gaps[g]) begin
        serial = read(5, a[(round + g) % 6]);
        tick(gaps[g]);
      end
      wait_idle();
    end
    serial = writeback(5, a[0], random_line(), '1, 2'b00);
    wait_idle();
    for (int i = 0; i < 10; i++) begin
      serial = read(2, a[i % 2]);
      tick(3);
    end
    wait_idle();
    check_counters(5);
    check_counters(2);
    check_counters(0);

    // a long epoch with one hot position
    apply_reset(4);
    exact = 1;
    latency = 16;
    write_register(REG_CONTROL, 1);
    write_register(REG_EPOCH_LENGTH, 10);
    read_register(REG_EPOCH_COUNT, value);
    poll_epoch(value[15:0], 70000);
    read_register(REG_EPOCH_COUNT, value);
    poll_epoch(value[15:0], 400);
    allocation_epoch();
    ranked_allocation_epoch();
    // a length under 64 is taken as 64
    begin
      bit [31:0] first;
      read_register(REG_EPOCH_COUNT, first);
      tick(1280);
      read_register(REG_EPOCH_COUNT, value);
      check(value[15:0] - first[15:0] >= 18 && value[15:0] - first[15:0] <= 22,
            $sformatf("%0d epochs in 1280 cycles at a length of 10, expected 20 of 64 cycles",
                      value[15:0] - first[15:0]));
    end
    write_register(REG_EPOCH_LENGTH, 230000);
    tick(300);
    read_register(REG_EPOCH_COUNT, value);
    epoch = value[15:0];
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 16; k++) begin
        model.counter[p][k] = 0;
      end
    end
    model.epoch_end();
    // partition 1 hits at positions 1 to 8, 100 times each
    for (int k = 1; k <= 8; k++) begin
      line_list.delete();
      for (int i = 0; i <= k; i++) begin
        line_list.push_back(make_address(21'($urandom), 8 * k + 0));
      end
      for (int i = 0; i <= k; i++) begin
        serial = read(1, line_list[i]);
        wait_idle();
      end
      for (int r = 0; r < 100; r++) begin
        for (int i = 0; i <= k; i++) begin
          serial = read(1, line_list[i]);
          tick(3);
        end
      end
      wait_idle();
    end
    // partition 0 hits at position 1 beyond the counter's range
    b.delete();
    b.push_back(make_address(21'($urandom), 0));
    b.push_back(make_address(21'($urandom), 0));
    serial = read(0, b[0]);
    wait_idle();
    serial = read(0, b[1]);
    wait_idle();
    for (int i = 0; i < 65586; i++) begin
      serial = read(0, b[i % 2]);
      tick(3);
    end
    wait_idle();
    read_register(REG_EPOCH_COUNT, value);
    check(int'(value[15:0]) == epoch, "the long epoch ended before its traffic was done");
    check(model.counter[0][1] == 65535, "model counter did not saturate");
    check_counters(0);
    check_counters(1);
    poll_epoch(epoch, 60000);
    model.epoch_end();
    for (int p = 0; p < 8; p++) begin
      serial = config_read(REG_QUOTA + p);
    end
    check_counters(0);
    check_counters(1);
    $display("INFO allocation after the long epoch: %0d %0d %0d %0d %0d %0d %0d %0d", model.quota[0], model.quota[1],
             model.quota[2], model.quota[3], model.quota[4], model.quota[5], model.quota[6], model.quota[7]);

    // the reset clears the shadow rows, so the two lines of partition 0 miss there once more
    apply_reset(4);
    exact = 1;
    latency = 16;
    for (int i = 0; i < 4; i++) begin
      serial = read(0, b[i % 2]);
      wait_idle();
    end
    check_counters(0);
    exact = 1;
  endtask

  task automatic test_random();
    exact = 0;
    model.loose = 1;
    latency = (seed % 3 == 0) ? $urandom_range(300, 600) : $urandom_range(10, 150);
    latency_jitter = $urandom_range(0, 40);
    rsp_rate = $urandom_range(40, 100);
    miss_rate = $urandom_range(40, 100);
    class_mix = $urandom_range(10, 90);
    write_register(REG_SLICE, $urandom_range(0, 63));
    write_register(REG_SAMPLE_OFFSET, $urandom_range(0, 7));
    for (int p = 0; p < 8; p++) begin
      set_quota(p, $urandom_range(1, 16));
    end
    if (seed % 2 == 1) begin
      write_register(REG_EPOCH_LENGTH, $urandom_range(64, 160));
      write_register(REG_CONTROL, 1);
    end
    build_pool(6, 28, 64);
    traffic(20000, 85, 1, seed % 2 == 0);
    build_pool(2, 40, 16);
    traffic(10000, 95, 1, 1);
    wait_idle();
    final_sweep();
  endtask

  // clock
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // watchdog
  initial begin
    int limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 700000;
    end
    #1;
    wait (cycle >= limit);
    fail($sformatf("watchdog: run not finished after %0d cycles", limit));
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    llc_fault_pkg::clear_faults();
    model = new(PARTITIONS);
    memory = new();
    cycle = 0;
    exact = 1;
    done = 0;
    failed = 0;
    operations = 0;
    responses_seen = 0;
    lines_answered = 0;
    miss_reads_seen = 0;
    victims_seen = 0;
    partials_seen = 0;
    fills_sent = 0;
    checks = 0;
    resets_done = 0;
    hit_latency_peak = 0;
    mshrs_busy_peak = 0;
    fill_next = 0;
    rsp_open = 0;
    miss_open = 0;
    serial_next = 0;
    txn_next = 0;
    prefer_fills = 1;
    class_mix = 0;
    send_junk = 0;
    rsp_hold = 0;
    rsp_rate = 100;
    miss_hold = 0;
    miss_rate = 100;
    latency = 20;
    latency_jitter = 0;
    reset_trigger = 0;
    reset_fired = 0;
    first_fill_sent_cycle = -1;
    last_progress = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    in_valid = 0;
    in_vc = 0;
    in_header = '0;
    in_data = '0;
    in_be = '0;
    rsp_credit = 0;
    miss_credit = 0;
    rst_n = 0;
    reset_release_cycle = -1;
    bench_reset();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    resets_done++;
    wait_clearing();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "reset": test_reset();
      "replacement": test_replacement();
      "mshr": test_mshr();
      "errors": test_errors();
      "partitions": test_partitions();
      "monitor": test_monitor();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
