module ecc_decode #(
  parameter int DATA_BITS = 32,
  parameter int CHECK_BITS = 7
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]  corrected,
  output logic                  correctable,
  output logic                  uncorrectable
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;
  localparam int LAST_POSITION = DATA_BITS + HAMMING_BITS;

  // code position of a data bit, the same order as in ecc_encode
  function automatic int data_position(int data_index);
    int index;
    int found;
    index = 0;
    found = 0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == data_index) begin
          found = position;
        end
        index++;
      end
    end
    return found;
  endfunction

  // only the hamming bits of the re-encoded word are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHECK_BITS-1:0]   expected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    odd_error;
  logic                    outside;

  ecc_encode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_encode (
    .data  (data),
    .check (expected)
  );

  // syndrome and overall parity
  assign syndrome = expected[HAMMING_BITS-1:0] ^ check[HAMMING_BITS-1:0];
  assign odd_error = ^{data, check};

  // a syndrome past the last code position comes from three or more flips
  if (LAST_POSITION < 2 ** HAMMING_BITS - 1) begin : g_outside
    assign outside = syndrome > HAMMING_BITS'(LAST_POSITION);
  end else begin : g_inside
    assign outside = 1'b0;
  end

  // single flip
  for (genvar j = 0; j < DATA_BITS; j++) begin : g_bit
    localparam logic [HAMMING_BITS-1:0] POSITION = HAMMING_BITS'(data_position(j));
    assign corrected[j] = data[j] ^ (odd_error & (syndrome == POSITION));
  end

  // check bits [1:0] are hamming bits 0 and 1, so a word stored with both inverted (check ^ 'b11) gives
  // syndrome 3 with even parity and always reads as uncorrectable
  assign correctable = odd_error & ~outside;
  assign uncorrectable = (~odd_error & (syndrome != '0)) | (odd_error & outside);

endmodule
