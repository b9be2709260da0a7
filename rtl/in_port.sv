module in_port
  import llc_pkg::*;
#(
  parameter int PARTITIONS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // inbound channel
  input  logic                   in_valid,
  input  logic                   in_vc,
  input  logic [HEADER_BITS-1:0] in_header,
  input  logic [DATA_BITS-1:0]   in_data,
  input  logic [BE_BITS-1:0]     in_be,
  output logic [1:0]             credit,

  // credits start once clearing is done
  input  logic                   credit_start,

  // L0 view of each class
  output logic [1:0]             first_valid,
  output logic [1:0]             second_valid,
  output logic [HEADER_BITS-1:0] first_header [2],
  output logic                   first_full,

  // L0 issue
  input  logic                   issue_valid,
  input  logic                   issue_class,
  input  logic                   issue_two,

  // L2 pass or cancel
  input  logic                   pop_valid,
  input  logic                   pop_class,
  input  logic                   pop_two,
  input  logic                   cancel,

  // flits of the operation at L2, at the head of its class
  input  logic [1:0]             head_class,
  output logic [HEADER_BITS-1:0] head_header [2],
  output logic [DATA_BITS-1:0]   head_data [2],
  output logic [BE_BITS-1:0]     head_be [2]
);

  localparam int DEPTH = CLASS0_DEPTH;

  // port flops
  logic                   port_valid_q;
  logic                   port_vc_q;
  logic [HEADER_BITS-1:0] port_header_q;
  logic [DATA_BITS-1:0]   port_data_q;
  logic [BE_BITS-1:0]     port_be_q;
  logic                   port_full_q;
  logic                   open_q;
  logic                   port_clk;
  logic [2:0]             partition;
  logic [2:0]             reduced;

  // class queues
  logic [HEADER_BITS-1:0] queue_header [2][DEPTH];
  logic [DATA_BITS-1:0]   queue_data [2][DEPTH];
  logic [BE_BITS-1:0]     queue_be [DEPTH];
  logic [DEPTH-1:0]       queue_full;
  logic [2:0]             second_position;
  logic [3:0]             tail_q [2];
  logic [3:0]             head_q [2];
  logic [3:0]             issue_q [2];
  logic [3:0]             unissued [2];
  logic [1:0]             write_class;
  logic [3:0]             owed_q [2];
  logic [1:0]             credit_q;

  // partition reduction
  assign partition = in_header[H_PART_LO +: 3];
  assign reduced = (int'(partition) >= PARTITIONS) ? partition - 3'(PARTITIONS) : partition;

  // port flops, which take flits from the cycle after the first credit pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      port_valid_q <= in_valid & open_q;
      if (credit_q != 2'b00) begin
        open_q <= 1'b1;
      end
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_vc_q <= in_vc;
    port_header_q <= {in_header[HEADER_BITS-1:H_PART_LO+3], reduced, in_header[H_PART_LO-1:0]};
    port_data_q <= in_data;
    port_be_q <= in_be;
    port_full_q <= &in_be;
  end

  assign write_class[0] = port_valid_q & ~port_vc_q;
  assign write_class[1] = port_valid_q & port_vc_q;

  for (genvar c = 0; c < 2; c++) begin : g_class

    // pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_q[c] <= '0;
        head_q[c] <= '0;
        issue_q[c] <= '0;
      end else begin
        if (write_class[c]) begin
          tail_q[c] <= tail_q[c] + 4'd1;
        end
        if (pop_valid && pop_class == 1'(c)) begin
          head_q[c] <= head_q[c] + (pop_two ? 4'd2 : 4'd1);
        end
        if (cancel) begin
          issue_q[c] <= head_q[c];
        end else if (issue_valid && issue_class == 1'(c)) begin
          issue_q[c] <= issue_q[c] + (issue_two ? 4'd2 : 4'd1);
        end
      end
    end

    // entries
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic entry_write;

      assign entry_write = write_class[c] & (tail_q[c][2:0] == 3'(e));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [HEADER_BITS-1:0] header_q;
      logic [DATA_BITS-1:0]   data_q;

      always_ff @(posedge entry_clk) begin
        header_q <= port_header_q;
        data_q <= port_data_q;
      end

      assign queue_header[c][e] = header_q;
      assign queue_data[c][e] = data_q;

      // fills carry no byte enables
      if (c == 0) begin : g_be
        logic [BE_BITS-1:0] be_q;
        logic               full_q;

        always_ff @(posedge entry_clk) begin
          be_q <= port_be_q;
          full_q <= port_full_q;
        end

        assign queue_be[e] = be_q;
        assign queue_full[e] = full_q;
      end
    end

    // L0 view, with the port flop standing in for an empty queue
    assign unissued[c] = tail_q[c] - issue_q[c];
    assign first_valid[c] = (unissued[c] != 4'd0) | write_class[c];
    assign second_valid[c] = (unissued[c] > 4'd1) | ((unissued[c] == 4'd1) & write_class[c]);
    assign first_header[c] = (unissued[c] != 4'd0) ? queue_header[c][issue_q[c][2:0]] : port_header_q;

    // credit return, one a cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed_q[c] <= '0;
        credit_q[c] <= 1'b0;
      end else begin
        owed_q[c] <= owed_q[c]
                     + (credit_start ? 4'(DEPTH) : 4'd0)
                     + ((pop_valid && pop_class == 1'(c)) ? (pop_two ? 4'd2 : 4'd1) : 4'd0)
                     - ((owed_q[c] != 4'd0) ? 4'd1 : 4'd0);
        credit_q[c] <= owed_q[c] != 4'd0;
      end
    end
  end

  assign credit = credit_q;

  // a class-0 candidate whose two flits have every byte enable set
  assign second_position = issue_q[0][2:0] + 3'd1;
  assign first_full = ((unissued[0] != 4'd0) ? queue_full[issue_q[0][2:0]] : port_full_q)
                    & ((unissued[0] > 4'd1) ? queue_full[second_position] : port_full_q);

  // flits of the operation at L1
  for (genvar f = 0; f < 2; f++) begin : g_head
    logic [2:0] position;

    assign position = head_q[head_class[f]][2:0] + 3'(f);
    assign head_header[f] = queue_header[head_class[f]][position];
    assign head_data[f] = queue_data[head_class[f]][position];
    assign head_be[f] = queue_be[head_q[0][2:0] + 3'(f)];
  end

`ifndef SYNTHESIS
  // the registers start unknown in simulation, so the checks wait for a reset of this module
  logic reset_seen = 1'b0;

  // queue bounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (tail_q[0] - head_q[0] <= 4'(DEPTH) && tail_q[1] - head_q[1] <= 4'(DEPTH))
        else $error("class queue overflow");
    end
  end
`endif

endmodule
