// SEC-DED decoder, two stages
module flu_secded_decoder
  import flu_pkg::*;
(
  input  logic                       clk,
  input  logic [ENTRY_BITS-1:0]      word,
  output logic [ENTRY_DATA_BITS-1:0] data,
  output logic [7:0]                 check,
  output logic                       corrected,
  output logic                       uncorrectable
);

  logic [6:0]                 syndrome;
  logic [ENTRY_BITS-1:0]      word_q;
  logic [6:0]                 syndrome_q;
  logic                       parity_q;
  logic [ENTRY_DATA_BITS-1:0] flip;

  // Compare stored and recomputed check bits
  for (genvar i = 0; i < 7; i++) begin : g_syndrome
    localparam logic [ENTRY_DATA_BITS-1:0] MASK = check_mask(i);
    assign syndrome[i] = word[CHECK_LSB + i] ^ (^(word[ENTRY_DATA_BITS-1:0] & MASK));
  end

  always_ff @(posedge clk) begin
    word_q <= word;
    syndrome_q <= syndrome;
    parity_q <= ^word;
  end

  // Invert the data bit that the syndrome points at.
  // A syndrome of zero or a power of two marks a check bit, so no data bit is inverted then.
  for (genvar j = 0; j < ENTRY_DATA_BITS; j++) begin : g_flip
    localparam logic [6:0] POSITION = code_position(j);
    assign flip[j] = parity_q & (syndrome_q == POSITION);
  end

  assign data = word_q[ENTRY_DATA_BITS-1:0] ^ flip;
  assign check = word_q[ENTRY_BITS-1:CHECK_LSB];
  assign corrected = parity_q;
  assign uncorrectable = ~parity_q & (|syndrome_q);

endmodule
