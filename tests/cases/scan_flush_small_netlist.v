module llc_slice (clk, rst_n, in_valid, in_vc, in_header, in_data, in_be, in_credit, rsp_valid, rsp_header, rsp_data, rsp_credit, miss_valid, miss_header, miss_data, miss_be, miss_credit, scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input in_valid;
  input in_vc;
  input [63:0] in_header;
  input [255:0] in_data;
  input [31:0] in_be;
  output [1:0] in_credit;
  output rsp_valid;
  output [63:0] rsp_header;
  output [255:0] rsp_data;
  input rsp_credit;
  output miss_valid;
  output [63:0] miss_header;
  output [255:0] miss_data;
  output [31:0] miss_be;
  input miss_credit;
  input scan_en;
  input scan_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire gated_clk;
  wire first_qn;
  wire second_qn;
  wire second_latched;
  wire third_qn;
  wire chain1_in;
  wire fourth_qn;
  wire fourth_inverted;
  wire fifth_qn;

  // chain 0: two flops on clk, a lockup latch, one flop behind a clock gate
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(in_valid), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(in_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn));
  SDFHx2_ASAP7_75t_R second (.CLK(clk), .D(first_qn), .SE(scan_en), .SI(first_qn), .QN(second_qn));
  DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(second_qn), .Q(second_latched));
  SDFHx1_ASAP7_75t_SL third (.CLK(gated_clk), .D(in_data[1]), .SE(scan_en), .SI(second_latched), .QN(third_qn));
  BUFx2_ASAP7_75t_R out0 (.A(third_qn), .Y(scan_out[0]));

  // chain 1: input buffer, two flops with an inverter between them
  BUFx2_ASAP7_75t_R in1 (.A(scan_in[1]), .Y(chain1_in));
  SDFHx1_ASAP7_75t_R fourth (.CLK(clk), .D(in_data[2]), .SE(scan_en), .SI(chain1_in), .QN(fourth_qn));
  INVx1_ASAP7_75t_R link (.A(fourth_qn), .Y(fourth_inverted));
  SDFHx4_ASAP7_75t_L fifth (.CLK(gated_clk), .D(fourth_qn), .SE(scan_en), .SI(fourth_inverted), .QN(fifth_qn));
  assign scan_out[1] = fifth_qn;
endmodule
