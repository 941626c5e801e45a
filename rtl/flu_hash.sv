// Toeplitz hash per way
module flu_hash
  import flu_pkg::INDEX_BITS;
  import flu_pkg::KEY_BITS;
  import flu_pkg::SECRET_BITS;
#(
  parameter int WAYS = 4
) (
  input  logic                             clk,
  input  logic [KEY_BITS-1:0]              key,
  input  logic [WAYS-1:0][SECRET_BITS-1:0] secret,
  output logic [WAYS-1:0][INDEX_BITS-1:0]  index
);

  logic [WAYS-1:0][INDEX_BITS-1:0] hash;

  // Slide the secret window one bit per index bit
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar b = 0; b < INDEX_BITS; b++) begin : g_bit
      assign hash[w][b] = ^(key & secret[w][b +: KEY_BITS]);
    end
  end

  // Load the indices in both slots.
  // The key and the secrets change only at the end of lookup slots, so each index holds for the two cycles that the
  // macro address and the bank select need.
  always_ff @(posedge clk) begin
    index <= hash;
  end

endmodule
