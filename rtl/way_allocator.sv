module way_allocator #(
  parameter int PARTITIONS = 8,
  parameter int DRAIN = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      run,
  input  logic                      monitored,
  input  logic [23:0]               epoch_length,
  input  logic [PARTITIONS*256-1:0] counters,
  output logic                      count_enable,
  output logic                      quota_update,
  output logic [PARTITIONS*5-1:0]   quota_next,
  output logic                      halve,
  output logic                      epoch_done
);

  localparam int STEPS = 16 - PARTITIONS;
  localparam int WINDOW = DRAIN + STEPS + 1;

  logic [23:0]                     length;
  logic [23:0]                     remaining_q;
  logic                            allocating_q;
  logic                            last;
  logic                            start;
  logic                            step;
  logic [PARTITIONS-1:0][4:0]      ways_q;
  logic [PARTITIONS-1:0][15:0]     next_position_q;
  logic [PARTITIONS-1:0][15:0]     value;
  logic [PARTITIONS-1:0]           eligible;
  logic [PARTITIONS-1:0][PARTITIONS-1:0] ahead;
  logic [PARTITIONS-1:0]           win;

  // epoch counter, counting down to 1
  assign length = (epoch_length < 24'd64) ? 24'd64 : epoch_length;
  assign last = remaining_q == 24'd1;

  // the allocation takes the last cycles of a monitored epoch, so an epoch is exactly its length in both modes.
  // count_enable falls DRAIN cycles ahead of the first step to let increments already in the monitor land
  assign start = run & monitored & (remaining_q == 24'(WINDOW + 1));
  assign step = allocating_q & (remaining_q[4:0] <= 5'(STEPS + 1)) & ~last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= 24'd64;
      allocating_q <= 1'b0;
    end else if (!run) begin
      remaining_q <= length;
      allocating_q <= 1'b0;
    end else if (last) begin
      remaining_q <= length;
      allocating_q <= 1'b0;
    end else begin
      remaining_q <= remaining_q - 24'd1;
      allocating_q <= allocating_q | start;
    end
  end

  // counter of each partition at its next position
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_value
    always_comb begin
      value[p] = '0;
      for (int k = 1; k < 16; k++) begin
        value[p] = value[p] | (counters[(16*p+k)*16 +: 16] & {16{next_position_q[p][k]}});
      end
    end
    assign eligible[p] = |next_position_q[p];
  end

  // every pair compared at once; ahead[p][q] for p below q, ties to the lower ID
  always_comb begin
    ahead = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int q = p + 1; q < PARTITIONS; q++) begin
        ahead[p][q] = value[p] >= value[q];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      win[p] = eligible[p];
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q < p) begin
          win[p] = win[p] & (~eligible[q] | ~ahead[q][p]);
        end else if (q > p) begin
          win[p] = win[p] & (~eligible[q] | ahead[p][q]);
        end
      end
    end
  end

  // way counts; next position is one-hot, empty once a partition holds 16 ways
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        ways_q[p] <= 5'd1;
        next_position_q[p] <= 16'd2;
      end
    end else if (start) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        ways_q[p] <= 5'd1;
        next_position_q[p] <= 16'd2;
      end
    end else if (step) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (win[p]) begin
          ways_q[p] <= ways_q[p] + 5'd1;
          next_position_q[p] <= next_position_q[p] << 1;
        end
      end
    end
  end

  assign quota_next = ways_q;
  assign count_enable = ~allocating_q;
  assign halve = run & last;
  assign epoch_done = run & last;
  assign quota_update = run & last & allocating_q & monitored;

`ifndef SYNTHESIS
  // the registers start unknown in simulation, so the checks wait for a reset of this module
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // one winner a step, and always one while ways are left
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (win & (win - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !step || (|win));
`endif

endmodule
