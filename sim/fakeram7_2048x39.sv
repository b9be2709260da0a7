module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // imported because Icarus takes no package scope on the left of an assignment
  import llc_fault_pkg::data_flip_now;

  logic [38:0] mem [2048];
  int copy;

  initial copy = llc_fault_pkg::copy_index($sformatf("%m"), "g_word[");

  // write-first is not defined for this macro: a write cycle leaves rd_out unknown
  always @(posedge clk) begin
    if (copy >= 0 && llc_fault_pkg::data_flip_now[copy]) begin
      mem[llc_fault_pkg::data_flip_row[copy]] <= mem[llc_fault_pkg::data_flip_row[copy]] ^ llc_fault_pkg::data_flip_mask[copy];
      data_flip_now[copy] = 1'b0;
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (copy >= 0 && int'(addr_in) == llc_fault_pkg::data_stuck_row[copy]) begin
        rd_out <= (mem[addr_in] & ~llc_fault_pkg::data_stuck_mask[copy]) | (llc_fault_pkg::data_stuck_value[copy] & llc_fault_pkg::data_stuck_mask[copy]);
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
