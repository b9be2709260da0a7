module tag_compare
  import llc_pkg::*;
(
  input  logic [WAYS*ENTRY_BITS-1:0]      row,
  input  logic [TAG_BITS-1:0]             tag,

  output logic [WAYS-1:0]                 hit,
  output logic [WAYS-1:0]                 uncorrectable,
  output logic [WAYS-1:0]                 candidate,
  output logic                            hit_any,
  output logic                            correctable_any,
  output logic                            uncorrectable_any,
  output logic [WAYS*ENTRY_DATA_BITS-1:0] clean
);

  logic [WAYS-1:0] raw_hit;
  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] correctable;
  logic [WAYS-1:0] invalid_free;
  logic [WAYS-1:0] usable;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [ENTRY_DATA_BITS-1:0]  entry_data;
    logic [ENTRY_CHECK_BITS-1:0] entry_check;
    logic [ENTRY_DATA_BITS-1:0]  corrected;

    assign entry_data = row[w*ENTRY_BITS +: ENTRY_DATA_BITS];
    assign entry_check = row[w*ENTRY_BITS+ENTRY_DATA_BITS +: ENTRY_CHECK_BITS];

    // syndrome and compare run side by side on the raw entry
    ecc_decode #(
      .DATA_BITS  (ENTRY_DATA_BITS),
      .CHECK_BITS (ENTRY_CHECK_BITS)
    ) u_decode (
      .data          (entry_data),
      .check         (entry_check),
      .corrected     (corrected),
      .correctable   (correctable[w]),
      .uncorrectable (uncorrectable[w])
    );

    assign valid[w] = entry_data[TAG_BITS];
    assign raw_hit[w] = valid[w] & (entry_data[TAG_BITS-1:0] == tag);
    assign hit[w] = raw_hit[w] & ~uncorrectable[w];

    // an uncorrectable entry is kept exactly as read
    assign clean[w*ENTRY_DATA_BITS +: ENTRY_DATA_BITS] = uncorrectable[w] ? entry_data : corrected;
  end

  assign hit_any = |hit;
  assign correctable_any = |correctable;
  assign uncorrectable_any = |uncorrectable;

  // victim candidates are the invalid ways, else every usable way, else all
  assign invalid_free = ~valid & ~uncorrectable;
  assign usable = ~uncorrectable;
  assign candidate = (invalid_free != '0) ? invalid_free : ((usable != '0) ? usable : '1);

endmodule
