module llc_slice #(
  parameter int PARTITIONS = 8,
  parameter int RSP_CREDITS = 8,
  parameter int MISS_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // inbound, north
  input  logic         in_valid,
  input  logic         in_vc,
  input  logic [63:0]  in_header,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_be,
  output logic [1:0]   in_credit,

  // response, south
  output logic         rsp_valid,
  output logic [63:0]  rsp_header,
  output logic [255:0] rsp_data,
  input  logic         rsp_credit,

  // miss, south
  output logic         miss_valid,
  output logic [63:0]  miss_header,
  output logic [255:0] miss_data,
  output logic [31:0]  miss_be,
  input  logic         miss_credit,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
