module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic meta_q;
  logic sync_q;

  // two stages, asserted asynchronously and released on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign sync_rst_n = sync_q;

endmodule
