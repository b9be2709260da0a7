module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // imported because Icarus takes no package scope on the left of an assignment
  import llc_fault_pkg::tag_flip_now;
  import llc_fault_pkg::shadow_flip_now;

  logic [255:0] mem [64];
  int tag_copy;
  int shadow_copy;

  initial begin
    tag_copy = llc_fault_pkg::copy_index($sformatf("%m"), "g_bank[");
    shadow_copy = llc_fault_pkg::copy_index($sformatf("%m"), "g_shadow[");
  end

  // a write cycle leaves rd_out unknown
  always @(posedge clk) begin
    if (tag_copy >= 0 && llc_fault_pkg::tag_flip_now[tag_copy]) begin
      mem[llc_fault_pkg::tag_flip_row[tag_copy]] <= mem[llc_fault_pkg::tag_flip_row[tag_copy]] ^ llc_fault_pkg::tag_flip_mask[tag_copy];
      tag_flip_now[tag_copy] = 1'b0;
    end
    if (shadow_copy >= 0 && llc_fault_pkg::shadow_flip_now[shadow_copy]) begin
      mem[llc_fault_pkg::shadow_flip_row[shadow_copy]] <= mem[llc_fault_pkg::shadow_flip_row[shadow_copy]] ^ llc_fault_pkg::shadow_flip_mask[shadow_copy];
      shadow_flip_now[shadow_copy] = 1'b0;
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (tag_copy >= 0 && int'(addr_in) == llc_fault_pkg::tag_stuck_row[tag_copy]) begin
        rd_out <= (mem[addr_in] & ~llc_fault_pkg::tag_stuck_mask[tag_copy]) | (llc_fault_pkg::tag_stuck_value[tag_copy] & llc_fault_pkg::tag_stuck_mask[tag_copy]);
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
