module ecc_encode #(
  parameter int DATA_BITS = 32,
  parameter int CHECK_BITS = 7
) (
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // data bits take the code positions that are not powers of two, from 3 upwards
  function automatic logic [DATA_BITS-1:0] cover_mask(int bit_index);
    logic [DATA_BITS-1:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0 && index < DATA_BITS) begin
        mask[index] = ((position >> bit_index) & 1) == 1;
        index++;
      end
    end
    return mask;
  endfunction

  // the overall parity folds in the hamming bits, so a data bit counts where its position has even weight
  function automatic logic [DATA_BITS-1:0] parity_mask();
    logic [DATA_BITS-1:0] mask;
    int index;
    int weight;
    mask = '0;
    index = 0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0 && index < DATA_BITS) begin
        weight = 0;
        for (int h = 0; h < HAMMING_BITS; h++) begin
          weight = weight + ((position >> h) & 1);
        end
        mask[index] = (weight % 2) == 0;
        index++;
      end
    end
    return mask;
  endfunction

  localparam logic [DATA_BITS-1:0] PARITY_MASK = parity_mask();

  // hamming bits
  for (genvar h = 0; h < HAMMING_BITS; h++) begin : g_hamming
    localparam logic [DATA_BITS-1:0] COVER_MASK = cover_mask(h);
    assign check[h] = ^(data & COVER_MASK);
  end

  // overall parity
  assign check[CHECK_BITS-1] = ^(data & PARITY_MASK);

endmodule
