module cfg_regs
  import llc_pkg::*;
#(
  parameter int PARTITIONS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      write_valid,
  input  logic [9:0]                offset,
  input  logic [31:0]               write_data,
  output logic [31:0]               read_data,
  output logic                      monitored,
  output logic [5:0]                slice_id,
  output logic [23:0]               epoch_length,
  output logic [2:0]                sample_offset,
  output logic [PARTITIONS*5-1:0]   quotas,
  input  logic                      quota_update,
  input  logic [PARTITIONS*5-1:0]   quota_next,
  input  logic                      epoch_done,
  input  logic                      tag_uncorrectable,
  input  logic [6:0]                tag_uncorrectable_set,
  input  logic                      data_uncorrectable,
  input  logic                      fill_dropped,
  input  logic [PARTITIONS*256-1:0] counters
);

  localparam int COUNTERS = PARTITIONS * 16;
  localparam int INDEX_BITS = $clog2(COUNTERS);
  localparam logic [4:0] RESET_QUOTA = 5'(16 / PARTITIONS);

  logic                            monitored_q;
  logic [5:0]                      slice_q;
  logic [23:0]                     epoch_length_q;
  logic [2:0]                      sample_offset_q;
  logic [2:0]                      status_q;
  logic [6:0]                      status_set_q;
  logic [15:0]                     epoch_count_q;
  logic [PARTITIONS-1:0][4:0]      quota_q;
  logic [PARTITIONS-1:0]           quota_write;
  logic [4:0]                      written_quota;
  logic [23:0]                     written_length;
  logic [2:0]                      status_set;
  logic [2:0]                      status_clear;
  logic [COUNTERS-1:0][15:0]       counter_array;
  logic                            counter_region;
  logic [15:0]                     counter_read;
  logic [31:0]                     register_read;

  // write decode
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_quota_write
    assign quota_write[p] = write_valid & (offset == REG_QUOTA_BASE + 10'(p));
  end

  // quota writes clamp to 1..16, the length to at least 64
  always_comb begin
    written_quota = write_data[4:0];
    if (write_data[4:0] == 5'd0) begin
      written_quota = 5'd1;
    end else if (write_data[4:0] > 5'd16) begin
      written_quota = 5'd16;
    end
  end

  assign written_length = (write_data[23:0] < 24'd64) ? 24'd64 : write_data[23:0];

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      monitored_q <= 1'b0;
      slice_q <= '0;
      epoch_length_q <= 24'd65536;
      sample_offset_q <= '0;
    end else if (write_valid) begin
      if (offset == REG_CONTROL) begin
        monitored_q <= write_data[0];
      end
      if (offset == REG_SLICE) begin
        slice_q <= write_data[5:0];
      end
      if (offset == REG_EPOCH_LENGTH) begin
        epoch_length_q <= written_length;
      end
      if (offset == REG_SAMPLE_OFFSET) begin
        sample_offset_q <= write_data[2:0];
      end
    end
  end

  // an allocator update and a software write in one cycle: the allocator wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        quota_q[p] <= RESET_QUOTA;
      end
    end else if (quota_update) begin
      quota_q <= quota_next;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (quota_write[p]) begin
          quota_q[p] <= written_quota;
        end
      end
    end
  end

  // sticky status, write 1 to clear; a set in the same cycle wins
  assign status_set = {fill_dropped, data_uncorrectable, tag_uncorrectable};
  assign status_clear = (write_valid && offset == REG_STATUS) ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
      status_set_q <= '0;
      epoch_count_q <= '0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      if (tag_uncorrectable) begin
        status_set_q <= tag_uncorrectable_set;
      end
      if (epoch_done) begin
        epoch_count_q <= epoch_count_q + 16'd1;
      end
    end
  end

  // counter read, a balanced mux on the low offset bits
  assign counter_array = counters;
  assign counter_region = (offset[9:8] == 2'b01) & (offset[7:0] < 8'(COUNTERS));
  assign counter_read = counter_array[offset[INDEX_BITS-1:0]];

  // register read
  always_comb begin
    register_read = '0;
    case (offset)
      REG_CONTROL: register_read = {31'd0, monitored_q};
      REG_SLICE: register_read = {26'd0, slice_q};
      REG_EPOCH_LENGTH: register_read = {8'd0, epoch_length_q};
      REG_SAMPLE_OFFSET: register_read = {29'd0, sample_offset_q};
      REG_STATUS: register_read = {17'd0, status_set_q, 5'd0, status_q};
      REG_EPOCH_COUNT: register_read = {16'd0, epoch_count_q};
      default: register_read = '0;
    endcase
    for (int p = 0; p < PARTITIONS; p++) begin
      if (offset == REG_QUOTA_BASE + 10'(p)) begin
        register_read = {27'd0, quota_q[p]};
      end
    end
  end

  assign read_data = counter_region ? {16'd0, counter_read} : register_read;

  // outputs
  assign monitored = monitored_q;
  assign slice_id = slice_q;
  assign epoch_length = epoch_length_q;
  assign sample_offset = sample_offset_q;
  assign quotas = quota_q;

endmodule
