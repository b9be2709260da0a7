`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 512;

  logic          clk;
  logic          rst_n;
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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // control outputs only: headers, data and byte enables mean nothing while their valid is low
  wire [3:0] control = {miss_valid, rsp_valid, in_credit};

  int unknown_cycles;
  int first_unknown;
  int credits [2];
  int first_credit;

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  // every flop and macro starts unknown; rst_n is low from time zero for exactly the minimum length
  initial begin
    unknown_cycles = 0;
    first_unknown = -1;
    first_credit = -1;
    credits[0] = 0;
    credits[1] = 0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // outputs are sampled a quarter period after each rising edge
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4);
      if ($isunknown(control)) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display("unknown control output in cycle %0d: in_credit %b rsp_valid %b miss_valid %b",
                   cycle, in_credit, rsp_valid, miss_valid);
        end
        unknown_cycles++;
      end
      for (int k = 0; k < 2; k++) begin
        if (in_credit[k] === 1'b1) begin
          credits[k]++;
          if (first_credit < 0) begin
            first_credit = cycle;
          end
        end
      end
    end

    $display("credits after reset: class 0 %0d, class 1 %0d, first in cycle %0d", credits[0], credits[1], first_credit);
    if (unknown_cycles != 0) begin
      $display("XPROP FAIL: control outputs unknown in %0d of %0d cycles after reset, first in cycle %0d",
               unknown_cycles, CHECK_CYCLES, first_unknown);
      $fatal(1);
    end
    $display("XPROP PASS: in_credit, rsp_valid and miss_valid known in all %0d cycles after a %0d-cycle reset",
             CHECK_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
