module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // imported because Icarus takes no package scope on the left of an assignment
  import llc_fault_pkg::rank_flip_now;

  logic [63:0] mem [128];

  always @(posedge wclk) begin
    if (llc_fault_pkg::rank_flip_now) begin
      mem[llc_fault_pkg::rank_flip_row] <= mem[llc_fault_pkg::rank_flip_row] ^ llc_fault_pkg::rank_flip_mask;
      rank_flip_now = 1'b0;
    end
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the row being written in the same cycle is undefined
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
