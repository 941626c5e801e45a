// SEC-DED check bit generator
module flu_secded_encoder
  import flu_pkg::*;
(
  input  logic [ENTRY_DATA_BITS-1:0] data,
  output logic [7:0]                 check
);

  for (genvar i = 0; i < 8; i++) begin : g_check
    localparam logic [ENTRY_DATA_BITS-1:0] MASK = check_mask(i);
    assign check[i] = ^(data & MASK);
  end

endmodule
