`timescale 1ns/1ps

module scan_flush_tb;

  parameter int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic          clk;
  logic          rst_n;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;
  wire  [1:0]    in_credit;
  wire           rsp_valid;
  wire  [63:0]   rsp_header;
  wire  [255:0]  rsp_data;
  wire           miss_valid;
  wire  [63:0]   miss_header;
  wire  [255:0]  miss_data;
  wire  [31:0]   miss_be;

  llc_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_vc       (1'b0),
    .in_header   (64'd0),
    .in_data     (256'd0),
    .in_be       (32'd0),
    .in_credit   (in_credit),
    .rsp_valid   (rsp_valid),
    .rsp_header  (rsp_header),
    .rsp_data    (rsp_data),
    .rsp_credit  (1'b0),
    .miss_valid  (miss_valid),
    .miss_header (miss_header),
    .miss_data   (miss_data),
    .miss_be     (miss_be),
    .miss_credit (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // chain description
  int  input_pin [CHAINS];
  int  output_pin [CHAINS];
  int  flops [CHAINS];
  int  inversions [CHAINS];
  bit  described [CHAINS];
  int  description_errors;

  // results per chain
  int  checked [CHAINS];
  int  mismatches [CHAINS];
  int  unknowns [CHAINS];
  int  first_error [CHAINS];

  // xorshift streams: one drives scan_in, its twin replays it at scan_out
  int unsigned drive_state [CHAINS];
  int unsigned expect_state [CHAINS];

  function automatic int unsigned next_state(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // whitespace-separated fields of a line, at most six kept
  string fields [6];

  function automatic int split_fields(string line);
    int count;
    int start;
    bit space;
    count = 0;
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      space = i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r";
      if (!space && start < 0) begin
        start = i;
      end
      if (space && start >= 0) begin
        if (count < 6) begin
          fields[count] = line.substr(start, i - 1);
        end
        count++;
        start = -1;
      end
    end
    return count;
  endfunction

  // a decimal count, or -1
  function automatic int number(string text);
    int value;
    if (text.len() == 0 || text.len() > 9) begin
      return -1;
    end
    value = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") begin
        return -1;
      end
      value = value * 10 + (text[i] - "0");
    end
    return value;
  endfunction

  // a port name such as scan_in[3], exactly
  function automatic int port_index(string name, string port);
    int value;
    if (name.len() < port.len() + 3 || name.substr(0, port.len()) != {port, "["} || name[name.len() - 1] != "]") begin
      return -1;
    end
    value = number(name.substr(port.len() + 1, name.len() - 2));
    if (value > 15 || $sformatf("%s[%0d]", port, value) != name) begin
      return -1;
    end
    return value;
  endfunction

  task automatic description_error(int line_number, string message);
    $display("description line %0d: %s", line_number, message);
    description_errors++;
  endtask

  task automatic read_description(string path);
    int file;
    int line_number;
    int count;
    int chain;
    int length;
    int inverting;
    int in_index;
    int out_index;
    bit pin_used [2][16];
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot read chain description %s", path);
      description_errors++;
      return;
    end

    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      line_number++;
      count = split_fields(line);
      if (count == 0 || fields[0][0] == "#") begin
        continue;
      end
      if (count != 5) begin
        description_error(line_number, $sformatf("%0d fields, not 5", count));
        continue;
      end
      chain = number(fields[0]);
      in_index = port_index(fields[1], "scan_in");
      out_index = port_index(fields[2], "scan_out");
      length = number(fields[3]);
      inverting = number(fields[4]);
      if (chain < 0 || chain >= CHAINS) begin
        description_error(line_number, $sformatf("chain number %s unreadable or out of range", fields[0]));
        continue;
      end
      if (described[chain]) begin
        description_error(line_number, $sformatf("chain %0d given twice", chain));
        continue;
      end
      if (in_index < 0 || out_index < 0) begin
        description_error(line_number, "unknown scan port");
        continue;
      end
      if (pin_used[0][in_index] || pin_used[1][out_index]) begin
        description_error(line_number, "scan port given twice");
        continue;
      end
      if (length < 1 || inverting < 0) begin
        description_error(line_number, "flop count below one or a count unreadable");
        continue;
      end

      pin_used[0][in_index] = 1'b1;
      pin_used[1][out_index] = 1'b1;
      described[chain] = 1'b1;
      input_pin[chain] = in_index;
      output_pin[chain] = out_index;
      flops[chain] = length;
      inversions[chain] = inverting;
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (!described[c]) begin
        $display("chain %0d missing from the description", c);
        description_errors++;
      end
    end
  endtask

  // scan_out is sampled and scan_in driven in the middle of the low phase, after lockup latches have settled
  task automatic shift_cycle(int t);
    logic expected;
    logic observed;
    for (int c = 0; c < CHAINS; c++) begin
      if (t >= flops[c]) begin
        expect_state[c] = next_state(expect_state[c]);
        expected = expect_state[c][0] ^ inversions[c][0];
        observed = scan_out[output_pin[c]];
        checked[c]++;
        if (observed !== 1'b0 && observed !== 1'b1) begin
          unknowns[c]++;
        end else if (observed !== expected) begin
          mismatches[c]++;
        end
        if (observed !== expected && first_error[c] < 0) begin
          first_error[c] = t;
        end
      end
      drive_state[c] = next_state(drive_state[c]);
      scan_in[input_pin[c]] = drive_state[c][0];
    end
    #(PERIOD_NS / 4);
    clk = 1'b1;
    #(PERIOD_NS / 2);
    clk = 1'b0;
    #(PERIOD_NS / 4);
  endtask

  string path;
  int longest;
  int cycles;
  int failed;
  string first;

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    description_errors = 0;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains=FILE given");
      description_errors++;
    end else begin
      read_description(path);
    end
    if (description_errors != 0) begin
      $display("SCAN FLUSH FAIL: chain description unusable (%0d errors)", description_errors);
      $fatal(1);
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (flops[c] > longest) begin
        longest = flops[c];
      end
      drive_state[c] = 32'h9e3779b9 ^ (c * 32'h01000193 + 1);
      expect_state[c] = drive_state[c];
      first_error[c] = -1;
    end
    cycles = 2 * longest + 16;
    $display("shifting %0d bits into %0d chains, rst_n high and then low", cycles, CHAINS);

    // rst_n falls halfway through the pattern to show that no scan flop takes a reset in shift
    #(PERIOD_NS / 4);
    for (int t = 0; t < cycles; t++) begin
      rst_n = t < cycles / 2;
      shift_cycle(t);
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      first = "none";
      if (first_error[c] >= 0) begin
        first = $sformatf("cycle %0d", first_error[c]);
      end
      $display("chain %2d scan_in[%0d] -> scan_out[%0d] flops %0d inversions %0d checked %0d mismatches %0d unknown %0d first error %s",
               c, input_pin[c], output_pin[c], flops[c], inversions[c], checked[c], mismatches[c], unknowns[c], first);
      if (mismatches[c] != 0 || unknowns[c] != 0 || checked[c] < flops[c] + 16) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
