`timescale 1ns/1ps

// the slice bench with the design built at another partition count; LLC_TB_DUT_PARAMETERS passes it to dut
module partitions_tb #(
  parameter int PARTITIONS = 6
);

  llc_tb #(
    .PARTITIONS (PARTITIONS)
  ) bench ();

endmodule
